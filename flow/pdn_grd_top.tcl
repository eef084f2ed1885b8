source flow/common.tcl
read_db $build/2_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails on Metal1 and TopMetal1 straps serve the strip and the spine. TopMetal2 straps run over the
# whole die and are fed at their ends on the die's west and east edges. At 4 um their drop to the middle of
# the die was estimated at 0.6% of the supply, against 1.0% allowed, so they are 6 um wide; lines over
# 5 um wide keep 5 um from a neighbour beside them, so each VDD and VSS pair stands 6 um apart.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch $::env(STRAP_PITCH) -offset 13.6
add_pdn_stripe -grid top -layer TopMetal2 -width 6.0 -spacing 6.0 -pitch $::env(STRAP_PITCH) -offset 13.6
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# lanes: TopMetal2 drops onto their TopMetal1 supply pins
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells grd_lane
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

pdngen

write_db $build/3_pdn.odb
