module grd_smp_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [95:0] smp_data,
  input  logic        smp_valid,
  output logic        smp_ready,

  input  logic        accept_next,

  output logic        head_valid,
  output logic [95:0] head_data,
  input  logic        head_pop
);

  logic        spill_valid;
  logic [95:0] spill_data;
  logic        push;
  logic        head_load;
  logic        head_fill;
  logic        spill_load;
  logic        head_valid_next;
  logic        spill_valid_next;
  logic        head_clock;
  logic        spill_clock;

  assign push = smp_valid & smp_ready;
  assign head_load = ~head_valid | head_pop;
  assign head_fill = head_load & (spill_valid | push);
  assign spill_load = push & ~head_load;

  // entry state
  always_comb begin
    head_valid_next = head_valid;
    spill_valid_next = spill_valid;
    if (head_load) begin
      head_valid_next = spill_valid | push;
      spill_valid_next = 1'b0;
    end else if (push) begin
      spill_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spill_valid <= 1'b0;
      smp_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spill_valid <= spill_valid_next;
      smp_ready <= accept_next & ~spill_valid_next;
    end
  end

  // head entry, fed from the spill entry first
  grd_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_fill),
    .test_enable(scan_en),
    .gclk(head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (spill_valid) begin
      head_data <= spill_data;
    end else begin
      head_data <= smp_data;
    end
  end

  // spill entry
  grd_clock_gate u_spill_gate (
    .clk(clk),
    .enable(spill_load),
    .test_enable(scan_en),
    .gclk(spill_clock)
  );

  always_ff @(posedge spill_clock) begin
    spill_data <= smp_data;
  end

endmodule
