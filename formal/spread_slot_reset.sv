module spread_slot_pair (
  input logic        clk,
  input logic        rst_n,
  input logic        size6,
  input logic [4:0]  pshift,
  input logic        staged_valid,
  input logic [95:0] staged_wx,
  input logic [95:0] staged_wy,
  input logic [21:0] staged_real,
  input logic [21:0] staged_imag,
  input logic [6:0]  staged_x0,
  input logic [6:0]  staged_y0,
  input logic        staged_last,
  input logic        qualify,
  output logic [10:0] differs,
  output logic [11:0] broken_lemmas,
  output logic        state_differs,
  output logic [4:0]  inconsistent,
  output logic        reached
);

  logic        take [2];
  logic        busy [2];
  logic        ending [2];
  logic        near_end [2];
  logic        tile_end [2];
  logic        even_valid [2];
  logic [8:0]  even_address [2];
  logic        odd_valid [2];
  logic [8:0]  odd_address [2];
  logic [31:0] even_real [2];
  logic [31:0] even_imag [2];
  logic [31:0] odd_real [2];
  logic [31:0] odd_imag [2];

  lane_spread u_original (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .size6(size6),
    .pshift(pshift),
    .staged_valid(staged_valid),
    .staged_wx(staged_wx),
    .staged_wy(staged_wy),
    .staged_real(staged_real),
    .staged_imag(staged_imag),
    .staged_x0(staged_x0),
    .staged_y0(staged_y0),
    .staged_last(staged_last),
    .take(take[0]),
    .busy(busy[0]),
    .ending(ending[0]),
    .near_end(near_end[0]),
    .tile_end(tile_end[0]),
    .even_valid(even_valid[0]),
    .even_address(even_address[0]),
    .odd_valid(odd_valid[0]),
    .odd_address(odd_address[0]),
    .even_real(even_real[0]),
    .even_imag(even_imag[0]),
    .odd_real(odd_real[0]),
    .odd_imag(odd_imag[0])
  );

  lane_spread u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .size6(size6),
    .pshift(pshift),
    .staged_valid(staged_valid),
    .staged_wx(staged_wx),
    .staged_wy(staged_wy),
    .staged_real(staged_real),
    .staged_imag(staged_imag),
    .staged_x0(staged_x0),
    .staged_y0(staged_y0),
    .staged_last(staged_last),
    .take(take[1]),
    .busy(busy[1]),
    .ending(ending[1]),
    .near_end(near_end[1]),
    .tile_end(tile_end[1]),
    .even_valid(even_valid[1]),
    .even_address(even_address[1]),
    .odd_valid(odd_valid[1]),
    .odd_address(odd_address[1]),
    .even_real(even_real[1]),
    .even_imag(even_imag[1]),
    .odd_real(odd_real[1]),
    .odd_imag(odd_imag[1])
  );

  // the bank adds a column three cycles after its update, as lane_bank does
  logic [2:0] even_update;
  logic [2:0] odd_update;
  logic       result_loaded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_update <= 3'd0;
      odd_update <= 3'd0;
    end else begin
      even_update <= {even_update[1:0], even_valid[0]};
      odd_update <= {odd_update[1:0], odd_valid[0]};
    end
  end

  always_ff @(posedge clk) begin
    result_loaded <= u_original.slot[4];
  end

  // control outputs in every cycle, columns only where the lane uses them
  assign differs[0] = take[0] != take[1];
  assign differs[1] = busy[0] != busy[1];
  assign differs[2] = ending[0] != ending[1];
  assign differs[3] = near_end[0] != near_end[1];
  assign differs[4] = tile_end[0] != tile_end[1];
  assign differs[5] = even_valid[0] != even_valid[1];
  assign differs[6] = odd_valid[0] != odd_valid[1];
  assign differs[7] = (even_valid[0] || !qualify) && even_address[0] != even_address[1];
  assign differs[8] = (odd_valid[0] || !qualify) && odd_address[0] != odd_address[1];
  assign differs[9] = (even_update[2] || !qualify) && (even_real[0] != even_real[1] || even_imag[0] != even_imag[1]);
  assign differs[10] = (odd_update[2] || !qualify) && (odd_real[0] != odd_real[1] || odd_imag[0] != odd_imag[1]);

  // stage by stage, a register is the same in both wherever the original goes on to use it
  logic same_control;
  logic same_every_cycle;
  logic same_stage2;
  logic same_stage3;
  logic same_stage4;
  logic same_stage5;
  logic same_stage6;
  logic same_products;
  logic same_weights;

  always_comb begin
    logic same;
    same = 1'b1;
    same = same && u_original.busy == u_mutant.busy;
    same = same && u_original.row == u_mutant.row;
    same = same && u_original.pair == u_mutant.pair;
    same = same && u_original.count == u_mutant.count;
    same = same && u_original.take_delay == u_mutant.take_delay;
    same = same && u_original.even_valid1 == u_mutant.even_valid1;
    same = same && u_original.odd_valid1 == u_mutant.odd_valid1;
    same = same && u_original.even_valid2 == u_mutant.even_valid2;
    same = same && u_original.odd_valid2 == u_mutant.odd_valid2;
    same = same && u_original.even_valid == u_mutant.even_valid;
    same = same && u_original.odd_valid == u_mutant.odd_valid;
    same_control = same;
    same = 1'b1;
    same = same && u_original.active_wx == u_mutant.active_wx;
    same = same && u_original.active_wy == u_mutant.active_wy;
    same = same && u_original.active_real == u_mutant.active_real;
    same = same && u_original.active_imag == u_mutant.active_imag;
    same = same && u_original.active_x0 == u_mutant.active_x0;
    same = same && u_original.active_y0 == u_mutant.active_y0;
    same = same && u_original.active_last == u_mutant.active_last;
    same = same && u_original.scale_real == u_mutant.scale_real;
    same = same && u_original.scale_imag == u_mutant.scale_imag;
    same = same && u_original.even_wx1 == u_mutant.even_wx1;
    same = same && u_original.odd_wx1 == u_mutant.odd_wx1;
    same = same && u_original.wy1 == u_mutant.wy1;
    same = same && u_original.even_address1 == u_mutant.even_address1;
    same = same && u_original.odd_address1 == u_mutant.odd_address1;
    same_every_cycle = same;
    same = 1'b1;
    same = same && u_original.even_low2 == u_mutant.even_low2;
    same = same && u_original.even_high2 == u_mutant.even_high2;
    same = same && u_original.odd_low2 == u_mutant.odd_low2;
    same = same && u_original.odd_high2 == u_mutant.odd_high2;
    same = same && u_original.even_address2 == u_mutant.even_address2;
    same = same && u_original.odd_address2 == u_mutant.odd_address2;
    same_stage2 = same;
    same = 1'b1;
    same = same && u_original.even_wxy3 == u_mutant.even_wxy3;
    same = same && u_original.odd_wxy3 == u_mutant.odd_wxy3;
    same = same && u_original.even_address == u_mutant.even_address;
    same = same && u_original.odd_address == u_mutant.odd_address;
    same_stage3 = same;
    same = 1'b1;
    same = same && u_original.even_real_low4 == u_mutant.even_real_low4;
    same = same && u_original.even_real_high4 == u_mutant.even_real_high4;
    same = same && u_original.even_imag_low4 == u_mutant.even_imag_low4;
    same = same && u_original.even_imag_high4 == u_mutant.even_imag_high4;
    same = same && u_original.odd_real_low4 == u_mutant.odd_real_low4;
    same = same && u_original.odd_real_high4 == u_mutant.odd_real_high4;
    same = same && u_original.odd_imag_low4 == u_mutant.odd_imag_low4;
    same = same && u_original.odd_imag_high4 == u_mutant.odd_imag_high4;
    same_stage4 = same;
    same = 1'b1;
    same = same && u_original.even_real5 == u_mutant.even_real5;
    same = same && u_original.even_imag5 == u_mutant.even_imag5;
    same = same && u_original.odd_real5 == u_mutant.odd_real5;
    same = same && u_original.odd_imag5 == u_mutant.odd_imag5;
    same_stage5 = same;
    same = 1'b1;
    same = same && u_original.even_real == u_mutant.even_real;
    same = same && u_original.even_imag == u_mutant.even_imag;
    same = same && u_original.odd_real == u_mutant.odd_real;
    same = same && u_original.odd_imag == u_mutant.odd_imag;
    same_stage6 = same;
    same = 1'b1;
    same = same && u_original.even_low2 == u_mutant.even_low2;
    same = same && u_original.even_high2 == u_mutant.even_high2;
    same = same && u_original.odd_low2 == u_mutant.odd_low2;
    same = same && u_original.odd_high2 == u_mutant.odd_high2;
    same_products = same;
    same_weights = u_original.even_wxy3 == u_mutant.even_wxy3 && u_original.odd_wxy3 == u_mutant.odd_wxy3;
  end

  // the products and sums of each stage are cut out of both units, which only keep what they
  // compute alike: a stage that both units load from the same earlier stage gets the same value
  logic [4:0] both_loaded;

  always_ff @(posedge clk) begin
    both_loaded[0] <= u_original.slot[0] && u_mutant.slot[0]
                   && u_original.even_wx1 == u_mutant.even_wx1
                   && u_original.odd_wx1 == u_mutant.odd_wx1
                   && u_original.wy1 == u_mutant.wy1;
    both_loaded[1] <= u_original.slot[1] && u_mutant.slot[1] && same_products;
    both_loaded[2] <= u_original.slot[2] && u_mutant.slot[2] && same_weights
                   && u_original.scale_real == u_mutant.scale_real
                   && u_original.scale_imag == u_mutant.scale_imag;
    both_loaded[3] <= u_original.slot[3] && u_mutant.slot[3] && same_stage4;
    both_loaded[4] <= u_original.slot[4] && u_mutant.slot[4] && same_stage5;
  end

  assign inconsistent[0] = both_loaded[0] && !same_products;
  assign inconsistent[1] = both_loaded[1] && !same_weights;
  assign inconsistent[2] = both_loaded[2] && !same_stage4;
  assign inconsistent[3] = both_loaded[3] && !same_stage5;
  assign inconsistent[4] = both_loaded[4] && !same_stage6;

  assign broken_lemmas[0] = !same_control;
  assign broken_lemmas[1] = !same_every_cycle;
  assign broken_lemmas[2] = (u_original.slot & ~u_mutant.slot) != 5'd0;
  assign broken_lemmas[3] = u_original.slot[1] && !same_stage2;
  assign broken_lemmas[4] = u_original.slot[2] && !same_stage3;
  assign broken_lemmas[5] = u_original.slot[3] && !same_stage4;
  assign broken_lemmas[6] = u_original.slot[4] && !same_stage5;
  assign broken_lemmas[7] = result_loaded && !same_stage6;
  assign broken_lemmas[8] = (u_original.even_valid1 || u_original.odd_valid1) && !u_original.slot[0];
  assign broken_lemmas[9] = (u_original.even_valid2 || u_original.odd_valid2) && !u_original.slot[1];
  assign broken_lemmas[10] = (even_valid[0] || odd_valid[0]) && !u_original.slot[2];
  assign broken_lemmas[11] = ((even_update[0] || odd_update[0]) && !u_original.slot[3])
                      || ((even_update[1] || odd_update[1]) && !u_original.slot[4])
                      || ((even_update[2] || odd_update[2]) && !result_loaded);

  // a column added after the mutant's slot has differed
  logic slot_differed = 1'b0;

  always_ff @(posedge clk) begin
    if (u_original.slot != u_mutant.slot) begin
      slot_differed <= 1'b1;
    end
  end

  assign reached = slot_differed && even_update[2];

  // registers of the two units, for a common power-up state
  assign state_differs = u_original.row != u_mutant.row
                       || u_original.pair != u_mutant.pair
                       || u_original.count != u_mutant.count
                       || u_original.busy != u_mutant.busy
                       || u_original.active_wx != u_mutant.active_wx
                       || u_original.active_wy != u_mutant.active_wy
                       || u_original.active_real != u_mutant.active_real
                       || u_original.active_imag != u_mutant.active_imag
                       || u_original.active_x0 != u_mutant.active_x0
                       || u_original.active_y0 != u_mutant.active_y0
                       || u_original.active_last != u_mutant.active_last
                       || u_original.scale_real != u_mutant.scale_real
                       || u_original.scale_imag != u_mutant.scale_imag
                       || u_original.take_delay != u_mutant.take_delay
                       || u_original.slot != u_mutant.slot
                       || u_original.even_valid1 != u_mutant.even_valid1
                       || u_original.odd_valid1 != u_mutant.odd_valid1
                       || u_original.even_valid2 != u_mutant.even_valid2
                       || u_original.odd_valid2 != u_mutant.odd_valid2
                       || u_original.even_valid != u_mutant.even_valid
                       || u_original.odd_valid != u_mutant.odd_valid
                       || u_original.even_wx1 != u_mutant.even_wx1
                       || u_original.odd_wx1 != u_mutant.odd_wx1
                       || u_original.wy1 != u_mutant.wy1
                       || u_original.even_address1 != u_mutant.even_address1
                       || u_original.odd_address1 != u_mutant.odd_address1
                       || u_original.even_low2 != u_mutant.even_low2
                       || u_original.even_high2 != u_mutant.even_high2
                       || u_original.odd_low2 != u_mutant.odd_low2
                       || u_original.odd_high2 != u_mutant.odd_high2
                       || u_original.even_address2 != u_mutant.even_address2
                       || u_original.odd_address2 != u_mutant.odd_address2
                       || u_original.even_wxy3 != u_mutant.even_wxy3
                       || u_original.odd_wxy3 != u_mutant.odd_wxy3
                       || u_original.even_address != u_mutant.even_address
                       || u_original.odd_address != u_mutant.odd_address
                       || u_original.even_real_low4 != u_mutant.even_real_low4
                       || u_original.even_real_high4 != u_mutant.even_real_high4
                       || u_original.even_imag_low4 != u_mutant.even_imag_low4
                       || u_original.even_imag_high4 != u_mutant.even_imag_high4
                       || u_original.odd_real_low4 != u_mutant.odd_real_low4
                       || u_original.odd_real_high4 != u_mutant.odd_real_high4
                       || u_original.odd_imag_low4 != u_mutant.odd_imag_low4
                       || u_original.odd_imag_high4 != u_mutant.odd_imag_high4
                       || u_original.even_real5 != u_mutant.even_real5
                       || u_original.even_imag5 != u_mutant.even_imag5
                       || u_original.odd_real5 != u_mutant.odd_real5
                       || u_original.odd_imag5 != u_mutant.odd_imag5
                       || u_original.even_real != u_mutant.even_real
                       || u_original.even_imag != u_mutant.even_imag
                       || u_original.odd_real != u_mutant.odd_real
                       || u_original.odd_imag != u_mutant.odd_imag;

endmodule
