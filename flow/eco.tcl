# ECO on the routed database, for the levels that name it (ECO_LEVEL in flow/settings.mk).
#
# Sign-off reads the slew and capacitance limits on extracted parasitics, where the top's routed database
# missed a few that global-route estimates had passed (grd_top-signoff-1: 3 pins over their slew limit behind
# an antenna diode, 7 drivers over 300 fF). This stage reads the router's database (kept as
# 5_4_route_routed.odb), extracts it, repairs those nets with repair_design, legalizes only the new and resized
# cells, reroutes the nets whose pins changed or moved, and writes 5_4_route.odb for the final stage.
source flow/common.tcl
read_db $build/5_4_route_routed.odb
set ::clock_tree_built 1
read_level_sdc flow
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal [join $::env(ROUTING_LAYERS) -]
set block [ord::get_db_block]
set reports $build/reports
# margin of the repair against Liberty's slew and capacitance limits, in percent
set margin 15

proc violators {file} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  return [regexp -all -line {\(VIOLATED\)} [exec cat $file]]
}

# parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/5_5_eco_routed.spef
read_spef $build/5_5_eco_routed.spef
set before [violators $reports/5_5_eco_before.txt]
puts "electrical violations on the routed database: $before"

if {$before == 0} {
  puts "nothing to repair"
  write_db $build/5_4_route.odb
  exit
}

# the cells as routed
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

remove_fillers
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_design -slew_margin $margin -cap_margin $margin

# only new and resized cells move in legalization
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $placed $name] 2]
  }
}

# the nets of every new, resized or moved cell lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name]} {
    lassign [dict get $placed $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets rerouted after the repair: [dict size $touched]"
global_route -end_incremental

set route_args [list -output_drc $reports/5_5_eco_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/5_5_eco_antennas.txt

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

set markers 0
if {[file exists $reports/5_5_eco_drc.rpt]} {
  set markers [regexp -all -line {^violation type} [exec cat $reports/5_5_eco_drc.rpt]]
}
puts "router markers after the ECO: $markers"
if {$markers} {
  utl::error FLW 2 "the ECO's routing left $markers markers, see $reports/5_5_eco_drc.rpt"
}

# the figure after the repair, on a fresh extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/5_5_eco.spef
read_spef $build/5_5_eco.spef
puts "electrical violations after the ECO: [violators $reports/5_5_eco_after.txt] (before: $before)"

write_db $build/5_4_route.odb
