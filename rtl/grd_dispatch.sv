module grd_dispatch #(
  parameter int STAGE_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        head_valid,
  input  logic [95:0] head_data,
  output logic        head_pop,

  input  logic [3:0]  credit_return,
  input  logic [3:0]  tile_done,
  input  logic [3:0]  clearing,

  input  logic        config_send,
  input  logic [66:0] config_word,

  output logic [3:0]  out_valid,
  output logic        config_valid,
  output logic [95:0] out_data,

  output logic [3:0]  lane_open,
  output logic [27:0] lane_tag,
  output logic        empty
);

  // credit counters hold up to 7, enough for the largest legal depth of 6
  localparam logic [2:0] CREDIT_FULL = 3'(STAGE_DEPTH);

  logic [6:0] head_tag;
  logic       head_last;
  logic [3:0] lane_closed;
  logic [2:0] credit [4];
  logic [3:0] match;
  logic [3:0] open_hit;
  logic [3:0] free;
  logic [3:0] allocate;
  logic [3:0] target;
  logic [3:0] has_credit;
  logic [3:0] send;
  logic       data_load;
  logic       data_clock;

  assign head_tag = head_data[94:88];
  assign head_last = head_data[95];

  // tag lookup
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      match[lane] = lane_open[lane] & (lane_tag[7*lane +: 7] == head_tag);
      open_hit[lane] = match[lane] & ~lane_closed[lane];
      free[lane] = ~lane_open[lane] & ~clearing[lane];
      has_credit[lane] = credit[lane] != 3'd0;
    end
  end

  // lowest free lane
  always_comb begin
    allocate = 4'b0000;
    if (free[0]) begin
      allocate = 4'b0001;
    end else if (free[1]) begin
      allocate = 4'b0010;
    end else if (free[2]) begin
      allocate = 4'b0100;
    end else if (free[3]) begin
      allocate = 4'b1000;
    end
  end

  // a sample of a closed tile finds no target and waits for its lane to be freed
  assign target = (match != 4'b0000) ? open_hit : allocate;
  assign send = head_valid ? (target & has_credit) : 4'b0000;
  assign head_pop = send != 4'b0000;

  // lane map
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_open <= 4'b0000;
      lane_closed <= 4'b0000;
      lane_tag <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (tile_done[lane]) begin
          lane_open[lane] <= 1'b0;
        end else if (send[lane]) begin
          lane_open[lane] <= 1'b1;
          lane_tag[7*lane +: 7] <= head_tag;
          lane_closed[lane] <= head_last;
        end
      end
    end
  end

  // staging FIFO credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        credit[lane] <= CREDIT_FULL;
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (send[lane] & ~credit_return[lane]) begin
          credit[lane] <= credit[lane] - 3'd1;
        end else if (credit_return[lane] & ~send[lane]) begin
          credit[lane] <= credit[lane] + 3'd1;
        end
      end
    end
  end

  // Dispatch register, the broadcast towards the pair stations. While RUN is 0
  // no sample is sent, and it carries the configuration words instead.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 4'b0000;
      config_valid <= 1'b0;
    end else begin
      out_valid <= send;
      config_valid <= config_send;
    end
  end

  assign data_load = head_pop | config_send;

  grd_clock_gate u_data_gate (
    .clk(clk),
    .enable(data_load),
    .test_enable(scan_en),
    .gclk(data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (head_pop) begin
      out_data <= head_data;
    end else begin
      out_data <= {29'd0, config_word};
    end
  end

  assign empty = out_valid == 4'b0000;

  for (genvar lane = 0; lane < 4; lane++) begin : g_check
    credit_bound : assert property (@(posedge clk) disable iff (!rst_n) credit[lane] <= CREDIT_FULL);
  end

  config_apart : assert property (@(posedge clk) disable iff (!rst_n) !(config_send & head_valid));

endmodule
