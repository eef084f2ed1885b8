foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design grd_top

set lanes [lsort [lmap cell [get_cells -filter "ref_name == grd_lane" *] { get_full_name $cell }]]
if {$lanes ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
  error "the top holds lanes {$lanes}, not u_lane0 to u_lane3"
}

# parasitics once before the SDC, whose port budgets count from the built tree's mean arrival, and once after
# it, because its loads are timed wrongly until they are read again
proc read_parasitics {} {
  read_spef $::env(TOP_SPEF)
  foreach lane $::lanes {
    read_spef -path $lane $::env(LANE_SPEF)
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_parasitics

set side $::env(SIDE)
set check [expr {$side eq "max" ? "setup" : "hold"}]
set inputs {}
set outputs {}
foreach lane $lanes {
  set pins [get_pins -filter "direction == input" $lane/*]
  lappend inputs {*}[lsearch -all -inline -not -exact $pins [get_pins $lane/clk]]
  lappend outputs {*}[get_pins -filter "direction == output" $lane/*]
}
set options [list -path_delay $side -format full_clock_expanded -fields {fanout capacitance slew input_pin} -digits 3]

set report [open $::env(REPORT) w]
puts $report "flat $check, grd_top with u_lane0 to u_lane3, $::env(MODE) at $::env(CORNER)"
puts $report "netlists $::env(TOP_NETLIST) $::env(LANE_NETLIST)"
puts $report "parasitics $::env(TOP_SPEF) $::env(LANE_SPEF)"
puts $report "worst slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd $side]]] ns,\
  total negative [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]] ns"
close $report

proc section {title args} {
  set report [open $::env(REPORT) a]
  puts $report "\n== $title"
  close $report
  report_checks {*}$::options -sort_by_slack -group_path_count $::env(PATHS) -endpoint_path_count 1 {*}$args \
    >> $::env(REPORT)
}

section "worst $check paths of the design"
section "worst $check paths into the lanes" -through $inputs
section "worst $check paths out of the lanes" -through $outputs
