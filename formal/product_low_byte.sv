module product_low_byte_pair (
  input logic         clk,
  input logic         rst_n,
  input logic         size6,
  input logic [4:0]   pshift,
  input logic         staged_valid,
  input logic [95:0]  staged_wx,
  input logic [95:0]  staged_wy,
  input logic [21:0]  staged_real,
  input logic [21:0]  staged_imag,
  input logic [6:0]   staged_x0,
  input logic [6:0]   staged_y0,
  input logic         staged_last,
  output logic [15:0] original_wxy,
  output logic [15:0] mutant_wxy,
  output logic [23:0] low,
  output logic        loaded
);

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
    .take(),
    .busy(),
    .ending(),
    .near_end(),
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
    .take(),
    .busy(),
    .ending(),
    .near_end(),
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

  // the rounded weight product of odd columns, which the sample stage multiplies
  assign original_wxy = u_original.odd_wxy3;
  assign mutant_wxy = u_mutant.odd_wxy3;
  assign low = u_original.odd_low2;
  assign loaded = u_original.slot[1];

endmodule
