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
  input  logic         beat_last,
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
  // write and the buffer read. A credit sent in one cycle is free again 11
  // cycles later, so 11 entries are the fewest that let the drain run at one
  // beat per cycle (assertion full_rate). At 10 the drain loses one cycle in 11.
  // The depth is not a power of two, so the pointers wrap at it and a lap bit
  // each tells a full buffer from an empty one.
  localparam int BUFFER_DEPTH = 11;
  localparam logic [3:0] BUFFER_FREE = 4'(BUFFER_DEPTH);
  localparam logic [3:0] POINTER_LAST = 4'(BUFFER_DEPTH - 1);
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
  logic [3:0]   free_count;
  logic [127:0] entry [BUFFER_DEPTH];
  logic         entry_last [BUFFER_DEPTH];
  logic [3:0]   write_pointer;
  logic         write_lap;
  logic [3:0]   read_pointer;
  logic         read_lap;
  logic         buffer_empty;
  logic         load;
  logic         take;
  logic         output_clock;
  logic         tile_clock;
  logic [6:0]   output_tag;
  logic [8:0]   output_beat;
  logic         output_last;
  logic         head_last;
  logic         tile_end;
  logic         end_repeated;
  logic         end_missed;
  logic [8:0]   next_beat;
  logic         tag_advance;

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
  assign issue = draining & (free_count != 4'd0);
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

  // Tags of granted tiles in grant order, read at the grid output register.
  // A tag is freed when its tile's last beat leaves the buffer, which is long
  // before the grant after next because that grant waits for 511 more credits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_write <= 1'b0;
      tag_read <= 1'b0;
    end else begin
      if (grant_now) begin
        tag_write <= ~tag_write;
      end
      if (tag_advance) begin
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
      free_count <= free_count - 4'd1;
    end else if (take & ~issue) begin
      free_count <= free_count + 4'd1;
    end
  end

  // output buffer, data and tile-end marker
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      write_lap <= 1'b0;
    end else if (beat_valid) begin
      if (write_pointer == POINTER_LAST) begin
        write_pointer <= 4'd0;
        write_lap <= ~write_lap;
      end else begin
        write_pointer <= write_pointer + 4'd1;
      end
    end
  end

  for (genvar index = 0; index < BUFFER_DEPTH; index++) begin : g_entry
    logic         entry_clock;
    logic [127:0] value;
    logic         last;

    grd_clock_gate u_gate (
      .clk(clk),
      .enable(beat_valid & (write_pointer == 4'(index))),
      .test_enable(scan_en),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= beat_data;
      last <= beat_last;
    end

    assign entry[index] = value;
    assign entry_last[index] = last;
  end

  // Grid output register. grd_ready is used unregistered here, for the load
  // enable and the read pointer, so that no beat is repeated or dropped.
  assign buffer_empty = (write_pointer == read_pointer) & (write_lap == read_lap);
  assign load = ~grd_valid | grd_ready;
  assign take = load & ~buffer_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 4'd0;
      read_lap <= 1'b0;
      grd_valid <= 1'b0;
    end else if (load) begin
      if (take & (read_pointer == POINTER_LAST)) begin
        read_pointer <= 4'd0;
        read_lap <= ~read_lap;
      end else if (take) begin
        read_pointer <= read_pointer + 4'd1;
      end
      grd_valid <= ~buffer_empty;
    end
  end

  grd_clock_gate u_output_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gclk(output_clock)
  );

  // Beat number and tag, realigned at every tile-end marker, so a lost or
  // repeated beat mislabels no more than the rest of its tile. A second marked
  // beat in a row is a repeat and keeps the tag. An unmarked beat after beat
  // 511 means that the marked beat was lost, so it takes the next tag and is
  // numbered 1, because beat 0 of its tile has already left as beat 511.
  assign head_last = entry_last[read_pointer];
  assign tile_end = head_last & ~output_last;
  assign end_repeated = head_last & output_last;
  assign end_missed = ~head_last & ~output_last & (output_beat == LAST_BEAT);
  assign next_beat = head_last ? LAST_BEAT : end_missed ? 9'd1 : output_beat + 9'd1;
  assign tag_advance = take & (tile_end | end_missed);

  always_ff @(posedge output_clock) begin
    if (!end_repeated) begin
      output_tag <= tag_entry[tag_read ^ end_missed];
    end
    grd_data <= entry[read_pointer];
  end

  grd_clock_gate u_tile_gate (
    .clk(clk),
    .enable(take | ~rst_n),
    .test_enable(scan_en),
    .gclk(tile_clock)
  );

  // rests on a marked beat 511 after a reset, so the first beat out is beat 0
  always_ff @(posedge tile_clock) begin
    if (!rst_n) begin
      output_beat <= LAST_BEAT;
      output_last <= 1'b1;
    end else begin
      output_beat <= next_beat;
      output_last <= head_last;
    end
  end

  assign grd_tile = {output_tag, output_beat};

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

  // entries in the buffer and tags in the table
  logic [3:0] buffer_count;
  logic [1:0] tag_count;

  assign buffer_count = (write_lap == read_lap) ? (write_pointer - read_pointer) : (write_pointer + BUFFER_FREE - read_pointer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_count <= 2'd0;
    end else if (grant_now & ~tag_advance) begin
      tag_count <= tag_count + 2'd1;
    end else if (tag_advance & ~grant_now) begin
      tag_count <= tag_count - 2'd1;
    end
  end

  marker_on_last : assert property (@(posedge clk) disable iff (!rst_n) !beat_valid || (beat_last == (beat_number == LAST_BEAT)));
  beats_in_order : assert property (@(posedge clk) disable iff (!rst_n) !beat_valid || (beat_number == expected_beat));
  no_overflow : assert property (@(posedge clk) disable iff (!rst_n) !beat_valid || (buffer_count != BUFFER_FREE));
  credit_bound : assert property (@(posedge clk) disable iff (!rst_n) free_count <= BUFFER_FREE);
  full_rate : assert property (@(posedge clk) disable iff (!rst_n) !(draining & (free_count == 4'd0) & $past(grd_ready)));
  tag_no_overflow : assert property (@(posedge clk) disable iff (!rst_n) !grant_now || (tag_count != 2'd2));
  tag_no_underflow : assert property (@(posedge clk) disable iff (!rst_n) !tag_advance || (tag_count != 2'd0));

endmodule
