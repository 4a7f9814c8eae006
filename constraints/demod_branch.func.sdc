# clk_core
create_clock -name clk_core -period 8.695 [get_ports clk_core]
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
# 40% of the period is spent outside, which leaves 5.2 ns for the reset tree inside.
set from_top [get_ports {rst_core_n cfg_* scan_mode scan_en scan_in[*]}]
set_input_delay {*}$core -max 3.5 $from_top
set_input_delay {*}$core -min 0.0 $from_top

# symbols and status to the top's buffer stacks
# 60% of the period is spent outside, because these nets cross a channel to reach the buffer stacks.
set to_top [get_ports {sym_* snr_* sts_* scan_out[*]}]
set_output_delay {*}$core -max 5.2 $to_top
set_output_delay {*}$core -min 0.0 $to_top
