source flow/common.tcl
read_db $build/5_1_scan.odb
read_level_sdc flow
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal [join $::env(ROUTING_LAYERS) -]

# buffers that the tree builder and repair put at the centre of their loads can land on a lane, a lane's
# width from any row, so legalization may move a cell that far
set legal_displacement {3000 800}

# scan port buffers go to legal sites
detailed_placement
estimate_parasitics -placement

# clock tree
# the kit's fanout limit of 8 holds on clock nets too, so every leaf cluster and buffer drives at most 8 pins.
repair_clock_inverters
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -repair_clock_nets

# The builder gives a gated branch whose registers lie close together no level above its clusters, so the
# branch's first buffer drove 16 or 32 cluster buffers at the top, against the kit's fanout limit of 8
# (top-cts-3). Such loads are split by place, halving the longer side until each group holds at most 8, and
# each group gets a buffer of its own at its centre.
proc split_groups {pins} {
  if {[llength $pins] <= $::env(CTS_CLUSTER_SIZE)} {
    return [list $pins]
  }
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [sta::pin_location $pin] x y
    lappend xs $x
    lappend ys $y
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$dx >= $dy ? 0 : 1}]
  set keyed {}
  foreach pin $pins {
    lappend keyed [list [lindex [sta::pin_location $pin] $index] $pin]
  }
  set sorted {}
  foreach item [lsort -real -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set half [expr {([llength $sorted] + 1) / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]]] [split_groups [lrange $sorted $half end]]]
}

proc split_clock_fanout {} {
  set added 0
  foreach buffer [get_cells clkbuf_*] {
    set out [get_pins -of_objects $buffer -filter "direction == output"]
    set net [get_nets -of_objects $out]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] <= $::env(CTS_CLUSTER_SIZE)} {
      continue
    }
    foreach group [split_groups $loads] {
      set sx 0.0
      set sy 0.0
      foreach pin $group {
        lassign [sta::pin_location $pin] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set n [llength $group]
      # sta::pin_location gives metres, and insert_buffer takes microns
      insert_buffer -buffer_cell [lindex $::env(CTS_BUFFERS) end] -load_pins $group \
        -location [list [expr {1e6 * $sx / $n}] [expr {1e6 * $sy / $n}]] -buffer_name clkbuf_split \
        -net_name clknet_split
      incr added
    }
  }
  puts "clock buffers added to keep the fanout within $::env(CTS_CLUSTER_SIZE): $added"
}
split_clock_fanout
set_propagated_clock [all_clocks]

# Sign-off holds the slew at every register's clock pin to 150 ps at the typical corner. The tree leaves a
# few sinks on long or heavy nets: at the top, the lanes' clock pins (0.119 pF each in the lane's view), the
# lockup latches and a reset synchronizer read 0.25 to 0.54 ns at the slow corner (top-cts-4). Each clock pin
# above CLOCK_SINK_SLEW at the slow corner gets a buffer of its own beside it.
proc repair_clock_sink_slew {} {
  estimate_parasitics -placement
  set added 0
  foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $::env(CLOCK_SINK_SLEW)} {
      continue
    }
    lassign [sta::pin_location $pin] x y
    # sta::pin_location gives metres, and insert_buffer takes microns
    insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -load_pins [list $pin] \
      -location [list [expr {1e6 * $x}] [expr {1e6 * $y}]] -buffer_name clkbuf_sink -net_name clknet_sink
    incr added
  }
  puts "clock buffers added beside sinks above $::env(CLOCK_SINK_SLEW) ns of slew: $added"
}
repair_clock_sink_slew

# port budgets follow the tree's mean arrival
set ::clock_tree_built 1
read_level_sdc flow
detailed_placement -max_displacement $legal_displacement

# The tree builder strings its delay buffers from the root towards the register tree along a straight line,
# which can cross a lane, and legalization then moves a buffer hundreds of microns off the chain: one wire
# of the top's chain took 1.46 ns at slow and pushed every register of the root's branch late. Clock wires
# longer than CLOCK_WIRE_LENGTH after legalization get buffers of their own.
if {$::env(CLOCK_WIRE_LENGTH) ne "none"} {
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length $::env(CLOCK_WIRE_LENGTH)
  detailed_placement -max_displacement $legal_displacement
}

# port registers near the mean arrival
source flow/port_skew.tcl
if {$::env(PORT_SKEW_LIMIT) ne "none"} {
  estimate_parasitics -placement
  rebalance_port_registers clk slow $::env(PORT_SKEW_LIMIT)
}
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# setup, then hold at both corners with a margin for routing
repair_design -slew_margin 20 -cap_margin 20
repair_setup_as_signoff

set parasitics -placement
source flow/sram_hold.tcl
delay_sram_inputs $::env(SRAM_HOLD_MARGIN)
repair_hold_as_signoff
global_connect
detailed_placement -max_displacement $legal_displacement
# No optimize_mirroring: its choice between two orientations of a cell did not repeat from run to run. At the
# top's clock tree stage it mirrored one of the tree's delay buffers in one run and not in the next, from equal
# inputs (delaybuf_116_clk, delaybuf_119_clk), and the rest of the top followed (run repeat-1).
check_placement -verbose
estimate_parasitics -placement

source flow/report.tcl
stage_report 5_2_cts
write_db $build/5_2_cts.odb
