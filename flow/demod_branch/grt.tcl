source [file dirname [info script]]/../lib/common.tcl
source [file dirname [info script]]/../lib/routing.tcl
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage_corners 4_cts $repair_corners
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# global route
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $out_dir/reports/5_1_grt.congestion.rpt
set overflow [route_overflow [utl::teeStringEnd]]
if {$overflow > 0} {
  error "global route: $overflow tracks of overflow, see reports/5_1_grt.congestion.rpt"
}
estimate_parasitics -global_routing

# repair on the routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# antennas
repair_antennas $antenna_diode
set antenna_nets [check_antennas -report_file $out_dir/reports/5_1_grt.antenna.rpt]
estimate_parasitics -global_routing

save_stage 5_1_grt
report_stage 5_1_grt
append_figures 5_1_grt "overflow $overflow, antenna nets $antenna_nets"

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$setup < $route_slack_floor} {
  error [format "global route: setup slack %.3f ns is below %.3f ns" $setup $route_slack_floor]
}
