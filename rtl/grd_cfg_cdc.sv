module grd_cfg_cdc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        request,
  input  logic [9:0]  request_address,
  input  logic [31:0] request_wdata,
  input  logic [3:0]  request_strb,
  input  logic        request_write,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        response_error,

  input  logic        engine_idle,
  input  logic        any_clearing,
  input  logic [3:0]  lane_busy,
  output logic        accept_next,

  output logic        config_send,
  output logic [66:0] config_word
);

  // Cycles from a configuration word leaving here to the acknowledge. The word
  // passes the dispatcher's output register, the pair station's configuration
  // registers, the lane's boundary register and, for a kernel write, the table
  // write, so that every write taken is in all four lanes before the access
  // ends. 4 is the least count that covers them (assertion config_settled in
  // grd_top), and 6 keeps the two cycles of margin that the count had before.
  localparam logic [2:0] KERNEL_SETTLE = 3'd6;

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_WAIT = 3'd1;
  localparam logic [2:0] STATE_DECIDE = 3'd2;
  localparam logic [2:0] STATE_SETTLE = 3'd3;
  localparam logic [2:0] STATE_DONE = 3'd4;

  logic        request_seen;
  logic        armed;
  logic [2:0]  state;
  logic        idle_seen;
  logic        clearing_seen;
  logic [3:0]  busy_seen;
  logic [2:0]  settle;
  logic        start;
  logic        decide;
  logic        hold;
  logic        hold_next;
  logic        run;
  logic        run_next;
  logic        capture_clock;
  logic        response_clock;
  logic        config_clock;
  logic        cfg_size6;
  logic [15:0] cfg_kscale;
  logic [4:0]  cfg_pshift;
  logic [9:0]  address;
  logic [31:0] wdata;
  logic [3:0]  strb;
  logic        write;
  logic        select_ctrl;
  logic        select_status;
  logic        select_window;
  logic        select_kscale;
  logic        select_pshift;
  logic        select_kernel;
  logic        mapped;
  logic        config_select;
  logic        error;
  logic        write_taken;
  logic        config_load;
  logic [31:0] read_data;
  logic [31:0] status;

  grd_sync u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_seen)
  );

  // a request raised before the reset ended is ignored until it has been seen low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!request_seen) begin
      armed <= 1'b1;
    end
  end

  assign start = (state == STATE_IDLE) & armed & request_seen;
  assign decide = state == STATE_DECIDE;

  // access registered in clk, qualified by the synchronized request
  grd_clock_gate u_capture_gate (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gclk(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    address <= request_address;
    wdata <= request_wdata;
    strb <= request_strb;
    write <= request_write;
  end

  // decode
  assign select_ctrl = address == 10'h000;
  assign select_status = address == 10'h001;
  assign select_window = address == 10'h002;
  assign select_kscale = address == 10'h003;
  assign select_pshift = address == 10'h004;
  assign select_kernel = address[9:8] == 2'b01;
  assign mapped = select_ctrl | select_status | select_window | select_kscale | select_pshift | select_kernel;
  assign config_select = select_window | select_kscale | select_pshift | select_kernel;

  // The engine state comes from the pair stations across the die, so it is
  // registered here first. The copy taken in the cycle after smp_ready fell
  // shows any sample taken at that edge, and the access is judged on it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_seen <= 1'b0;
      clearing_seen <= 1'b0;
      busy_seen <= 4'b0000;
    end else begin
      idle_seen <= engine_idle;
      clearing_seen <= any_clearing;
      busy_seen <= lane_busy;
    end
  end

  // write rules
  always_comb begin
    error = 1'b0;
    if (!mapped) begin
      error = 1'b1;
    end else if (write & select_status) begin
      error = 1'b1;
    end else if (write & config_select & run) begin
      error = 1'b1;
    end else if (write & select_ctrl & strb[0] & run & ~wdata[0] & ~idle_seen) begin
      error = 1'b1;
    end
  end

  assign write_taken = decide & write & ~error;

  assign status = {24'd0, busy_seen, 1'b0, clearing_seen, idle_seen, run};

  always_comb begin
    read_data = 32'd0;
    if (!write & !error) begin
      if (select_ctrl) begin
        read_data = {31'd0, run};
      end else if (select_status) begin
        read_data = status;
      end else if (select_window) begin
        read_data = {31'd0, cfg_size6};
      end else if (select_kscale) begin
        read_data = {16'd0, cfg_kscale};
      end else if (select_pshift) begin
        read_data = {27'd0, cfg_pshift};
      end
    end
  end

  // handshake sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      settle <= 3'd0;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          state <= STATE_DECIDE;
        end
        STATE_DECIDE: begin
          state <= STATE_SETTLE;
          if (write_taken & config_select) begin
            settle <= KERNEL_SETTLE;
          end else begin
            settle <= 3'd0;
          end
        end
        STATE_SETTLE: begin
          if (settle == 3'd0) begin
            state <= STATE_DONE;
            acknowledge <= 1'b1;
          end else begin
            settle <= settle - 3'd1;
          end
        end
        default: begin
          if (!request_seen) begin
            state <= STATE_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // smp_ready is held low from the cycle after the request is seen until the access is done
  always_comb begin
    hold_next = hold;
    if (start) begin
      hold_next = 1'b1;
    end else if ((state == STATE_SETTLE) & (settle == 3'd0)) begin
      hold_next = 1'b0;
    end
  end

  always_comb begin
    run_next = run;
    if (write_taken & select_ctrl & strb[0]) begin
      run_next = wdata[0];
    end
  end

  assign accept_next = run_next & ~hold_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
      run <= 1'b0;
    end else begin
      hold <= hold_next;
      run <= run_next;
    end
  end

  // response, stable before the acknowledge rises
  grd_clock_gate u_response_gate (
    .clk(clk),
    .enable(decide),
    .test_enable(scan_en),
    .gclk(response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_data <= read_data;
    response_error <= error;
  end

  // configuration registers
  assign config_load = ~rst_n | (write_taken & (select_window | select_kscale | select_pshift));

  grd_clock_gate u_config_gate (
    .clk(clk),
    .enable(config_load),
    .test_enable(scan_en),
    .gclk(config_clock)
  );

  always_ff @(posedge config_clock) begin
    if (!rst_n) begin
      cfg_size6 <= 1'b0;
      cfg_kscale <= 16'h8000;
      cfg_pshift <= 5'h10;
    end else begin
      if (select_window & strb[0]) begin
        cfg_size6 <= wdata[0];
      end
      if (select_kscale & strb[0]) begin
        cfg_kscale[7:0] <= wdata[7:0];
      end
      if (select_kscale & strb[1]) begin
        cfg_kscale[15:8] <= wdata[15:8];
      end
      if (select_pshift & strb[0]) begin
        cfg_pshift <= wdata[4:0];
      end
    end
  end

  // Configuration word for the pair stations, sent once for every write taken
  // to WINDOW, KSCALE, PSHIFT or KERNEL. It carries the whole configuration,
  // and a kernel write from the captured access, which stays stable until the
  // next request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_send <= 1'b0;
    end else begin
      config_send <= write_taken & config_select;
    end
  end

  assign config_word = {select_kernel, strb, wdata, address[7:0], cfg_pshift, cfg_kscale, cfg_size6};

endmodule
