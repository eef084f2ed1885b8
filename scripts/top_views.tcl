source flow/common.tcl
read_db $::env(ODB)
set corner [lindex $corners 0]
set out $::env(VIEW_OUT)

# timing view on the corner's own extraction
set spef [expr {$corner eq "typ" ? "$build/6_final.spef" : "$build/6_final_$corner.spef"}]
if {[file mtime $spef] < [file mtime $::env(ODB)]} {
  error "$spef is older than $::env(ODB)"
}
read_spef $spef
set ::clock_tree_built 1
set ::timing_view 1

# the top's SDC sets a driving cell on every input whoever reads it, and a driving cell would count into
# every arc of the model. Its driving cells are dropped while it is read, because a guard in the SDC itself
# would restart every stage of the top.
rename ::sta::set_drive_cell_cmd ::sta::set_drive_cell_kept
proc ::sta::set_drive_cell_cmd {args} {}
read_level_sdc flow
rename ::sta::set_drive_cell_cmd {}
rename ::sta::set_drive_cell_kept ::sta::set_drive_cell_cmd

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner -cell_name $level $out
