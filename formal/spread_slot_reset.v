module spread_slot_reset #(
  parameter RESET_CYCLES = 9,
  parameter QUALIFY = 1
) (
  input        clk,
  input        rst_n,
  input        size6,
  input  [4:0] pshift,
  input        staged_valid,
  input [95:0] staged_wx,
  input [95:0] staged_wy,
  input [21:0] staged_real,
  input [21:0] staged_imag,
  input  [6:0] staged_x0,
  input  [6:0] staged_y0,
  input        staged_last
);

  wire [10:0] differs;
  wire [11:0] broken_lemmas;
  wire        state_differs;
  wire  [4:0] inconsistent;
  wire        reached;
  wire        started;

  reset_hold #(.CYCLES(RESET_CYCLES)) u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .started(started)
  );

  spread_slot_pair u_pair (
    .clk(clk),
    .rst_n(rst_n),
    .size6(size6),
    .pshift(pshift),
    .staged_valid(staged_valid),
    .staged_wx(staged_wx),
    .staged_wy(staged_wy),
    .staged_real(staged_real),
    .staged_imag(staged_imag),
    .staged_x0(staged_x0),
    .staged_y0(staged_y0),
    .staged_last(staged_last),
    .qualify(QUALIFY != 0),
    .differs(differs),
    .broken_lemmas(broken_lemmas),
    .state_differs(state_differs),
    .inconsistent(inconsistent),
    .reached(reached)
  );

  // a cut stage takes the same value in both units when both load it from the same inputs
  always @(*) begin
    assume (inconsistent == 5'd0);
  end

  // both units power up in the same state, whatever it is
  always @(*) begin
    if (!started) begin
      assume (!state_differs);
    end
  end

  // the stage lemmas carry the induction, and the outputs are the claim
  always @(*) begin
    if (started) begin
      cover (reached);
      assert (broken_lemmas == 12'd0);
      assert (differs == 11'd0);
    end
  end

endmodule
