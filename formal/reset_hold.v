module reset_hold #(
  parameter CYCLES = 9
) (
  input  clk,
  input  rst_n,
  output started
);

  reg [4:0] held = 5'd0;
  reg       running = 1'b0;

  always @(posedge clk) begin
    running <= 1'b1;
    if (!rst_n) begin
      held <= (held >= CYCLES) ? held : held + 5'd1;
    end else begin
      held <= 5'd0;
    end
  end

  // low from the first edge, and for CYCLES edges at every assertion
  always @(*) begin
    if (!running || (held != 5'd0 && held < CYCLES)) begin
      assume (!rst_n);
    end
  end

  assign started = running;

endmodule
