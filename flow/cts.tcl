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
set_propagated_clock [all_clocks]

# port budgets follow the tree's mean arrival
set ::clock_tree_built 1
read_level_sdc flow
detailed_placement -max_displacement $legal_displacement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# setup, then hold at both corners with a margin for routing
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100

set parasitics -placement
source flow/sram_hold.tcl
delay_sram_inputs $::env(SRAM_HOLD_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_connect
detailed_placement -max_displacement $legal_displacement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

source flow/report.tcl
stage_report 5_2_cts
write_db $build/5_2_cts.odb
