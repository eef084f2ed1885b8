module lane_weight (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        size6,
  input  logic [15:0] kscale,
  input  logic        allow,
  input  logic        head_valid,
  input  logic        next_valid,
  input  logic [13:0] head_kx,
  input  logic [13:0] head_ky,
  input  logic [21:0] head_real,
  input  logic [21:0] head_imag,
  input  logic [15:0] head_density,
  input  logic        head_last,
  input  logic        spread_near_end,
  input  logic        spread_take,
  input  logic        kw_valid,
  input  logic [7:0]  kw_address,
  input  logic [31:0] kw_data,
  input  logic [3:0]  kw_strobe,
  output logic        start,
  output logic        pop,
  output logic        staged_valid,
  output logic [95:0] staged_wx,
  output logic [95:0] staged_wy,
  output logic [21:0] staged_real,
  output logic [21:0] staged_imag,
  output logic [6:0]  staged_x0,
  output logic [6:0]  staged_y0,
  output logic        staged_last
);

  logic        busy;
  logic [3:0]  tap;
  logic        last_tap;
  logic        y_tap;
  logic [3:0]  tap_index;
  logic [3:0]  slot;
  logic [8:0]  fraction;
  logic        near;
  logic [1:0]  span;
  logic [10:0] distance;
  logic        beyond;
  logic        tail_pending;
  logic [11:0][15:0] staged_weight;
  logic        staging_busy;
  logic        room;

  logic        valid1;
  logic [3:0]  slot1;
  logic        zero1;
  logic        last1;
  logic [10:0] distance1;
  logic        valid2;
  logic [3:0]  slot2;
  logic        zero2;
  logic        last2;
  logic [18:0] scaled2;
  logic        valid3;
  logic [3:0]  slot3;
  logic        zero3;
  logic        last3;
  logic [8:0]  fraction3;
  logic        valid4;
  logic [3:0]  slot4;
  logic        zero4;
  logic        last4;
  logic [8:0]  fraction4;
  logic [31:0] entry4;
  logic        valid5;
  logic [3:0]  slot5;
  logic        zero5;
  logic        last5;
  logic [15:0] value5;
  logic signed [24:0] slope5;
  logic signed [15:0] slope_step;
  logic [17:0] interpolated;
  logic [15:0] weight;
  logic [31:0] table_data;
  logic        table_enable;
  logic [7:0]  table_address;

  logic        real_step1;
  logic        imag_step1;
  logic        real_step2;
  logic        imag_step2;
  logic signed [21:0] operand;
  logic signed [29:0] weighted_low;
  logic signed [29:0] weighted_high;

  logic        issue_clock;
  logic        scale_clock;
  logic        address_clock;
  logic        entry_clock;
  logic        slope_clock;
  logic        operand_clock;
  logic        weighted_clock;
  logic        real_clock;
  logic        imag_clock;

  function automatic logic [21:0] density_round(input logic signed [29:0] low, input logic signed [29:0] high);
    logic signed [37:0] total;
    total = 38'(low) + (38'(high) <<< 8) + 38'sd32768;
    density_round = 22'(total >>> 16);
  endfunction

  // table index sequencer, 2W lookups a sample
  assign last_tap = size6 ? (tap == 4'd11) : (tap == 4'd7);
  assign y_tap = size6 ? (tap >= 4'd6) : (tap >= 4'd4);
  assign tap_index = y_tap ? (tap - (size6 ? 4'd6 : 4'd4)) : tap;
  assign slot = (y_tap && !size6) ? (tap + 4'd2) : tap;
  assign fraction = y_tap ? head_ky[8:0] : head_kx[8:0];
  assign near = size6 ? (tap_index <= 4'd2) : (tap_index <= 4'd1);

  always_comb begin
    if (near) begin
      span = size6 ? (2'd2 - tap_index[1:0]) : (2'd1 - tap_index[1:0]);
      distance = {span, fraction};
    end else begin
      span = size6 ? (tap_index[1:0] - 2'd2) : (tap_index[1:0] - 2'd1);
      distance = {span, 9'd0} - {2'd0, fraction};
    end
  end

  // only the outermost tap can sit at distance h, and only when the fraction is 0
  assign beyond = (size6 ? (tap_index == 4'd5) : (tap_index == 4'd3)) && (fraction == 9'd0);

  // the next sample may start only if its first weight cannot overwrite staged weights that the spread has not taken
  assign tail_pending = (valid1 & last1) | (valid2 & last2) | (valid3 & last3) | (valid4 & last4) | (valid5 & last5);
  assign staging_busy = staged_valid | busy | tail_pending;
  assign room = !staging_busy || spread_near_end;
  assign pop = busy & last_tap;

  always_comb begin
    if (busy) begin
      start = last_tap & next_valid & !head_last & allow & room;
    end else begin
      start = head_valid & allow & room;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      tap <= 4'd0;
    end else if (start) begin
      busy <= 1'b1;
      tap <= 4'd0;
    end else if (busy) begin
      busy <= !last_tap;
      tap <= tap + 4'd1;
    end
  end

  // lookup pipeline control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
    end else begin
      valid1 <= busy;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      valid5 <= valid4;
    end
  end

  always_ff @(posedge clk) begin
    slot1 <= slot;
    zero1 <= beyond;
    last1 <= last_tap;
    slot2 <= slot1;
    zero2 <= zero1;
    last2 <= last1;
    slot3 <= slot2;
    zero3 <= zero2 | (scaled2[18:17] != 2'd0);
    last3 <= last2;
    slot4 <= slot3;
    zero4 <= zero3;
    last4 <= last3;
    slot5 <= slot4;
    zero5 <= zero4;
    last5 <= last4;
  end

  // distance
  grd_clock_gate u_issue_gate (
    .clk(clk),
    .enable(busy),
    .test_enable(scan_en),
    .gclk(issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    distance1 <= distance;
  end

  // scale into the table
  grd_clock_gate u_scale_gate (
    .clk(clk),
    .enable(valid1),
    .test_enable(scan_en),
    .gclk(scale_clock)
  );

  // the low byte of the scaled distance is below the interpolation fraction and is dropped
  always_ff @(posedge scale_clock) begin
    scaled2 <= 19'((27'(distance1) * 27'(kscale)) >> 8);
  end

  // table read, write port shared with kernel loads
  assign table_enable = kw_valid | valid2;
  assign table_address = kw_valid ? kw_address : scaled2[16:9];

  grd_sram_1p256x32 u_table (
    .clk(clk),
    .scan_en(scan_en),
    .enable(table_enable),
    .write(kw_valid),
    .address(table_address),
    .write_data(kw_data),
    .write_strobe(kw_strobe),
    .read_data(table_data)
  );

  grd_clock_gate u_address_gate (
    .clk(clk),
    .enable(valid2),
    .test_enable(scan_en),
    .gclk(address_clock)
  );

  always_ff @(posedge address_clock) begin
    fraction3 <= scaled2[8:0];
  end

  grd_clock_gate u_entry_gate (
    .clk(clk),
    .enable(valid3),
    .test_enable(scan_en),
    .gclk(entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    entry4 <= table_data;
    fraction4 <= fraction3;
  end

  grd_clock_gate u_slope_gate (
    .clk(clk),
    .enable(valid4),
    .test_enable(scan_en),
    .gclk(slope_clock)
  );

  // slope times fraction
  always_ff @(posedge slope_clock) begin
    value5 <= entry4[15:0];
    slope5 <= signed'(entry4[31:16]) * signed'({1'b0, fraction4});
  end

  // interpolate and clamp
  assign slope_step = 16'((slope5 + 25'sd256) >>> 9);
  assign interpolated = {2'b00, value5} + {{2{slope_step[15]}}, slope_step};

  always_comb begin
    if (zero5 || interpolated[17]) begin
      weight = 16'd0;
    end else if (interpolated[16]) begin
      weight = 16'hffff;
    end else begin
      weight = interpolated[15:0];
    end
  end

  // staged weights, x taps in slots 0 to 5 and y taps in 6 to 11
  genvar s;

  for (s = 0; s < 12; s++) begin : g_slot
    logic slot_clock;

    grd_clock_gate u_slot_gate (
      .clk(clk),
      .enable(valid5 && (slot5 == s)),
      .test_enable(scan_en),
      .gclk(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      staged_weight[s] <= weight;
    end
  end

  assign staged_wx = staged_weight[5:0];
  assign staged_wy = staged_weight[11:6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= (staged_valid & !spread_take) | (valid5 & last5);
    end
  end

  // density weighting, real then imaginary through one multiplier pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      real_step1 <= 1'b0;
      imag_step1 <= 1'b0;
      real_step2 <= 1'b0;
      imag_step2 <= 1'b0;
    end else begin
      real_step1 <= busy & (tap == 4'd3);
      imag_step1 <= busy & (tap == 4'd4);
      real_step2 <= real_step1;
      imag_step2 <= imag_step1;
    end
  end

  grd_clock_gate u_operand_gate (
    .clk(clk),
    .enable(busy && (tap == 4'd3 || tap == 4'd4)),
    .test_enable(scan_en),
    .gclk(operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    operand <= signed'(tap[2] ? head_imag : head_real);
  end

  grd_clock_gate u_weighted_gate (
    .clk(clk),
    .enable(real_step1 | imag_step1),
    .test_enable(scan_en),
    .gclk(weighted_clock)
  );

  always_ff @(posedge weighted_clock) begin
    weighted_low <= operand * signed'({1'b0, head_density[7:0]});
    weighted_high <= operand * signed'({1'b0, head_density[15:8]});
  end

  // the staged sample is written no earlier than the edge that copies the previous one to the spread
  grd_clock_gate u_real_gate (
    .clk(clk),
    .enable(real_step2),
    .test_enable(scan_en),
    .gclk(real_clock)
  );

  always_ff @(posedge real_clock) begin
    staged_real <= density_round(weighted_low, weighted_high);
    staged_x0 <= {2'b00, head_kx[13:9]} - (size6 ? 7'd2 : 7'd1);
    staged_y0 <= {2'b00, head_ky[13:9]} - (size6 ? 7'd2 : 7'd1);
    staged_last <= head_last;
  end

  grd_clock_gate u_imag_gate (
    .clk(clk),
    .enable(imag_step2),
    .test_enable(scan_en),
    .gclk(imag_clock)
  );

  always_ff @(posedge imag_clock) begin
    staged_imag <= density_round(weighted_low, weighted_high);
  end

endmodule
