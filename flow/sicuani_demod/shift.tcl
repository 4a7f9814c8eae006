source [file dirname [info script]]/../lib/common.tcl
source [file dirname [info script]]/../lib/routing.tcl
source [file dirname [info script]]/setup.tcl

# shift is timed by its own constraints, whose inputs hold for no time
# after scan_clk, so its hold misses are repaired here, apart from the
# functional repairs. scan_en is timed as an input, as the shift sign-off
# times it.
set ::clock_tree_built 1
read_db $out_dir/5_3_eco.odb
define_corners {*}$timing_corners
foreach corner $timing_corners {
  read_timing_views $corner 1
}
read_sdc $shift_constraints
set_min_delay $adc_shift_hold -to [get_pins {u_branch*/adc_i[*] u_branch*/adc_q[*]}]
set_max_delay [expr {[get_property [get_clocks scan_clk] period] - $reset_shift_slack}] -to [get_pins u_branch*/rst_core_n]
source $kit_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $trunk_layers
lassign [split $signal_layers -] bottom_layer top_layer
save_stage 5_4_shift
read_extracted_parasitics 5_4_shift $timing_corners
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "shift: routed setup slack %.3f ns, hold slack %.3f ns" $setup $hold]

set limits [limit_violations]
puts "shift: $limits limit violations"
set markers 0
if {$setup < 0 || $hold < $shift_hold_margin || $limits > 0} {
  set before [net_signatures]
  global_route -start_incremental
  repair_design
  repair_timing -setup
  repair_timing -hold -hold_margin $shift_hold_margin
  detailed_placement
  puts "shift: [unroute_changed_nets $before] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $out_dir/reports/5_4_shift.drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  set markers [marker_count $out_dir/reports/5_4_shift.drc.rpt]
  save_stage 5_4_shift
  read_extracted_parasitics 5_4_shift $timing_corners
}

report_stage 5_4_shift
append_figures 5_4_shift "router markers $markers, shift hold repaired below [format %.3f $shift_hold_margin] ns"
