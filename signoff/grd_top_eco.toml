include = "signoff/grd_top.limits.toml"
design = "designs/grd_top_eco.json"

[files]
synth = "build/grd_top_eco/1_synth.v"
odb = "build/grd_top_eco/6_final.odb"
gds = "build/grd_top_eco/6_final.gds"

# the base top's routed database (the RTL as released in 4.0), which the ECO starts from
[frozen]
start = "build/grd_top/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the cells of the changed registers' old logic that the patch removed, the few that the timing repair resized and moved, and the ten new flip-flops with the two leaf buffers that clock them"
# frozen.except, written by eco/frozen_list.py from the ECO's start and final databases
except = ["_4736_", "_4737_", "_4738_", "_4740_", "_4741_", "_4743_", "_4744_", "_8845_", "_8846_", "_8847_", "_8849_", "_8850_", "_8851_", "_8852_", "_8853_", "_8854_", "_8855_", "_8856_", "_8857_", "_8858_", "_8859_", "_8860_", "_8861_", "_8862_", "_8863_", "_8864_", "_9131_", "_9132_", "_9133_", "_9134_", "_9135_", "_9136_", "_9137_", "_9138_", "_9139_", "_9141_", "_9142_", "_9143_", "_9144_", "_9145_", "_9146_", "_9147_", "_9148_", "_9149_", "_9150_", "_9151_", "_9152_", "_9153_", "_9154_", "_9155_", "_9156_", "_9157_", "_9158_", "_9159_", "_9482_", "_9483_", "_9484_", "_9485_", "_9486_", "_9487_", "_9488_", "_9489_", "_9549_", "_9551_", "_9598_", "_9599_", "_9620_", "_9622_", "_9624_", "_9625_", "_9626_", "_9635_", "_9678_", "_9680_", "_9681_", "_9688_", "_9692_", "_9693_", "_9764_", "_9778_", "_9779_", "_9780_", "_9792_", "_9793_", "_9794_", "_9795_", "_9796_", "_9797_", "_9802_", "_9803_", "_9827_", "_9839_", "_9840_", "place8080", "wire10473", "wire10474", "wire10475", "wire10477", "wire10478", "wire10479", "wire10480", "wire10481", "wire10482", "wire10483", "wire10484", "u_drain_arb.free_count\\[0\\]_reg", "u_drain_arb.free_count\\[3\\]_reg", "beat_fault_reg", "eco_clkbuf_leaf_0", "eco_clkbuf_leaf_1", "u_cfg_cdc.fault_seen_reg", "u_drain_arb.due_reg", "u_drain_arb.echo\\[0\\]_reg", "u_drain_arb.echo\\[1\\]_reg", "u_drain_arb.echo\\[2\\]_reg", "u_drain_arb.echo\\[3\\]_reg", "u_drain_arb.echo\\[4\\]_reg", "u_drain_arb.echo\\[5\\]_reg", "u_drain_arb.echo\\[6\\]_reg"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "grd_lane"
lef = "build/grd_lane/views/grd_lane.lef"
gds = "build/grd_lane/6_final.gds"
lib = { slow = "build/grd_lane/views/grd_lane_slow.lib", typical = "build/grd_lane/views/grd_lane_typ.lib", fast = "build/grd_lane/views/grd_lane_fast.lib" }

[power]
workload = "test=workload"
to_ns = "workload_end_ns"
# feed points: both ends of every TopMetal2 strap, written by flow/power_sources.py from the top's power grid
# (build/grd_top/3_pdn.odb); write them again whenever the outline or the grid changes
sources.VDD = [["TopMetal2", 11.08, 29.38], ["TopMetal2", 3121.40, 29.38], ["TopMetal2", 11.08, 104.98], ["TopMetal2", 3121.40, 104.98], ["TopMetal2", 11.08, 180.58], ["TopMetal2", 3121.40, 180.58], ["TopMetal2", 11.08, 256.18], ["TopMetal2", 3121.40, 256.18], ["TopMetal2", 11.08, 331.78], ["TopMetal2", 3121.40, 331.78], ["TopMetal2", 11.08, 407.38], ["TopMetal2", 3121.40, 407.38], ["TopMetal2", 11.08, 482.98], ["TopMetal2", 3121.40, 482.98], ["TopMetal2", 11.08, 558.58], ["TopMetal2", 3121.40, 558.58], ["TopMetal2", 11.08, 634.18], ["TopMetal2", 3121.40, 634.18], ["TopMetal2", 11.08, 709.78], ["TopMetal2", 3121.40, 709.78], ["TopMetal2", 11.08, 785.38], ["TopMetal2", 3121.40, 785.38], ["TopMetal2", 11.08, 860.98], ["TopMetal2", 3121.40, 860.98], ["TopMetal2", 11.08, 936.58], ["TopMetal2", 3121.40, 936.58], ["TopMetal2", 11.08, 1012.18], ["TopMetal2", 3121.40, 1012.18], ["TopMetal2", 11.08, 1087.78], ["TopMetal2", 3121.40, 1087.78], ["TopMetal2", 11.08, 1163.38], ["TopMetal2", 3121.40, 1163.38], ["TopMetal2", 11.08, 1238.98], ["TopMetal2", 3121.40, 1238.98], ["TopMetal2", 11.08, 1314.58], ["TopMetal2", 3121.40, 1314.58], ["TopMetal2", 11.08, 1390.18], ["TopMetal2", 3121.40, 1390.18], ["TopMetal2", 11.08, 1465.78], ["TopMetal2", 3121.40, 1465.78], ["TopMetal2", 11.08, 1541.38], ["TopMetal2", 3121.40, 1541.38], ["TopMetal2", 11.08, 1616.98], ["TopMetal2", 3121.40, 1616.98], ["TopMetal2", 11.08, 1692.58], ["TopMetal2", 3121.40, 1692.58], ["TopMetal2", 11.08, 1768.18], ["TopMetal2", 3121.40, 1768.18], ["TopMetal2", 11.08, 1843.78], ["TopMetal2", 3121.40, 1843.78], ["TopMetal2", 11.08, 1919.38], ["TopMetal2", 3121.40, 1919.38], ["TopMetal2", 11.08, 1994.98], ["TopMetal2", 3121.40, 1994.98], ["TopMetal2", 11.08, 2070.58], ["TopMetal2", 3121.40, 2070.58], ["TopMetal2", 11.08, 2146.18], ["TopMetal2", 3121.40, 2146.18], ["TopMetal2", 11.08, 2221.78], ["TopMetal2", 3121.40, 2221.78], ["TopMetal2", 11.08, 2297.38], ["TopMetal2", 3121.40, 2297.38], ["TopMetal2", 11.08, 2372.98], ["TopMetal2", 3121.40, 2372.98], ["TopMetal2", 11.08, 2448.58], ["TopMetal2", 3121.40, 2448.58], ["TopMetal2", 11.08, 2524.18], ["TopMetal2", 3121.40, 2524.18], ["TopMetal2", 11.08, 2599.78], ["TopMetal2", 3121.40, 2599.78], ["TopMetal2", 11.08, 2675.38], ["TopMetal2", 3121.40, 2675.38], ["TopMetal2", 11.08, 2750.98], ["TopMetal2", 3121.40, 2750.98], ["TopMetal2", 11.08, 2826.58], ["TopMetal2", 3121.40, 2826.58], ["TopMetal2", 11.08, 2902.18], ["TopMetal2", 3121.40, 2902.18]]
sources.VSS = [["TopMetal2", 11.08, 17.38], ["TopMetal2", 3121.40, 17.38], ["TopMetal2", 11.08, 92.98], ["TopMetal2", 3121.40, 92.98], ["TopMetal2", 11.08, 168.58], ["TopMetal2", 3121.40, 168.58], ["TopMetal2", 11.08, 244.18], ["TopMetal2", 3121.40, 244.18], ["TopMetal2", 11.08, 319.78], ["TopMetal2", 3121.40, 319.78], ["TopMetal2", 11.08, 395.38], ["TopMetal2", 3121.40, 395.38], ["TopMetal2", 11.08, 470.98], ["TopMetal2", 3121.40, 470.98], ["TopMetal2", 11.08, 546.58], ["TopMetal2", 3121.40, 546.58], ["TopMetal2", 11.08, 622.18], ["TopMetal2", 3121.40, 622.18], ["TopMetal2", 11.08, 697.78], ["TopMetal2", 3121.40, 697.78], ["TopMetal2", 11.08, 773.38], ["TopMetal2", 3121.40, 773.38], ["TopMetal2", 11.08, 848.98], ["TopMetal2", 3121.40, 848.98], ["TopMetal2", 11.08, 924.58], ["TopMetal2", 3121.40, 924.58], ["TopMetal2", 11.08, 1000.18], ["TopMetal2", 3121.40, 1000.18], ["TopMetal2", 11.08, 1075.78], ["TopMetal2", 3121.40, 1075.78], ["TopMetal2", 11.08, 1151.38], ["TopMetal2", 3121.40, 1151.38], ["TopMetal2", 11.08, 1226.98], ["TopMetal2", 3121.40, 1226.98], ["TopMetal2", 11.08, 1302.58], ["TopMetal2", 3121.40, 1302.58], ["TopMetal2", 11.08, 1378.18], ["TopMetal2", 3121.40, 1378.18], ["TopMetal2", 11.08, 1453.78], ["TopMetal2", 3121.40, 1453.78], ["TopMetal2", 11.08, 1529.38], ["TopMetal2", 3121.40, 1529.38], ["TopMetal2", 11.08, 1604.98], ["TopMetal2", 3121.40, 1604.98], ["TopMetal2", 11.08, 1680.58], ["TopMetal2", 3121.40, 1680.58], ["TopMetal2", 11.08, 1756.18], ["TopMetal2", 3121.40, 1756.18], ["TopMetal2", 11.08, 1831.78], ["TopMetal2", 3121.40, 1831.78], ["TopMetal2", 11.08, 1907.38], ["TopMetal2", 3121.40, 1907.38], ["TopMetal2", 11.08, 1982.98], ["TopMetal2", 3121.40, 1982.98], ["TopMetal2", 11.08, 2058.58], ["TopMetal2", 3121.40, 2058.58], ["TopMetal2", 11.08, 2134.18], ["TopMetal2", 3121.40, 2134.18], ["TopMetal2", 11.08, 2209.78], ["TopMetal2", 3121.40, 2209.78], ["TopMetal2", 11.08, 2285.38], ["TopMetal2", 3121.40, 2285.38], ["TopMetal2", 11.08, 2360.98], ["TopMetal2", 3121.40, 2360.98], ["TopMetal2", 11.08, 2436.58], ["TopMetal2", 3121.40, 2436.58], ["TopMetal2", 11.08, 2512.18], ["TopMetal2", 3121.40, 2512.18], ["TopMetal2", 11.08, 2587.78], ["TopMetal2", 3121.40, 2587.78], ["TopMetal2", 11.08, 2663.38], ["TopMetal2", 3121.40, 2663.38], ["TopMetal2", 11.08, 2738.98], ["TopMetal2", 3121.40, 2738.98], ["TopMetal2", 11.08, 2814.58], ["TopMetal2", 3121.40, 2814.58], ["TopMetal2", 11.08, 2890.18], ["TopMetal2", 3121.40, 2890.18]]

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

[[crossing]]
scheme = "synchroniser"
from = ["request_reg", "acknowledge_reg"]
reason = "the four-phase request and acknowledge of the configuration handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["request_write_reg", "request_address[*]_reg", "request_wdata[*]_reg", "request_strb[*]_reg"]
reason = "the registered APB access is held stable in pclk from the request until the acknowledge, and clk samples it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["response_data[*]_reg", "response_error_reg"]
reason = "the response is registered in clk before the acknowledge rises and held until the request falls, and pclk samples it only after the synchronized acknowledge"

[[allow]]
what = "latch"
names = ["scan_lockup_u_lane0_0", "scan_lockup_u_lane1_0", "scan_lockup_u_lane2_0", "scan_lockup_u_lane3_0"]
reason = "lockup latches of the scan chains where each passes from the top's registers into a lane's tree; they lie on the shift path alone and are transparent while clk is low"

[[allow]]
what = "constant_output"
names = ["apb_prdata[16]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[22]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "no register has a field above bit 15, and the interface specification reads those bits as 0"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low, and the lanes' scan_in, which the chains reach through an AND with scan_en, read 0 as in the RTL while scan_en is 0"

# the ECO's own targets, from the plan's estimate (Credit echo) and the first complete ECO run (eco-1)
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_removed"
max = 110

[[goal]]
figure = "cells_resized"
max = 20

[[goal]]
figure = "cells_moved"
max = 10

[[goal]]
figure = "nets_rerouted"
max = 650
