set level $::env(LEVEL)
set build $::env(OUT_DIR)
set corners $::env(CORNERS)

# timing views, one scene a corner
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}

# a pattern in the SDC that matches nothing is an error in every stage, not a warning.
rename sta::sta_warn sta::sta_warn_lenient
proc sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    utl::error STA $id "strict SDC: $message"
  }
  sta::sta_warn_lenient $id $message
}

# the flow reads the func constraints with scan_en free; the checks read each mode as sign-off does.
proc read_level_sdc {mode} {
  if {$mode eq "flow"} {
    set ::scan_en_free 1
    set mode func
  }
  read_sdc $::env(SDC_$mode)
}

# Timing repair as sign-off's modes see it. scan_en is held in every mode (0 in func, 1 in scan_shift), so
# setup is repaired with it at 0, and hold once with it at 0 (the functional paths) and once at 1 (the shift
# paths). Left free, it made the 8.70 ns period bind on scan_en itself, a path that no mode times: setup repair
# then worked on every scan enable pin (4,387 endpoints at -7.4 ns at the top) and hold repair on scan_en's
# own tree.
proc repair_setup_as_signoff {} {
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
  unset_case_analysis [get_ports scan_en]
}

proc repair_hold_as_signoff {} {
  foreach value {0 1} {
    set_case_analysis $value [get_ports scan_en]
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    unset_case_analysis [get_ports scan_en]
  }
}

# A gate within ROUTE_ANTENNA_MARGIN percent of an antenna ratio on its detailed routes gets a diode beside it,
# and the router routes its net again. check_antennas reads the routes from the database, and the merged GDS
# reads a net's ratio a little higher: one top net that check_antennas read at a Metal5 cumulative ratio of
# 199.25 against 200 was at 200 or more by make check-antenna-gds. repair_antennas -ratio_margin finds no
# violation on detailed routes, so the pins are read from check_antennas' own figures.
proc antenna_pins_near_limit {margin report} {
  check_antennas -verbose -report_file $report
  set near [dict create]
  set pin ""
  set value ""
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^Pin:\s+(\S+)} $line -> pin]} {
      set value ""
    } elseif {[regexp {^[A-Za-z ]+ratio:\s+([-0-9.e+]+)} $line -> number] && ![string match Required* $line]} {
      set value $number
    } elseif {[regexp {^Required ratio:\s+([-0-9.e+]+)} $line -> required]} {
      if {$value eq "" || $pin eq ""} {
        utl::error FLW 21 "unparsed line of $report: $line"
      }
      if {$required > 0 && $value >= (1.0 - $margin / 100.0) * $required} {
        dict set near $pin $net
      }
      set value ""
    }
  }
  close $handle
  return $near
}
proc repair_antennas_to_margin {route_args prefix} {
  set margin $::env(ROUTE_ANTENNA_MARGIN)
  if {$margin <= 0} {
    return
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  for {set round 1} {$round <= 2} {incr round} {
    set near [antenna_pins_near_limit $margin $::build/reports/${prefix}_antenna_margin_$round.txt]
    puts "antenna margin, round $round: gate pins within $margin% of an antenna ratio: [dict size $near]"
    if {![dict size $near]} {
      break
    }
    global_route -start_incremental
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set nets {}
    set index 0
    dict for {pin name} $near {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 22 "the antenna report names pin $pin, which the block does not hold on a net"
      }
      while {[$block findInst ${prefix}_margin_diode_$index] ne "NULL"} {
        incr index
      }
      set cell [odb::dbInst_create $block $master ${prefix}_margin_diode_$index]
      [$cell findITerm A] connect [$iterm getNet]
      set box [$iterm getBBox]
      $cell setLocation [$box xMin] [$box yMin]
      $cell setPlacementStatus PLACED
      lappend nets [[$iterm getNet] getName]
      puts "antenna margin: diode ${prefix}_margin_diode_$index beside $pin"
    }
    global_connect
    detailed_placement -max_displacement {3000 800}
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    # by name: a handle's text holds the object's address, which differs from run to run
    foreach name [lsort -unique $nets] {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    detailed_route {*}$route_args
  }
  # a net routed again can break a ratio at another of its gates on its new route, which the route stage's
  # own rounds mend
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1
    detailed_route {*}$route_args
  }
}
