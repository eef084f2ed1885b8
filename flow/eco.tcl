source flow/common.tcl
read_db $build/5_4_route.odb
set ::clock_tree_built 1
read_level_sdc flow
source $::env(RC_TCL)

# The port budgets count from the mean clock arrival at the registers. Timed alone, the top takes the mean
# over its own registers, where flat timing takes in the lanes' 10,140 as well, whose mean at fast lies
# 0.13 ns earlier: flat timing read scan_in[2] to its chain's first register 0.053 ns short of hold, on a
# top that it timed alone at +0.080 ns (top-final-6). The ECO repairs the inputs' hold against the earlier
# mean, by PORT_HOLD_OFFSET.
if {$::env(PORT_HOLD_OFFSET) ne "none"} {
  set_input_delay {*}[at_mean_arrival clk] -min [expr {-$::env(PORT_HOLD_OFFSET)}] \
    [get_ports {smp_data[*] smp_valid grd_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
}
set_dont_use $::env(DONT_USE)
set_routing_layers -signal [join $::env(ROUTING_LAYERS) -]
source flow/report.tcl
source flow/port_skew.tcl
source flow/port_chain.tcl
set block [ord::get_db_block]
set reports $build/reports
set step $::env(ECO_STEP)

# Extraction rewrites the routed wires in memory: it merges each net's segments into its own RC segments
# and drops the router's patches, so that a jog to an off-track lane pin becomes a diagonal wire. A router
# run after it in the same session stops on those (DRT-1010). The misses before the ECO are therefore read
# in a session of their own (step check), whose parasitics the repair session reads back, and the repair
# session extracts only once its database is written.
# As in the final stage, each corner reads its own parasitics: sign-off takes the slow corner at 12% more
# capacitance than the extraction and the fast corner at 12% less. At nominal capacitance the check passed a
# routed top whose clock gate enable missed by 0.344 ns at slow in the final stage (top-final-6).
define_process_corner -ext_model_index 0 X
proc read_corner_spefs {spef} {
  foreach corner $::corners {
    read_spef -corner $corner [expr {$corner eq "typ" ? $spef : "[file rootname $spef]_$corner.spef"}]
  }
}

proc extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
  write_spef [file rootname $spef]_slow.spef
  adjust_rc -res_factor 1.0 -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
  write_spef [file rootname $spef]_fast.spef
  read_corner_spefs $spef
}

# misses as sign-off counts them, added to the stage report's summary
proc report_misses {stage antennas} {
  global build
  set reports $build/reports
  stage_report $stage

  set fast [sta::find_scene fast]
  set_case_analysis 1 [get_ports scan_en]
  report_checks -path_delay min -scenes fast -group_path_count 1 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 3 > $reports/${stage}_hold_shift.txt
  set shift_hold [sta::time_sta_ui [sta::worst_slack_scene $fast min]]
  unset_case_analysis [get_ports scan_en]

  set counts [dict create slew 0 capacitance 0 fanout 0]
  set check ""
  foreach line [split [exec cat $reports/${stage}_electrical.txt] \n] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} {
      set check $kind
    } elseif {$check ne "" && [string match "*(VIOLATED)" $line]} {
      dict incr counts $check
    }
  }

  set summary [open $reports/${stage}_summary.txt a]
  puts $summary "hold_wns_fast_shift_ns [format %.3f $shift_hold]"
  dict for {kind count} $counts {
    puts $summary "max_${kind}_violations $count"
  }
  puts $summary "antenna_nets $antennas"
  # port registers against the mean clock arrival at slow, as sign-off's clocks check counts them
  if {$::env(ECO_PORT_SKEW_LIMIT) ne "none"} {
    lassign [port_skew clk slow $::env(ECO_PORT_SKEW_LIMIT)] mean worst over
    puts $summary "port_skew_worst_ns [format %.3f $worst]"
    puts $summary "port_skew_violations [llength $over]"
  }
  close $summary

  set values [dict create]
  foreach line [split [exec cat $reports/${stage}_summary.txt] \n] {
    if {[llength $line] == 2} {
      dict set values {*}$line
    }
  }
  return $values
}

# what the repair is for: setup at slow, hold at fast in both modes, slew, capacitance and antennas.
# Fanout is reported only, because the route stage's diodes count as loads.
proc misses {values} {
  set count 0
  foreach name {setup_wns_slow_ns hold_wns_fast_ns hold_wns_fast_shift_ns} {
    if {[dict get $values $name] < 0} {
      incr count
    }
  }
  foreach name {max_slew_violations max_capacitance_violations antenna_nets port_skew_violations} {
    if {[dict exists $values $name]} {
      incr count [dict get $values $name]
    }
  }
  return $count
}

if {$step eq "check"} {
  file delete $build/5_5_eco.odb
  set antennas [check_antennas -report_file $reports/5_5_eco_before_antennas.txt]
  extract $build/5_5_eco_before.spef
  set before [report_misses 5_5_eco_before $antennas]
  set count [misses $before]
  puts "misses before the ECO: $count"
  if {$count == 0} {
    file copy -force $build/5_4_route.odb $build/5_5_eco.odb
    # the copy keeps the routed database's date, which is older than the stage's key: date it now, or make
    # runs the stage again at every call
    file mtime $build/5_5_eco.odb [clock seconds]
    puts "nothing to repair, the routed database is copied through"
  }
  exit
}

# Nets that the repair changes are estimated from placement, the rest keep their extracted parasitics. With
# no source of estimates, the changed nets were timed on wire load models without wire, and setup read
# +0.252 ns in repair against -0.197 ns once extracted (top-eco-1). estimate_parasitics -placement ahead of
# read_spef stops repair_design with EST-0104 once global routing has started, so the source is set alone.
read_corner_spefs $build/5_5_eco_before.spef
est::set_parasitics_src placement

# pins of each net as routed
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
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# each net whose pins changed or moved loses its wires and is routed again
proc unroute_changed {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set name [$net getName]
    if {[dict exists $::routed $name] && [dict get $::routed $name] eq [net_pins $net]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# port registers back to within the limit of the mean, ahead of the repairs that follow from their new arrival
if {$::env(ECO_PORT_SKEW_LIMIT) ne "none"} {
  rebalance_port_registers clk slow $::env(ECO_PORT_SKEW_LIMIT)
  chain_late_port_registers clk slow $::env(ECO_PORT_SKEW_LIMIT)
}

# A net that is over the kit's fanout limit of 8 only through the route stage's antenna diodes is kept
# from repair_design, which would otherwise buffer the diodes away from the gates that they protect.
set diode sg13g2_antennanp
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads 0
  set diodes 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[[[$iterm getInst] getMaster] getName] eq $diode} {
        incr diodes
      }
    }
  }
  if {$loads > 8 && $loads - $diodes <= 8} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
puts "nets over the fanout limit through diodes alone, kept from repair: [llength $held]"

# repair on the extracted parasitics
repair_design -slew_margin $::env(REPAIR_MARGIN) -cap_margin $::env(REPAIR_MARGIN)
foreach net $held {
  $net setDoNotTouch 0
}
# setup repair keeps every buffer of the routed layout: removing one merges two routed nets, and on
# release-2's top the first removal stopped repair with GRT-0703 (a route that misses a pin)
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
repair_hold_as_signoff

# only new, resized and moved cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {3000 800}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

puts "nets routed again: [unroute_changed]"
global_route -end_incremental -congestion_report_file $reports/5_5_eco_congestion.rpt

# Antennas of the new routes are repaired on the global routes first, where a jumper to a higher layer can
# serve. After detailed routing, six diodes in three rounds left south_data[103]_reg/D, 472 um of Metal2
# down the spine, at a ratio of 386 against 200 (top-eco-4, top-eco-5).
# The repair draws every net without a wire as its global route, to check it, and leaves that drawing in the
# database. A net that the incremental global router had routed again without any change of its pins kept
# it, and the detailed router took it as routed: the first release-3.1 run left smp_data[53] and
# smp_data[66] open between their ports and their diodes. Every net without a wire before the repair is
# therefore left without one after it, for the detailed router to route from its guides.
proc unwired_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}
if {$::env(ECO_ANTENNA_BUFFER) ne "none"} {
  set unwired [unwired_nets]
  repair_antennas $diode -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
  global_connect
  puts "nets routed again after antenna repair on the global routes: [unroute_changed]"
  set drawn 0
  foreach net $unwired {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr drawn
    }
  }
  puts "global routes drawn by the antenna repair and removed again: $drawn"
}

# detailed route and antenna rounds as in the route stage
set route_args [list -output_drc $reports/5_5_eco_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
# with the global route stage's margin and iterations: one diode a round left south_data[103]_reg/D at a
# Metal2 ratio of 386 against 200 after three rounds (top-eco-4, top-eco-5)
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas $diode -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_route {*}$route_args
}
repair_antennas_to_margin $route_args eco
set antennas [check_antennas -report_file $reports/5_5_eco_antennas.txt]

# A net that the diodes do not mend is split halfway by a buffer, which takes its gates and diodes: six diodes
# in three rounds left south_data[103]_reg/D, 472 um of Metal2 down the spine, at a ratio of 386 against 200
# (top-eco-4 to top-eco-6).
proc placement_snapshot {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $places
}

if {$antennas && $::env(ECO_ANTENNA_BUFFER) ne "none"} {
  # the report escapes a bus bit's brackets as the database names it, so the name is cut from the line and
  # not read as a list element, which would drop the escapes (north_data\[90\], release-3)
  set names [lsort -unique [lmap line [regexp -all -inline -line {^Net: \S+} [exec cat $reports/5_5_eco_antennas.txt]] {
    string range $line 5 end
  }]]
  set routed [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set routed [$net getName] [net_pins $net]
    }
  }
  set places [placement_snapshot]
  global_route -start_incremental
  set split 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 3 "the antenna report names net $name, which the block does not hold"
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || ![llength $loads]} {
      puts "antenna net $name: no driver or no load to split"
      continue
    }
    lassign [$driver getAvgXY] found x0 y0
    set sx 0.0
    set sy 0.0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {($x0 + $sx / [llength $loads]) / 2.0 / $dbu}]
    set y [expr {($y0 + $sy / [llength $loads]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $::env(ECO_ANTENNA_BUFFER) -net [get_nets $name] -load_pins [lmap iterm $loads { sta_pin $iterm }] \
      -location [list $x $y] -buffer_name eco_antenna_buffer_$split -net_name eco_antenna_net_$split
    puts "antenna net $name: [llength $loads] loads behind eco_antenna_buffer_$split at ([format %.1f $x], [format %.1f $y])"
    incr split
  }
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
  puts "nets routed again after the split: [unroute_changed]"
  global_route -end_incremental -congestion_report_file $reports/5_5_eco_congestion_split.rpt
  detailed_route {*}$route_args
  if {[check_antennas]} {
    repair_antennas $diode -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route {*}$route_args
  }
  set antennas [check_antennas -report_file $reports/5_5_eco_antennas.txt]
}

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
write_db $build/5_5_eco.odb

# the figures after, on a fresh extraction
extract $build/5_5_eco.spef
set after [report_misses 5_5_eco $antennas]
set before [dict create]
foreach line [split [exec cat $reports/5_5_eco_before_summary.txt] \n] {
  if {[llength $line] == 2} {
    dict set before {*}$line
  }
}
foreach name {setup_wns_slow_ns setup_tns_slow_ns hold_wns_fast_ns hold_wns_fast_shift_ns max_slew_violations
    max_capacitance_violations max_fanout_violations antenna_nets port_skew_worst_ns port_skew_violations cells
    cell_area_um2} {
  if {[dict exists $after $name]} {
    puts [format "%-28s %12s %12s" $name [dict get $before $name] [dict get $after $name]]
  }
}
