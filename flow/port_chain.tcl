# A late port register with no clock net near it close enough to the mean takes an earlier clock net within
# three times PORT_LEAF_DISTANCE through a string of buffers beside it, one for each PORT_CHAIN_STAGE ns of
# lead. The core reset synchronizer sat at the west edge, 1.686 ns after the mean at the end of a branch of its
# own, with the tree's nets around it 0.58 ns or more early (release-2).
proc port_clock_chain {tap lead inst} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(PORT_CHAIN_BUFFER)]
  set count [expr {max(1, int(round(($lead - 0.05) / $::env(PORT_CHAIN_STAGE))))}]
  lassign [$inst getLocation] x y
  set net $tap
  for {set index 0} {$index < $count} {incr index} {
    set name port_clock_[$inst getId]_$index
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
  }
  return [list $net $count]
}

proc chain_late_port_registers {clock corner limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {3 * $::env(PORT_LEAF_DISTANCE) * $dbu}]
  lassign [port_skew $clock $corner $limit] mean worst over
  foreach item $over {
    lassign $item pin offset
    if {$offset < 0} {
      puts "port register [get_full_name $pin] [format %+.3f $offset] ns from the mean: early, left as it is"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set domain [clock_domain [$iterm getNet]]
    lassign [$inst getLocation] x y

    # the nearest clock net of the same gate or port, early by more than the limit
    set tap ""
    set nearest 1e30
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > $::env(CTS_CLUSTER_SIZE)} {
        continue
      }
      foreach load [$net getITerms] {
        if {[$load getIoType] ne "INPUT"} {
          continue
        }
        lassign [[$load getInst] getLocation] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance >= $nearest || $distance > $reach} {
          continue
        }
        set latency [clock_latency_at [sta_pin $load] $clock $corner]
        if {$latency eq ""} {
          continue
        }
        set lead [expr {$mean - $latency}]
        if {$lead > $limit && $lead <= 12 * $::env(PORT_CHAIN_STAGE) && [clock_domain $net] eq $domain} {
          set tap [list $net $lead]
          set nearest $distance
        }
      }
    }
    if {$tap eq ""} {
      puts "port register [get_full_name $pin] [format %+.3f $offset] ns from the mean: no early clock net within reach"
      continue
    }
    lassign $tap net lead
    lassign [port_clock_chain $net $lead $inst] chained count
    $iterm disconnect
    $iterm connect $chained
    puts "port register [get_full_name $pin] [format %+.3f $offset] ns from the mean: clocked from [$net getName]\
      ([format %.3f $lead] ns early, [format %.0f [expr {$nearest / $dbu}]] um away) through $count buffers"
  }
  global_connect
}
