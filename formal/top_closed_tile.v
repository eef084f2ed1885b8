module top_closed_tile #(
  parameter KEEP_DONE = 1
) (
  input         clk,
  input         rst_n,
  input  [95:0] smp_data,
  input         smp_valid,
  input         grd_ready
);

  wire       lane_reset_n;
  wire       lane_valid;
  wire       lane_last;
  wire       lane_ready;
  wire       lane_request;
  wire       lane_grant;
  wire       lane_done;
  wire       core_reset_n;
  wire [1:0] arbiter_state;
  wire [2:0] grant_flight;

  reset_hold #(.CYCLES(9)) u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .started()
  );

  top_closed_probe u_probe (
    .clk(clk),
    .rst_n(rst_n),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .grd_ready(grd_ready),
    .lane_reset_n(lane_reset_n),
    .lane_valid(lane_valid),
    .lane_last(lane_last),
    .lane_ready(lane_ready),
    .lane_request(lane_request),
    .lane_grant(lane_grant),
    .lane_done(lane_done),
    .core_reset_n(core_reset_n),
    .arbiter_state(arbiter_state),
    .grant_flight(grant_flight)
  );

  // The lane's boundary reset register follows rst_n by four edges (the synchronizer, the pair
  // station's register and the lane's own). The check starts in the second cycle of the first
  // lane reset that the block's reset gives, as the lane's own proof does.
  reg [4:0] reset_history = 5'b11111;
  reg       live = 1'b0;

  always @(posedge clk) begin
    reset_history <= {reset_history[3:0], rst_n};
    if (!reset_history[3] && !reset_history[4]) begin
      live <= 1'b1;
    end
  end

  wire lane_reset_q = reset_history[3];
  wire checked = live || (!reset_history[3] && !reset_history[4]);

  // a sample marked last taken by the lane, and no tile_done since
  reg closed = 1'b0;

  always @(posedge clk) begin
    if (!lane_reset_n) begin
      closed <= 1'b0;
    end else if (lane_valid && lane_last) begin
      closed <= 1'b1;
    end else if (lane_done) begin
      closed <= 1'b0;
    end
  end

  reg request_q;
  reg grant_q;

  always @(posedge clk) begin
    request_q <= lane_request;
    grant_q <= lane_grant;
  end

  // what the lane guarantees: tile_done only for a tile whose last sample it has taken, and a
  // request that stays up until its grant
  always @(*) begin
    if (checked) begin
      if (KEEP_DONE) begin
        assume (!lane_done || closed || !lane_reset_q);
      end
      if (live) begin
        assume (!(request_q && !lane_request) || grant_q || !reset_history[4]);
        assume (reset_history[4] || (!lane_request && !lane_done));
      end
    end
  end

  // what the block guarantees to the lane
  always @(*) begin
    if (checked) begin
      assert (!lane_valid || lane_ready);
      assert (!closed || !lane_valid);
      assert (!lane_grant || lane_request);
    end
  end

  // the arbiter holds no grant in flight while lane 0 is idle or waits, and a waiting lane's
  // request stays up
  always @(*) begin
    if (live && core_reset_n) begin
      assert (arbiter_state != 2'd0 || grant_flight == 3'd0);
      assert (arbiter_state != 2'd1 || (grant_flight == 3'd0 && lane_request));
      assert (grant_flight[2:1] == 2'd0 || lane_request);
    end
  end

endmodule
