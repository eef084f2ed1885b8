source flow/common.tcl
read_db $build/2_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails on Metal1 and TopMetal1 straps serve the strip and the spine. TopMetal2 straps run over the
# whole die, and stay under 5 um wide to keep clear of the wide-metal spacing rule.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch $::env(STRAP_PITCH) -offset 13.6
add_pdn_stripe -grid top -layer TopMetal2 -width 4.0 -pitch $::env(STRAP_PITCH) -offset 13.6
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# lanes: TopMetal2 drops onto their TopMetal1 supply pins
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells grd_lane
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

pdngen

write_db $build/3_pdn.odb
