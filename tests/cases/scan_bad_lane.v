module grd_lane (clk, rst_n, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire high;
  wire gated;
  wire a0_q;
  wire a1_q;
  wire a1_n;
  wire a2_q;
  wire b0_q;
  wire b1_q;
  wire b2_q;

  sg13g2_tiehi tie (.L_HI(high));
  sg13g2_slgcp_1 gate (.CLK(clk), .GATE(rst_n), .SCE(scan_en), .GCLK(gated));

  // chain 0: an inverter between a1 and a2 flips every bit
  sg13g2_sdfrbpq_1 a0 (.CLK(clk), .RESET_B(high), .D(rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(a0_q));
  sg13g2_sdfrbpq_1 a1 (.CLK(gated), .RESET_B(high), .D(a0_q), .SCD(a0_q), .SCE(scan_en), .Q(a1_q));
  sg13g2_inv_1 flip (.A(a1_q), .Y(a1_n));
  sg13g2_sdfrbpq_1 a2 (.CLK(clk), .RESET_B(high), .D(a1_q), .SCD(a1_n), .SCE(scan_en), .Q(a2_q));
  assign scan_out[0] = a2_q;

  // chain 1: b1 holds its own state and is on no chain
  sg13g2_sdfrbpq_1 b0 (.CLK(clk), .RESET_B(high), .D(rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(b0_q));
  sg13g2_sdfrbpq_1 b1 (.CLK(clk), .RESET_B(high), .D(b0_q), .SCD(b1_q), .SCE(scan_en), .Q(b1_q));
  sg13g2_sdfrbpq_1 b2 (.CLK(gated), .RESET_B(high), .D(b1_q), .SCD(b0_q), .SCE(scan_en), .Q(b2_q));
  assign scan_out[1] = b2_q;

endmodule
