# timing, clock and area figures of a stage, in func with scan_en held as sign-off holds it
proc stage_report {stage} {
  global build
  set reports $build/reports
  set_case_analysis 0 [get_ports scan_en]
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]

  report_checks -path_delay max -scenes slow -group_path_count 1 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 3 > $reports/${stage}_setup.txt
  report_checks -path_delay min -scenes fast -group_path_count 1 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 3 > $reports/${stage}_hold.txt
  report_checks -path_delay max -scenes slow -group_path_count 200 -format end -digits 3 > $reports/${stage}_endpoints.txt
  report_checks -path_delay min -scenes fast -group_path_count 200 -format end -digits 3 >> $reports/${stage}_endpoints.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt

  set summary [open $reports/${stage}_summary.txt w]
  puts $summary "setup_wns_slow_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]"
  puts $summary "setup_tns_slow_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]"
  puts $summary "hold_wns_fast_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]"
  puts $summary "hold_wns_slow_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $slow min]]]"
  puts $summary "hold_tns_fast_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]"

  # register clock arrival at each corner, as the port budgets measure it
  foreach clock [all_clocks] {
    set name [get_name $clock]
    lassign [::clock_arrival::measure $name] name pins means
    if {![dict size $means]} {
      continue
    }
    foreach corner [dict keys $means] {
      set times {}
      dict for {pin corners} $pins {
        lappend times [dict get $corners $corner]
      }
      set low [sta::time_sta_ui [tcl::mathfunc::min {*}$times]]
      set high [sta::time_sta_ui [tcl::mathfunc::max {*}$times]]
      set mean [sta::time_sta_ui [dict get $means $corner]]
      puts $summary "clock_${name}_${corner}_latency_ns [format {%.3f %.3f %.3f} $low $mean $high]"
      puts $summary "clock_${name}_${corner}_skew_ns [format %.3f [expr {$high - $low}]]"
    }
    set worst 0.0
    foreach pin [sta::all_registers -clock_pins] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    puts $summary "clock_pin_slew_max_ns [format %.3f $worst]"
  }

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set clock_buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill* [$master getName]]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
      incr clock_buffers
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts $summary "cells $cells"
  puts $summary "clock_buffers $clock_buffers"
  puts $summary "cell_area_um2 [format %.0f $cell_area]"
  puts $summary "utilization [format %.3f [expr {($cell_area + $macro_area) / $core_area}]]"
  close $summary
  puts [exec cat $reports/${stage}_summary.txt]
  unset_case_analysis [get_ports scan_en]
}
