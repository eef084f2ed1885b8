module bank_write_reset #(
  parameter RESET_CYCLES = 9
) (
  input        clk,
  input        rst_n,
  input        hazard_clear,
  input        issue_read,
  input        issue_write,
  input        issue_update,
  input  [8:0] issue_address,
  input [31:0] add_real,
  input [31:0] add_imag
);

  wire [11:0] differs;
  wire        state_differs;
  wire        started;

  reset_hold #(.CYCLES(RESET_CYCLES)) u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .started(started)
  );

  bank_write_pair u_pair (
    .clk(clk),
    .rst_n(rst_n),
    .hazard_clear(hazard_clear),
    .issue_read(issue_read),
    .issue_write(issue_write),
    .issue_update(issue_update),
    .issue_address(issue_address),
    .add_real(add_real),
    .add_imag(add_imag),
    .differs(differs),
    .state_differs(state_differs)
  );

  // both banks power up in the same state, whatever it is
  always @(*) begin
    if (!started) begin
      assume (!state_differs);
    end
  end

  always @(*) begin
    if (started) begin
      assert (differs == 12'd0);
    end
  end

endmodule
