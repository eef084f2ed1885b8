module bank_write_pair (
  input logic        clk,
  input logic        rst_n,
  input logic        hazard_clear,
  input logic        issue_read,
  input logic        issue_write,
  input logic        issue_update,
  input logic [8:0]  issue_address,
  input logic [31:0] add_real,
  input logic [31:0] add_imag,
  output logic [11:0] differs,
  output logic        state_differs
);

  logic [31:0] read_real [2];
  logic [31:0] read_imag [2];

  lane_bank u_original (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .hazard_clear(hazard_clear),
    .issue_read(issue_read),
    .issue_write(issue_write),
    .issue_update(issue_update),
    .issue_address(issue_address),
    .add_real(add_real),
    .add_imag(add_imag),
    .read_real(read_real[0]),
    .read_imag(read_imag[0])
  );

  lane_bank u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .hazard_clear(hazard_clear),
    .issue_read(issue_read),
    .issue_write(issue_write),
    .issue_update(issue_update),
    .issue_address(issue_address),
    .add_real(add_real),
    .add_imag(add_imag),
    .read_real(read_real[1]),
    .read_imag(read_imag[1])
  );

  // every pin of both macros and both outputs
  assign differs[0] = read_real[0] != read_real[1];
  assign differs[1] = read_imag[0] != read_imag[1];
  assign differs[2] = u_original.u_real.read_enable != u_mutant.u_real.read_enable;
  assign differs[3] = u_original.u_real.read_address != u_mutant.u_real.read_address;
  assign differs[4] = u_original.u_real.write_enable != u_mutant.u_real.write_enable;
  assign differs[5] = u_original.u_real.write_address != u_mutant.u_real.write_address;
  assign differs[6] = u_original.u_real.write_data != u_mutant.u_real.write_data;
  assign differs[7] = u_original.u_imag.read_enable != u_mutant.u_imag.read_enable;
  assign differs[8] = u_original.u_imag.read_address != u_mutant.u_imag.read_address;
  assign differs[9] = u_original.u_imag.write_enable != u_mutant.u_imag.write_enable;
  assign differs[10] = u_original.u_imag.write_address != u_mutant.u_imag.write_address;
  assign differs[11] = u_original.u_imag.write_data != u_mutant.u_imag.write_data;

  // registers of the two banks, for a common power-up state
  assign state_differs = u_original.read_a != u_mutant.read_a
                       || u_original.write_a != u_mutant.write_a
                       || u_original.update_a != u_mutant.update_a
                       || u_original.read_m != u_mutant.read_m
                       || u_original.write_m != u_mutant.write_m
                       || u_original.update_m != u_mutant.update_m
                       || u_original.write_b != u_mutant.write_b
                       || u_original.update_b != u_mutant.update_b
                       || u_original.address_a != u_mutant.address_a
                       || u_original.address_m != u_mutant.address_m
                       || u_original.address_b != u_mutant.address_b
                       || u_original.read_real != u_mutant.read_real
                       || u_original.read_imag != u_mutant.read_imag
                       || u_original.u_hazard.select_newer != u_mutant.u_hazard.select_newer
                       || u_original.u_hazard.select_older != u_mutant.u_hazard.select_older
                       || u_original.u_hazard.select_memory != u_mutant.u_hazard.select_memory
                       || u_original.u_hazard.newer_valid != u_mutant.u_hazard.newer_valid
                       || u_original.u_hazard.newer_address != u_mutant.u_hazard.newer_address
                       || u_original.u_hazard.newer_sum != u_mutant.u_hazard.newer_sum
                       || u_original.u_hazard.older_sum != u_mutant.u_hazard.older_sum;

endmodule
