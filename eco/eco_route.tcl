source flow/common.tcl
read_db $::env(START_DB)
set ::clock_tree_built 1
read_level_sdc flow
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal [join $::env(ROUTING_LAYERS) -]
set block [ord::get_db_block]
set reports $build/reports

# pins of each net and place of each cell as released
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

remove_fillers
set routed [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set routed [$net getName] [net_pins $net]
  }
}
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# the patch: new cones, dead gates removed, new flops on their own clock leaf and in a scan chain
source $build/netlist_edits.tcl
global_connect

# only the patch's cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {3000 800}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# each net whose pins changed or moved loses its wires and is routed again
set rerouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  if {[dict exists $routed $name] && [dict get $routed $name] eq [net_pins $net]} {
    continue
  }
  lappend rerouted $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set file [open $reports/eco_rerouted_nets.txt w]
puts $file [join [lsort $rerouted] \n]
close $file
puts "nets routed again: [llength $rerouted]"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# Antennas are left to the timing ECO that follows, in a session of its own: repair_antennas in this session,
# after the netlist edits, stopped with a segmentation fault in dbInst::getBBox.
set route_args [list -output_drc $reports/eco_route_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
repair_antennas_to_margin $route_args patch
check_antennas -report_file $reports/eco_route_antennas.txt

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

set markers 0
if {[file exists $reports/eco_route_drc.rpt]} {
  set markers [regexp -all -line {^violation type} [exec cat $reports/eco_route_drc.rpt]]
}
puts "router markers after the patch: $markers"
if {$markers} {
  utl::error ECO 1 "the patch's routing left $markers markers, see $reports/eco_route_drc.rpt"
}
write_db $build/5_4_route.odb
