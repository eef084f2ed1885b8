source flow/common.tcl
read_db $build/5_2_cts.odb
set ::clock_tree_built 1
read_level_sdc flow
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal [join $::env(ROUTING_LAYERS) -]
set block [ord::get_db_block]

# At the top, the tree's non-default rules (double spacing) on the gated branches of the drain arbiter met
# the crowded mouth of the spine, and the router dropped them one net at a time, each drop a further round
# of overflow removal (over 11 minutes in one incremental pass of top-grt-3). There the rules are taken off
# before routing; the lane keeps them.
if {$::env(CLOCK_NDR) eq "none"} {
  set stripped 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr stripped
    }
  }
  puts "non-default rules taken off $stripped nets"
}

# buffers that the tree builder and repair put at the centre of their loads can land on a lane, a lane's
# width from any row, so legalization may move a cell that far
set legal_displacement {3000 800}

# Where a hardened lane's abstract states no antenna areas, a diode stands beside each of its inputs and
# beside each gate that one of its outputs drives. The lane's abstract now carries its pins' gate and
# diffusion areas (flow/lef_antenna.py), and with LANE_PIN_DIODES at 0 the antenna repair below sees the
# gates behind the lanes' pins instead.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach inst [$block getInsts] {
  if {$::env(LANE_PIN_DIODES) == 0} {
    break
  }
  if {[[$inst getMaster] getName] ne "grd_lane"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set places [list [$iterm getBBox]]
    } else {
      set places {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $inst} {
          lappend places [$load getBBox]
        }
      }
    }
    foreach box $places {
      set cell [odb::dbInst_create $block $diode "antenna_$diodes"]
      [$cell findITerm A] connect $net
      $cell setLocation [$box xMin] [$box yMin]
      $cell setPlacementStatus PLACED
      incr diodes
    }
  }
}
if {$diodes} {
  puts "antenna diodes at the lane boundaries: $diodes"
  global_connect
  detailed_placement -max_displacement $legal_displacement
}

# routing resources: Metal2 crowds pin access, so global routing leaves it most of its tracks spare
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set reports $build/reports
global_route -congestion_iterations 50 -congestion_report_file $reports/5_3_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# repair on global-route parasitics, rerouting only what moved
# the kit's fanout limit of 8 at the top: a repeater that repair put on a long net drove 25 pins
# (grd_top-signoff-2)
if {$::env(REPAIR_FANOUT) ne "none"} {
  set_max_fanout $::env(REPAIR_FANOUT) [current_design]
}
# At the top the clock nets keep the tree's own buffering. repair_design put long-wire buffers on clock nets
# that cross the lanes, legalized them out of reach and stopped (DPL-0036), or, legalized later, moved them
# up to a lane's width off their wires, and hold then read -4.5 ns after the tree had left +0.14 ns
# (top-outline-8).
set held_clock_nets {}
if {$::env(REPAIR_CLOCK_NETS) == 0} {
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_clock_nets $net
    }
  }
  puts "clock nets held from repair: [llength $held_clock_nets]"
}
# repair_design legalizes its buffers within the placer's default reach. A long-wire buffer that it puts on
# a net's straight path over a lane or a channel has no site that near and stops it (DPL-0036, on the wire
# from the spine to u_cfg_cdc.busy_seen[2] in the strip, top-outline-8), so such a stop is reported and the
# buffers are legalized below with the lane-wide reach.
if {[catch {repair_design -slew_margin $::env(REPAIR_MARGIN) -cap_margin $::env(REPAIR_MARGIN)} message]} {
  utl::warn FLW 10 "repair_design stopped in its own legalization: $message"
}
foreach net $held_clock_nets {
  $net setDoNotTouch 0
}
global_route -start_incremental
detailed_placement -max_displacement $legal_displacement
global_route -end_incremental -congestion_report_file $reports/5_3_congestion_repair.rpt
estimate_parasitics -global_routing
repair_setup_as_signoff
set parasitics -global_routing
source flow/sram_hold.tcl
delay_sram_inputs $::env(SRAM_HOLD_MARGIN)
repair_hold_as_signoff
global_route -start_incremental
detailed_placement -max_displacement $legal_displacement
global_route -end_incremental -congestion_report_file $reports/5_3_congestion_timing.rpt

# antennas from the global routes
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
global_connect
check_placement -verbose
check_antennas -report_file $reports/5_3_antennas.txt

estimate_parasitics -global_routing
source flow/report.tcl
stage_report 5_3_grt
write_db $build/5_3_grt.odb
