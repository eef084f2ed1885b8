# Registers on port paths and the tree above them. Sign-off holds every register that a data port reaches to
# within 0.5 ns of the mean clock arrival of the clock's registers, each arrival taken midway between its early
# and late latency (the SDC helper's measure). The clock tree stage and the ECO both keep them there.

# registers that a data port reaches through logic, found on the netlist: inputs forward, outputs backward
proc port_registers {clock} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in {clk pclk scan_en} || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set queue [list $net]
    set seen [dict create [$net getName] 1]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || $forward != [$iterm isInputSignal]} {
          continue
        }
        if {[string match sg13g2_*df* [$master getName]] || [string match {sg13g2_dl[lh]*} [$master getName]]} {
          set pin [sta::get_port_pin_error pin [$inst getName]/CLK]
          if {[lsearch [get_full_name [get_property $pin clocks]] $clock] >= 0} {
            dict set found [$inst getName] $pin
          }
          continue
        }
        foreach other [$inst getITerms] {
          set next [$other getNet]
          if {$next eq "NULL" || [$other isInputSignal] == $forward || [$next getSigType] ne "SIGNAL"
              || [dict exists $seen [$next getName]]} {
            continue
          }
          dict set seen [$next getName] 1
          lappend queue $next
        }
      }
    }
  }
  return [dict values $found]
}

# the clock gate or port at the head of a clock net, behind the tree's buffers
proc clock_domain {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# clock latency of a pin at one corner, midway between its early and late arrival, in ns
proc clock_latency_at {pin clock corner} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found $clock $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $found $clock $corner]]
}

proc sta_pin {iterm} {
  return [sta::get_port_pin_error pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# {mean worst over registers}: the port registers' offsets from the mean at a corner, the worst by magnitude,
# and the registers further than the limit, each as {pin offset}
proc port_skew {clock corner limit} {
  lassign [::clock_arrival::measure $clock] name pins means
  set mean [sta::time_sta_ui [dict get $means $corner]]
  set worst 0.0
  set over {}
  foreach pin [port_registers $clock] {
    set latency [clock_latency_at $pin $clock $corner]
    if {$latency eq ""} {
      continue
    }
    set offset [expr {$latency - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
    if {abs($offset) > $limit} {
      lappend over [list $pin $offset]
    }
  }
  return [list $mean $worst $over]
}

# A port register further than the limit from the mean at the corner takes its clock from another clock net of
# its own clock gate or port: the one whose loads arrive nearest the mean among the nets with a free load and a
# pin within PORT_LEAF_DISTANCE um of the register, if that one is within the limit. Nets higher in the tree
# than a leaf serve too, so that a register at the end of a late branch takes the clock a buffer or two earlier.
# Failing that, the register moves beside the nearest net within a third of the limit, if that is within three
# times the distance. Moving registers further cost the top 0.8 ns of setup on their data wires (release-2,
# up to 3.5 mm at the tree stage). The tree stage runs this on estimated parasitics, the ECO on extracted ones,
# since routing moves port registers after the tree (release-1: 0.555 ns at sign-off against 0.40 at the tree).
proc rebalance_port_registers {clock corner limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$::env(PORT_LEAF_DISTANCE) * $dbu}]
  lassign [port_skew $clock $corner $limit] mean worst over
  puts "port registers at $corner: mean [format %.3f $mean] ns, worst [format %+.3f $worst] ns, [llength $over]\
    further than $limit ns"
  if {![llength $over]} {
    return {}
  }

  # clock nets with a free load: their clock gate or port, the mean arrival at their loads, the loads' places
  set taps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads $iterm
      }
    }
    if {![llength $loads] || [llength $loads] >= $::env(CTS_CLUSTER_SIZE)} {
      continue
    }
    set times {}
    foreach iterm $loads {
      set latency [clock_latency_at [sta_pin $iterm] $clock $corner]
      if {$latency ne ""} {
        lappend times $latency
      }
    }
    if {![llength $times]} {
      continue
    }
    set places [lmap iterm $loads { [$iterm getInst] getLocation }]
    lappend taps [list $net [clock_domain $net] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $places]
  }

  set moved {}
  set stuck [dict create]
  foreach item $over {
    lassign $item pin offset
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set leaf [$iterm getNet]
    set domain [clock_domain $leaf]
    lassign [$inst getLocation] x y
    set near ""
    set near_off 1e30
    set far ""
    set far_distance 1e30
    foreach tap $taps {
      lassign $tap net tap_domain time places
      if {$tap_domain ne $domain || [$net getName] eq [$leaf getName]
          || [llength [$net getITerms]] > $::env(CTS_CLUSTER_SIZE)} {
        continue
      }
      set off [expr {abs($time - $mean)}]
      set distance 1e30
      foreach place $places {
        lassign $place px py
        set d [expr {abs($px - $x) + abs($py - $y)}]
        if {$d < $distance} {
          set distance $d
          set beside $place
        }
      }
      if {$distance <= $reach && $off < $near_off} {
        set near $net
        set near_off $off
      }
      if {$off <= $limit / 3.0 && $distance <= 3 * $reach && $distance < $far_distance} {
        set far [list $net $beside $off]
        set far_distance $distance
      }
    }
    if {$near ne "" && $near_off <= $limit} {
      set target $near
      set note "[format %+.3f $near_off] ns net within reach"
    } elseif {$far ne ""} {
      lassign $far target beside off
      $inst setLocation {*}$beside
      set note "[format %+.3f $off] ns net, register moved [format %.0f [expr {$far_distance / $dbu}]] um"
    } else {
      puts "port register [get_full_name $pin] [format %+.3f $offset] ns from the mean: no better clock net under $domain"
      dict set stuck $domain 1
      continue
    }
    $iterm disconnect
    $iterm connect $target
    puts "port register [get_full_name $pin] [format %+.3f $offset] ns from the mean: clocked from\
      [$target getName] ($note)"
    lappend moved $inst
  }

  # A register that no net of its own clock gate serves sits on a gate whose whole branch is late or early.
  # The gate's clock pin then takes its clock from another net of the gate's own domain within reach: the one
  # that brings the gate's port registers nearest the mean with all of them within the limit. In antenna-5 the
  # top's u_smp_in.u_head_gate hung on a late leaf, and seven of its registers ended 0.67 ns from the mean.
  dict for {gate unused} $stuck {
    set gate_inst [$block findInst $gate]
    if {$gate_inst eq "NULL" || [set clock_pin [$gate_inst findITerm CLK]] eq "NULL"} {
      continue
    }
    set gate_net [$clock_pin getNet]
    set gate_domain [clock_domain $gate_net]
    set gate_time [clock_latency_at [sta_pin $clock_pin] $clock $corner]
    set offsets {}
    foreach pin [port_registers $clock] {
      if {[clock_domain [[sta::sta_to_db_pin $pin] getNet]] ne $gate} {
        continue
      }
      set latency [clock_latency_at $pin $clock $corner]
      if {$latency ne ""} {
        lappend offsets [expr {$latency - $mean}]
      }
    }
    if {$gate_time eq "" || ![llength $offsets]} {
      continue
    }
    set high [tcl::mathfunc::max {*}$offsets]
    set low [tcl::mathfunc::min {*}$offsets]
    lassign [$gate_inst getLocation] x y
    set best ""
    set best_worst [expr {max(abs($high), abs($low))}]
    foreach tap $taps {
      lassign $tap net tap_domain time places
      if {$tap_domain ne $gate_domain || [$net getName] eq [$gate_net getName]
          || [llength [$net getITerms]] > $::env(CTS_CLUSTER_SIZE)} {
        continue
      }
      set distance 1e30
      foreach place $places {
        lassign $place px py
        set distance [expr {min($distance, abs($px - $x) + abs($py - $y))}]
      }
      set shift [expr {$gate_time - $time}]
      set worst_then [expr {max(abs($high - $shift), abs($low - $shift))}]
      if {$distance <= $reach && $worst_then <= $limit && $worst_then < $best_worst} {
        set best [list $net $shift]
        set best_worst $worst_then
      }
    }
    if {$best eq ""} {
      puts "clock gate $gate: no net of $gate_domain within reach brings its [llength $offsets] port registers\
        ([format %+.3f $low] to [format %+.3f $high] ns) within the limit"
      continue
    }
    lassign $best target shift
    $clock_pin disconnect
    $clock_pin connect $target
    puts "clock gate $gate: clocked from [$target getName], [format %+.3f [expr {-$shift}]] ns, its\
      [llength $offsets] port registers from [format %+.3f $low] to [format %+.3f $high] ns before"
    lappend moved $gate_inst
  }
  return $moved
}
