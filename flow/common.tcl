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

# A net within ROUTE_ANTENNA_MARGIN percent of an antenna ratio on its detailed routes gets a diode as well,
# and the router routes it again. check_antennas reads the routes from the database, and the merged GDS
# reads a net's ratio a little higher (a Metal5 cumulative ratio of 199.25 in the database was 200 or more
# in the GDS, by make check-antenna-gds).
proc count_diodes {} {
  set diodes 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      incr diodes
    }
  }
  return $diodes
}
proc repair_antennas_to_margin {route_args} {
  set margin $::env(ROUTE_ANTENNA_MARGIN)
  if {$margin <= 0} {
    return
  }
  set before [count_diodes]
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin $margin
  set added [expr {[count_diodes] - $before}]
  puts "diodes added on nets within $margin% of an antenna ratio: $added"
  if {$added} {
    detailed_route {*}$route_args
  }
}
