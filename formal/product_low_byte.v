module product_low_byte (
  input        clk,
  input        rst_n,
  input        size6,
  input  [4:0] pshift,
  input        staged_valid,
  input [95:0] staged_wx,
  input [95:0] staged_wy,
  input [21:0] staged_real,
  input [21:0] staged_imag,
  input  [6:0] staged_x0,
  input  [6:0] staged_y0,
  input        staged_last
);

  wire [15:0] original_wxy;
  wire [15:0] mutant_wxy;
  wire [23:0] low;
  wire        loaded;
  reg         started = 1'b0;

  product_low_byte_pair u_pair (
    .clk(clk),
    .rst_n(rst_n),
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
    .original_wxy(original_wxy),
    .mutant_wxy(mutant_wxy),
    .low(low),
    .loaded(loaded)
  );

  always @(posedge clk) begin
    started <= 1'b1;
  end

  // both units power up with the same rounded product, whatever it is
  always @(*) begin
    if (!started) begin
      assume (original_wxy == mutant_wxy);
    end
  end

  always @(*) begin
    if (started) begin
      assert (original_wxy == mutant_wxy);
    end
  end

  // the stage loads a half product whose forced bit is 0
  always @(*) begin
    cover (loaded && !low[4]);
  end

endmodule
