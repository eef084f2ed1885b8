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
what = "constant_output"
names = ["apb_prdata[16]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[22]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "no register has a field above bit 15, and the interface specification reads those bits as 0"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
