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

[power]
workload = "test=workload"
to_ns = "workload_end_ns"
# feed points: both ends of every TopMetal2 strap, written by flow/power_sources.py from the top's power grid
# (build/grd_top/3_pdn.odb); write them again whenever the outline or the grid changes
sources.VDD = [["TopMetal2", 11.08, 36.94], ["TopMetal2", 3134.84, 36.94], ["TopMetal2", 11.08, 112.54], ["TopMetal2", 3134.84, 112.54], ["TopMetal2", 11.08, 188.14], ["TopMetal2", 3134.84, 188.14], ["TopMetal2", 11.08, 263.74], ["TopMetal2", 3134.84, 263.74], ["TopMetal2", 11.08, 339.34], ["TopMetal2", 3134.84, 339.34], ["TopMetal2", 11.08, 414.94], ["TopMetal2", 3134.84, 414.94], ["TopMetal2", 11.08, 490.54], ["TopMetal2", 3134.84, 490.54], ["TopMetal2", 11.08, 566.14], ["TopMetal2", 3134.84, 566.14], ["TopMetal2", 11.08, 641.74], ["TopMetal2", 3134.84, 641.74], ["TopMetal2", 11.08, 717.34], ["TopMetal2", 3134.84, 717.34], ["TopMetal2", 11.08, 792.94], ["TopMetal2", 3134.84, 792.94], ["TopMetal2", 11.08, 868.54], ["TopMetal2", 3134.84, 868.54], ["TopMetal2", 11.08, 944.14], ["TopMetal2", 3134.84, 944.14], ["TopMetal2", 11.08, 1019.74], ["TopMetal2", 3134.84, 1019.74], ["TopMetal2", 11.08, 1095.34], ["TopMetal2", 3134.84, 1095.34], ["TopMetal2", 11.08, 1170.94], ["TopMetal2", 3134.84, 1170.94], ["TopMetal2", 11.08, 1246.54], ["TopMetal2", 3134.84, 1246.54], ["TopMetal2", 11.08, 1322.14], ["TopMetal2", 3134.84, 1322.14], ["TopMetal2", 11.08, 1397.74], ["TopMetal2", 3134.84, 1397.74], ["TopMetal2", 11.08, 1473.34], ["TopMetal2", 3134.84, 1473.34], ["TopMetal2", 11.08, 1548.94], ["TopMetal2", 3134.84, 1548.94], ["TopMetal2", 11.08, 1624.54], ["TopMetal2", 3134.84, 1624.54], ["TopMetal2", 11.08, 1700.14], ["TopMetal2", 3134.84, 1700.14], ["TopMetal2", 11.08, 1775.74], ["TopMetal2", 3134.84, 1775.74], ["TopMetal2", 11.08, 1851.34], ["TopMetal2", 3134.84, 1851.34], ["TopMetal2", 11.08, 1926.94], ["TopMetal2", 3134.84, 1926.94], ["TopMetal2", 11.08, 2002.54], ["TopMetal2", 3134.84, 2002.54], ["TopMetal2", 11.08, 2078.14], ["TopMetal2", 3134.84, 2078.14], ["TopMetal2", 11.08, 2153.74], ["TopMetal2", 3134.84, 2153.74], ["TopMetal2", 11.08, 2229.34], ["TopMetal2", 3134.84, 2229.34], ["TopMetal2", 11.08, 2304.94], ["TopMetal2", 3134.84, 2304.94], ["TopMetal2", 11.08, 2380.54], ["TopMetal2", 3134.84, 2380.54], ["TopMetal2", 11.08, 2456.14], ["TopMetal2", 3134.84, 2456.14], ["TopMetal2", 11.08, 2531.74], ["TopMetal2", 3134.84, 2531.74], ["TopMetal2", 11.08, 2607.34], ["TopMetal2", 3134.84, 2607.34], ["TopMetal2", 11.08, 2682.94], ["TopMetal2", 3134.84, 2682.94], ["TopMetal2", 11.08, 2758.54], ["TopMetal2", 3134.84, 2758.54], ["TopMetal2", 11.08, 2834.14], ["TopMetal2", 3134.84, 2834.14], ["TopMetal2", 11.08, 2909.74], ["TopMetal2", 3134.84, 2909.74], ["TopMetal2", 11.08, 2985.34], ["TopMetal2", 3134.84, 2985.34], ["TopMetal2", 11.08, 3060.94], ["TopMetal2", 3134.84, 3060.94]]
sources.VSS = [["TopMetal2", 11.08, 24.94], ["TopMetal2", 3134.84, 24.94], ["TopMetal2", 11.08, 100.54], ["TopMetal2", 3134.84, 100.54], ["TopMetal2", 11.08, 176.14], ["TopMetal2", 3134.84, 176.14], ["TopMetal2", 11.08, 251.74], ["TopMetal2", 3134.84, 251.74], ["TopMetal2", 11.08, 327.34], ["TopMetal2", 3134.84, 327.34], ["TopMetal2", 11.08, 402.94], ["TopMetal2", 3134.84, 402.94], ["TopMetal2", 11.08, 478.54], ["TopMetal2", 3134.84, 478.54], ["TopMetal2", 11.08, 554.14], ["TopMetal2", 3134.84, 554.14], ["TopMetal2", 11.08, 629.74], ["TopMetal2", 3134.84, 629.74], ["TopMetal2", 11.08, 705.34], ["TopMetal2", 3134.84, 705.34], ["TopMetal2", 11.08, 780.94], ["TopMetal2", 3134.84, 780.94], ["TopMetal2", 11.08, 856.54], ["TopMetal2", 3134.84, 856.54], ["TopMetal2", 11.08, 932.14], ["TopMetal2", 3134.84, 932.14], ["TopMetal2", 11.08, 1007.74], ["TopMetal2", 3134.84, 1007.74], ["TopMetal2", 11.08, 1083.34], ["TopMetal2", 3134.84, 1083.34], ["TopMetal2", 11.08, 1158.94], ["TopMetal2", 3134.84, 1158.94], ["TopMetal2", 11.08, 1234.54], ["TopMetal2", 3134.84, 1234.54], ["TopMetal2", 11.08, 1310.14], ["TopMetal2", 3134.84, 1310.14], ["TopMetal2", 11.08, 1385.74], ["TopMetal2", 3134.84, 1385.74], ["TopMetal2", 11.08, 1461.34], ["TopMetal2", 3134.84, 1461.34], ["TopMetal2", 11.08, 1536.94], ["TopMetal2", 3134.84, 1536.94], ["TopMetal2", 11.08, 1612.54], ["TopMetal2", 3134.84, 1612.54], ["TopMetal2", 11.08, 1688.14], ["TopMetal2", 3134.84, 1688.14], ["TopMetal2", 11.08, 1763.74], ["TopMetal2", 3134.84, 1763.74], ["TopMetal2", 11.08, 1839.34], ["TopMetal2", 3134.84, 1839.34], ["TopMetal2", 11.08, 1914.94], ["TopMetal2", 3134.84, 1914.94], ["TopMetal2", 11.08, 1990.54], ["TopMetal2", 3134.84, 1990.54], ["TopMetal2", 11.08, 2066.14], ["TopMetal2", 3134.84, 2066.14], ["TopMetal2", 11.08, 2141.74], ["TopMetal2", 3134.84, 2141.74], ["TopMetal2", 11.08, 2217.34], ["TopMetal2", 3134.84, 2217.34], ["TopMetal2", 11.08, 2292.94], ["TopMetal2", 3134.84, 2292.94], ["TopMetal2", 11.08, 2368.54], ["TopMetal2", 3134.84, 2368.54], ["TopMetal2", 11.08, 2444.14], ["TopMetal2", 3134.84, 2444.14], ["TopMetal2", 11.08, 2519.74], ["TopMetal2", 3134.84, 2519.74], ["TopMetal2", 11.08, 2595.34], ["TopMetal2", 3134.84, 2595.34], ["TopMetal2", 11.08, 2670.94], ["TopMetal2", 3134.84, 2670.94], ["TopMetal2", 11.08, 2746.54], ["TopMetal2", 3134.84, 2746.54], ["TopMetal2", 11.08, 2822.14], ["TopMetal2", 3134.84, 2822.14], ["TopMetal2", 11.08, 2897.74], ["TopMetal2", 3134.84, 2897.74], ["TopMetal2", 11.08, 2973.34], ["TopMetal2", 3134.84, 2973.34], ["TopMetal2", 11.08, 3048.94], ["TopMetal2", 3134.84, 3048.94]]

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
