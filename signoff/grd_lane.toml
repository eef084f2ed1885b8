include = "signoff/grd_lane.limits.toml"
design = "designs/grd_lane.json"

[files]
synth = "build/grd_lane/1_synth.v"
odb = "build/grd_lane/6_final.odb"
gds = "build/grd_lane/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[power]
workload = "test=workload"
to_ns = "workload_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/grd_lane_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/grd_lane_scan_shift.sdc"]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# the lane's own port budgets: every port is registered at the boundary, and
# the block's pair stations and wires take the other 60% of the period
[[timing.port]]
name = ["smp_*", "cfg_*", "kw_*", "drn_grant", "drn_credit", "drn_req", "drn_valid", "drn_beat*", "drn_data*", "tile_done", "clearing", "rst_n"]
modes = ["func"]
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[allow]]
what = "unread_input"
names = ["smp_data[88]", "smp_data[89]", "smp_data[90]", "smp_data[91]", "smp_data[92]", "smp_data[93]", "smp_data[94]"]
reason = "the tile tag of the sample word is kept by the dispatcher; the lane port carries the whole word of the shared broadcast"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
