# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.26 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# lane pin budgets, an implementation constraint of the flow (see grd_top_budgets.sdc). They are set once a
# session, ahead of the first timing update: OpenSTA crashed when an output delay on a lane pin was set
# after the timing graph had been built, as a stage that reads the constraints again does. They follow the
# tree through their reference pins.
if {[info exists ::scan_en_free] && ![info exists ::timing_view] && ![info exists ::lane_budgets]} {
  source [file join [file dirname [info script]] grd_top_budgets.sdc]
  set ::lane_budgets 1
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan_en is held in each mode: 0 in func, 1 in scan_shift, where it also opens every clock gate.
# placement and repair leave it free, so that its tree is buffered and the shift paths are timed.
if {![info exists ::scan_en_free]} {
  set_case_analysis $scan_enable [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports -filter "direction == output" apb_*]

# clk and pclk crossings
# the configuration handshake crosses through two-stage synchronizers, and its address and data are held
# stable until the acknowledge returns. The bound of one clk period keeps the held data ahead of its request
# at the far side. Hold is not checked, because the two clocks have no phase relation.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# asynchronous resets
# rst_n and presetn are asynchronous at the pins and enter their domains through two-stage synchronizers.
# the bound keeps the assertion within one clk period of the pin, and hold has no meaning there.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]
set streams_in [get_ports {smp_data[*] smp_valid grd_ready}]
set streams_out [get_ports {smp_ready grd_data[*] grd_tile[*] grd_valid}]
set apb_in [get_ports -filter "direction == input" apb_*]
set apb_out [get_ports -filter "direction == output" apb_*]
set clk_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
if {$scan_enable} {
  set stream_delay [expr {0.5 * $clk_period}]
  set apb_delay [expr {0.5 * $pclk_period}]
} else {
  set stream_delay 3.5
  set apb_delay 10.0
}
set_input_delay {*}$outside -max $stream_delay $streams_in
set_input_delay {*}$outside -min 0.0 $streams_in
set_output_delay {*}$outside -max $stream_delay $streams_out
set_output_delay {*}$outside -min 0.0 $streams_out
set_input_delay {*}$apb_outside -max $apb_delay $apb_in
set_input_delay {*}$apb_outside -min 0.0 $apb_in
set_output_delay {*}$apb_outside -max $apb_delay $apb_out
set_output_delay {*}$apb_outside -min 0.0 $apb_out

# scan ports, half of each chain's clock period
# chains 0 to 3 shift on clk and chain 4 on pclk. scan_en reaches both domains, so it is timed against both.
set_input_delay {*}$outside -max [expr {0.5 * $clk_period}] $clk_scan_in
set_input_delay {*}$outside -min 0.0 $clk_scan_in
set_input_delay {*}$apb_outside -max [expr {0.5 * $pclk_period}] -add_delay [get_ports scan_en]
set_input_delay {*}$apb_outside -min 0.0 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_outside -max [expr {0.5 * $pclk_period}] [get_ports {scan_in[4]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[4]}]
set_output_delay {*}$outside -max [expr {0.5 * $clk_period}] $clk_scan_out
set_output_delay {*}$outside -min 0.0 $clk_scan_out
set_output_delay {*}$apb_outside -max [expr {0.5 * $pclk_period}] [get_ports {scan_out[4]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[4]}]
