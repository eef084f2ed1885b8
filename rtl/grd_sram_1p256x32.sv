module grd_sram_1p256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strobe,
  output logic [31:0] read_data
);

  logic        select;
  logic [31:0] bit_mask;

  // memory enable held off in scan shift
  assign select = enable & ~scan_en;

  // byte strobes to bit mask
  assign bit_mask[7:0] = {8{write & write_strobe[0]}};
  assign bit_mask[15:8] = {8{write & write_strobe[1]}};
  assign bit_mask[23:16] = {8{write & write_strobe[2]}};
  assign bit_mask[31:24] = {8{write & write_strobe[3]}};

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(select),
    .A_WEN(write),
    .A_REN(~write),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(read_data),
    .A_BM(bit_mask),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0)
  );

endmodule
