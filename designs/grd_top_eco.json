{
  "top": "grd_top",
  "files": [
    "build/eco/tree/rtl/grd_sync.sv",
    "build/eco/tree/rtl/grd_clock_gate.sv",
    "build/eco/tree/rtl/grd_sram_2p512x32.sv",
    "build/eco/tree/rtl/grd_sram_1p256x32.sv",
    "build/eco/tree/rtl/lane_hazard.sv",
    "build/eco/tree/rtl/lane_bank.sv",
    "build/eco/tree/rtl/lane_weight.sv",
    "build/eco/tree/rtl/lane_spread.sv",
    "build/eco/tree/rtl/lane_drain.sv",
    "build/eco/tree/rtl/grd_lane.sv",
    "build/eco/tree/rtl/grd_smp_in.sv",
    "build/eco/tree/rtl/grd_dispatch.sv",
    "build/eco/tree/rtl/grd_stage_fifo.sv",
    "build/eco/tree/rtl/grd_pair_station.sv",
    "build/eco/tree/rtl/grd_drain_arb.sv",
    "build/eco/tree/rtl/grd_apb.sv",
    "build/eco/tree/rtl/grd_cfg_cdc.sv",
    "build/eco/tree/rtl/grd_top.sv"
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
    "files": ["build/eco/tree/tb/grd_tb.sv"],
    "inc": ["build/eco/tree/tb"],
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
  "model": "build/eco/tree/model/grd_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "grd_lane"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/grd_top_func.sdc"]},
  "goal": {"figure": "bench_samples_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
