source flow/common.tcl
read_db $build/5_3_grt.odb
set ::clock_tree_built 1
read_level_sdc flow
source $::env(RC_TCL)
set_routing_layers -signal [join $::env(ROUTING_LAYERS) -]
set reports $build/reports

# detailed route on the global guides
set route_args [list -output_drc $reports/5_4_route_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args

# an antenna left by the router gets a diode and another pass of the router
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1
  detailed_route {*}$route_args
}
repair_antennas_to_margin $route_args route
check_antennas -report_file $reports/5_4_antennas.txt

# fill cells only: the kit's decap cells break the Metal1 spacing rule beside the rails
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

set markers 0
if {[file exists $reports/5_4_route_drc.rpt]} {
  set markers [regexp -all -line {^violation type} [exec cat $reports/5_4_route_drc.rpt]]
}
puts "router markers after the last pass: $markers"
if {$markers} {
  utl::error FLW 1 "detailed routing left $markers markers, see $reports/5_4_route_drc.rpt"
}

write_db $build/5_4_route.odb
