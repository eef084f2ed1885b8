(* blackbox *)
module grd_lane (
  input          clk,
  input          rst_n,
  input          scan_en,
  input  [1:0]   scan_in,
  output [1:0]   scan_out,
  input          smp_valid,
  input  [95:0]  smp_data,
  output         smp_ready,
  input          cfg_size6,
  input  [15:0]  cfg_kscale,
  input  [4:0]   cfg_pshift,
  input          kw_valid,
  input  [7:0]   kw_addr,
  input  [31:0]  kw_data,
  input  [3:0]   kw_strb,
  output         drn_req,
  input          drn_grant,
  input          drn_credit,
  output         drn_valid,
  output [8:0]   drn_beat,
  output [127:0] drn_data,
  output         tile_done,
  output         clearing
);
endmodule

(* blackbox *)
module grd_apb (
  input          pclk,
  input          rst_n,
  input          core_ready,
  input          scan_en,
  input          apb_psel,
  input          apb_penable,
  input          apb_pwrite,
  input  [11:2]  apb_paddr,
  input  [31:0]  apb_pwdata,
  input  [3:0]   apb_pstrb,
  output [31:0]  apb_prdata,
  output         apb_pready,
  output         apb_pslverr,
  output         request,
  output [9:0]   request_address,
  output [31:0]  request_wdata,
  output [3:0]   request_strb,
  output         request_write,
  input          acknowledge,
  input  [31:0]  response_data,
  input          response_error
);
endmodule

(* blackbox *)
module grd_cfg_cdc (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          request,
  input  [9:0]   request_address,
  input  [31:0]  request_wdata,
  input  [3:0]   request_strb,
  input          request_write,
  output         acknowledge,
  output [31:0]  response_data,
  output         response_error,
  input          engine_idle,
  input          any_clearing,
  input  [3:0]   lane_busy,
  output         accept_next,
  output         config_send,
  output [66:0]  config_word
);
endmodule
