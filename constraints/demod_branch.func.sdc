# speed grade
# The clk_core period and the partition's port budgets come from the speed
# grade: a sign-off configuration gives them as its mode's variables, and
# the build as its environment. Nothing here has a default, so a session
# without a grade stops at once.
foreach name {CORE_PERIOD_NS BRANCH_INPUT_MAX_NS BRANCH_OUTPUT_MAX_NS} {
    if {![info exists ::env($name)]} {
        error "constraints: no speed grade, $name is not set"
    }
}
set core_period $::env(CORE_PERIOD_NS)

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# the top's trunk and regional gate reach the clock pin about 1.8 ns after the corner pin.
# Until the top's tree is measured this estimate stands for them, so that latencies here read from the corner pin.
# A timing view leaves it out, because the top puts its own trunk in front of the view.
if {![info exists ::timing_view]} {
    set_clock_latency -source 1.8 [get_clocks clk_core]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode
# shift held off
# the layout sets scan_en_free to leave scan_en open, so that shift paths also get hold repair at clk_core
if {![info exists ::scan_en_free]} {
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.01 [all_outputs]

# A timing view takes the clock pin without a driver, which would otherwise add its delay to every arc.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk_core]
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# ADC
set adc [get_ports {adc_i[*] adc_q[*]}]
set_input_delay {*}$core -max 3.75 $adc
set_input_delay {*}$core -min 3.75 $adc

# configuration, reset and test controls from the top
# The grade's input budget is spent outside (3.5 ns at 115 MHz, 40% of the
# period); the rest of the period is left for the reset tree inside.
set from_top [get_ports {rst_core_n cfg_* scan_mode scan_en scan_in[*]}]
set_input_delay {*}$core -max $::env(BRANCH_INPUT_MAX_NS) $from_top
set_input_delay {*}$core -min 0.0 $from_top

# symbols and status to the top's buffer stacks
# The grade's output budget is spent outside (5.2 ns at 115 MHz, 60% of the
# period), because these nets cross a channel to reach the buffer stacks.
set to_top [get_ports {sym_* snr_* sts_* scan_out[*]}]
set_output_delay {*}$core -max $::env(BRANCH_OUTPUT_MAX_NS) $to_top
set_output_delay {*}$core -min 0.0 $to_top
