source flow/common.tcl
read_db $::env(ODB)

# a routed database is read as sign-off reads a mode: parasitics, the built tree, scan_en held. Before the
# tree the port budgets count from the ideal clock.
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
}
read_level_sdc $::env(MODE)
write_sdc -no_timestamp -digits 4 $::env(SDC_OUT)
