module grd_apb (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        core_ready,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        request,
  output logic [9:0]  request_address,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_strb,
  output logic        request_write,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  logic access;
  logic acknowledge_seen;
  logic pending;
  logic capture;
  logic respond;
  logic capture_clock;

  grd_sync u_acknowledge_sync (
    .clk(pclk),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  assign access = apb_psel & apb_penable & ~apb_pready;
  assign capture = rst_n & core_ready & ~pending & access & ~request & ~acknowledge_seen;
  assign respond = pending & acknowledge_seen;

  // access phase
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
      if (!core_ready) begin
        pending <= 1'b0;
        if (access) begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
        end
      end else if (respond) begin
        pending <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= response_error;
        apb_prdata <= response_data;
      end else if (capture) begin
        pending <= 1'b1;
      end
    end
  end

  // The request and the registered access do not take the APB reset. A
  // request raised before presetn is kept until its acknowledge returns, so
  // the clk side never acts on a half-cleared access. A core reset seen here
  // withdraws it.
  always_ff @(posedge pclk) begin
    if (!core_ready) begin
      request <= 1'b0;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end else if (capture) begin
      request <= 1'b1;
    end
  end

  grd_clock_gate u_capture_gate (
    .clk(pclk),
    .enable(capture),
    .test_enable(scan_en),
    .gclk(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    request_address <= apb_paddr;
    request_wdata <= apb_pwdata;
    request_strb <= apb_pstrb;
    request_write <= apb_pwrite;
  end

endmodule
