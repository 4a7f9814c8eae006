source [file dirname [info script]]/../lib/common.tcl
source [file dirname [info script]]/../lib/routing.tcl
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage_corners 5_2_route $repair_corners
set_routing_layers -signal $signal_layers
lassign [split $signal_layers -] bottom_layer top_layer
save_stage 5_3_eco

read_extracted_parasitics 5_3_eco $repair_corners
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set limits [limit_violations]
puts [format "eco: routed setup slack %.3f ns, hold slack %.3f ns, %d limit violations" $setup $hold $limits]

# repair on the extracted wires, then route what changed
set markers 0
if {$setup < 0 || $hold < 0 || $limits > 0} {
  set before [net_signatures]
  global_route -start_incremental
  repair_design
  repair_timing -setup
  repair_timing -hold
  detailed_placement
  puts "eco: [unroute_changed_nets $before] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $out_dir/reports/5_3_eco.drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  set markers [marker_count $out_dir/reports/5_3_eco.drc.rpt]
  save_stage 5_3_eco
  read_extracted_parasitics 5_3_eco $repair_corners
}

report_stage 5_3_eco
append_figures 5_3_eco "router markers $markers, [limit_violations] limit violations"
