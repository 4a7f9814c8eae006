source [file dirname [info script]]/../lib/common.tcl
source [file dirname [info script]]/setup.tcl
load_stage 2_pdn
set_routing_layers -signal $signal_layers
buffer_ports

# first placement, for the chain order
global_placement -timing_driven -density $place_density

# scan chains by location
# the scan port buffers are kept from the repairs, which would otherwise
# take them out and leave a scan input on a flop and an antenna diode.
scan_stitch $scan_in_ports $scan_out_ports
global_connect
set_dont_touch [get_cells {scan_in_buffer_* scan_out_buffer_*}]

global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement
estimate_parasitics -placement

save_stage 3_place
report_stage 3_place
check_placed_design

# routability, judged on a global route that is not kept
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -allow_congestion -congestion_report_file $out_dir/reports/congestion.rpt
