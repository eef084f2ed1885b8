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
