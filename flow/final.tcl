source flow/common.tcl
read_db $build/5_5_eco.odb
set reports $build/reports
set block [ord::get_db_block]

# layout files, written before extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/6_final.v

# extracted parasitics, one file a corner: sign-off reads the slow corner at 12% more capacitance than the
# extraction and the fast corner at 12% less, with the same resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/6_final.spef
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $build/6_final_slow.spef
adjust_rc -res_factor 1.0 -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $build/6_final_fast.spef
foreach corner $corners {
  read_spef -corner $corner [expr {$corner eq "typ" ? "$build/6_final.spef" : "$build/6_final_$corner.spef"}]
}

set ::clock_tree_built 1
read_level_sdc flow
source flow/report.tcl
stage_report 6_final
check_antennas -report_file $reports/6_final_antennas.txt

# enable slack of every clock gate at the slow corner in func, worst first
set_case_analysis 0 [get_ports scan_en]
set gates {}
foreach pin [get_pins */GATE] {
  set slack [get_property $pin slack_max]
  lappend gates [list $slack [get_full_name $pin]]
}
set file [open $reports/6_final_clock_gates.txt w]
puts $file "clock gate enable slack at slow, func (ns)"
foreach item [lsort -real -index 0 $gates] {
  puts $file [format "%8.3f  %s" {*}$item]
}
close $file
unset_case_analysis [get_ports scan_en]

# power at the typical corner, with a tenth of the inputs and registers toggling each cycle
set_case_analysis 0 [get_ports scan_en]
set_power_activity -global -activity $::env(POWER_ACTIVITY)
set_power_activity -input -activity $::env(POWER_ACTIVITY)
set typ [sta::find_scene typ]
report_power -scene typ > $reports/6_final_power.txt
set watts [lindex [sta::design_power $typ] 3]
set lane_watts 0.0
if {$level eq "grd_top"} {
  # each lane draws its own estimate, which its Liberty view does not carry
  set lane_watts [expr {[exec sed -n {s/^power_mw //p} $::env(LANE_POWER)] / 1e3}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "grd_lane"} {
      psm::set_inst_power $inst $typ $lane_watts
      set watts [expr {$watts + $lane_watts}]
    }
  }
}
set power [open $reports/6_final_power_summary.txt w]
puts $power "power_mw [format %.2f [expr {$watts * 1e3}]]"
puts $power "lane_power_mw [format %.2f [expr {$lane_watts * 1e3}]]"

# static IR drop. The lane is fed over its TopMetal1 pins, where the block's TopMetal2 straps land. The
# block is fed at both ends of each TopMetal2 strap, on the west and east edges, from the ring around it.
set supply 1.20
if {$level eq "grd_top"} {
  set tech [ord::get_db_tech]
  set top [$tech findLayer TopMetal2]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set ends {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box getTechLayer] eq $top && [$box isVia] == 0 && [$box getDX] > [$box getDY]} {
          set width [$box getDY]
          lappend ends [list [$box xMin] [$box yMin] [expr {[$box xMin] + $width}] [$box yMax]]
          lappend ends [list [expr {[$box xMax] - $width}] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set wire [odb::dbSWire_create $net ROUTED]
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
      }
    }
    set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
    foreach box $ends {
      odb::dbBox_create $pin $top {*}$box
    }
    $pin setPlacementStatus FIRM
    puts $power "feed_points_[string tolower $name] [llength $ends]"
  }
}
foreach name {VDD VSS} {
  set_pdnsim_net_voltage -net $name -voltage [expr {$name eq "VDD" ? $supply : 0.0}] -corner typ
}
foreach name {VDD VSS} {
  analyze_power_grid -net $name -corner typ -voltage_file $reports/6_final_ir_$name.csv
  set worst 0.0
  set file [open $reports/6_final_ir_$name.csv]
  set column [lsearch [split [string map {" " ""} [gets $file]] ,] Voltage]
  while {[gets $file line] >= 0} {
    set volts [lindex [split $line ,] $column]
    set worst [expr {max($worst, $name eq "VDD" ? $supply - $volts : $volts)}]
  }
  close $file
  puts $power "ir_drop_[string tolower $name]_mv [format %.2f [expr {$worst * 1e3}]]"
  puts $power "ir_drop_[string tolower $name]_pct [format %.3f [expr {100 * $worst / $supply}]]"
}
close $power
puts [exec cat $reports/6_final_power_summary.txt]
