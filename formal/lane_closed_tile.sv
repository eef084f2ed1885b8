module lane_closed_pair (
  input logic         clk,
  input logic         rst_n,
  input logic         smp_valid,
  input logic [95:0]  smp_data,
  input logic         cfg_size6,
  input logic [15:0]  cfg_kscale,
  input logic [4:0]   cfg_pshift,
  input logic         kw_valid,
  input logic [7:0]   kw_addr,
  input logic [31:0]  kw_data,
  input logic [3:0]   kw_strb,
  input logic         drn_grant,
  input logic         drn_credit,
  input logic         closed,
  output logic        smp_ready,
  output logic        drn_req,
  output logic        tile_done,
  output logic [7:0]  differs,
  output logic [24:0] pins_differ,
  output logic        state_differs,
  output logic        reset_low,
  output logic        tile_closed,
  output logic        closed_busy,
  output logic [7:0]  broken_lemmas
);

  logic [1:0]        scan_out [2];
  logic              ready [2];
  logic              request [2];
  logic              beat_valid [2];
  logic [8:0]        beat [2];
  logic [127:0]      beat_data [2];
  logic              done [2];
  logic              clearing [2];

  grd_lane u_original (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out[0]),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .smp_ready(ready[0]),
    .cfg_size6(cfg_size6),
    .cfg_kscale(cfg_kscale),
    .cfg_pshift(cfg_pshift),
    .kw_valid(kw_valid),
    .kw_addr(kw_addr),
    .kw_data(kw_data),
    .kw_strb(kw_strb),
    .drn_req(request[0]),
    .drn_grant(drn_grant),
    .drn_credit(drn_credit),
    .drn_valid(beat_valid[0]),
    .drn_beat(beat[0]),
    .drn_data(beat_data[0]),
    .tile_done(done[0]),
    .clearing(clearing[0])
  );

  grd_lane u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out[1]),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .smp_ready(ready[1]),
    .cfg_size6(cfg_size6),
    .cfg_kscale(cfg_kscale),
    .cfg_pshift(cfg_pshift),
    .kw_valid(kw_valid),
    .kw_addr(kw_addr),
    .kw_data(kw_data),
    .kw_strb(kw_strb),
    .drn_req(request[1]),
    .drn_grant(drn_grant),
    .drn_credit(drn_credit),
    .drn_valid(beat_valid[1]),
    .drn_beat(beat[1]),
    .drn_data(beat_data[1]),
    .tile_done(done[1]),
    .clearing(clearing[1])
  );

  assign smp_ready = ready[0];
  assign drn_req = request[0];
  assign tile_done = done[0];

  // every output of the lane
  assign differs[0] = ready[0] != ready[1];
  assign differs[1] = request[0] != request[1];
  assign differs[2] = beat_valid[0] != beat_valid[1];
  assign differs[3] = beat[0] != beat[1];
  assign differs[4] = beat_data[0] != beat_data[1];
  assign differs[5] = done[0] != done[1];
  assign differs[6] = clearing[0] != clearing[1];
  assign differs[7] = scan_out[0] != scan_out[1];

  // every input pin of the five macros
  assign pins_differ[0] = u_original.u_bank0.u_real.read_enable != u_mutant.u_bank0.u_real.read_enable;
  assign pins_differ[1] = u_original.u_bank0.u_real.read_address != u_mutant.u_bank0.u_real.read_address;
  assign pins_differ[2] = u_original.u_bank0.u_real.write_enable != u_mutant.u_bank0.u_real.write_enable;
  assign pins_differ[3] = u_original.u_bank0.u_real.write_address != u_mutant.u_bank0.u_real.write_address;
  assign pins_differ[4] = u_original.u_bank0.u_real.write_data != u_mutant.u_bank0.u_real.write_data;
  assign pins_differ[5] = u_original.u_bank0.u_imag.read_enable != u_mutant.u_bank0.u_imag.read_enable;
  assign pins_differ[6] = u_original.u_bank0.u_imag.read_address != u_mutant.u_bank0.u_imag.read_address;
  assign pins_differ[7] = u_original.u_bank0.u_imag.write_enable != u_mutant.u_bank0.u_imag.write_enable;
  assign pins_differ[8] = u_original.u_bank0.u_imag.write_address != u_mutant.u_bank0.u_imag.write_address;
  assign pins_differ[9] = u_original.u_bank0.u_imag.write_data != u_mutant.u_bank0.u_imag.write_data;
  assign pins_differ[10] = u_original.u_bank1.u_real.read_enable != u_mutant.u_bank1.u_real.read_enable;
  assign pins_differ[11] = u_original.u_bank1.u_real.read_address != u_mutant.u_bank1.u_real.read_address;
  assign pins_differ[12] = u_original.u_bank1.u_real.write_enable != u_mutant.u_bank1.u_real.write_enable;
  assign pins_differ[13] = u_original.u_bank1.u_real.write_address != u_mutant.u_bank1.u_real.write_address;
  assign pins_differ[14] = u_original.u_bank1.u_real.write_data != u_mutant.u_bank1.u_real.write_data;
  assign pins_differ[15] = u_original.u_bank1.u_imag.read_enable != u_mutant.u_bank1.u_imag.read_enable;
  assign pins_differ[16] = u_original.u_bank1.u_imag.read_address != u_mutant.u_bank1.u_imag.read_address;
  assign pins_differ[17] = u_original.u_bank1.u_imag.write_enable != u_mutant.u_bank1.u_imag.write_enable;
  assign pins_differ[18] = u_original.u_bank1.u_imag.write_address != u_mutant.u_bank1.u_imag.write_address;
  assign pins_differ[19] = u_original.u_bank1.u_imag.write_data != u_mutant.u_bank1.u_imag.write_data;
  assign pins_differ[20] = u_original.u_weight.u_table.enable != u_mutant.u_weight.u_table.enable;
  assign pins_differ[21] = u_original.u_weight.u_table.write != u_mutant.u_weight.u_table.write;
  assign pins_differ[22] = u_original.u_weight.u_table.address != u_mutant.u_weight.u_table.address;
  assign pins_differ[23] = u_original.u_weight.u_table.write_data != u_mutant.u_weight.u_table.write_data;
  assign pins_differ[24] = u_original.u_weight.u_table.write_strobe != u_mutant.u_weight.u_table.write_strobe;

  // a closed tile leaves the queue empty and the weight unit idle
  assign reset_low = !u_original.reset_n;
  assign tile_closed = u_original.tile_closed;
  assign closed_busy = u_original.tile_closed && (u_original.head_valid || u_original.next_valid || u_original.u_weight.busy);

  // where the last sample of the tile is
  logic queued;
  logic drain_side;
  logic downstream;

  assign queued = (u_original.in_valid && u_original.in_data[88])
               || (u_original.head_valid && u_original.head[88])
               || (u_original.next_valid && u_original.next[88]);
  assign drain_side = u_original.finish != 6'd0
                   || u_original.drn_req
                   || u_original.grant_in
                   || u_original.u_drain.draining
                   || u_original.u_drain.drain_tail != 3'd0
                   || u_original.u_drain.tile_done;
  assign downstream = (u_original.u_weight.staged_valid && u_original.u_weight.staged_last)
                   || (u_original.u_spread.busy && u_original.u_spread.active_last)
                   || drain_side;

  assign broken_lemmas[0] = u_original.reset_n && queued && (u_original.tile_closed || !closed || downstream);
  assign broken_lemmas[1] = closed && !queued && !u_original.tile_closed;
  assign broken_lemmas[2] = u_original.reset_n && !closed && (u_original.tile_closed || downstream);

  // the units are idle outside a tile, in its drain and in the clear
  logic weight_busy;
  logic spread_busy;

  assign weight_busy = u_original.u_weight.busy || u_original.u_weight.staged_valid
                    || u_original.u_weight.valid1 || u_original.u_weight.valid2 || u_original.u_weight.valid3
                    || u_original.u_weight.valid4 || u_original.u_weight.valid5
                    || u_original.u_weight.real_step1 || u_original.u_weight.real_step2;
  assign spread_busy = u_original.u_spread.busy;

  assign broken_lemmas[3] = !u_original.tile_active && (weight_busy || spread_busy);
  assign broken_lemmas[4] = u_original.reset_n && drain_side && (weight_busy || spread_busy);
  assign broken_lemmas[5] = u_original.reset_n && u_original.clearing
                         && (u_original.tile_active || u_original.tile_closed || u_original.head_valid
                             || u_original.next_valid || drain_side || closed);

  // one tile at a time from the end of the spread to tile_done
  logic [13:0] drain_stage;

  assign drain_stage = {u_original.finish, u_original.drn_req, u_original.grant_in,
                        u_original.u_drain.draining && u_original.u_drain.drain_tail == 3'd0,
                        u_original.u_drain.drain_tail, u_original.u_drain.tile_done};

  assign broken_lemmas[6] = u_original.reset_n && (drain_stage & (drain_stage - 14'd1)) != 14'd0;

  // The spread takes a sample that has left the weight unit no later than the edge at which the
  // next sample is staged, which the start condition (room) guarantees. staged_in and
  // spread_left count the cycles until the waiting sample is staged and until the spread
  // can take it, and write_in those until the sample in the weight unit is staged.
  logic       size6;
  logic [4:0] tail;
  logic [2:0] staged_in;
  logic [4:0] spread_left;
  logic [2:0] write_in;

  assign size6 = u_original.tile_size6;
  assign tail = {u_original.u_weight.valid5 && u_original.u_weight.last5,
                 u_original.u_weight.valid4 && u_original.u_weight.last4,
                 u_original.u_weight.valid3 && u_original.u_weight.last3,
                 u_original.u_weight.valid2 && u_original.u_weight.last2,
                 u_original.u_weight.valid1 && u_original.u_weight.last1};
  assign staged_in = u_original.u_weight.staged_valid ? 3'd0
                   : tail[4] ? 3'd1 : tail[3] ? 3'd2 : tail[2] ? 3'd3 : tail[1] ? 3'd4 : 3'd5;
  assign spread_left = !u_original.u_spread.busy ? 5'd0 : (size6 ? 5'd17 : 5'd7) - u_original.u_spread.count;
  assign write_in = 3'd5 - u_original.u_weight.tap[2:0];

  assign broken_lemmas[7] = u_original.reset_n && u_original.u_weight.busy && u_original.u_weight.tap <= 4'd5
                         && (u_original.u_weight.staged_valid || tail != 5'd0)
                         && (staged_in > write_in || spread_left > 5'(write_in));

  // registers of the two lanes
  assign state_differs = u_original.credit_in != u_mutant.credit_in
                       || u_original.drn_req != u_mutant.drn_req
                       || u_original.finish != u_mutant.finish
                       || u_original.grant_in != u_mutant.grant_in
                       || u_original.head != u_mutant.head
                       || u_original.head_valid != u_mutant.head_valid
                       || u_original.in_data != u_mutant.in_data
                       || u_original.in_valid != u_mutant.in_valid
                       || u_original.kscale_in != u_mutant.kscale_in
                       || u_original.kw_addr_in != u_mutant.kw_addr_in
                       || u_original.kw_data_in != u_mutant.kw_data_in
                       || u_original.kw_strb_in != u_mutant.kw_strb_in
                       || u_original.kw_valid_in != u_mutant.kw_valid_in
                       || u_original.last_seen != u_mutant.last_seen
                       || u_original.next != u_mutant.next
                       || u_original.next_valid != u_mutant.next_valid
                       || u_original.pshift_in != u_mutant.pshift_in
                       || u_original.reset_n != u_mutant.reset_n
                       || u_original.size6_in != u_mutant.size6_in
                       || u_original.smp_ready != u_mutant.smp_ready
                       || u_original.tile_active != u_mutant.tile_active
                       || u_original.tile_closed != u_mutant.tile_closed
                       || u_original.tile_kscale != u_mutant.tile_kscale
                       || u_original.tile_pshift != u_mutant.tile_pshift
                       || u_original.tile_size6 != u_mutant.tile_size6
                       || u_original.u_bank0.address_a != u_mutant.u_bank0.address_a
                       || u_original.u_bank0.address_b != u_mutant.u_bank0.address_b
                       || u_original.u_bank0.address_m != u_mutant.u_bank0.address_m
                       || u_original.u_bank0.read_a != u_mutant.u_bank0.read_a
                       || u_original.u_bank0.read_imag != u_mutant.u_bank0.read_imag
                       || u_original.u_bank0.read_m != u_mutant.u_bank0.read_m
                       || u_original.u_bank0.read_real != u_mutant.u_bank0.read_real
                       || u_original.u_bank0.u_hazard.newer_address != u_mutant.u_bank0.u_hazard.newer_address
                       || u_original.u_bank0.u_hazard.newer_sum != u_mutant.u_bank0.u_hazard.newer_sum
                       || u_original.u_bank0.u_hazard.newer_valid != u_mutant.u_bank0.u_hazard.newer_valid
                       || u_original.u_bank0.u_hazard.older_sum != u_mutant.u_bank0.u_hazard.older_sum
                       || u_original.u_bank0.u_hazard.select_memory != u_mutant.u_bank0.u_hazard.select_memory
                       || u_original.u_bank0.u_hazard.select_newer != u_mutant.u_bank0.u_hazard.select_newer
                       || u_original.u_bank0.u_hazard.select_older != u_mutant.u_bank0.u_hazard.select_older
                       || u_original.u_bank0.update_a != u_mutant.u_bank0.update_a
                       || u_original.u_bank0.update_b != u_mutant.u_bank0.update_b
                       || u_original.u_bank0.update_m != u_mutant.u_bank0.update_m
                       || u_original.u_bank0.write_a != u_mutant.u_bank0.write_a
                       || u_original.u_bank0.write_b != u_mutant.u_bank0.write_b
                       || u_original.u_bank0.write_m != u_mutant.u_bank0.write_m
                       || u_original.u_bank1.address_a != u_mutant.u_bank1.address_a
                       || u_original.u_bank1.address_b != u_mutant.u_bank1.address_b
                       || u_original.u_bank1.address_m != u_mutant.u_bank1.address_m
                       || u_original.u_bank1.read_a != u_mutant.u_bank1.read_a
                       || u_original.u_bank1.read_imag != u_mutant.u_bank1.read_imag
                       || u_original.u_bank1.read_m != u_mutant.u_bank1.read_m
                       || u_original.u_bank1.read_real != u_mutant.u_bank1.read_real
                       || u_original.u_bank1.u_hazard.newer_address != u_mutant.u_bank1.u_hazard.newer_address
                       || u_original.u_bank1.u_hazard.newer_sum != u_mutant.u_bank1.u_hazard.newer_sum
                       || u_original.u_bank1.u_hazard.newer_valid != u_mutant.u_bank1.u_hazard.newer_valid
                       || u_original.u_bank1.u_hazard.older_sum != u_mutant.u_bank1.u_hazard.older_sum
                       || u_original.u_bank1.u_hazard.select_memory != u_mutant.u_bank1.u_hazard.select_memory
                       || u_original.u_bank1.u_hazard.select_newer != u_mutant.u_bank1.u_hazard.select_newer
                       || u_original.u_bank1.u_hazard.select_older != u_mutant.u_bank1.u_hazard.select_older
                       || u_original.u_bank1.update_a != u_mutant.u_bank1.update_a
                       || u_original.u_bank1.update_b != u_mutant.u_bank1.update_b
                       || u_original.u_bank1.update_m != u_mutant.u_bank1.update_m
                       || u_original.u_bank1.write_a != u_mutant.u_bank1.write_a
                       || u_original.u_bank1.write_b != u_mutant.u_bank1.write_b
                       || u_original.u_bank1.write_m != u_mutant.u_bank1.write_m
                       || u_original.u_drain.beat != u_mutant.u_drain.beat
                       || u_original.u_drain.beat_count != u_mutant.u_drain.beat_count
                       || u_original.u_drain.beat_data != u_mutant.u_drain.beat_data
                       || u_original.u_drain.beat_delay != u_mutant.u_drain.beat_delay
                       || u_original.u_drain.beat_valid != u_mutant.u_drain.beat_valid
                       || u_original.u_drain.clear_count != u_mutant.u_drain.clear_count
                       || u_original.u_drain.clear_issue != u_mutant.u_drain.clear_issue
                       || u_original.u_drain.clear_tail != u_mutant.u_drain.clear_tail
                       || u_original.u_drain.clearing != u_mutant.u_drain.clearing
                       || u_original.u_drain.drain_tail != u_mutant.u_drain.drain_tail
                       || u_original.u_drain.draining != u_mutant.u_drain.draining
                       || u_original.u_drain.read_count != u_mutant.u_drain.read_count
                       || u_original.u_drain.tile_done != u_mutant.u_drain.tile_done
                       || u_original.u_spread.active_imag != u_mutant.u_spread.active_imag
                       || u_original.u_spread.active_last != u_mutant.u_spread.active_last
                       || u_original.u_spread.active_real != u_mutant.u_spread.active_real
                       || u_original.u_spread.active_wx != u_mutant.u_spread.active_wx
                       || u_original.u_spread.active_wy != u_mutant.u_spread.active_wy
                       || u_original.u_spread.active_x0 != u_mutant.u_spread.active_x0
                       || u_original.u_spread.active_y0 != u_mutant.u_spread.active_y0
                       || u_original.u_spread.busy != u_mutant.u_spread.busy
                       || u_original.u_spread.count != u_mutant.u_spread.count
                       || u_original.u_spread.even_address != u_mutant.u_spread.even_address
                       || u_original.u_spread.even_address1 != u_mutant.u_spread.even_address1
                       || u_original.u_spread.even_address2 != u_mutant.u_spread.even_address2
                       || u_original.u_spread.even_high2 != u_mutant.u_spread.even_high2
                       || u_original.u_spread.even_imag != u_mutant.u_spread.even_imag
                       || u_original.u_spread.even_imag5 != u_mutant.u_spread.even_imag5
                       || u_original.u_spread.even_imag_high4 != u_mutant.u_spread.even_imag_high4
                       || u_original.u_spread.even_imag_low4 != u_mutant.u_spread.even_imag_low4
                       || u_original.u_spread.even_low2 != u_mutant.u_spread.even_low2
                       || u_original.u_spread.even_real != u_mutant.u_spread.even_real
                       || u_original.u_spread.even_real5 != u_mutant.u_spread.even_real5
                       || u_original.u_spread.even_real_high4 != u_mutant.u_spread.even_real_high4
                       || u_original.u_spread.even_real_low4 != u_mutant.u_spread.even_real_low4
                       || u_original.u_spread.even_valid != u_mutant.u_spread.even_valid
                       || u_original.u_spread.even_valid1 != u_mutant.u_spread.even_valid1
                       || u_original.u_spread.even_valid2 != u_mutant.u_spread.even_valid2
                       || u_original.u_spread.even_wx1 != u_mutant.u_spread.even_wx1
                       || u_original.u_spread.even_wxy3 != u_mutant.u_spread.even_wxy3
                       || u_original.u_spread.odd_address != u_mutant.u_spread.odd_address
                       || u_original.u_spread.odd_address1 != u_mutant.u_spread.odd_address1
                       || u_original.u_spread.odd_address2 != u_mutant.u_spread.odd_address2
                       || u_original.u_spread.odd_high2 != u_mutant.u_spread.odd_high2
                       || u_original.u_spread.odd_imag != u_mutant.u_spread.odd_imag
                       || u_original.u_spread.odd_imag5 != u_mutant.u_spread.odd_imag5
                       || u_original.u_spread.odd_imag_high4 != u_mutant.u_spread.odd_imag_high4
                       || u_original.u_spread.odd_imag_low4 != u_mutant.u_spread.odd_imag_low4
                       || u_original.u_spread.odd_low2 != u_mutant.u_spread.odd_low2
                       || u_original.u_spread.odd_real != u_mutant.u_spread.odd_real
                       || u_original.u_spread.odd_real5 != u_mutant.u_spread.odd_real5
                       || u_original.u_spread.odd_real_high4 != u_mutant.u_spread.odd_real_high4
                       || u_original.u_spread.odd_real_low4 != u_mutant.u_spread.odd_real_low4
                       || u_original.u_spread.odd_valid != u_mutant.u_spread.odd_valid
                       || u_original.u_spread.odd_valid1 != u_mutant.u_spread.odd_valid1
                       || u_original.u_spread.odd_valid2 != u_mutant.u_spread.odd_valid2
                       || u_original.u_spread.odd_wx1 != u_mutant.u_spread.odd_wx1
                       || u_original.u_spread.odd_wxy3 != u_mutant.u_spread.odd_wxy3
                       || u_original.u_spread.pair != u_mutant.u_spread.pair
                       || u_original.u_spread.row != u_mutant.u_spread.row
                       || u_original.u_spread.scale_imag != u_mutant.u_spread.scale_imag
                       || u_original.u_spread.scale_real != u_mutant.u_spread.scale_real
                       || u_original.u_spread.slot != u_mutant.u_spread.slot
                       || u_original.u_spread.take_delay != u_mutant.u_spread.take_delay
                       || u_original.u_spread.wy1 != u_mutant.u_spread.wy1
                       || u_original.u_weight.busy != u_mutant.u_weight.busy
                       || u_original.u_weight.distance1 != u_mutant.u_weight.distance1
                       || u_original.u_weight.entry4 != u_mutant.u_weight.entry4
                       || u_original.u_weight.fraction3 != u_mutant.u_weight.fraction3
                       || u_original.u_weight.fraction4 != u_mutant.u_weight.fraction4
                       || u_original.u_weight.imag_step1 != u_mutant.u_weight.imag_step1
                       || u_original.u_weight.imag_step2 != u_mutant.u_weight.imag_step2
                       || u_original.u_weight.last1 != u_mutant.u_weight.last1
                       || u_original.u_weight.last2 != u_mutant.u_weight.last2
                       || u_original.u_weight.last3 != u_mutant.u_weight.last3
                       || u_original.u_weight.last4 != u_mutant.u_weight.last4
                       || u_original.u_weight.last5 != u_mutant.u_weight.last5
                       || u_original.u_weight.operand != u_mutant.u_weight.operand
                       || u_original.u_weight.real_step1 != u_mutant.u_weight.real_step1
                       || u_original.u_weight.real_step2 != u_mutant.u_weight.real_step2
                       || u_original.u_weight.scaled2 != u_mutant.u_weight.scaled2
                       || u_original.u_weight.slope5 != u_mutant.u_weight.slope5
                       || u_original.u_weight.slot1 != u_mutant.u_weight.slot1
                       || u_original.u_weight.slot2 != u_mutant.u_weight.slot2
                       || u_original.u_weight.slot3 != u_mutant.u_weight.slot3
                       || u_original.u_weight.slot4 != u_mutant.u_weight.slot4
                       || u_original.u_weight.slot5 != u_mutant.u_weight.slot5
                       || u_original.u_weight.staged_imag != u_mutant.u_weight.staged_imag
                       || u_original.u_weight.staged_last != u_mutant.u_weight.staged_last
                       || u_original.u_weight.staged_real != u_mutant.u_weight.staged_real
                       || u_original.u_weight.staged_valid != u_mutant.u_weight.staged_valid
                       || u_original.u_weight.staged_weight != u_mutant.u_weight.staged_weight
                       || u_original.u_weight.staged_x0 != u_mutant.u_weight.staged_x0
                       || u_original.u_weight.staged_y0 != u_mutant.u_weight.staged_y0
                       || u_original.u_weight.tap != u_mutant.u_weight.tap
                       || u_original.u_weight.valid1 != u_mutant.u_weight.valid1
                       || u_original.u_weight.valid2 != u_mutant.u_weight.valid2
                       || u_original.u_weight.valid3 != u_mutant.u_weight.valid3
                       || u_original.u_weight.valid4 != u_mutant.u_weight.valid4
                       || u_original.u_weight.valid5 != u_mutant.u_weight.valid5
                       || u_original.u_weight.value5 != u_mutant.u_weight.value5
                       || u_original.u_weight.weighted_high != u_mutant.u_weight.weighted_high
                       || u_original.u_weight.weighted_low != u_mutant.u_weight.weighted_low
                       || u_original.u_weight.zero1 != u_mutant.u_weight.zero1
                       || u_original.u_weight.zero2 != u_mutant.u_weight.zero2
                       || u_original.u_weight.zero3 != u_mutant.u_weight.zero3
                       || u_original.u_weight.zero4 != u_mutant.u_weight.zero4
                       || u_original.u_weight.zero5 != u_mutant.u_weight.zero5;

endmodule
