# mode
# Sign-off names the mode in SIGNOFF_MODE and holds the scan controls; the flow names none, runs func and leaves the
# controls free, so that repair sees the shift paths too.
set twill_mode func
set twill_signoff 0
if {[info exists ::env(SIGNOFF_MODE)]} {
    set twill_mode $::env(SIGNOFF_MODE)
    set twill_signoff 1
}
if {[info exists ::SIGNOFF_MODE]} {
    set twill_mode $::SIGNOFF_MODE
    set twill_signoff 1
}

# clocks
set clk_period 7.27
if {$twill_mode eq "shift"} {
    set clk_period 40.0
}
set ring_period 40.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan controls
if {$twill_signoff} {
    # func runs with scan off and the reset synchronizers and clock gates in use; shift holds both controls high
    set_case_analysis [expr {$twill_mode eq "shift"}] [get_ports {scan_en test_mode}]
}

# drivers and loads
# The hand-off timing views are written without driving cells, because write_timing_model would count the
# driver into every arc of the block.
if {![info exists ::env(TWILL_VIEWS)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# symbol input and output bus
set symbol_ports [get_ports {sym_valid sym_i[*] sym_q[*]}]
set_input_delay {*}$clk_outside -max 3.3 $symbol_ports
set_input_delay {*}$clk_outside -min 0.0 $symbol_ports
set output_ports [get_ports {out_valid out_dec_i[*] out_dec_q[*] out_soft_i[*] out_soft_q[*]}]
set_output_delay {*}$clk_outside -max 2.9 $output_ports
set_output_delay {*}$clk_outside -min 0.0 $output_ports

# register ring
set ring_budget [expr {0.4 * $ring_period}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# scan chains: 0 to 6 on clk, 7 on ring_clk
set scan_budget [expr {0.4 * $clk_period}]
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$clk_outside -max $scan_budget $scan_inputs
set_input_delay {*}$clk_outside -min 0.0 $scan_inputs
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$clk_outside -max $scan_budget $scan_outputs
set_output_delay {*}$clk_outside -min 0.0 $scan_outputs
set_input_delay {*}$ring_outside -max $ring_budget [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max $ring_budget [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[7]}]

if {!$twill_signoff} {
    set scan_controls [get_ports {scan_en test_mode}]
    set_input_delay {*}$clk_outside 0.0 $scan_controls
    # The free scan controls switch only between shift cycles of 40 ns, so the flow gives them five clk cycles to
    # spread from the pins across the die; sign-off holds them constant and never sees this exception.
    set_multicycle_path -setup 5 -from $scan_controls
    # their hold would only waste buffers, for the same reason
    set_false_path -hold -from $scan_controls
}

# asynchronous resets
set reset_bound 7.27
set reset_pins [all_registers -async_pins]
# rst_n is asserted asynchronously: bound the pin to the synchronizer (and, with test_mode, to every register it
# clears directly), and leave out hold, which no clock edge defines. The exceptions end at register reset pins, so
# that the antenna diodes which routing hangs on the reset nets stay outside them.
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports rst_n] -to $reset_pins
set_false_path -hold -from [get_ports rst_n] -to $reset_pins
# ring_rst_n likewise on the ring side
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports ring_rst_n] -to $reset_pins
set_false_path -hold -from [get_ports ring_rst_n] -to $reset_pins

# clock crossings
set crossing_bound 7.27
# configuration and status bundles and their request and acknowledge cross through two-flop synchronizers: the
# bound keeps each bundle settled before its synchronized request arrives
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks ring_clk]
# the two clocks have no phase relation, so a hold check between them means nothing
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
