module grd_drain_arb (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [3:0]   drn_req,
  input  logic [27:0]  lane_tag,
  output logic [3:0]   grant,
  output logic [3:0]   credit,

  input  logic         beat_valid,
  input  logic [8:0]   beat_number,
  input  logic [127:0] beat_data,

  output logic [127:0] grd_data,
  output logic [15:0]  grd_tile,
  output logic         grd_valid,
  input  logic         grd_ready,

  output logic         empty
);

  // Output buffer depth. A credit reserves an entry from the cycle it is sent
  // until its beat leaves for the grid output register. That loop passes 11
  // registers: the arbiter's credit register, the pair station, the north late
  // stage or the south return stage, the lane's input register, four lane
  // stages from the read to drn_valid, the north station merge, the buffer
  // write and the buffer read. The drain runs at one beat per cycle as long as
  // the depth covers the loop, and 16 entries leave 5 cycles to spare.
  localparam int BUFFER_DEPTH = 16;
  localparam logic [4:0] BUFFER_FREE = 5'(BUFFER_DEPTH);
  localparam logic [8:0] LAST_BEAT = 9'd511;

  localparam logic [1:0] LANE_IDLE = 2'd0;
  localparam logic [1:0] LANE_WAITING = 2'd1;
  localparam logic [1:0] LANE_SERVED = 2'd2;

  logic [1:0]   lane_state [4];
  logic [3:0]   waiting;
  logic [3:0]   arrive;
  logic [3:0]   older [4];
  logic [3:0]   oldest;
  logic         draining;
  logic [3:0]   drain_lane;
  logic [8:0]   sent;
  logic         issue;
  logic         last_credit;
  logic         grant_now;
  logic [6:0]   grant_tag;
  logic [6:0]   tag_entry [2];
  logic         tag_write;
  logic         tag_read;
  logic [4:0]   free_count;
  logic [143:0] entry [BUFFER_DEPTH];
  logic [4:0]   write_pointer;
  logic [4:0]   read_pointer;
  logic         buffer_empty;
  logic         load;
  logic         take;
  logic         output_clock;

  // request tracking: a served request stays masked until the lane drops it
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      waiting[lane] = lane_state[lane] == LANE_WAITING;
      arrive[lane] = (lane_state[lane] == LANE_IDLE) & drn_req[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_state[lane] <= LANE_IDLE;
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        case (lane_state[lane])
          LANE_IDLE: begin
            if (drn_req[lane]) begin
              lane_state[lane] <= LANE_WAITING;
            end
          end
          LANE_WAITING: begin
            if (grant_now & oldest[lane]) begin
              lane_state[lane] <= LANE_SERVED;
            end
          end
          default: begin
            if (!drn_req[lane]) begin
              lane_state[lane] <= LANE_IDLE;
            end
          end
        endcase
      end
    end
  end

  // Age order. older[i][j] is kept for i < j only and tells that lane i waits
  // longer than lane j. Lanes that arrive together count the lower lane first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        older[i] <= 4'b0000;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          if (j > i) begin
            if (arrive[i] & arrive[j]) begin
              older[i][j] <= 1'b1;
            end else if (arrive[i]) begin
              older[i][j] <= ~waiting[j];
            end else if (arrive[j]) begin
              older[i][j] <= waiting[i];
            end
          end
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      oldest[i] = waiting[i];
      for (int j = 0; j < 4; j++) begin
        if (j < i) begin
          oldest[i] = oldest[i] & (~waiting[j] | ~older[j][i]);
        end else if (j > i) begin
          oldest[i] = oldest[i] & (~waiting[j] | older[i][j]);
        end
      end
    end
  end

  // Credits. The next grant is made with the last credit of a drain, so the
  // next lane's beats follow the last beat of this one without a gap.
  assign issue = draining & (free_count != 5'd0);
  assign last_credit = issue & (sent == LAST_BEAT);
  assign grant_now = (~draining | last_credit) & (waiting != 4'b0000);

  always_comb begin
    grant_tag = 7'd0;
    for (int lane = 0; lane < 4; lane++) begin
      if (oldest[lane]) begin
        grant_tag = lane_tag[7*lane +: 7];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
      drain_lane <= 4'b0000;
      sent <= 9'd0;
      grant <= 4'b0000;
      credit <= 4'b0000;
    end else begin
      grant <= grant_now ? oldest : 4'b0000;
      credit <= issue ? drain_lane : 4'b0000;
      if (grant_now) begin
        draining <= 1'b1;
        drain_lane <= oldest;
        sent <= 9'd0;
      end else if (last_credit) begin
        draining <= 1'b0;
      end else if (issue) begin
        sent <= sent + 9'd1;
      end
    end
  end

  // tags of granted tiles in grant order, at most two in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_write <= 1'b0;
      tag_read <= 1'b0;
    end else begin
      if (grant_now) begin
        tag_write <= ~tag_write;
      end
      if (beat_valid & (beat_number == LAST_BEAT)) begin
        tag_read <= ~tag_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_now) begin
      tag_entry[tag_write] <= grant_tag;
    end
  end

  // free entries of the output buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= BUFFER_FREE;
    end else if (issue & ~take) begin
      free_count <= free_count - 5'd1;
    end else if (take & ~issue) begin
      free_count <= free_count + 5'd1;
    end
  end

  // output buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 5'd0;
    end else if (beat_valid) begin
      write_pointer <= write_pointer + 5'd1;
    end
  end

  for (genvar index = 0; index < BUFFER_DEPTH; index++) begin : g_entry
    logic         entry_clock;
    logic [143:0] value;

    grd_clock_gate u_gate (
      .clk(clk),
      .enable(beat_valid & (write_pointer[3:0] == 4'(index))),
      .test_enable(scan_en),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= {tag_entry[tag_read], beat_number, beat_data};
    end

    assign entry[index] = value;
  end

  // Grid output register. grd_ready is used unregistered here, for the load
  // enable and the read pointer, so that no beat is repeated or dropped.
  assign buffer_empty = write_pointer == read_pointer;
  assign load = ~grd_valid | grd_ready;
  assign take = load & ~buffer_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 5'd0;
      grd_valid <= 1'b0;
    end else if (load) begin
      read_pointer <= read_pointer + {4'd0, take};
      grd_valid <= ~buffer_empty;
    end
  end

  grd_clock_gate u_output_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gclk(output_clock)
  );

  always_ff @(posedge output_clock) begin
    {grd_tile, grd_data} <= entry[read_pointer[3:0]];
  end

  assign empty = ~draining & ~grd_valid & (free_count == BUFFER_FREE);

  // beats of consecutive drains must reach the buffer in credit order
  logic [8:0] expected_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected_beat <= 9'd0;
    end else if (beat_valid) begin
      expected_beat <= beat_number + 9'd1;
    end
  end

  beats_in_order : assert property (@(posedge clk) disable iff (!rst_n) !beat_valid || (beat_number == expected_beat));
  no_overflow : assert property (@(posedge clk) disable iff (!rst_n) !beat_valid || ((write_pointer - read_pointer) != BUFFER_FREE));
  credit_bound : assert property (@(posedge clk) disable iff (!rst_n) free_count <= BUFFER_FREE);

endmodule
