module lane_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hazard_clear,
  input  logic        issue_read,
  input  logic        issue_write,
  input  logic        issue_update,
  input  logic [8:0]  issue_address,
  input  logic [31:0] add_real,
  input  logic [31:0] add_imag,
  output logic [31:0] read_real,
  output logic [31:0] read_imag
);

  logic        read_a;
  logic        write_a;
  logic        update_a;
  logic [8:0]  address_a;
  logic        read_m;
  logic        write_m;
  logic        update_m;
  logic [8:0]  address_m;
  logic        write_b;
  logic        update_b;
  logic [8:0]  address_b;
  logic [31:0] memory_real;
  logic [31:0] memory_imag;
  logic        capture_clock;
  logic [63:0] base;
  logic [31:0] addend_real;
  logic [31:0] addend_imag;
  logic [32:0] total_real;
  logic [32:0] total_imag;
  logic [31:0] sum_real;
  logic [31:0] sum_imag;

  // read on port A, capture, add, write on port B
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_a <= 1'b0;
      write_a <= 1'b0;
      update_a <= 1'b0;
      read_m <= 1'b0;
      write_m <= 1'b0;
      update_m <= 1'b0;
      write_b <= 1'b0;
      update_b <= 1'b0;
    end else begin
      read_a <= issue_read;
      write_a <= issue_write;
      update_a <= issue_update;
      read_m <= read_a;
      write_m <= write_a;
      update_m <= update_a;
      write_b <= write_m;
      update_b <= update_m;
    end
  end

  always_ff @(posedge clk) begin
    address_a <= issue_address;
    address_m <= address_a;
    address_b <= address_m;
  end

  grd_sram_2p512x32 u_real (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(read_a),
    .read_address(address_a),
    .read_data(memory_real),
    .write_enable(write_b),
    .write_address(address_b),
    .write_data(sum_real)
  );

  grd_sram_2p512x32 u_imag (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(read_a),
    .read_address(address_a),
    .read_data(memory_imag),
    .write_enable(write_b),
    .write_address(address_b),
    .write_data(sum_imag)
  );

  // the macro output is late at the slow corner, so it goes straight into a register
  grd_clock_gate u_capture_gate (
    .clk(clk),
    .enable(read_m),
    .test_enable(scan_en),
    .gclk(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    read_real <= memory_real;
    read_imag <= memory_imag;
  end

  lane_hazard u_hazard (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(hazard_clear),
    .lookup_update(update_m),
    .lookup_address(address_m),
    .write_update(update_b),
    .write_address(address_b),
    .write_sum({sum_imag, sum_real}),
    .read_data({read_imag, read_real}),
    .base(base)
  );

  // saturating accumulate
  assign addend_real = add_real & {32{update_b}};
  assign addend_imag = add_imag & {32{update_b}};
  assign total_real = {base[31], base[31:0]} + {addend_real[31], addend_real};
  assign total_imag = {base[63], base[63:32]} + {addend_imag[31], addend_imag};

  always_comb begin
    if (total_real[32] != total_real[31]) begin
      sum_real = {total_real[32], {31{~total_real[32]}}};
    end else begin
      sum_real = total_real[31:0];
    end
  end

  always_comb begin
    if (total_imag[32] != total_imag[31]) begin
      sum_imag = {total_imag[32], {31{~total_imag[32]}}};
    end else begin
      sum_imag = total_imag[31:0];
    end
  end

  a_write_follows_read: assert property (@(posedge clk) disable iff (!rst_n)
    !update_b || write_b);

endmodule
