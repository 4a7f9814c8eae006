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
set earlier_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set earlier_cells [$inst getName] 1
}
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

# The hold repair overshoots on the test inputs. On scan_in[18] it gave
# 0.39 ns at the fast corner where 0.15 ns was missing, and the 1.1 ns that
# this takes at the slow corner put the input's functional setup below
# zero, which this stage does not see. Pads that it added there beyond what
# hold needs are taken out again, largest first, where every net from the
# pad to the path's end has that single load, so that no other end moves.
set pad_guard 0.03
set surplus {}
foreach path [find_timing_paths -from [get_ports {scan_mode scan_en scan_in[*]}] -path_delay min \
                -group_path_count 1000 -endpoint_path_count 1] {
  set spare [expr {[get_property $path slack] - $shift_hold_margin - $pad_guard}]
  set points [get_property $path points]
  set alone 1
  set pads {}
  for {set index [expr {[llength $points] - 1}]} {$index > 0} {incr index -1} {
    set pin [get_property [lindex $points $index] pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]] != 1} {
      set alone 0
    }
    if {!$alone || [catch {get_cells -of_objects $pin} cell] || ![llength $cell]} {
      continue
    }
    set name [get_full_name $cell]
    if {![dict exists $earlier_cells $name]} {
      set delay [expr {[get_property [lindex $points $index] arrival] - [get_property [lindex $points [expr {$index - 1}]] arrival]}]
      lappend pads [list $delay $name]
    }
  }
  foreach pad [lsort -real -decreasing -index 0 $pads] {
    lassign $pad delay name
    if {$delay <= $spare && $name ni $surplus} {
      lappend surplus $name
      set spare [expr {$spare - $delay}]
    }
  }
}
puts "shift: [llength $surplus] hold pads beyond need on the test inputs taken out: $surplus"
if {[llength $surplus]} {
  set before [net_signatures]
  global_route -start_incremental
  remove_buffers [get_cells $surplus]
  detailed_placement
  puts "shift: [unroute_changed_nets $before] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $out_dir/reports/5_4_shift.drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  set markers [expr {$markers + [marker_count $out_dir/reports/5_4_shift.drc.rpt]}]
  save_stage 5_4_shift
  read_extracted_parasitics 5_4_shift $timing_corners
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  if {$hold < 0} {
    error [format "shift: hold slack %.3f ns after the pads were taken out" $hold]
  }
}

report_stage 5_4_shift
append_figures 5_4_shift "router markers $markers, shift hold repaired below [format %.3f $shift_hold_margin] ns"
