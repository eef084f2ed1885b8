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
