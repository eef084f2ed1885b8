module grd_stage_fifo #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [95:0] push_data,

  input  logic        lane_ready,
  output logic        lane_valid,
  output logic [95:0] lane_data,
  output logic        empty
);

  // pointers and count are 3 bits, enough for the largest legal depth of 6
  localparam logic [2:0] LAST = 3'(DEPTH - 1);
  localparam logic [2:0] FULL = 3'(DEPTH);

  logic [95:0] entry [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  count;
  logic        pop;

  // fall-through head, sent only while the lane is ready
  assign empty = count == 3'd0;
  assign lane_valid = ~empty & lane_ready;

  always_comb begin
    lane_data = entry[0];
    for (int index = 1; index < DEPTH; index++) begin
      if (read_pointer == 3'(index)) begin
        lane_data = entry[index];
      end
    end
  end

  assign pop = lane_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        if (write_pointer == LAST) begin
          write_pointer <= 3'd0;
        end else begin
          write_pointer <= write_pointer + 3'd1;
        end
      end
      if (pop) begin
        if (read_pointer == LAST) begin
          read_pointer <= 3'd0;
        end else begin
          read_pointer <= read_pointer + 3'd1;
        end
      end
      if (push & ~pop) begin
        count <= count + 3'd1;
      end else if (pop & ~push) begin
        count <= count - 3'd1;
      end
    end
  end

  // storage, one clock gate per entry
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        entry_clock;
    logic [95:0] value;

    grd_clock_gate u_gate (
      .clk(clk),
      .enable(push & (write_pointer == 3'(index))),
      .test_enable(scan_en),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= push_data;
    end

    assign entry[index] = value;
  end

  no_overflow : assert property (@(posedge clk) disable iff (!rst_n) !push || (count != FULL));

endmodule
