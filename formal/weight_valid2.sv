module weight_valid2_pair (
  input logic         clk,
  input logic         rst_n,
  input logic         size6,
  input logic [15:0]  kscale,
  input logic [4:0]   pshift,
  input logic         allow,
  input logic         head_valid,
  input logic         next_valid,
  input logic [13:0]  head_kx,
  input logic [13:0]  head_ky,
  input logic [21:0]  head_real,
  input logic [21:0]  head_imag,
  input logic [15:0]  head_density,
  input logic         head_last,
  input logic         kw_valid,
  input logic [7:0]   kw_address,
  input logic [31:0]  kw_data,
  input logic [3:0]   kw_strobe,
  input logic         used_slots,
  output logic [5:0]  differs,
  output logic [8:0]  broken_lemmas,
  output logic        idle,
  output logic        table_differs,
  output logic [2:0]  inconsistent,
  output logic        kernel_in_read,
  output logic        state_differs
);

  logic        start [2];
  logic        pop [2];
  logic        staged_valid [2];
  logic [95:0] staged_wx [2];
  logic [95:0] staged_wy [2];
  logic [21:0] staged_real [2];
  logic [21:0] staged_imag [2];
  logic [6:0]  staged_x0 [2];
  logic [6:0]  staged_y0 [2];
  logic        staged_last [2];
  logic        take;
  logic        near_end;

  lane_weight u_original (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .size6(size6),
    .kscale(kscale),
    .allow(allow),
    .head_valid(head_valid),
    .next_valid(next_valid),
    .head_kx(head_kx),
    .head_ky(head_ky),
    .head_real(head_real),
    .head_imag(head_imag),
    .head_density(head_density),
    .head_last(head_last),
    .spread_near_end(near_end),
    .spread_take(take),
    .kw_valid(kw_valid),
    .kw_address(kw_address),
    .kw_data(kw_data),
    .kw_strobe(kw_strobe),
    .start(start[0]),
    .pop(pop[0]),
    .staged_valid(staged_valid[0]),
    .staged_wx(staged_wx[0]),
    .staged_wy(staged_wy[0]),
    .staged_real(staged_real[0]),
    .staged_imag(staged_imag[0]),
    .staged_x0(staged_x0[0]),
    .staged_y0(staged_y0[0]),
    .staged_last(staged_last[0])
  );

  lane_weight u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .size6(size6),
    .kscale(kscale),
    .allow(allow),
    .head_valid(head_valid),
    .next_valid(next_valid),
    .head_kx(head_kx),
    .head_ky(head_ky),
    .head_real(head_real),
    .head_imag(head_imag),
    .head_density(head_density),
    .head_last(head_last),
    .spread_near_end(near_end),
    .spread_take(take),
    .kw_valid(kw_valid),
    .kw_address(kw_address),
    .kw_data(kw_data),
    .kw_strobe(kw_strobe),
    .start(start[1]),
    .pop(pop[1]),
    .staged_valid(staged_valid[1]),
    .staged_wx(staged_wx[1]),
    .staged_wy(staged_wy[1]),
    .staged_real(staged_real[1]),
    .staged_imag(staged_imag[1]),
    .staged_x0(staged_x0[1]),
    .staged_y0(staged_y0[1]),
    .staged_last(staged_last[1])
  );

  // the spread unit of the lane, fed by the original; its take and near_end go to both
  lane_spread u_spread (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .size6(size6),
    .pshift(pshift),
    .staged_valid(staged_valid[0]),
    .staged_wx(staged_wx[0]),
    .staged_wy(staged_wy[0]),
    .staged_real(staged_real[0]),
    .staged_imag(staged_imag[0]),
    .staged_x0(staged_x0[0]),
    .staged_y0(staged_y0[0]),
    .staged_last(staged_last[0]),
    .take(take),
    .busy(),
    .ending(),
    .near_end(near_end),
    .tile_end(),
    .even_valid(),
    .even_address(),
    .odd_valid(),
    .odd_address(),
    .even_real(),
    .even_imag(),
    .odd_real(),
    .odd_imag()
  );

  // staged weights by slot, x taps in 0 to 5 and y taps in 6 to 11
  logic [11:0][15:0] weights [2];
  logic [11:0] used;
  logic [11:0] below;
  logic [11:0] slot_differs;
  logic [3:0]  last_tap;

  assign weights[0] = {staged_wy[0], staged_wx[0]};
  assign weights[1] = {staged_wy[1], staged_wx[1]};

  // the spread reads the first W taps of each axis
  always_comb begin
    for (int s = 0; s < 12; s++) begin
      used[s] = size6 || s < 4 || (s >= 6 && s < 10);
      below[s] = used[s] && s < u_original.slot5;
      slot_differs[s] = weights[0][s] != weights[1][s];
    end
  end

  assign last_tap = size6 ? 4'd11 : 4'd7;

  // control outputs in every cycle, weights where the spread takes them
  assign differs[0] = start[0] != start[1];
  assign differs[1] = pop[0] != pop[1];
  assign differs[2] = staged_valid[0] != staged_valid[1];
  assign differs[3] = staged_real[0] != staged_real[1] || staged_imag[0] != staged_imag[1];
  assign differs[4] = staged_x0[0] != staged_x0[1] || staged_y0[0] != staged_y0[1] || staged_last[0] != staged_last[1];
  assign differs[5] = take && (slot_differs & (used_slots ? used : 12'hfff)) != 12'd0;

  // the lemmas that carry the induction
  logic same_control;
  logic same_sample;

  always_comb begin
    logic same;
    same = 1'b1;
    same = same && u_original.busy == u_mutant.busy;
    same = same && u_original.tap == u_mutant.tap;
    same = same && u_original.valid1 == u_mutant.valid1;
    same = same && u_original.slot1 == u_mutant.slot1;
    same = same && u_original.slot2 == u_mutant.slot2;
    same = same && u_original.slot3 == u_mutant.slot3;
    same = same && u_original.slot4 == u_mutant.slot4;
    same = same && u_original.slot5 == u_mutant.slot5;
    same = same && u_original.zero1 == u_mutant.zero1;
    same = same && u_original.zero2 == u_mutant.zero2;
    same = same && u_original.zero3 == u_mutant.zero3;
    same = same && u_original.zero4 == u_mutant.zero4;
    same = same && u_original.zero5 == u_mutant.zero5;
    same = same && u_original.last1 == u_mutant.last1;
    same = same && u_original.last2 == u_mutant.last2;
    same = same && u_original.last3 == u_mutant.last3;
    same = same && u_original.last4 == u_mutant.last4;
    same = same && u_original.last5 == u_mutant.last5;
    same = same && u_original.distance1 == u_mutant.distance1;
    same = same && u_original.scaled2 == u_mutant.scaled2;
    same_control = same;
    same = 1'b1;
    same = same && u_original.real_step1 == u_mutant.real_step1;
    same = same && u_original.imag_step1 == u_mutant.imag_step1;
    same = same && u_original.real_step2 == u_mutant.real_step2;
    same = same && u_original.imag_step2 == u_mutant.imag_step2;
    same = same && u_original.operand == u_mutant.operand;
    same = same && u_original.weighted_low == u_mutant.weighted_low;
    same = same && u_original.weighted_high == u_mutant.weighted_high;
    same_sample = same;
  end

  assign broken_lemmas[0] = !same_control;
  assign broken_lemmas[1] = !same_sample;
  assign broken_lemmas[2] = (u_original.valid3 && !u_mutant.valid3) || (u_original.valid4 && !u_mutant.valid4)
                          || (u_original.valid5 && !u_mutant.valid5);
  assign broken_lemmas[3] = u_original.valid3 && u_original.fraction3 != u_mutant.fraction3;
  assign broken_lemmas[4] = u_original.valid4 && (u_original.entry4 != u_mutant.entry4 || u_original.fraction4 != u_mutant.fraction4);
  assign broken_lemmas[5] = u_original.valid5 && (u_original.value5 != u_mutant.value5 || u_original.slope5 != u_mutant.slope5);
  assign broken_lemmas[6] = (u_original.valid5 && (slot_differs & below) != 12'd0)
                          || (staged_valid[0] && (slot_differs & used) != 12'd0);
  assign broken_lemmas[7] = u_spread.busy && (u_spread.even_tap >= (size6 ? 3'd6 : 3'd4) || u_spread.odd_tap >= (size6 ? 3'd6 : 3'd4)
                                              || u_spread.row >= (size6 ? 3'd6 : 3'd4));
  assign broken_lemmas[8] = u_original.busy ? u_original.tap > last_tap
                          : (u_original.tap != 4'd0 && u_original.tap != 4'd8 && u_original.tap != 4'd12)
                            || (staged_valid[0] && u_original.tap != (size6 ? 4'd12 : 4'd8));

  // nothing in the weight unit, its staging or the spread
  assign idle = !u_original.busy && !u_original.valid1 && !u_original.valid2 && !u_original.valid3 && !u_original.valid4
              && !u_original.valid5 && !staged_valid[0] && !u_spread.busy;

  // the table gives both units the same word after the same read, as their writes are the same
  logic both_read;

  always_ff @(posedge clk) begin
    both_read <= u_original.table_enable && !u_original.kw_valid && u_mutant.table_enable && !u_mutant.kw_valid
              && u_original.table_address == u_mutant.table_address;
  end

  assign table_differs = both_read && u_original.table_data != u_mutant.table_data;

  // the products are cut out of both units, which only keep what they compute alike:
  // a product that both units load from the same operands gets the same value
  logic [2:0] both_loaded;

  always_ff @(posedge clk) begin
    both_loaded[0] <= u_original.valid1 && u_mutant.valid1 && u_original.distance1 == u_mutant.distance1;
    both_loaded[1] <= u_original.valid4 && u_mutant.valid4 && u_original.entry4[31:16] == u_mutant.entry4[31:16]
                   && u_original.fraction4 == u_mutant.fraction4;
    both_loaded[2] <= (u_original.real_step1 || u_original.imag_step1) && (u_mutant.real_step1 || u_mutant.imag_step1)
                   && u_original.operand == u_mutant.operand;
  end

  assign inconsistent[0] = both_loaded[0] && u_original.scaled2 != u_mutant.scaled2;
  assign inconsistent[1] = both_loaded[1] && u_original.slope5 != u_mutant.slope5;
  assign inconsistent[2] = both_loaded[2] && (u_original.weighted_low != u_mutant.weighted_low
                                              || u_original.weighted_high != u_mutant.weighted_high);
  assign kernel_in_read = kw_valid && u_original.valid2;

  // registers of the two units, for a common power-up state
  assign state_differs = u_original.busy != u_mutant.busy
                       || u_original.tap != u_mutant.tap
                       || u_original.valid1 != u_mutant.valid1
                       || u_original.valid3 != u_mutant.valid3
                       || u_original.valid4 != u_mutant.valid4
                       || u_original.valid5 != u_mutant.valid5
                       || !same_control
                       || !same_sample
                       || u_original.fraction3 != u_mutant.fraction3
                       || u_original.entry4 != u_mutant.entry4
                       || u_original.fraction4 != u_mutant.fraction4
                       || u_original.value5 != u_mutant.value5
                       || u_original.slope5 != u_mutant.slope5
                       || u_original.staged_weight != u_mutant.staged_weight
                       || staged_valid[0] != staged_valid[1]
                       || staged_real[0] != staged_real[1]
                       || staged_imag[0] != staged_imag[1]
                       || staged_x0[0] != staged_x0[1]
                       || staged_y0[0] != staged_y0[1]
                       || staged_last[0] != staged_last[1];

endmodule
