# speed grade
# The clk_core period and the partition's port budgets come from the speed
# grade: a sign-off configuration gives them as its mode's variables, and
# the build as its environment. Each budget is a pair MIN:MAX in ns, counted
# from the mean clock arrival at the partition's registers. Nothing here has
# a default, so a session without a grade stops at once.
foreach name {CORE_PERIOD_NS BRANCH_ADC_NS BRANCH_CONFIG_NS BRANCH_RESET_NS BRANCH_TEST_NS
              BRANCH_SYMBOL_NS BRANCH_STATUS_NS BRANCH_SCAN_OUT_NS} {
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
lassign [split $::env(BRANCH_ADC_NS) :] low high
set adc [get_ports {adc_i[*] adc_q[*]}]
set_input_delay {*}$core -max $high $adc
set_input_delay {*}$core -min $low $adc

# configuration from the top's shadow registers
lassign [split $::env(BRANCH_CONFIG_NS) :] low high
set config [get_ports cfg_*]
set_input_delay {*}$core -max $high $config
set_input_delay {*}$core -min $low $config

# reset from the top's synchronizer
# its budget leaves the rest of the period to the reset tree inside
lassign [split $::env(BRANCH_RESET_NS) :] low high
set_input_delay {*}$core -max $high [get_ports rst_core_n]
set_input_delay {*}$core -min $low [get_ports rst_core_n]

# test controls and scan chains from the top's ports
lassign [split $::env(BRANCH_TEST_NS) :] low high
set test [get_ports {scan_mode scan_en scan_in[*]}]
set_input_delay {*}$core -max $high $test
set_input_delay {*}$core -min $low $test

# symbols to the alignment buffers
lassign [split $::env(BRANCH_SYMBOL_NS) :] low high
set symbols [get_ports sym_*]
set_output_delay {*}$core -max $high $symbols
set_output_delay {*}$core -min $low $symbols

# status to the alignment control and the status registers
lassign [split $::env(BRANCH_STATUS_NS) :] low high
set status [get_ports {snr_* sts_*}]
set_output_delay {*}$core -max $high $status
set_output_delay {*}$core -min $low $status

# scan chains to the top's ports
lassign [split $::env(BRANCH_SCAN_OUT_NS) :] low high
set_output_delay {*}$core -max $high [get_ports scan_out[*]]
set_output_delay {*}$core -min $low [get_ports scan_out[*]]
