{
  "top": "grd_lane",
  "files": [
    "rtl/grd_clock_gate.sv",
    "rtl/grd_sram_2p512x32.sv",
    "rtl/grd_sram_1p256x32.sv",
    "rtl/lane_hazard.sv",
    "rtl/lane_bank.sv",
    "rtl/lane_weight.sv",
    "rtl/lane_spread.sv",
    "rtl/lane_drain.sv",
    "rtl/grd_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.7, "target_ns": 8.7}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "grd_tb",
    "files": [
      "rtl/grd_sync.sv",
      "rtl/grd_smp_in.sv",
      "rtl/grd_dispatch.sv",
      "rtl/grd_stage_fifo.sv",
      "rtl/grd_pair_station.sv",
      "rtl/grd_drain_arb.sv",
      "rtl/grd_apb.sv",
      "rtl/grd_cfg_cdc.sv",
      "rtl/grd_top.sv",
      "tb/grd_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_lane0",
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "model/grd_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/grd_lane_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
