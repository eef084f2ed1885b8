source flow/common.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_verilog $build/1_synth.v
link_design $level
read_level_sdc func

# outline derived from the synthesized area
source $build/outline.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite

# the platform's tracks miss the cells' grid, so Metal1 to Metal5 share one grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ABC's buffers go before placement, and each tie cell serves one pin
remove_buffers
repair_tie_fanout -separation 2 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

write_db $build/2_1_floorplan.odb
