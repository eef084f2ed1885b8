module grd_top #(
  parameter int STAGE_DEPTH = 2
) (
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
  // chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0]   scan_out
);

  logic         core_reset_n;
  logic         apb_reset_n;
  logic         core_ready;

  logic         accept_next;
  logic         head_valid;
  logic [95:0]  head_data;
  logic         head_pop;

  logic [3:0]   dispatch_valid;
  logic         dispatch_config;
  logic [95:0]  dispatch_data;
  logic         dispatch_empty;
  logic [3:0]   lane_open;
  logic [27:0]  lane_tag;

  logic [3:0]   credit_return;
  logic [3:0]   stage_empty;
  logic [1:0]   station_busy;
  logic [3:0]   drn_req;
  logic [3:0]   tile_done;
  logic [3:0]   clearing;
  logic [3:0]   grant;
  logic [3:0]   credit;
  logic         south_valid;
  logic [8:0]   south_beat;
  logic         south_last;
  logic [127:0] south_data;
  logic         north_valid;
  logic [8:0]   north_beat;
  logic         north_last;
  logic [127:0] north_data;
  logic         drain_empty;

  logic         request;
  logic [9:0]   request_address;
  logic [31:0]  request_wdata;
  logic [3:0]   request_strb;
  logic         request_write;
  logic         acknowledge;
  logic [31:0]  response_data;
  logic         response_error;

  logic         any_clearing;
  logic         engine_idle;
  logic [3:0]   lane_busy;
  logic         config_send;
  logic [66:0]  config_word;
  logic [1:0]   cfg_size6;
  logic [1:0][15:0] cfg_kscale;
  logic [1:0][4:0] cfg_pshift;
  logic [1:0]   kw_valid;
  logic [1:0][7:0] kw_addr;
  logic [1:0][31:0] kw_data;
  logic [1:0][3:0] kw_strb;

  logic [1:0]   lane_reset_n;
  logic [3:0]   lane_smp_valid;
  logic [3:0][95:0] lane_smp_data;
  logic [3:0]   lane_smp_ready;
  logic [3:0]   lane_drn_grant;
  logic [3:0]   lane_drn_credit;
  logic [3:0]   lane_drn_req;
  logic [3:0]   lane_tile_done;
  logic [3:0]   lane_clearing;
  logic [3:0]   lane_drn_valid;
  logic [3:0][8:0] lane_drn_beat;
  logic [3:0][127:0] lane_drn_data;
  // lane chains are joined to the block's chains after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][1:0] lane_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = 5'd0;

  // reset synchronizers
  grd_sync u_core_reset_sync (
    .clk(clk),
    .d(rst_n),
    .q(core_reset_n)
  );

  grd_sync u_apb_reset_sync (
    .clk(pclk),
    .d(presetn),
    .q(apb_reset_n)
  );

  grd_sync u_core_reset_apb_sync (
    .clk(pclk),
    .d(rst_n),
    .q(core_ready)
  );

  // sample input
  assign any_clearing = clearing != 4'b0000;

  grd_smp_in u_smp_in (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .accept_next(accept_next & ~any_clearing),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_pop(head_pop)
  );

  grd_dispatch #(
    .STAGE_DEPTH(STAGE_DEPTH)
  ) u_dispatch (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_pop(head_pop),
    .credit_return(credit_return),
    .tile_done(tile_done),
    .clearing(clearing),
    .config_send(config_send),
    .config_word(config_word),
    .out_valid(dispatch_valid),
    .config_valid(dispatch_config),
    .out_data(dispatch_data),
    .lane_open(lane_open),
    .lane_tag(lane_tag),
    .empty(dispatch_empty)
  );

  // pair stations in the spine
  grd_pair_station #(
    .STAGE_DEPTH(STAGE_DEPTH),
    .LATE_START(1'b1)
  ) u_north_station (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .lane_reset_n(lane_reset_n[0]),
    .sample_valid(dispatch_valid[1:0]),
    .config_valid(dispatch_config),
    .sample_data(dispatch_data),
    .credit_return(credit_return[1:0]),
    .stage_empty(stage_empty[1:0]),
    .busy(station_busy[0]),
    .lane_smp_valid(lane_smp_valid[1:0]),
    .lane_smp_data(lane_smp_data[1:0]),
    .lane_smp_ready(lane_smp_ready[1:0]),
    .cfg_size6(cfg_size6[0]),
    .cfg_kscale(cfg_kscale[0]),
    .cfg_pshift(cfg_pshift[0]),
    .kw_valid(kw_valid[0]),
    .kw_addr(kw_addr[0]),
    .kw_data(kw_data[0]),
    .kw_strb(kw_strb[0]),
    .grant(grant[1:0]),
    .credit(credit[1:0]),
    .lane_drn_grant(lane_drn_grant[1:0]),
    .lane_drn_credit(lane_drn_credit[1:0]),
    .lane_drn_req(lane_drn_req[1:0]),
    .lane_tile_done(lane_tile_done[1:0]),
    .lane_clearing(lane_clearing[1:0]),
    .drn_req(drn_req[1:0]),
    .tile_done(tile_done[1:0]),
    .clearing(clearing[1:0]),
    .lane_drn_valid(lane_drn_valid[1:0]),
    .lane_drn_beat(lane_drn_beat[1:0]),
    .lane_drn_data(lane_drn_data[1:0]),
    .chain_in_valid(south_valid),
    .chain_in_beat(south_beat),
    .chain_in_last(south_last),
    .chain_in_data(south_data),
    .chain_out_valid(north_valid),
    .chain_out_beat(north_beat),
    .chain_out_last(north_last),
    .chain_out_data(north_data)
  );

  grd_pair_station #(
    .STAGE_DEPTH(STAGE_DEPTH),
    .LATE_START(1'b0)
  ) u_south_station (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .lane_reset_n(lane_reset_n[1]),
    .sample_valid(dispatch_valid[3:2]),
    .config_valid(dispatch_config),
    .sample_data(dispatch_data),
    .credit_return(credit_return[3:2]),
    .stage_empty(stage_empty[3:2]),
    .busy(station_busy[1]),
    .lane_smp_valid(lane_smp_valid[3:2]),
    .lane_smp_data(lane_smp_data[3:2]),
    .lane_smp_ready(lane_smp_ready[3:2]),
    .cfg_size6(cfg_size6[1]),
    .cfg_kscale(cfg_kscale[1]),
    .cfg_pshift(cfg_pshift[1]),
    .kw_valid(kw_valid[1]),
    .kw_addr(kw_addr[1]),
    .kw_data(kw_data[1]),
    .kw_strb(kw_strb[1]),
    .grant(grant[3:2]),
    .credit(credit[3:2]),
    .lane_drn_grant(lane_drn_grant[3:2]),
    .lane_drn_credit(lane_drn_credit[3:2]),
    .lane_drn_req(lane_drn_req[3:2]),
    .lane_tile_done(lane_tile_done[3:2]),
    .lane_clearing(lane_clearing[3:2]),
    .drn_req(drn_req[3:2]),
    .tile_done(tile_done[3:2]),
    .clearing(clearing[3:2]),
    .lane_drn_valid(lane_drn_valid[3:2]),
    .lane_drn_beat(lane_drn_beat[3:2]),
    .lane_drn_data(lane_drn_data[3:2]),
    .chain_in_valid(1'b0),
    .chain_in_beat(9'd0),
    .chain_in_last(1'b0),
    .chain_in_data(128'd0),
    .chain_out_valid(south_valid),
    .chain_out_beat(south_beat),
    .chain_out_last(south_last),
    .chain_out_data(south_data)
  );

  // drain arbiter and grid output
  grd_drain_arb u_drain_arb (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .drn_req(drn_req),
    .lane_tag(lane_tag),
    .grant(grant),
    .credit(credit),
    .beat_valid(north_valid),
    .beat_number(north_beat),
    .beat_last(north_last),
    .beat_data(north_data),
    .grd_data(grd_data),
    .grd_tile(grd_tile),
    .grd_valid(grd_valid),
    .grd_ready(grd_ready),
    .empty(drain_empty)
  );

  // status
  assign engine_idle = ~head_valid & dispatch_empty & (station_busy == 2'b00) & (lane_open == 4'b0000) & ~any_clearing & drain_empty;
  assign lane_busy = lane_open | clearing;

  // configuration
  grd_apb u_apb (
    .pclk(pclk),
    .rst_n(apb_reset_n),
    .core_ready(core_ready),
    .scan_en(scan_en),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .request(request),
    .request_address(request_address),
    .request_wdata(request_wdata),
    .request_strb(request_strb),
    .request_write(request_write),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_error(response_error)
  );

  grd_cfg_cdc u_cfg_cdc (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .request(request),
    .request_address(request_address),
    .request_wdata(request_wdata),
    .request_strb(request_strb),
    .request_write(request_write),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_error(response_error),
    .engine_idle(engine_idle),
    .any_clearing(any_clearing),
    .lane_busy(lane_busy),
    .accept_next(accept_next),
    .config_send(config_send),
    .config_word(config_word)
  );

  // lanes: 0 north-west, 1 north-east, 2 south-west, 3 south-east
  grd_lane u_lane0 (
    .clk(clk),
    .rst_n(lane_reset_n[0]),
    .scan_en(scan_en),
    .scan_in(2'b00),
    .scan_out(lane_scan_out[0]),
    .smp_valid(lane_smp_valid[0]),
    .smp_data(lane_smp_data[0]),
    .smp_ready(lane_smp_ready[0]),
    .cfg_size6(cfg_size6[0]),
    .cfg_kscale(cfg_kscale[0]),
    .cfg_pshift(cfg_pshift[0]),
    .kw_valid(kw_valid[0]),
    .kw_addr(kw_addr[0]),
    .kw_data(kw_data[0]),
    .kw_strb(kw_strb[0]),
    .drn_req(lane_drn_req[0]),
    .drn_grant(lane_drn_grant[0]),
    .drn_credit(lane_drn_credit[0]),
    .drn_valid(lane_drn_valid[0]),
    .drn_beat(lane_drn_beat[0]),
    .drn_data(lane_drn_data[0]),
    .tile_done(lane_tile_done[0]),
    .clearing(lane_clearing[0])
  );

  grd_lane u_lane1 (
    .clk(clk),
    .rst_n(lane_reset_n[0]),
    .scan_en(scan_en),
    .scan_in(2'b00),
    .scan_out(lane_scan_out[1]),
    .smp_valid(lane_smp_valid[1]),
    .smp_data(lane_smp_data[1]),
    .smp_ready(lane_smp_ready[1]),
    .cfg_size6(cfg_size6[0]),
    .cfg_kscale(cfg_kscale[0]),
    .cfg_pshift(cfg_pshift[0]),
    .kw_valid(kw_valid[0]),
    .kw_addr(kw_addr[0]),
    .kw_data(kw_data[0]),
    .kw_strb(kw_strb[0]),
    .drn_req(lane_drn_req[1]),
    .drn_grant(lane_drn_grant[1]),
    .drn_credit(lane_drn_credit[1]),
    .drn_valid(lane_drn_valid[1]),
    .drn_beat(lane_drn_beat[1]),
    .drn_data(lane_drn_data[1]),
    .tile_done(lane_tile_done[1]),
    .clearing(lane_clearing[1])
  );

  grd_lane u_lane2 (
    .clk(clk),
    .rst_n(lane_reset_n[1]),
    .scan_en(scan_en),
    .scan_in(2'b00),
    .scan_out(lane_scan_out[2]),
    .smp_valid(lane_smp_valid[2]),
    .smp_data(lane_smp_data[2]),
    .smp_ready(lane_smp_ready[2]),
    .cfg_size6(cfg_size6[1]),
    .cfg_kscale(cfg_kscale[1]),
    .cfg_pshift(cfg_pshift[1]),
    .kw_valid(kw_valid[1]),
    .kw_addr(kw_addr[1]),
    .kw_data(kw_data[1]),
    .kw_strb(kw_strb[1]),
    .drn_req(lane_drn_req[2]),
    .drn_grant(lane_drn_grant[2]),
    .drn_credit(lane_drn_credit[2]),
    .drn_valid(lane_drn_valid[2]),
    .drn_beat(lane_drn_beat[2]),
    .drn_data(lane_drn_data[2]),
    .tile_done(lane_tile_done[2]),
    .clearing(lane_clearing[2])
  );

  grd_lane u_lane3 (
    .clk(clk),
    .rst_n(lane_reset_n[1]),
    .scan_en(scan_en),
    .scan_in(2'b00),
    .scan_out(lane_scan_out[3]),
    .smp_valid(lane_smp_valid[3]),
    .smp_data(lane_smp_data[3]),
    .smp_ready(lane_smp_ready[3]),
    .cfg_size6(cfg_size6[1]),
    .cfg_kscale(cfg_kscale[1]),
    .cfg_pshift(cfg_pshift[1]),
    .kw_valid(kw_valid[1]),
    .kw_addr(kw_addr[1]),
    .kw_data(kw_data[1]),
    .kw_strb(kw_strb[1]),
    .drn_req(lane_drn_req[3]),
    .drn_grant(lane_drn_grant[3]),
    .drn_credit(lane_drn_credit[3]),
    .drn_valid(lane_drn_valid[3]),
    .drn_beat(lane_drn_beat[3]),
    .drn_data(lane_drn_data[3]),
    .tile_done(lane_tile_done[3]),
    .clearing(lane_clearing[3])
  );

  // A configuration word passes the dispatcher, the pair station, the lane's
  // boundary register and the table write, and is in every lane before the
  // acknowledge rises.
  logic [3:0] config_flight;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      config_flight <= 4'b0000;
    end else begin
      config_flight <= {config_flight[2:0], config_send};
    end
  end

  config_settled : assert property (@(posedge clk) disable iff (!core_reset_n) !acknowledge || !(config_send | (config_flight != 4'b0000)));

  // an uncontended sample reaches the lane's input register 4 cycles after the block's input register
  for (genvar lane = 0; lane < 4; lane++) begin : g_check
    sample_latency : assert property (@(posedge clk) disable iff (!core_reset_n) !($past(dispatch_valid[lane], 2) && $past(stage_empty[lane], 1) && lane_smp_ready[lane]) || lane_smp_valid[lane]);
  end

endmodule
