module lane_drain (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         grant,
  input  logic         credit,
  input  logic [31:0]  even_real,
  input  logic [31:0]  even_imag,
  input  logic [31:0]  odd_real,
  input  logic [31:0]  odd_imag,
  output logic         active,
  output logic         read,
  output logic         write,
  output logic [8:0]   address,
  output logic         draining,
  output logic         clearing,
  output logic         tile_done,
  output logic         beat_valid,
  output logic [8:0]   beat,
  output logic [127:0] beat_data
);

  logic [8:0] clear_count;
  logic       clear_issue;
  logic [2:0] clear_tail;
  logic [8:0] read_count;
  logic       read_issue;
  logic [2:0] drain_tail;
  logic [2:0] beat_delay;
  logic [8:0] beat_count;
  logic       data_clock;

  // post-reset clear, one word of both banks a cycle through the write port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_issue <= 1'b1;
      clear_count <= 9'd0;
      clear_tail <= 3'd0;
      clearing <= 1'b1;
    end else begin
      if (clear_issue) begin
        clear_count <= clear_count + 9'd1;
        clear_issue <= clear_count != 9'd511;
      end
      clear_tail <= {clear_tail[1:0], clear_issue && clear_count == 9'd511};
      if (clear_tail[2]) begin
        clearing <= 1'b0;
      end
    end
  end

  // drain, one beat read per credit in order from 0
  assign read_issue = credit & (draining | grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
      read_count <= 9'd0;
      drain_tail <= 3'd0;
      tile_done <= 1'b0;
    end else begin
      if (grant) begin
        draining <= 1'b1;
      end else if (drain_tail[2]) begin
        draining <= 1'b0;
      end
      if (read_issue) begin
        read_count <= read_count + 9'd1;
      end
      drain_tail <= {drain_tail[1:0], read_issue && read_count == 9'd511};
      tile_done <= drain_tail[2];
    end
  end

  // every read word is cleared by the write port two cycles later
  assign active = clearing | draining | grant;
  assign read = read_issue;
  assign write = read_issue | clear_issue;
  assign address = clearing ? clear_count : read_count;

  // beat output, fixed latency after the credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_delay <= 3'd0;
      beat_valid <= 1'b0;
      beat_count <= 9'd0;
      beat <= 9'd0;
    end else begin
      beat_delay <= {beat_delay[1:0], read_issue};
      beat_valid <= beat_delay[2];
      if (beat_delay[2]) begin
        beat_count <= beat_count + 9'd1;
        beat <= beat_count;
      end
    end
  end

  grd_clock_gate u_data_gate (
    .clk(clk),
    .enable(beat_delay[2]),
    .test_enable(scan_en),
    .gclk(data_clock)
  );

  always_ff @(posedge data_clock) begin
    beat_data <= {odd_imag, odd_real, even_imag, even_real};
  end

  a_credit_in_drain: assert property (@(posedge clk) disable iff (!rst_n)
    !credit || ((draining || grant) && !clearing));

  a_no_credit_after_last: assert property (@(posedge clk) disable iff (!rst_n)
    drain_tail == 3'd0 || !credit);

  a_beat_in_order: assert property (@(posedge clk) disable iff (!rst_n)
    !beat_delay[2] || beat_count == $past(read_count, 3));

  a_grant_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
    !grant || (!draining && !clearing));

endmodule
