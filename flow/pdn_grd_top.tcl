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

# pdngen fills each plain channel between the north and south lanes with a TopMetal2 pair of its own, 6 um
# wide and 2 um apart, where lines over 5 um wide must keep 5 um beside each other for over 50 um (found by
# make check-tm2-spacing on top-final-1). The channels hold no cells, and the regular straps above and below
# them feed the lanes and the spine, so the pair and its vias are taken out.
set block [ord::get_db_block]
set channel_bottom [[[$block findInst u_lane2] getBBox] yMax]
set channel_top [[[$block findInst u_lane0] getBBox] yMin]
set removed 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box yMin] < $channel_bottom || [$box yMax] > $channel_top} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getName] eq "TopMetal2"} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
# and the block pin boxes that pdngen made of the pair: each supply's pin is made again without them
foreach name {VDD VSS} {
  foreach bterm [[$block findNet $name] getBTerms] {
    foreach pin [$bterm getBPins] {
      set kept {}
      set dropped 0
      foreach box [$pin getBoxes] {
        if {[$box yMin] >= $channel_bottom && [$box yMax] <= $channel_top} {
          incr dropped
        } else {
          lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      if {$dropped == 0} {
        continue
      }
      set status [$pin getPlacementStatus]
      odb::dbBPin_destroy $pin
      set pin [odb::dbBPin_create $bterm]
      foreach box $kept {
        odb::dbBox_create $pin {*}$box
      }
      $pin setPlacementStatus $status
      incr removed $dropped
    }
  }
}
puts "TopMetal2 shapes and pins taken out of the channels: $removed"

write_db $build/3_pdn.odb
