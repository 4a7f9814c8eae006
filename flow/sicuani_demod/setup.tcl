set design sicuani_demod
set partition_master demod_branch
set partition_clock clk_core

# floorplan
# The outline follows from the partition: four partitions and three
# channels across, plus the west and east margins, and the partition over
# the strip in height. Channels are 62 sites, the widest that the site grid
# allows under 30 um. Above the partitions lie three rows for the ADC port
# buffers, one of which is cut with the partitions, and the core margin.
# The strip holds the tallest stack, the FIFO pair with its channel at
# 539.5 um, under the 40 um clear row.
set channel_width 29.76
set edge_margin 24.96
set north_margin 18.9
set strip_height 600.0
set clear_row 40.0
set stack_channel 100.0
set macro_halo 20.0
set core_margin 10.08
set pin_corner_keepout 30
set port_edges {
  clk_core south
  {adc*} north
  {fec* clk_fec rst_fec_n} east
  {apb_* clk_apb rst_apb_n rst_core_n scan_*} south
}

# scan
set scan_enable scan_en
set scan_in_ports {scan_in[16] scan_in[17] scan_in[18] scan_in[19]}
set scan_out_ports {scan_out[16] scan_out[17] scan_out[18] scan_out[19]}

# power grid
set supply_pin_layer TopMetal1
set rail_width 0.44
set top_strap_width 2.2
set top_strap_pitch 75.6
set sram_strap_width 2.0
set sram_strap_pitch 20.16

# placement and routing
set signal_layers Metal2-TopMetal1
set place_density 0.60
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
