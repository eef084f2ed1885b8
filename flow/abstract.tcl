source flow/common.tcl
set stage $::env(VIEW_STAGE)
read_db $build/$stage.odb
set corner [lindex $corners 0]
set views $build/views
file mkdir $views

# the view is written without a driving cell on the clock, which would count into every arc, and with
# scan_en free, so that the block's chains through the lane are timed in both modes.
set ::timing_view 1
if {$stage eq "6_final"} {
  set ::clock_tree_built 1
  read_level_sdc flow
  read_spef [expr {$corner eq "typ" ? "$build/6_final.spef" : "$build/6_final_$corner.spef"}]
  set_propagated_clock [all_clocks]
} else {
  read_level_sdc flow
  source $::env(RC_TCL)
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

# mean clock arrival at the block's registers from its clock pin, in ns, for the top's pin budgets
set mean [open $views/${level}_$corner.clock_mean w]
puts $mean [format %.4f [mean_clock_arrival clk]]
close $mean

if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
