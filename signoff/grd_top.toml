include = "signoff/grd_top.limits.toml"
design = "designs/grd_top.json"

[files]
synth = "build/grd_top/1_synth.v"
odb = "build/grd_top/6_final.odb"
gds = "build/grd_top/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "grd_lane"
lef = "build/grd_lane/views/grd_lane.lef"
gds = "build/grd_lane/6_final.gds"
lib = { slow = "build/grd_lane/views/grd_lane_slow.lib", typical = "build/grd_lane/views/grd_lane_typ.lib", fast = "build/grd_lane/views/grd_lane_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/grd_top_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/grd_top_scan_shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and enter their domains through two-stage synchronizers"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
