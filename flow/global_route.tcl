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

# The metal inside a hardened block is not in this level's database. The abstracts that this level reads
# count it in their gate areas (flow/lef_antenna.py for the lane, flow/sram_lef_antenna.py for the SRAMs), so
# that check_antennas and the repairs below see it; a diode at each block input guards the block's gates
# besides. An sg13g2_antennanp stands beside the inputs of every instance of PIN_DIODE_MASTERS (the lanes at
# the top, the SRAMs in the lane), one for all the inputs of one instance on one net, and beside each gate
# that one of its outputs drives. A pin driven by a tie cell gets none: the tie's own diffusion joins the net
# on Metal1 within the tie distance. A gate that is itself an input of such a block gets its diode as that
# input. The diodes go in after the timing repairs, whose buffers and the SRAMs' delay cells would otherwise
# stand between a diode and its pin.
proc tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
proc place_pin_diodes {block masters} {
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set diodes 0
  set tied 0
  set shared 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        if {[tie_driven $net]} {
          incr tied
          continue
        }
        # one diode for all the inputs of one block on one net: eight diodes on the eight bit-mask inputs
        # of the weight table that one inverter drives, each at the edge of the SRAM's keep-out, took
        # their slew from within the repair's margin to 0.73 ns against the SRAM's 0.595 (antenna-4)
        set key "[$inst getName] [$net getName]"
        if {[info exists guarded($key)]} {
          incr shared
          continue
        }
        set guarded($key) 1
        set places [list [$iterm getBBox]]
      } else {
        set places {}
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] ni $masters} {
            lappend places [$load getBBox]
          }
        }
      }
      foreach box $places {
        set cell [odb::dbInst_create $block $diode "block_pin_diode_$diodes"]
        [$cell findITerm A] connect $net
        $cell setLocation [$box xMin] [$box yMin]
        $cell setPlacementStatus PLACED
        incr diodes
      }
    }
  }
  puts "antenna diodes beside the pins of [join $masters {, }]: $diodes (tied inputs without one: $tied,\
    inputs on a net whose diode stands beside another input of the same block: $shared)"
  global_connect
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
if {[llength $::env(PIN_DIODE_MASTERS)]} {
  place_pin_diodes $block $::env(PIN_DIODE_MASTERS)
}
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
