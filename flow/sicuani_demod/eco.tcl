source [file dirname [info script]]/../lib/common.tcl
source [file dirname [info script]]/../lib/routing.tcl
source [file dirname [info script]]/../lib/clock_tree.tcl
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage_corners 5_2_route $timing_corners
read_block_insertions [lindex $timing_corners 0] $partition_clock
set_routing_layers -signal $signal_layers -clock $trunk_layers
lassign [split $signal_layers -] bottom_layer top_layer
save_stage 5_3_eco
read_extracted_parasitics 5_3_eco $timing_corners
set markers 0

proc route_changes {} {
  global out_dir bottom_layer top_layer markers timing_corners before
  detailed_placement
  puts "eco: [unroute_changed_nets $before] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $out_dir/reports/5_3_eco.drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  set markers [marker_count $out_dir/reports/5_3_eco.drc.rpt]
  save_stage 5_3_eco
  read_extracted_parasitics 5_3_eco $timing_corners
}

# the extracted wires move the regions apart once more, so the pads are
# trimmed on them, each round routed and extracted before the next.
note_fixed_cells
set pads [balance_clock_regions $clock_port $pad_buffer $pad_least_gap {
  set before [net_signatures]
  global_route -start_incremental
} {
  route_changes
}]
foreach inst $pads {
  $inst setDoNotTouch 1
}

# repair on the extracted wires, then route what changed
set_max_delay [expr {$::env(CORE_PERIOD_NS) - $scan_input_slack}] -to [get_pins {u_branch*/scan_in[*]}]
set_min_delay $scan_input_hold -to [get_pins {u_branch*/scan_in[*]}]
set_max_delay [expr {$::env(CORE_PERIOD_NS) - $config_input_slack}] -to [get_pins {u_branch*/cfg_*}]
set_max_delay [expr {$::env(CORE_PERIOD_NS) - $symbol_output_slack}] -from [get_pins {u_branch*/sym_*}]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set limits [limit_violations]
puts [format "eco: routed setup slack %.3f ns, hold slack %.3f ns, %d limit violations" $setup $hold $limits]
if {$setup < $setup_margin || $hold < $hold_margin || $limits > 0} {
  set before [net_signatures]
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  route_changes
}

report_stage 5_3_eco
report_clock_regions $clock_port $out_dir/reports/5_3_eco.regions.rpt
append_figures 5_3_eco "router markers $markers, [limit_violations] limit violations, [llength $pads] pads trimmed"
