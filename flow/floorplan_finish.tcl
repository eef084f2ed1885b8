source flow/common.tcl
read_db $build/2_3_macros.odb

# rows give way to the macros and their halos
if {$level eq "grd_lane"} {
  set halo $::env(SRAM_HALO)
} else {
  set halo $::env(LANE_HALO)
}
cut_rows -halo_width_x $halo -halo_width_y $halo

write_db $build/2_floorplan.odb
