module grd_pair_station #(
  parameter int STAGE_DEPTH = 4,
  parameter bit LATE_START = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  output logic                 lane_reset_n,

  input  logic [1:0]           sample_valid,
  input  logic                 config_valid,
  input  logic [95:0]          sample_data,
  output logic [1:0]           credit_return,
  output logic [1:0]           stage_empty,
  output logic                 busy,

  output logic [1:0]           lane_smp_valid,
  output logic [1:0][95:0]     lane_smp_data,
  input  logic [1:0]           lane_smp_ready,

  output logic                 cfg_size6,
  output logic [15:0]          cfg_kscale,
  output logic [4:0]           cfg_pshift,
  output logic                 kw_valid,
  output logic [7:0]           kw_addr,
  output logic [31:0]          kw_data,
  output logic [3:0]           kw_strb,

  input  logic [1:0]           grant,
  input  logic [1:0]           credit,
  output logic [1:0]           lane_drn_grant,
  output logic [1:0]           lane_drn_credit,

  input  logic [1:0]           lane_drn_req,
  input  logic [1:0]           lane_tile_done,
  input  logic [1:0]           lane_clearing,
  output logic [1:0]           drn_req,
  output logic [1:0]           tile_done,
  output logic [1:0]           clearing,

  input  logic [1:0]           lane_drn_valid,
  input  logic [1:0][8:0]      lane_drn_beat,
  input  logic [1:0][127:0]    lane_drn_data,
  input  logic                 chain_in_valid,
  input  logic [8:0]           chain_in_beat,
  input  logic                 chain_in_last,
  input  logic [127:0]         chain_in_data,
  output logic                 chain_out_valid,
  output logic [8:0]           chain_out_beat,
  output logic                 chain_out_last,
  output logic [127:0]         chain_out_data
);

  localparam int BEAT_LATENCY = 5;
  localparam logic [8:0] LAST_BEAT = 9'd511;

  logic [1:0]  sample_valid_q;
  logic [95:0] sample_data_q;
  logic        sample_clock;
  logic [1:0]  grant_q;
  logic [1:0]  credit_q;
  logic [1:0]  beat_due [BEAT_LATENCY];
  logic [1:0]  merge_select;
  logic        chain_select;
  logic [1:0]  lane_last;
  logic        merge_load;
  logic        merge_clock;
  logic        config_load;
  logic        config_clock;
  logic        kernel_clock;

  // lane reset, registered once more on its way to the pair
  always_ff @(posedge clk) begin
    lane_reset_n <= rst_n;
  end

  // sample register of the pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid_q <= 2'b00;
    end else begin
      sample_valid_q <= sample_valid;
    end
  end

  grd_clock_gate u_sample_gate (
    .clk(clk),
    .enable(sample_valid != 2'b00),
    .test_enable(scan_en),
    .gclk(sample_clock)
  );

  always_ff @(posedge sample_clock) begin
    sample_data_q <= sample_data;
  end

  // Configuration of the pair, taken from the broadcast word that config_valid
  // marks: {kernel write, strobes, kernel word, entry, PSHIFT, KSCALE, SIZE6}.
  // A core reset returns it to the reset values of the active configuration.
  assign config_load = ~rst_n | config_valid;

  grd_clock_gate u_config_gate (
    .clk(clk),
    .enable(config_load),
    .test_enable(scan_en),
    .gclk(config_clock)
  );

  always_ff @(posedge config_clock) begin
    if (!rst_n) begin
      cfg_size6 <= 1'b0;
      cfg_kscale <= 16'h8000;
      cfg_pshift <= 5'h10;
    end else begin
      cfg_size6 <= sample_data[0];
      cfg_kscale <= sample_data[16:1];
      cfg_pshift <= sample_data[21:17];
    end
  end

  // kernel write, one pulse per word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kw_valid <= 1'b0;
    end else begin
      kw_valid <= config_valid & sample_data[66];
    end
  end

  grd_clock_gate u_kernel_gate (
    .clk(clk),
    .enable(config_valid & sample_data[66]),
    .test_enable(scan_en),
    .gclk(kernel_clock)
  );

  always_ff @(posedge kernel_clock) begin
    kw_addr <= sample_data[29:22];
    kw_data <= sample_data[61:30];
    kw_strb <= sample_data[65:62];
  end

  // staging FIFOs
  for (genvar side = 0; side < 2; side++) begin : g_stage
    grd_stage_fifo #(
      .DEPTH(STAGE_DEPTH)
    ) u_fifo (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(sample_valid_q[side]),
      .push_data(sample_data_q),
      .lane_ready(lane_smp_ready[side]),
      .lane_valid(lane_smp_valid[side]),
      .lane_data(lane_smp_data[side]),
      .empty(stage_empty[side])
    );
  end

  assign busy = (sample_valid_q != 2'b00) | (stage_empty != 2'b11);

  // credits back to the dispatcher, lane status to the north strip
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 2'b00;
      drn_req <= 2'b00;
      tile_done <= 2'b00;
      clearing <= 2'b00;
    end else begin
      credit_return <= lane_smp_valid;
      drn_req <= lane_drn_req;
      tile_done <= lane_tile_done;
      clearing <= lane_clearing;
    end
  end

  // drain grants and credits towards the lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= 2'b00;
      credit_q <= 2'b00;
    end else begin
      grant_q <= grant;
      credit_q <= credit;
    end
  end

  // The north pair takes one more stage here because its beats skip the south
  // station on the way back. Both pairs then see the same round trip, and the
  // beats of two drains handed over back to back never meet in the merge.
  if (LATE_START) begin : g_late
    logic [1:0] grant_late;
    logic [1:0] credit_late;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        grant_late <= 2'b00;
        credit_late <= 2'b00;
      end else begin
        grant_late <= grant_q;
        credit_late <= credit_q;
      end
    end

    assign lane_drn_grant = grant_late;
    assign lane_drn_credit = credit_late;
  end else begin : g_direct
    assign lane_drn_grant = grant_q;
    assign lane_drn_credit = credit_q;
  end

  // The merge selects are a copy of the lanes' drn_valid, made from the
  // credits sent to them, which come back as beats BEAT_LATENCY cycles later.
  // This keeps the merge's loads off the lane's drn_valid pin (assertion
  // select_copy).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < BEAT_LATENCY; stage++) begin
        beat_due[stage] <= 2'b00;
      end
      chain_select <= 1'b1;
    end else begin
      beat_due[0] <= lane_drn_credit;
      for (int stage = 1; stage < BEAT_LATENCY; stage++) begin
        beat_due[stage] <= beat_due[stage - 1];
      end
      chain_select <= beat_due[BEAT_LATENCY - 2] == 2'b00;
    end
  end

  assign merge_select = beat_due[BEAT_LATENCY - 1];

  // drain merge, with the tile-end marker of each beat
  assign merge_load = (lane_drn_valid != 2'b00) | chain_in_valid;

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      lane_last[side] = lane_drn_beat[side] == LAST_BEAT;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_out_valid <= 1'b0;
    end else begin
      chain_out_valid <= merge_load;
    end
  end

  grd_clock_gate u_merge_gate (
    .clk(clk),
    .enable(merge_load),
    .test_enable(scan_en),
    .gclk(merge_clock)
  );

  // one select at a time, so the merge is a plain and-or
  always_ff @(posedge merge_clock) begin
    chain_out_beat <= ({9{merge_select[0]}} & lane_drn_beat[0])
                    | ({9{merge_select[1]}} & lane_drn_beat[1])
                    | ({9{chain_select}} & chain_in_beat);
    chain_out_last <= (merge_select[0] & lane_last[0])
                    | (merge_select[1] & lane_last[1])
                    | (chain_select & chain_in_last);
    chain_out_data <= ({128{merge_select[0]}} & lane_drn_data[0])
                    | ({128{merge_select[1]}} & lane_drn_data[1])
                    | ({128{chain_select}} & chain_in_data);
  end

  single_drain : assert property (@(posedge clk) disable iff (!rst_n) $onehot0({lane_drn_valid, chain_in_valid}));
  config_apart : assert property (@(posedge clk) disable iff (!rst_n) !config_valid || (sample_valid == 2'b00));
  select_copy : assert property (@(posedge clk) disable iff (!rst_n) (merge_select == lane_drn_valid) && (chain_select == (lane_drn_valid == 2'b00)));
  kernel_pulse : assert property (@(posedge clk) disable iff (!rst_n) !(kw_valid & $past(kw_valid)));

endmodule
