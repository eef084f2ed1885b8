# the SRAMs hold their inputs up to 0.9 ns past the clock at the slow corner. That delay goes right at each
# pin, sized first by the delay cell's slow and then its fast delay, so that hold repair puts none of it on
# logic that the pin shares with setup-critical paths. The pins keep a wider margin than the rest, because
# their setup slack allows it and extraction moves the SRAM clocks against the registers' by about 0.1 ns.
proc delay_sram_inputs {margin} {
  set cells 0
  foreach step {0.6 0.3} {
    foreach pin [get_pins -of_objects [get_cells * -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"] {
      set slack [get_property $pin slack_min]
      for {set i 0} {$i < ceil(($margin - $slack) / $step)} {incr i} {
        insert_buffer -buffer_cell $::env(SRAM_HOLD_CELL) -load_pins [list $pin] -buffer_name sram_hold \
          -net_name sram_hold_net
        incr cells
      }
    }
    estimate_parasitics {*}$::parasitics
  }
  puts "delay cells at SRAM inputs: $cells"
}
