# scan_clk
create_clock -name scan_clk -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# shift mode
# test mode turns both test clock muxes to clk_core, so that scan_clk reaches the FIFO read sides and the APB registers.
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.02 [all_outputs]

# A timing view takes the clock pin without a driver, which would otherwise add its delay to every arc.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk_core]
}

source /opt/signoff/sdc.tcl
set shift [at_mean_arrival scan_clk]

# scan chains, resets and other inputs
# each side of a port takes 40% of the shift period, which leaves the tester ample margin.
# The reset synchronizers pass the reset pins straight through in test mode, so the tester drives them in step with scan_clk.
# scan_en is timed like any other input rather than held, so that its change between shift and capture reaches every
# flop's scan enable and every regional gate's test enable within the period.
set inputs [get_ports {rst_core_n rst_fec_n rst_apb_n adc* fec*_ready apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] scan_en scan_in[*]}]
set_input_delay {*}$shift -max 16.0 $inputs
set_input_delay {*}$shift -min 0.0 $inputs

# outputs
set outputs [all_outputs]
set_output_delay {*}$shift -max 16.0 $outputs
set_output_delay {*}$shift -min 0.0 $outputs
