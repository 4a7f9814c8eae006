set design sicuani_demod
set partition_master demod_branch
set partition_clock clk_core

# floorplan
# the outline follows from the partition: four partitions and three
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
set clock_window 60.0
set port_edges {
  clk_core south
  {adc*} north
  {fec* clk_fec rst_fec_n} east
  {apb_* clk_apb rst_apb_n rst_core_n scan_*} south
}

# scan
set scan_enable scan_en
# the partition's own stitch puts at most 792 flops on each of its chains
set partition_chain_flops 792
set scan_in_ports {scan_in[16] scan_in[17] scan_in[18] scan_in[19]}
set scan_out_ports {scan_out[16] scan_out[17] scan_out[18] scan_out[19]}

# power grid
set supply_pin_layer TopMetal1
set rail_width 0.44
set top_strap_width 2.2
set top_strap_pitch 75.6
set sram_strap_width 2.0
set sram_strap_pitch 20.16

# clock structure
# clock cells in the clear row stand a given number of rows below the
# partition edge: gates and pin taps in the top row, then the arms, the
# trunk and the feeds of the other gates.
set clock_port clk_core
set trunk_buffer sg13g2_buf_16
set tap_buffer sg13g2_buf_8
set feed_buffer sg13g2_buf_8
set pad_buffer sg13g2_buf_2
set pad_least_gap 0.07
set leaf_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set leaf_cluster_size 8
set gate_buffer sg13g2_buf_4
set gate_buffer_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set gate_slew_limit 0.15
set latch_buffer sg13g2_buf_2
set split_buffer sg13g2_buf_8
set leaf_skew 0.1
# band of every region's unpadded mean arrival at the slow corner, derived
# in the plan from the trunk, the cluster size and the strip
set region_band {1.3 3.3}
set trunk_layers Metal5-TopMetal1
set gate_level 0
set arm_level 2
set trunk_level 4
set feed_level 6

# timing repair
# hold into the SRAMs needs 0.1 ns in hand at the fast corner, so every
# repair keeps that margin.
set timing_corners {slow fast}
set hold_margin 0.1
# flat timing, whose partition flops the views place up to 0.1 ns apart,
# came 0.085 ns below the layout's own setup slack (r39), so the repairs
# keep 0.15 ns in hand.
set setup_margin 0.15
set shift_constraints constraints/sicuani_demod.shift.sdc
set shift_hold_margin 0.05

# partition budgets that the top's own timing cannot see
# The partitions' budgets count from their mean register arrival, inside
# the views' checks, so the layout alone holds five port groups further in
# than the views ask (plan, section Alignment intervals). At a partition's
# input the outside time came to the period less 0.94 ns less the top's
# setup slack, and partition 3 lies 2 mm from the ports and the shadow
# registers: 1.7 ns of slack keeps its scan inputs 0.15 ns inside the test
# inputs' 5.2 ns, and 2.4 ns its configuration inside 4.5 ns. The ADC pins
# took 0.108 ns of shift hold slack for -0.036 ns outside against -0.03:
# the shift repair holds them 0.1 ns beyond the views' hold. In shift the
# reset pins' outside time came to the scan period less 2.62 ns less the
# top's slack, so 18.3 ns keeps partition 3's reset 0.15 ns inside 19.25.
# From a partition's symbol outputs the outside time came to the delay from
# the pin to the capturing register plus 0.69 ns, and that register's clock
# stands 2.76 ns after the pin's edge, so a bound of the period less 4.6 ns
# from the pins keeps partition 3's sym_index 0.15 ns inside 6.05 ns.
set scan_input_slack 1.7
set config_input_slack 2.4
set symbol_output_slack 4.6
set reset_shift_slack 18.3
set adc_shift_hold 0.1
# A partition scan input fed from its port through the input buffer and a
# hold pad kept the views' hold with the repair's 0.1 ns margin (+0.103 ns
# at the fast corner), and that left u_branch0/scan_in[0] -0.054 ns outside
# at the fast corner and -0.066 ns at the slow one, under the test inputs'
# minimum of -0.04 ns (r49, r50). Holding the scan inputs a further 0.05 ns
# beyond the views' hold in the functional repair keeps that pin about
# 0.035 ns inside the budget at the fast corner and more at the slow one.
set scan_input_hold 0.05

# placement and routing
# TopMetal1 keeps its whole capacity, because over the SRAMs it is the only
# way across, and a cut of 15 % rounded its two tracks a gcell there down
# to one.
# A density of 0.60 left 9 tracks of overflow in the clear row once the
# inferred clock gates were added, and 0.55 routed. With the buffers behind
# the gates one horizontal track was still short under partition 2's gate.
# Metal3 at 0.45 left that gcell's capacity as it was, and Metal5 at 0.10
# as well gave the track back.
set signal_layers Metal2-TopMetal1
set place_density 0.55
set route_adjustments {Metal2 0.65 Metal3 0.45 Metal4 0.15 Metal5 0.10 TopMetal1 0.0}
set route_iterations 100
set antenna_diode sg13g2_antennanp

# detailed routing starts only from a global route without overflow whose
# setup slack misses by less than route_slack_floor.
set route_slack_floor -0.1

# fill
# plain fill cells only, because the decap cells break rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
