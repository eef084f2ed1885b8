module lane_closed_tile #(
  parameter CLAIM = 0,
  parameter CONTRACT = 1,
  parameter GRANT = 1
) (
  input         clk,
  input         rst_n,
  input         smp_valid,
  input  [95:0] smp_data,
  input         cfg_size6,
  input  [15:0] cfg_kscale,
  input   [4:0] cfg_pshift,
  input         kw_valid,
  input   [7:0] kw_addr,
  input  [31:0] kw_data,
  input   [3:0] kw_strb,
  input         drn_grant,
  input         drn_credit
);

  wire        smp_ready;
  wire        drn_req;
  wire        tile_done;
  wire  [7:0] differs;
  wire [24:0] pins_differ;
  wire        state_differs;
  wire        reset_low;
  wire        tile_closed;
  wire        closed_busy;
  wire  [7:0] broken_lemmas;
  wire        started;
  reg         closed = 1'b0;

  reset_hold #(.CYCLES(2)) u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .started(started)
  );

  lane_closed_pair u_pair (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .cfg_size6(cfg_size6),
    .cfg_kscale(cfg_kscale),
    .cfg_pshift(cfg_pshift),
    .kw_valid(kw_valid),
    .kw_addr(kw_addr),
    .kw_data(kw_data),
    .kw_strb(kw_strb),
    .drn_grant(drn_grant),
    .drn_credit(drn_credit),
    .closed(closed),
    .smp_ready(smp_ready),
    .drn_req(drn_req),
    .tile_done(tile_done),
    .differs(differs),
    .pins_differ(pins_differ),
    .state_differs(state_differs),
    .reset_low(reset_low),
    .tile_closed(tile_closed),
    .closed_busy(closed_busy),
    .broken_lemmas(broken_lemmas)
  );

  // both lanes power up alike, in a reset cycle that follows a reset edge
  always @(*) begin
    if (!started) begin
      assume (reset_low && !tile_closed);
      if (CLAIM == 0) begin
        assume (!state_differs);
      end
    end
  end

  // the lane's contract: a sample only when ready, none from the one marked last to tile_done,
  // and a grant only to a request
  always @(posedge clk) begin
    if (!rst_n) begin
      closed <= 1'b0;
    end else if (smp_valid && smp_data[95]) begin
      closed <= 1'b1;
    end else if (tile_done) begin
      closed <= 1'b0;
    end
  end

  always @(*) begin
    assume (!smp_valid || smp_ready);
    if (CONTRACT && closed) begin
      assume (!smp_valid);
    end
    if (GRANT) begin
      assume (!drn_grant || drn_req);
    end
  end

  // what the block relies on: tile_done only for a tile whose last sample was taken, and a
  // request that stays up until its grant and is low after a reset cycle
  reg request_q;
  reg grant_q;
  reg reset_q;

  always @(posedge clk) begin
    request_q <= drn_req;
    grant_q <= drn_grant;
    reset_q <= !reset_low;
  end

  // claims
  //   0  the two lanes agree in every output, macro pin and register
  //   1  a closed tile leaves the queue empty and the weight unit idle, with the lemmas that
  //      carry the induction and what the block relies on
  //   2  the same claim alone
  //   3  the two lanes agree in their control outputs
  //   4  no closed tile is granted its drain, which must fail
  always @(*) begin
    case (CLAIM)
      0: begin
        if (CONTRACT && GRANT) begin
          assume (!closed_busy);
        end
        assert (differs == 8'd0);
        assert (pins_differ == 25'd0);
        assert (!state_differs);
      end
      1: begin
        assert (!closed_busy);
        assert (!tile_done || closed || reset_low);
        if (started) begin
          assert (broken_lemmas == 8'd0);
          assert (!(request_q && !drn_req) || grant_q || !reset_q);
          assert (reset_q || (!drn_req && !tile_done));
        end
      end
      2: begin
        assert (!closed_busy);
      end
      3: begin
        assert (differs[6:5] == 2'd0 && differs[2:0] == 3'd0);
      end
      default: begin
        assert (!(tile_closed && drn_grant));
      end
    endcase
  end

endmodule
