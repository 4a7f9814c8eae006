source [file dirname [info script]]/../lib/common.tcl
source [file dirname [info script]]/../lib/routing.tcl
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage_corners 5_1_grt $repair_corners
set_routing_layers -signal $signal_layers

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $out_dir/reports/5_2_route.drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
set markers [marker_count $out_dir/reports/5_2_route.drc.rpt]
set antenna_nets [check_antennas -report_file $out_dir/reports/5_2_route.antenna.rpt]

# the database is saved before extraction, which drops the router's patches.
save_stage 5_2_route
read_extracted_parasitics 5_2_route $repair_corners
report_stage 5_2_route
report_clock_tree 5_2_route $repair_corners
append_figures 5_2_route "router markers $markers, antenna nets $antenna_nets"
