# clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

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
# the timing view is written without a driving cell, which would otherwise be counted into every arc.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# port budgets
# every lane port is registered at the boundary. The block's pair stations, staging FIFOs and wires take
# 60% of the period, the same in all four placements, and the lane keeps 40% on each side.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set lane_inputs [get_ports {rst_n smp_valid smp_data[*] cfg_* kw_* drn_grant drn_credit}]
set lane_outputs [get_ports {smp_ready drn_req drn_valid drn_beat[*] drn_data[*] tile_done clearing}]
set_input_delay {*}$outside -max [expr {0.6 * $period}] $lane_inputs
set_input_delay {*}$outside -min 0.0 $lane_inputs
set_output_delay {*}$outside -max [expr {0.6 * $period}] $lane_outputs
set_output_delay {*}$outside -min 0.0 $lane_outputs

# scan ports
# the top's scan ports take half the period outside the block, so a lane's scan ports keep 40% like the
# others and leave the top a tenth for its wires between the lanes and the west edge (up to 4 mm).
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max [expr {0.6 * $period}] $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max [expr {0.6 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
