source flow/common.tcl
read_db $build/4_place.odb
set corner [lindex $corners 0]
set views $build/views
file mkdir $views

# the view is written without a driving cell on the clock, which would count into every arc.
set ::timing_view 1
read_level_sdc func
source $::env(RC_TCL)
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
