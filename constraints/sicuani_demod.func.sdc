# speed grade
# The clk_core period and the partition's port budgets come from the speed
# grade: a sign-off configuration gives them as its mode's variables, and
# the build as its environment. Nothing here has a default, so a session
# without a grade stops at once.
foreach name {CORE_PERIOD_NS TOP_TEST_INPUT_MAX_NS TOP_TEST_OUTPUT_MAX_NS} {
    if {![info exists ::env($name)]} {
        error "constraints: no speed grade, $name is not set"
    }
}
set core_period $::env(CORE_PERIOD_NS)

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_fec
create_clock -name clk_fec -period 10.0 [get_ports clk_fec]
set_clock_uncertainty -setup 0.25 [get_clocks clk_fec]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fec]

# clk_apb
create_clock -name clk_apb -period 20.0 [get_ports clk_apb]
set_clock_uncertainty -setup 0.25 [get_clocks clk_apb]
set_clock_uncertainty -hold 0.05 [get_clocks clk_apb]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode
# test mode is held off, so that the test clock muxes pass clk_fec and clk_apb to the FIFO read sides and the APB registers.
set_case_analysis 0 [get_ports scan_mode]

# shift held off
# the layout holds scan_en as the sign-off does, and repairs the shift paths in a stage of its own
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.02 [all_outputs]

# A timing view takes the clock pins without a driver, which would otherwise add its delay to every arc.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_core clk_fec clk_apb}]
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fec [at_mean_arrival clk_fec]
set apb [at_mean_arrival clk_apb]

# ADC, one group above each partition
set adc [get_ports {adc*_i[*] adc*_q[*]}]
set_input_delay {*}$core -max 3.75 $adc
set_input_delay {*}$core -min 3.75 $adc

# LDPC decoder
set fec_out [get_ports {fec*_data[*] fec*_valid}]
set_output_delay {*}$fec -max 5.0 $fec_out
set_output_delay {*}$fec -min 0.0 $fec_out
set fec_in [get_ports fec*_ready]
set_input_delay {*}$fec -max 4.5 $fec_in
set_input_delay {*}$fec -min 4.5 $fec_in

# APB
set apb_in [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$apb -max 9.0 $apb_in
set_input_delay {*}$apb -min 9.0 $apb_in
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 9.0 $apb_out
set_output_delay {*}$apb -min 0.0 $apb_out

# test ports
# they carry no function in this mode; the grade gives their budgets, which the plan derives from the
# paths through the partitions (3.5 ns in and 5.2 ns out at 115 MHz, the partition's split of the period).
set test_in [get_ports {scan_mode scan_en scan_in[*]}]
set_input_delay {*}$core -max $::env(TOP_TEST_INPUT_MAX_NS) $test_in
set_input_delay {*}$core -min 0.0 $test_in
set_output_delay {*}$core -max $::env(TOP_TEST_OUTPUT_MAX_NS) [get_ports scan_out[*]]
set_output_delay {*}$core -min 0.0 [get_ports scan_out[*]]

# asynchronous resets
# each reset pin clears its domain at once and is released through that domain's reset synchronizer.
# Its delay is bounded to a clk_core period and its hold is not checked, since no clock launches it.
set resets [get_ports {rst_core_n rst_fec_n rst_apb_n}]
if {[info exists ::synthesis]} {
    # synthesis gates no register enable behind a reset that reaches it only through an exception,
    # so there each reset pin is an input of its own domain, which bounds it about as the exception does.
    set_input_delay {*}$core -max 0.0 [get_ports rst_core_n]
    set_input_delay {*}$fec -max 0.0 [get_ports rst_fec_n]
    set_input_delay {*}$apb -max 0.0 [get_ports rst_apb_n]
} else {
    set_max_delay $core_period -ignore_clock_latency -from $resets
    set_false_path -hold -from $resets
}

# clock domain crossings
# every crossing ends in a synchronizer, or in data that a synchronized handshake holds still, so hold is not checked.
# Setup is bounded to the shorter period of the pair, which keeps the bits of a Gray pointer within one period of each other.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fec]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fec]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fec] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fec] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
