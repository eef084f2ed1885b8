module lane_spread (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        size6,
  input  logic [4:0]  pshift,
  input  logic        staged_valid,
  input  logic [95:0] staged_wx,
  input  logic [95:0] staged_wy,
  input  logic [21:0] staged_real,
  input  logic [21:0] staged_imag,
  input  logic [6:0]  staged_x0,
  input  logic [6:0]  staged_y0,
  input  logic        staged_last,
  output logic        take,
  output logic        busy,
  output logic        ending,
  output logic        near_end,
  output logic        tile_end,
  output logic        even_valid,
  output logic [8:0]  even_address,
  output logic        odd_valid,
  output logic [8:0]  odd_address,
  output logic [31:0] even_real,
  output logic [31:0] even_imag,
  output logic [31:0] odd_real,
  output logic [31:0] odd_imag
);

  logic [2:0]  row;
  logic [1:0]  pair;
  logic [4:0]  count;
  logic        row_end;
  logic        last_pair;

  logic [5:0][15:0] active_wx;
  logic [5:0][15:0] active_wy;
  logic [21:0] active_real;
  logic [21:0] active_imag;
  logic [6:0]  active_x0;
  logic [6:0]  active_y0;
  logic        active_last;
  logic signed [21:0] scale_real;
  logic signed [21:0] scale_imag;
  logic [2:0]  take_delay;

  logic [2:0]  even_tap;
  logic [2:0]  odd_tap;
  logic [5:0]  even_half;
  logic [5:0]  odd_half;
  logic [6:0]  grid_row;
  logic        row_inside;

  logic [4:0]  slot;
  logic        even_valid1;
  logic        odd_valid1;
  logic        even_valid2;
  logic        odd_valid2;
  logic [8:0]  even_address1;
  logic [8:0]  odd_address1;
  logic [8:0]  even_address2;
  logic [8:0]  odd_address2;
  logic [15:0] even_wx1;
  logic [15:0] odd_wx1;
  logic [15:0] wy1;
  logic [23:0] even_low2;
  logic [23:0] even_high2;
  logic [23:0] odd_low2;
  logic [23:0] odd_high2;
  logic [15:0] even_wxy3;
  logic [15:0] odd_wxy3;
  logic signed [29:0] even_real_low4;
  logic signed [29:0] even_real_high4;
  logic signed [29:0] even_imag_low4;
  logic signed [29:0] even_imag_high4;
  logic signed [29:0] odd_real_low4;
  logic signed [29:0] odd_real_high4;
  logic signed [29:0] odd_imag_low4;
  logic signed [29:0] odd_imag_high4;
  logic signed [38:0] even_real5;
  logic signed [38:0] even_imag5;
  logic signed [38:0] odd_real5;
  logic signed [38:0] odd_imag5;
  logic signed [38:0] rounding;

  logic        active_clock;
  logic        scale_clock;
  logic        select_clock;
  logic        weight_clock;
  logic        wxy_clock;
  logic        sample_clock;
  logic        sum_clock;
  logic        result_clock;

  function automatic logic [23:0] weight_part(input logic [15:0] weight, input logic [7:0] part);
    weight_part = 24'(weight) * 24'(part);
  endfunction

  function automatic logic [15:0] weight_round(input logic [23:0] low, input logic [23:0] high);
    weight_round = 16'((32'(low) + (32'(high) << 8) + 32'd32768) >> 16);
  endfunction

  function automatic logic signed [29:0] sample_part(input logic signed [21:0] sample, input logic [7:0] part);
    sample_part = sample * signed'({1'b0, part});
  endfunction

  function automatic logic signed [38:0] sample_sum(input logic signed [29:0] low, input logic signed [29:0] high, input logic signed [38:0] bias);
    sample_sum = 39'(low) + (39'(high) <<< 8) + bias;
  endfunction

  function automatic logic [31:0] shift_saturate(input logic signed [38:0] value, input logic [4:0] amount);
    logic signed [38:0] shifted;
    shifted = value >>> amount;
    if (shifted[38:31] == 8'h00 || shifted[38:31] == 8'hff) begin
      shift_saturate = shifted[31:0];
    end else begin
      shift_saturate = {shifted[38], {31{~shifted[38]}}};
    end
  endfunction

  // window sequencer, one row pair of columns per cycle
  assign row_end = size6 ? (pair == 2'd2) : (pair == 2'd1);
  assign last_pair = row_end && (size6 ? (row == 3'd5) : (row == 3'd3));
  assign ending = busy & last_pair;
  assign take = staged_valid & (!busy | last_pair);
  assign near_end = !busy || (size6 ? (count >= 5'd11) : (count >= 5'd1));
  assign tile_end = ending & active_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      row <= 3'd0;
      pair <= 2'd0;
      count <= 5'd0;
    end else if (take) begin
      busy <= 1'b1;
      row <= 3'd0;
      pair <= 2'd0;
      count <= 5'd0;
    end else if (busy) begin
      busy <= !last_pair;
      count <= count + 5'd1;
      if (row_end) begin
        pair <= 2'd0;
        row <= row + 3'd1;
      end else begin
        pair <= pair + 2'd1;
      end
    end
  end

  // active sample, copied from the staged one
  grd_clock_gate u_active_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gclk(active_clock)
  );

  always_ff @(posedge active_clock) begin
    active_wx <= staged_wx;
    active_wy <= staged_wy;
    active_real <= staged_real;
    active_imag <= staged_imag;
    active_x0 <= staged_x0;
    active_y0 <= staged_y0;
    active_last <= staged_last;
  end

  // the sample multiply runs three cycles behind the sequencer, so it keeps its own copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_delay <= 3'd0;
    end else begin
      take_delay <= {take_delay[1:0], take};
    end
  end

  grd_clock_gate u_scale_gate (
    .clk(clk),
    .enable(take_delay[2]),
    .test_enable(scan_en),
    .gclk(scale_clock)
  );

  always_ff @(posedge scale_clock) begin
    scale_real <= signed'(active_real);
    scale_imag <= signed'(active_imag);
  end

  // taps of this cycle, even column to bank 0
  assign even_tap = {pair, 1'b0} + {2'd0, active_x0[0]};
  assign odd_tap = {pair, 1'b0} + {2'd0, !active_x0[0]};
  assign even_half = 6'((active_x0 + {4'd0, even_tap}) >> 1);
  assign odd_half = 6'((active_x0 + {4'd0, odd_tap}) >> 1);
  assign grid_row = active_y0 + {4'd0, row};
  assign row_inside = grid_row[6:5] == 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 5'd0;
      even_valid1 <= 1'b0;
      odd_valid1 <= 1'b0;
      even_valid2 <= 1'b0;
      odd_valid2 <= 1'b0;
      even_valid <= 1'b0;
      odd_valid <= 1'b0;
    end else begin
      slot <= {slot[3:0], busy};
      even_valid1 <= busy & row_inside & (even_half[5:4] == 2'b00);
      odd_valid1 <= busy & row_inside & (odd_half[5:4] == 2'b00);
      even_valid2 <= even_valid1;
      odd_valid2 <= odd_valid1;
      even_valid <= even_valid2;
      odd_valid <= odd_valid2;
    end
  end

  grd_clock_gate u_select_gate (
    .clk(clk),
    .enable(busy),
    .test_enable(scan_en),
    .gclk(select_clock)
  );

  always_ff @(posedge select_clock) begin
    even_wx1 <= active_wx[even_tap];
    odd_wx1 <= active_wx[odd_tap];
    wy1 <= active_wy[row];
    even_address1 <= {grid_row[4:0], even_half[3:0]};
    odd_address1 <= {grid_row[4:0], odd_half[3:0]};
  end

  // weight products as two half products, summed and rounded in the next stage
  grd_clock_gate u_weight_gate (
    .clk(clk),
    .enable(slot[0]),
    .test_enable(scan_en),
    .gclk(weight_clock)
  );

  always_ff @(posedge weight_clock) begin
    even_low2 <= weight_part(even_wx1, wy1[7:0]);
    even_high2 <= weight_part(even_wx1, wy1[15:8]);
    odd_low2 <= weight_part(odd_wx1, wy1[7:0]);
    odd_high2 <= weight_part(odd_wx1, wy1[15:8]);
    even_address2 <= even_address1;
    odd_address2 <= odd_address1;
  end

  grd_clock_gate u_wxy_gate (
    .clk(clk),
    .enable(slot[1]),
    .test_enable(scan_en),
    .gclk(wxy_clock)
  );

  always_ff @(posedge wxy_clock) begin
    even_wxy3 <= weight_round(even_low2, even_high2);
    odd_wxy3 <= weight_round(odd_low2, odd_high2);
    even_address <= even_address2;
    odd_address <= odd_address2;
  end

  // weighted sample times weight product, again in two halves
  grd_clock_gate u_sample_gate (
    .clk(clk),
    .enable(slot[2]),
    .test_enable(scan_en),
    .gclk(sample_clock)
  );

  always_ff @(posedge sample_clock) begin
    even_real_low4 <= sample_part(scale_real, even_wxy3[7:0]);
    even_real_high4 <= sample_part(scale_real, even_wxy3[15:8]);
    even_imag_low4 <= sample_part(scale_imag, even_wxy3[7:0]);
    even_imag_high4 <= sample_part(scale_imag, even_wxy3[15:8]);
    odd_real_low4 <= sample_part(scale_real, odd_wxy3[7:0]);
    odd_real_high4 <= sample_part(scale_real, odd_wxy3[15:8]);
    odd_imag_low4 <= sample_part(scale_imag, odd_wxy3[7:0]);
    odd_imag_high4 <= sample_part(scale_imag, odd_wxy3[15:8]);
  end

  // half products summed with the rounding constant of the product shift
  assign rounding = (39'sd1 <<< pshift) >>> 1;

  grd_clock_gate u_sum_gate (
    .clk(clk),
    .enable(slot[3]),
    .test_enable(scan_en),
    .gclk(sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    even_real5 <= sample_sum(even_real_low4, even_real_high4, rounding);
    even_imag5 <= sample_sum(even_imag_low4, even_imag_high4, rounding);
    odd_real5 <= sample_sum(odd_real_low4, odd_real_high4, rounding);
    odd_imag5 <= sample_sum(odd_imag_low4, odd_imag_high4, rounding);
  end

  // product shift and sat32
  grd_clock_gate u_result_gate (
    .clk(clk),
    .enable(slot[4]),
    .test_enable(scan_en),
    .gclk(result_clock)
  );

  always_ff @(posedge result_clock) begin
    even_real <= shift_saturate(even_real5, pshift);
    even_imag <= shift_saturate(even_imag5, pshift);
    odd_real <= shift_saturate(odd_real5, pshift);
    odd_imag <= shift_saturate(odd_imag5, pshift);
  end

endmodule
