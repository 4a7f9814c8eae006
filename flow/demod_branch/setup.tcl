set design demod_branch

# floorplan
# The core was sized at RTL freeze so that the cells after scan insertion,
# the clock tree and repair filled 58 % of it, with tree and repair taken
# as 8 % of the scan netlist's area, at an aspect near 765 by 830 um that
# puts four partitions and the strip below them near 2.5 to 1. It stays at
# those 217 rows of 1,852 sites (888.96 x 820.26 um), and the floorplan
# reports what the netlist would ask for.
set target_utilization 0.58
set tree_and_repair 0.08
set outline_sites 1852
set outline_rows 217
set row_site CoreSite
set clock_port clk_core
set north_ports {adc_i* adc_q*}
set adc_pin_span 0.5
set pin_corner_keepout 20

# scan
set scan_enable scan_en
set scan_in_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set scan_out_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}

# power grid
set supply_pin_layer Metal5
set rail_width 0.44
set strap4_width 1.6
set strap4_pitch 80.0
set strap5_width 4.0
set strap5_pitch 45.36

# placement and routing
set signal_layers Metal2-Metal4
set place_density 0.66
set route_adjustments {Metal2 0.65 Metal3 0.15 Metal4 0.15}

# clock tree and timing repair
# clusters hold at most 8 sinks, because the kit limits every net, clocks
# too, to a fanout of 8. A skew bound of 0.3 ns keeps the port registers
# within 0.3 ns of the mean arrival and leaves routing 0.2 ns of the
# partition's 0.5 ns.
set tree_cluster_size 8
set tree_max_skew 0.3
set repair_corners {slow fast}
set setup_margin 0.05
set hold_margin 0.05

# routing
# detailed routing starts only from a global route without overflow whose
# setup slack misses by less than route_slack_floor, which the routed
# repair can still recover.
set route_slack_floor -0.1
set antenna_diode sg13g2_antennanp

# fill
# plain fill cells only, because the decap cells break rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
