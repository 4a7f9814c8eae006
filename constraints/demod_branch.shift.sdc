# speed grade
# the shift budgets are pairs MIN:MAX in ns, from the mean clock arrival
foreach name {BRANCH_SHIFT_INPUT_NS BRANCH_SHIFT_OUTPUT_NS} {
    if {![info exists ::env($name)]} {
        error "constraints: no shift budget, $name is not set"
    }
}

# scan_clk
create_clock -name scan_clk -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# the shift clock passes the top's trunk and its open regional gate, estimated at 1.8 ns as in functional mode.
# A timing view leaves it out, because the top puts its own trunk in front of the view.
if {![info exists ::timing_view]} {
    set_clock_latency -source 1.8 [get_clocks scan_clk]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.01 [all_outputs]

# A timing view takes the clock pin without a driver, which would otherwise add its delay to every arc.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk_core]
}

source /opt/signoff/sdc.tcl
set shift [at_mean_arrival scan_clk]

# scan chains and other inputs
# scan_en is timed like any other input rather than held, so that its change
# between shift and capture reaches every flop's scan enable within the period
lassign [split $::env(BRANCH_SHIFT_INPUT_NS) :] low high
set inputs [get_ports {rst_core_n adc_* cfg_* scan_mode scan_en scan_in[*]}]
set_input_delay {*}$shift -max $high $inputs
set_input_delay {*}$shift -min $low $inputs

# outputs
lassign [split $::env(BRANCH_SHIFT_OUTPUT_NS) :] low high
set outputs [all_outputs]
set_output_delay {*}$shift -max $high $outputs
set_output_delay {*}$shift -min $low $outputs
