module top_closed_probe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [95:0] smp_data,
  input  logic        smp_valid,
  input  logic        grd_ready,
  output logic        lane_reset_n,
  output logic        lane_valid,
  output logic        lane_last,
  output logic        lane_ready,
  output logic        lane_request,
  output logic        lane_grant,
  output logic        lane_done,
  output logic        core_reset_n,
  output logic [1:0]  arbiter_state,
  output logic [2:0]  grant_flight
);

  logic         smp_ready;
  logic [127:0] grd_data;
  logic [15:0]  grd_tile;
  logic         grd_valid;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [4:0]   scan_out;

  grd_top u_top (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(clk),
    .presetn(rst_n),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .grd_data(grd_data),
    .grd_tile(grd_tile),
    .grd_valid(grd_valid),
    .grd_ready(grd_ready),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(10'd0),
    .apb_pwdata(32'd0),
    .apb_pstrb(4'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_in(5'd0),
    .scan_out(scan_out)
  );

  // the ports of lane 0
  assign lane_reset_n = u_top.lane_reset_n[0];
  assign lane_valid = u_top.lane_smp_valid[0];
  assign lane_last = u_top.lane_smp_data[0][95];
  assign lane_ready = u_top.lane_smp_ready[0];
  assign lane_request = u_top.lane_drn_req[0];
  assign lane_grant = u_top.lane_drn_grant[0];
  assign lane_done = u_top.lane_tile_done[0];

  // lane 0 in the drain arbiter, and its grant on the way through the north station
  assign core_reset_n = u_top.core_reset_n;
  assign arbiter_state = u_top.u_drain_arb.lane_state[0];
  assign grant_flight = {u_top.u_drain_arb.grant[0], u_top.u_north_station.grant_q[0],
                         u_top.u_north_station.g_late.grant_late[0]};

endmodule
