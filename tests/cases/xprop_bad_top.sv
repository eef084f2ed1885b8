module grd_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic [95:0]  smp_data,
  input  logic         smp_valid,
  output logic         smp_ready,
  output logic [127:0] grd_data,
  output logic [15:0]  grd_tile,
  output logic         grd_valid,
  input  logic         grd_ready,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:2]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

  // smp_ready holds its register with no reset, so it stays unknown
  always_ff @(posedge clk) begin
    smp_ready <= smp_ready | smp_valid;
  end

  always_ff @(posedge pclk) begin
    apb_pready <= presetn & apb_psel & apb_penable & ~apb_pready;
  end

  assign apb_pslverr = 1'b0;
  assign apb_prdata = '0;
  assign grd_valid = 1'b0;
  assign grd_data = '0;
  assign grd_tile = '0;
  assign scan_out = '0;

endmodule
