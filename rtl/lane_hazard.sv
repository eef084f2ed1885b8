module lane_hazard (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        lookup_update,
  input  logic [8:0]  lookup_address,
  input  logic        write_update,
  input  logic [8:0]  write_address,
  input  logic [63:0] write_sum,
  input  logic [63:0] read_data,
  output logic [63:0] base
);

  logic        newer_valid;
  logic [8:0]  newer_address;
  logic [63:0] newer_sum;
  logic [63:0] older_sum;
  logic        newer_match;
  logic        older_match;
  logic [1:0]  select_newer;
  logic [1:0]  select_older;
  logic [1:0]  select_memory;
  logic        newer_clock;
  logic        older_clock;

  // address compare one cycle ahead of the add
  assign newer_match = lookup_update & write_update & (lookup_address == write_address);
  assign older_match = lookup_update & newer_valid & (lookup_address == newer_address);

  // one select copy for each half, to keep the fanout off the add path
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      select_newer <= 2'b00;
      select_older <= 2'b00;
      select_memory <= 2'b00;
    end else begin
      select_newer <= {2{newer_match}};
      select_older <= {2{older_match & ~newer_match}};
      select_memory <= {2{lookup_update & ~newer_match & ~older_match}};
    end
  end

  // entries shift every cycle, idle slots enter invalid
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      newer_valid <= 1'b0;
    end else begin
      newer_valid <= write_update;
    end
  end

  always_ff @(posedge clk) begin
    newer_address <= write_address;
  end

  grd_clock_gate u_newer_gate (
    .clk(clk),
    .enable(write_update),
    .test_enable(scan_en),
    .gclk(newer_clock)
  );

  grd_clock_gate u_older_gate (
    .clk(clk),
    .enable(newer_valid),
    .test_enable(scan_en),
    .gclk(older_clock)
  );

  always_ff @(posedge newer_clock) begin
    newer_sum <= write_sum;
  end

  always_ff @(posedge older_clock) begin
    older_sum <= newer_sum;
  end

  // one-hot select, all low gives zero for drain and clear writes
  assign base[31:0] = ({32{select_newer[0]}} & newer_sum[31:0])
                    | ({32{select_older[0]}} & older_sum[31:0])
                    | ({32{select_memory[0]}} & read_data[31:0]);
  assign base[63:32] = ({32{select_newer[1]}} & newer_sum[63:32])
                     | ({32{select_older[1]}} & older_sum[63:32])
                     | ({32{select_memory[1]}} & read_data[63:32]);

  a_clear_empties: assert property (@(posedge clk) disable iff (!rst_n)
    !$past(clear) || (!newer_valid && select_newer == 2'b00 && select_older == 2'b00 && select_memory == 2'b00));

  a_one_select: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({select_newer[0], select_older[0], select_memory[0]}) && select_newer[1] == select_newer[0] && select_older[1] == select_older[0] && select_memory[1] == select_memory[0]);

endmodule
