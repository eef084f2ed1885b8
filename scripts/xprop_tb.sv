`timescale 1ns / 1ps

module xprop_tb;

  localparam real CLK_HALF = 4.35;
  localparam real PCLK_HALF = 10.0;
  localparam int RESET_PCLK_CYCLES = 4;
  localparam int RUN_CLK_CYCLES = 800;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic [95:0]  smp_data = '0;
  logic         smp_valid = 1'b0;
  logic         smp_ready;
  logic [127:0] grd_data;
  logic [15:0]  grd_tile;
  logic         grd_valid;
  logic         grd_ready = 1'b1;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:2]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic [4:0]   scan_in = '0;
  logic [4:0]   scan_out;

  logic core_acted = 1'b0;
  logic apb_acted = 1'b0;
  int   clk_checks = 0;
  int   pclk_checks = 0;
  int   unknowns = 0;
  logic write_done = 1'b0;
  logic [5:0] clk_outputs;
  logic [2:0] pclk_outputs;

  grd_top dut (.*);

  // Icarus misreads $isunknown on a concatenation, so the outputs are gathered into vectors first
  assign clk_outputs = {smp_ready, grd_valid, scan_out[3:0]};
  assign pclk_outputs = {apb_pready, apb_pslverr, scan_out[4]};

  always #(CLK_HALF) clk = ~clk;
  always #(PCLK_HALF) pclk = ~pclk;

  // a domain has acted on its reset within one cycle of phase, two synchronizer stages and one cycle of reset
  initial begin
    $timeformat(-9, 1, " ns", 0);
    repeat (4) @(posedge clk);
    core_acted = 1'b1;
  end

  initial begin
    repeat (4) @(posedge pclk);
    apb_acted = 1'b1;
  end

  // outputs of each domain, sampled between its edges
  always @(negedge clk) begin
    if (core_acted) begin
      clk_checks = clk_checks + 1;
      if ($isunknown(clk_outputs)) begin
        unknowns = unknowns + 1;
        $display("FAIL %t: clk outputs smp_ready=%b grd_valid=%b scan_out[3:0]=%b", $realtime, smp_ready, grd_valid, scan_out[3:0]);
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_acted) begin
      pclk_checks = pclk_checks + 1;
      if ($isunknown(pclk_outputs)) begin
        unknowns = unknowns + 1;
        $display("FAIL %t: pclk outputs apb_pready=%b apb_pslverr=%b scan_out[4]=%b", $realtime, apb_pready, apb_pslverr, scan_out[4]);
      end
    end
  end

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= 1'b1;
    apb_paddr <= address[11:2];
    apb_pwdata <= data;
    apb_pstrb <= 4'hf;
    @(posedge pclk);
    apb_penable <= 1'b1;
    @(posedge pclk);
    while (apb_pready !== 1'b1) begin
      @(posedge pclk);
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  // both resets at their minimum length, then idle inputs, a WINDOW write and RUN
  initial begin
    #(RESET_PCLK_CYCLES * 2 * PCLK_HALF);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    apb_write(12'h008, 32'h1);
    apb_write(12'h000, 32'h1);
    write_done = 1'b1;
    repeat (RUN_CLK_CYCLES) @(posedge clk);
    $display("xprop: %0d clk and %0d pclk cycles checked, %0d with an unknown output, writes %0s", clk_checks, pclk_checks, unknowns, write_done ? "done" : "not done");
    if (unknowns == 0 && write_done) begin
      $display("PASS");
    end
    $finish;
  end

  // a write that never ends is a failure too
  initial begin
    #200000;
    $display("FAIL time-out, writes %0s", write_done ? "done" : "not done");
    $finish;
  end

endmodule
