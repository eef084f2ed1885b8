{
  "top": "grd_top",
  "files": [
    "rtl/grd_sync.sv",
    "rtl/grd_clock_gate.sv",
    "rtl/grd_sram_2p512x32.sv",
    "rtl/grd_sram_1p256x32.sv",
    "rtl/lane_hazard.sv",
    "rtl/lane_bank.sv",
    "rtl/lane_weight.sv",
    "rtl/lane_spread.sv",
    "rtl/lane_drain.sv",
    "rtl/grd_lane.sv",
    "rtl/grd_smp_in.sv",
    "rtl/grd_dispatch.sv",
    "rtl/grd_stage_fifo.sv",
    "rtl/grd_pair_station.sv",
    "rtl/grd_drain_arb.sv",
    "rtl/grd_apb.sv",
    "rtl/grd_cfg_cdc.sv",
    "rtl/grd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.7, "target_ns": 8.7},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "grd_tb",
    "files": ["tb/grd_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=size6",
      "+test=hazard",
      "+test=backpressure",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=crosscheck"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/grd_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "grd_lane"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/grd_top_func.sdc"]},
  "goal": {"figure": "bench_samples_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
