source flow/common.tcl
read_db $build/4_1_ties.odb

read_level_sdc flow
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal [join $::env(ROUTING_LAYERS) -]
estimate_parasitics -placement
set cells_before [llength [get_cells *]]

# a buffer at every switching port, then slew, capacitance and fanout
buffer_ports -inputs -outputs
repair_design -slew_margin 20 -cap_margin 20
global_connect

# legal placement
# repair puts repeaters of long top nets on the straight line, which can lie over a lane,
# so a repeater may have to move up to a lane's width to reach the spine or the strip
detailed_placement -max_displacement {3000 800}

# setup repair of functional paths with ideal clocks, scan_en held as in func
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -max_passes 5
unset_case_analysis [get_ports scan_en]
detailed_placement -max_displacement {3000 800}
# No optimize_mirroring: its choice between two orientations of a cell did not repeat from run to run. At the
# top's clock tree stage it mirrored one of the tree's delay buffers in one run and not in the next, from equal
# inputs (delaybuf_116_clk, delaybuf_119_clk), and the rest of the top followed (run repeat-1).

check_placement -verbose
estimate_parasitics -placement

# reports at the slow corner in func, scan_en held as sign-off holds it
set_case_analysis 0 [get_ports scan_en]
set reports $build/reports
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 3 > $reports/4_place_setup.txt
report_checks -path_delay max -group_path_count 200 -format end -digits 3 > $reports/4_place_endpoints.txt
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.txt
set summary [open $reports/4_place_summary.txt w]
puts $summary "setup_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "setup_tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $summary "hold_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $summary "cells_before_repair $cells_before"
puts $summary "cells_placed [llength [get_cells *]]"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $summary "cell_area_um2 [format %.0f $cell_area]"
puts $summary "macro_area_um2 [format %.0f $macro_area]"
puts $summary "core_area_um2 [format %.0f $core_area]"
puts $summary "utilization [format %.3f [expr {($cell_area + $macro_area) / $core_area}]]"
close $summary

write_db $build/4_place.odb
