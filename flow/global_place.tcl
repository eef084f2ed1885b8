source flow/common.tcl
read_db $build/3_pdn.odb
read_level_sdc flow
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal [join $::env(ROUTING_LAYERS) -]

global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
write_db $build/4_1_gplace.odb
