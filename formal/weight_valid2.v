module weight_valid2 #(
  parameter RESET_CYCLES = 9,
  parameter USED_SLOTS = 1,
  parameter HOLD_SIZE = 1,
  parameter KERNEL_IDLE = 1
) (
  input        clk,
  input        rst_n,
  input        size6,
  input [15:0] kscale,
  input  [4:0] pshift,
  input        allow,
  input        head_valid,
  input        next_valid,
  input [13:0] head_kx,
  input [13:0] head_ky,
  input [21:0] head_real,
  input [21:0] head_imag,
  input [15:0] head_density,
  input        head_last,
  input        kw_valid,
  input  [7:0] kw_address,
  input [31:0] kw_data,
  input  [3:0] kw_strobe
);

  wire [5:0] differs;
  wire [8:0] broken_lemmas;
  wire       idle;
  wire       table_differs;
  wire [2:0] inconsistent;
  wire       kernel_in_read;
  wire       state_differs;
  wire       started;
  reg        size6_before;
  reg        idle_before;

  reset_hold #(.CYCLES(RESET_CYCLES)) u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .started(started)
  );

  weight_valid2_pair u_pair (
    .clk(clk),
    .rst_n(rst_n),
    .size6(size6),
    .kscale(kscale),
    .pshift(pshift),
    .allow(allow),
    .head_valid(head_valid),
    .next_valid(next_valid),
    .head_kx(head_kx),
    .head_ky(head_ky),
    .head_real(head_real),
    .head_imag(head_imag),
    .head_density(head_density),
    .head_last(head_last),
    .kw_valid(kw_valid),
    .kw_address(kw_address),
    .kw_data(kw_data),
    .kw_strobe(kw_strobe),
    .used_slots(USED_SLOTS != 0),
    .differs(differs),
    .broken_lemmas(broken_lemmas),
    .idle(idle),
    .table_differs(table_differs),
    .inconsistent(inconsistent),
    .kernel_in_read(kernel_in_read),
    .state_differs(state_differs)
  );

  always @(posedge clk) begin
    size6_before <= size6;
    idle_before <= idle;
  end

  // the lane takes its window size at a tile's first sample, while the weight unit, its staging and the spread are empty
  always @(*) begin
    if (HOLD_SIZE != 0 && started && size6 != size6_before) begin
      assume (idle_before);
    end
  end

  // kernel words are written only with RUN at 0, while no lane holds a tile
  always @(*) begin
    if (KERNEL_IDLE != 0) begin
      assume (!kernel_in_read);
    end
  end

  always @(*) begin
    assume (!table_differs);
    assume (inconsistent == 3'd0);
  end

  // both units power up in the same state, whatever it is
  always @(*) begin
    if (!started) begin
      assume (!state_differs);
    end
  end

  always @(*) begin
    if (started) begin
      assert (broken_lemmas == 9'd0);
      assert (differs == 6'd0);
    end
  end

endmodule
