module grd_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out,
  input  logic         smp_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]  smp_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         smp_ready,
  input  logic         cfg_size6,
  input  logic [15:0]  cfg_kscale,
  input  logic [4:0]   cfg_pshift,
  input  logic         kw_valid,
  input  logic [7:0]   kw_addr,
  input  logic [31:0]  kw_data,
  input  logic [3:0]   kw_strb,
  output logic         drn_req,
  input  logic         drn_grant,
  input  logic         drn_credit,
  output logic         drn_valid,
  output logic [8:0]   drn_beat,
  output logic [127:0] drn_data,
  output logic         tile_done,
  output logic         clearing
);

  logic         reset_n;
  logic         in_valid;
  logic [88:0]  in_data;
  logic         size6_in;
  logic [15:0]  kscale_in;
  logic [4:0]   pshift_in;
  logic         kw_valid_in;
  logic [7:0]   kw_addr_in;
  logic [31:0]  kw_data_in;
  logic [3:0]   kw_strb_in;
  logic         grant_in;
  logic         credit_in;
  logic         kw_clock;

  logic         head_valid;
  logic [88:0]  head;
  logic         next_valid;
  logic [88:0]  next;
  logic         head_valid_d;
  logic         next_valid_d;
  logic         load_head;
  logic         load_next;
  logic         head_clock;
  logic         next_clock;
  logic         last_seen;
  logic         last_seen_d;

  logic         tile_active;
  logic         tile_closed;
  logic         tile_size6;
  logic [15:0]  tile_kscale;
  logic [4:0]   tile_pshift;
  logic         config_clock;
  logic [5:0]   finish;

  logic         start;
  logic         pop;
  logic         allow;
  logic         staged_valid;
  logic [95:0]  staged_wx;
  logic [95:0]  staged_wy;
  logic [21:0]  staged_real;
  logic [21:0]  staged_imag;
  logic [6:0]   staged_x0;
  logic [6:0]   staged_y0;
  logic         staged_last;

  logic         take;
  logic         spread_busy;
  logic         spread_ending;
  logic         near_end;
  logic         tile_end;
  logic         even_valid;
  logic [8:0]   even_address;
  logic         odd_valid;
  logic [8:0]   odd_address;
  logic [31:0]  even_add_real;
  logic [31:0]  even_add_imag;
  logic [31:0]  odd_add_real;
  logic [31:0]  odd_add_imag;

  logic         drain_active;
  logic         drain_read;
  logic         drain_write;
  logic [8:0]   drain_address;
  logic         draining;
  logic [31:0]  even_read_real;
  logic [31:0]  even_read_imag;
  logic [31:0]  odd_read_real;
  logic [31:0]  odd_read_imag;
  logic         even_read;
  logic         even_write;
  logic [8:0]   even_bank_address;
  logic         odd_read;
  logic         odd_write;
  logic [8:0]   odd_bank_address;

  // chains are stitched after synthesis
  assign scan_out = 2'b00;

  // boundary registers
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
      kw_valid_in <= 1'b0;
      grant_in <= 1'b0;
      credit_in <= 1'b0;
    end else begin
      in_valid <= smp_valid;
      kw_valid_in <= kw_valid;
      grant_in <= drn_grant;
      credit_in <= drn_credit;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= {smp_data[95], smp_data[87:0]};
    size6_in <= cfg_size6;
    kscale_in <= cfg_kscale;
    pshift_in <= cfg_pshift;
  end

  grd_clock_gate u_kw_gate (
    .clk(clk),
    .enable(kw_valid),
    .test_enable(scan_en),
    .gclk(kw_clock)
  );

  always_ff @(posedge kw_clock) begin
    kw_addr_in <= kw_addr;
    kw_data_in <= kw_data;
    kw_strb_in <= kw_strb;
  end

  // two-entry sample queue, the head is the sample in the weight unit
  always_comb begin
    load_head = 1'b0;
    load_next = 1'b0;
    head_valid_d = head_valid;
    next_valid_d = next_valid;
    if (pop) begin
      load_head = 1'b1;
      head_valid_d = next_valid | in_valid;
      load_next = next_valid & in_valid;
      next_valid_d = next_valid & in_valid;
    end else if (!head_valid) begin
      load_head = in_valid;
      head_valid_d = in_valid;
    end else if (!next_valid) begin
      load_next = in_valid;
      next_valid_d = in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_d;
      next_valid <= next_valid_d;
    end
  end

  grd_clock_gate u_head_gate (
    .clk(clk),
    .enable(load_head),
    .test_enable(scan_en),
    .gclk(head_clock)
  );

  always_ff @(posedge head_clock) begin
    head <= (pop && next_valid) ? next : in_data;
  end

  grd_clock_gate u_next_gate (
    .clk(clk),
    .enable(load_next),
    .test_enable(scan_en),
    .gclk(next_clock)
  );

  always_ff @(posedge next_clock) begin
    next <= in_data;
  end

  // ready counts a sample that may already be on the port, and stays low from the last sample to the end of the drain
  assign last_seen_d = (last_seen & !tile_done) | (in_valid & in_data[88]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_seen <= 1'b0;
      smp_ready <= 1'b0;
    end else begin
      last_seen <= last_seen_d;
      smp_ready <= !clearing && !last_seen_d && !next_valid_d && !(head_valid_d && smp_ready);
    end
  end

  // tile state, configuration taken at the first sample
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_active <= 1'b0;
      tile_closed <= 1'b0;
    end else if (tile_done) begin
      tile_active <= 1'b0;
      tile_closed <= 1'b0;
    end else begin
      if (start) begin
        tile_active <= 1'b1;
      end
      if (pop && head[88]) begin
        tile_closed <= 1'b1;
      end
    end
  end

  grd_clock_gate u_config_gate (
    .clk(clk),
    .enable(start && !tile_active),
    .test_enable(scan_en),
    .gclk(config_clock)
  );

  always_ff @(posedge config_clock) begin
    tile_size6 <= size6_in;
    tile_kscale <= kscale_in;
    tile_pshift <= pshift_in;
  end

  assign allow = !tile_closed && !draining && !clearing;

  lane_weight u_weight (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .size6(tile_size6),
    .kscale(tile_kscale),
    .allow(allow),
    .head_valid(head_valid),
    .next_valid(next_valid),
    .head_kx(head[73:60]),
    .head_ky(head[87:74]),
    .head_real(head[21:0]),
    .head_imag(head[43:22]),
    .head_density(head[59:44]),
    .head_last(head[88]),
    .spread_near_end(near_end),
    .spread_take(take),
    .kw_valid(kw_valid_in),
    .kw_address(kw_addr_in),
    .kw_data(kw_data_in),
    .kw_strobe(kw_strb_in),
    .start(start),
    .pop(pop),
    .staged_valid(staged_valid),
    .staged_wx(staged_wx),
    .staged_wy(staged_wy),
    .staged_real(staged_real),
    .staged_imag(staged_imag),
    .staged_x0(staged_x0),
    .staged_y0(staged_y0),
    .staged_last(staged_last)
  );

  lane_spread u_spread (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .size6(tile_size6),
    .pshift(tile_pshift),
    .staged_valid(staged_valid),
    .staged_wx(staged_wx),
    .staged_wy(staged_wy),
    .staged_real(staged_real),
    .staged_imag(staged_imag),
    .staged_x0(staged_x0),
    .staged_y0(staged_y0),
    .staged_last(staged_last),
    .take(take),
    .busy(spread_busy),
    .ending(spread_ending),
    .near_end(near_end),
    .tile_end(tile_end),
    .even_valid(even_valid),
    .even_address(even_address),
    .odd_valid(odd_valid),
    .odd_address(odd_address),
    .even_real(even_add_real),
    .even_imag(even_add_imag),
    .odd_real(odd_add_real),
    .odd_imag(odd_add_imag)
  );

  // drain request once the last pair of the tile has been written
  // the grant port also clears the request directly, so the request is low in the cycle after the grant pulse
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      finish <= 6'd0;
      drn_req <= 1'b0;
    end else begin
      finish <= {finish[4:0], tile_end};
      drn_req <= (drn_req & !drn_grant) | finish[5];
    end
  end

  lane_drain u_drain (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .grant(grant_in),
    .credit(credit_in),
    .even_real(even_read_real),
    .even_imag(even_read_imag),
    .odd_real(odd_read_real),
    .odd_imag(odd_read_imag),
    .active(drain_active),
    .read(drain_read),
    .write(drain_write),
    .address(drain_address),
    .draining(draining),
    .clearing(clearing),
    .tile_done(tile_done),
    .beat_valid(drn_valid),
    .beat(drn_beat),
    .beat_data(drn_data)
  );

  // bank 0 takes even columns, bank 1 odd columns
  assign even_read = even_valid | drain_read;
  assign even_write = even_valid | drain_write;
  assign even_bank_address = drain_active ? drain_address : even_address;
  assign odd_read = odd_valid | drain_read;
  assign odd_write = odd_valid | drain_write;
  assign odd_bank_address = drain_active ? drain_address : odd_address;

  lane_bank u_bank0 (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .hazard_clear(grant_in),
    .issue_read(even_read),
    .issue_write(even_write),
    .issue_update(even_valid),
    .issue_address(even_bank_address),
    .add_real(even_add_real),
    .add_imag(even_add_imag),
    .read_real(even_read_real),
    .read_imag(even_read_imag)
  );

  lane_bank u_bank1 (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .hazard_clear(grant_in),
    .issue_read(odd_read),
    .issue_write(odd_write),
    .issue_update(odd_valid),
    .issue_address(odd_bank_address),
    .add_real(odd_add_real),
    .add_imag(odd_add_imag),
    .read_real(odd_read_real),
    .read_imag(odd_read_imag)
  );

  // a sample with its weights staged follows the previous one without a gap
  a_pair_every_cycle: assert property (@(posedge clk) disable iff (!reset_n)
    !$past(spread_busy && !spread_ending) || spread_busy);

  a_no_gap_between_samples: assert property (@(posedge clk) disable iff (!reset_n)
    !$past(spread_ending && staged_valid) || spread_busy);

  a_weights_keep_pace: assert property (@(posedge clk) disable iff (!reset_n)
    tile_size6 || !pop || !next_valid || head[88] || !allow || start);

  a_masked_slot_idle: assert property (@(posedge clk) disable iff (!reset_n)
    drain_active || ((even_read == even_valid) && (even_write == even_valid) && (odd_read == odd_valid) && (odd_write == odd_valid)));

  a_no_update_in_drain: assert property (@(posedge clk) disable iff (!reset_n)
    !drain_active || (!even_valid && !odd_valid && !spread_busy));

  a_queue_room: assert property (@(posedge clk) disable iff (!reset_n)
    !in_valid || !head_valid || !next_valid || pop);

  a_sent_when_ready: assert property (@(posedge clk) disable iff (!reset_n)
    !smp_valid || smp_ready);

endmodule
