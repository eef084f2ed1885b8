set level $::env(LEVEL)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(LANE_NETLIST)
if {$level eq "grd_top"} {
  read_verilog $::env(TOP_NETLIST)
}
link_design $level

set lanes {}
if {$level eq "grd_top"} {
  set lanes [lsort [lmap cell [get_cells -filter "ref_name == grd_lane" *] { get_full_name $cell }]]
  if {$lanes ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
    error "the top holds lanes {$lanes}, not u_lane0 to u_lane3"
  }
  foreach lane $lanes {
    if {![get_property [get_cells $lane] is_hierarchical]} {
      error "$lane is linked to a library cell, not to the lane's netlist"
    }
  }
}

proc read_parasitics {} {
  if {$::level eq "grd_top"} {
    read_spef $::env(TOP_SPEF)
    foreach lane $::lanes {
      read_spef -path $lane $::env(LANE_SPEF)
    }
  } else {
    read_spef $::env(LANE_SPEF)
  }
}

# the SDC's port budgets count from the mean clock arrival of the built tree, which in the flat design takes
# in the lanes' registers too. Its loads are set after the parasitics, which are therefore read once more.
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_parasitics

proc ns {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# worst slack of the paths that the options select, or "none"
proc worst {side args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [$end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [ns $worst]
}

# worst slack of the paths that stay inside one scope, from its registers to its registers
proc worst_inside {side scope registers} {
  set ends [find_timing_paths -path_delay $side -from $registers -to $registers -group_path_count 100000 \
    -endpoint_path_count 2 -sort_by_slack]
  foreach end $ends {
    set inside 1
    set start [get_full_name [get_property $end startpoint]]
    foreach pin [[$end path] pins] {
      set name [get_full_name $pin]
      if {$scope ne "" && ![string match "$scope/*" $name]} {
        set inside 0
        break
      }
      if {$name eq $start} {
        break
      }
    }
    if {$inside} {
      return [ns [$end slack]]
    }
  }
  return none
}

# a lane's boundary pins or ports by class: scan_in and scan_out apart, clk and scan_en left out
proc port_classes {objects} {
  set classes [dict create functional_in {} functional_out {} scan_in {} scan_out {}]
  foreach object $objects {
    regsub {^.*/} [get_full_name $object] {} name
    if {$name in {clk scan_en}} {
      continue
    }
    if {[regexp {^scan_(in|out)\[} $name]} {
      set class [regsub {\[.*} $name {}]
    } elseif {[get_property $object direction] eq "input"} {
      set class functional_in
    } else {
      set class functional_out
    }
    dict lappend classes $class $object
  }
  return $classes
}

# "ports NAME CLASS INPUTS OUTPUTS" with the counts, then setup and hold slack of the inputs and outputs
proc port_lines {name classes from to} {
  foreach class {functional scan} {
    set inputs [dict get $classes ${class}_in]
    set outputs [dict get $classes ${class}_out]
    set figures [list [llength $inputs] [llength $outputs]]
    foreach side {max min} {
      foreach {option pins} [list $from $inputs $to $outputs] {
        if {[llength $pins]} {
          lappend figures [worst $side $option $pins]
        } else {
          lappend figures none
        }
      }
    }
    puts $::report "ports $name $class $figures"
  }
}

proc registers_of {scope} {
  set found {}
  foreach cell [all_registers -cells] {
    if {$scope eq "" || [string match "$scope/*" [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

# clock arrival at a pin, midway between early and late
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  return [expr {($early + $late) / 2.0}]
}

proc clock_pin {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return ""
  }
  return [lindex [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock"] 0]
}

proc stats {values} {
  if {![llength $values]} {
    return "none none none"
  }
  set total [tcl::mathop::+ {*}$values]
  return [format "%.3f %.3f %.3f" [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]]
}

set report [open $::env(REPORT) w]
puts $report "session $level $::env(MODE) $::env(CORNER)"
puts $report "summary [ns [sta::worst_slack_cmd max]] [ns [sta::total_negative_slack_cmd max]]\
  [ns [sta::worst_slack_cmd min]] [ns [sta::total_negative_slack_cmd min]]"

# the lane's own session: its ports against the budgets of its SDC, and its inside
if {$level eq "grd_lane"} {
  set inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
  set registers [registers_of ""]
  set figures {}
  foreach side {max min} {
    lappend figures [worst $side -from $inputs] [worst $side -to [all_outputs]] [worst_inside $side "" $registers]
  }
  puts $report "lane grd_lane $figures"
  port_lines grd_lane [port_classes [concat [all_inputs] [all_outputs]]] -from -to
}

# each lane in the flat design: paths across its boundary, its inside, and the clock on both sides
foreach lane $lanes {
  set inputs [get_pins -filter "direction == input" $lane/*]
  set inputs [lsearch -all -inline -not -exact $inputs [get_pins $lane/clk]]
  set outputs [get_pins -filter "direction == output" $lane/*]
  set registers [registers_of $lane]
  set figures {}
  foreach side {max min} {
    lappend figures [worst $side -through $inputs] [worst $side -through $outputs] \
      [worst_inside $side $lane $registers]
  }
  puts $report "lane $lane $figures"
  port_lines $lane [port_classes [concat $inputs $outputs]] -through -through

  set root {}
  foreach pin [get_pins -of_objects [get_nets $lane/clk]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      lappend root [arrival $pin]
    }
  }
  # a pin's arrival query clears the path ends that find_timing_paths returned, so the pins are taken first
  set pairs {}
  foreach {through launch_inside} [list $inputs 0 $outputs 1] {
    foreach end [find_timing_paths -path_delay max -through $through -group_path_count 100000 -endpoint_path_count 1] {
      lappend pairs [clock_pin [get_property $end startpoint]] [clock_pin [$end pin]] $launch_inside
    }
  }
  set inside {}
  set outside {}
  set skews {}
  foreach {launch capture launch_inside} $pairs {
    if {$launch eq "" || $capture eq ""} {
      continue
    }
    lappend skews [expr {[arrival $capture] - [arrival $launch]}]
    if {$launch_inside} {
      dict set inside [get_full_name $launch] [arrival $launch]
      dict set outside [get_full_name $capture] [arrival $capture]
    } else {
      dict set inside [get_full_name $capture] [arrival $capture]
      dict set outside [get_full_name $launch] [arrival $launch]
    }
  }
  puts $report "clock $lane [stats $root] [stats [dict values $inside]] [stats [dict values $outside]]\
    [stats $skews] [dict size $inside] [dict size $outside]"
}
# worst slew on the top's data nets, lane loads included, clock network left out
if {$level eq "grd_top"} {
  set worst 0.0
  set worst_pin none
  set counted 0
  foreach net [get_nets *] {
    foreach pin [get_pins -of_objects $net] {
      set loads [list $pin]
      if {[get_property $pin is_hierarchical]} {
        set loads {}
        if {[get_property $pin direction] eq "input"} {
          set loads [get_pins -of_objects [get_nets [get_full_name $pin]]]
        }
      }
      foreach load $loads {
        if {[get_property $load is_hierarchical] || [sta::is_clock $load]} {
          continue
        }
        incr counted
        set slew [get_property $load slew_max]
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $load]
        }
      }
    }
  }
  puts $report "data_slew [format %.3f $worst] $worst_pin $counted"
}
puts $report "end"
close $report
