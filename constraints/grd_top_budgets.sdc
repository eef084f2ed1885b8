# lane pin budgets, read by the flow alone
# The lanes are timed at the top through their views, against the whole period, so a path that starts or
# ends inside a lane meets timing even where the top takes more than its 60% of the period. The top holds
# its share here instead: every functional lane output arrives at its budget (the lane's mean register
# clock, then 40% of the period less the uncertainty that the lane's own sign-off already paid), and every
# functional lane input must arrive within 60% of the period of that mean. The lane's own arcs stay in
# force beside these, so the later of the two arrivals counts. Sign-off and the flat check time the real
# arcs, and compare each lane's boundary against the lane alone.
#
# Only the setup side is held. OpenSTA's port delays are not per corner, and the flow loads the slow and
# fast corners together, so a hold budget from the fast corner's mean would read a nanosecond short at the
# slow corner. Hold at the lane pins is repaired on the lanes' own arcs.
#
# The scan pins are left out: each lane's scan input is fed by a lockup latch that launches on the falling
# edge by design, and the chain ends take the top's scan port budget. scan_en is held in every mode.
foreach corner {slow fast} {
  set file [open $::env(LANE_CLOCK_MEAN_$corner)]
  set lane_clock_mean($corner) [string trim [read $file]]
  close $file
}
set lane_uncertainty 0.26

foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  set reference [get_pins $lane/clk]
  set outputs {}
  set inputs {}
  foreach pin [get_pins $lane/*] {
    if {[regexp {/(clk|scan_en|scan_in.*|scan_out.*)$} [get_full_name $pin]]} continue
    if {[get_property $pin direction] eq "output"} { lappend outputs $pin } else { lappend inputs $pin }
  }
  set_input_delay -clock clk -reference_pin $reference \
    -max [expr {$lane_clock_mean(slow) + 0.4 * $clk_period - $lane_uncertainty}] $outputs
  set_output_delay -clock clk -reference_pin $reference \
    -max [expr {0.4 * $clk_period - $lane_clock_mean(slow) - $lane_uncertainty}] $inputs
}

# data slew
# the kit allows 2.5 ns, which repair with its margin left at 1.5 ns on a long select line (1.38 ns in
# release 3.0); the top's data nets are repaired to this limit instead
set_max_transition 1.2 [current_design]
