source [file dirname [info script]]/../lib/common.tcl
source [file dirname [info script]]/../lib/clock_tree.tcl
source [file dirname [info script]]/setup.tcl
load_stage_corners 3_spares $timing_corners
set block [ord::get_db_block]
set root_net [[$block findBTerm $clock_port] getNet]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
read_block_insertions [lindex $timing_corners 0] $partition_clock

# regional gates, known by what they clock
set combiner_gates {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {![is_regional_gate $inst]} {
    continue
  }
  set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
  set masters {}
  foreach sink $sinks {
    lappend masters [[[$sink getInst] getMaster] getName]
  }
  if {[lsearch -exact $masters $partition_master] >= 0} {
    set partition [[lindex $sinks [lsearch -exact $masters $partition_master]] getInst]
    set partition_gate($partition) $inst
  } elseif {[lsearch -glob $masters RM_IHPSG13_1P_*] >= 0} {
    set buffer_gate $inst
  } elseif {[lsearch -glob $masters RM_IHPSG13_2P_*] >= 0} {
    lappend combiner_gates $inst
  } else {
    error "[$inst getName] clocks neither a partition nor an SRAM"
  }
}
if {[array size partition_gate] != 4 || ![info exists buffer_gate] || [llength $combiner_gates] != 2} {
  error "expected four partition gates, one buffer gate and two combiner gates"
}

# partitions west to east, with their clock pins
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [array names partition_gate]]
foreach partition $partitions {
  lassign [iterm_center [$partition findITerm $partition_clock]] x y
  lappend pin_x $x
}
set edge_y [[[lindex $partitions 0] getBBox] yMin]

# the H splits halfway between the middles of the two pairs of pins, so
# all four arms come out equally long. The pitch is half a partition
# pitch, which puts a trunk buffer at every channel and under every pin.
lassign $pin_x x0 x1 x2 x3
set west_point [expr {($x0 + $x1) / 2}]
set east_point [expr {($x2 + $x3) / 2}]
set split_x [expr {($west_point + $east_point) / 2}]
set trunk_pitch [expr {($x1 - $x0) / 2}]
puts [format "clock: split at %.2f um, arms of %.2f and %.2f um to the channels, then %.2f, %.2f, %.2f and %.2f um to the pins, pitch %.2f um" \
  [ord::dbu_to_microns $split_x] [ord::dbu_to_microns [expr {$split_x - $west_point}]] [ord::dbu_to_microns [expr {$east_point - $split_x}]] \
  [ord::dbu_to_microns [expr {$west_point - $x0}]] [ord::dbu_to_microns [expr {$x1 - $west_point}]] \
  [ord::dbu_to_microns [expr {$east_point - $x2}]] [ord::dbu_to_microns [expr {$x3 - $east_point}]] [ord::dbu_to_microns $trunk_pitch]]

proc clear_row {level} {
  global edge_y row_height
  return [expr {$edge_y - $level * $row_height - $row_height / 2}]
}

note_fixed_cells

# regional gates with their enable flops beside them
proc fix_gate {gate x y} {
  global gate_cells
  fix_clock_cell $gate $x $y
  set flop [source_cell [[$gate findITerm GATE] getNet]]
  fix_clock_cell $flop [expr {[[$gate getBBox] xMin] - [[$flop getMaster] getWidth] / 2}] $y
  $gate setDoNotTouch 0
  $flop setDoNotTouch 0
  lappend gate_cells $gate $flop
  puts "clock: [$gate getName] at [ord::dbu_to_microns [[$gate getBBox] xMin]], [ord::dbu_to_microns [[$gate getBBox] yMin]] um"
}

foreach partition $partitions x $pin_x {
  fix_gate $partition_gate($partition) $x [clear_row $gate_level]
}
fix_gate $buffer_gate $split_x [clear_row $feed_level]

# each combiner gate at the middle of the flops and FIFO that it clocks
foreach gate $combiner_gates {
  set xs {}
  set ys {}
  foreach sink [clock_sinks [[$gate findITerm GCLK] getNet]] {
    lassign [iterm_center $sink] x y
    lappend xs $x
    lappend ys $y
  }
  set middle [expr {[llength $xs] / 2}]
  fix_gate $gate [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
}
set combiner_gates [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $combiner_gates]

# the root buffer takes the first free site north of the corner pin, above
# the halo of the corner's stack, and the trunk runs on north to the clear
# row and east to the split, with a riser buffer where the way north is
# longer than half a pitch.
lassign [iterm_center [lindex [[$block findBTerm $clock_port] getBPins] 0]] port_x port_y
set sinks {}
foreach iterm [$root_net getITerms] {
  lappend sinks $iterm
}
set root_y [expr {[[$block getCoreArea] yMin] + $row_height / 2}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $port_x && $port_x <= [$box xMax] && [$box yMin] <= $root_y && $root_y < [$box yMax]} {
    set root_y [expr {[$box yMax] + $row_height / 2}]
  }
}
set trunk_nets [list $root_net]
set net [clock_buffer $trunk_buffer clock_root $root_net $port_x $root_y]
lappend trunk_nets $net
if {[clear_row $trunk_level] - $root_y > $trunk_pitch / 2} {
  set net [clock_buffer $trunk_buffer clock_riser $net $port_x [clear_row $trunk_level]]
  lappend trunk_nets $net
}
set stops [expr {int(floor(double($split_x - $port_x) / $trunk_pitch - 0.5))}]
for {set stop $stops} {$stop > 0} {incr stop -1} {
  set net [clock_buffer $trunk_buffer clock_trunk_$stop $net [expr {$split_x - $stop * $trunk_pitch}] [clear_row $trunk_level]]
  lappend trunk_nets $net
}
set split_net [clock_buffer $trunk_buffer clock_split $net $split_x [clear_row $trunk_level]]
lappend trunk_nets $split_net

# arms, a buffer at each pitch from the split to the channel point
foreach side {west east} point [list $west_point $east_point] {
  set spans [expr {max(1, round(abs(double($split_x - $point)) / $trunk_pitch))}]
  set net $split_net
  for {set span 0} {$span <= $spans} {incr span} {
    set x [expr {round($split_x + ($point - $split_x) * double($span) / $spans)}]
    set net [clock_buffer $trunk_buffer clock_${side}_arm_$span $net $x [clear_row $arm_level]]
    lappend trunk_nets $net
  }
  set arm_net($side) $net
}
foreach partition $partitions side {west west east east} {
  move_to_net [list [$partition_gate($partition) findITerm CLK]] $arm_net($side)
}

# taps for the top's own flops stand at every pin, at both channel points
# and at the split, and each flop hangs from the nearest.
set taps [list \
  $x0 $arm_net(west) $gate_level $west_point $arm_net(west) $feed_level $x1 $arm_net(west) $gate_level \
  $split_x $split_net $feed_level \
  $x2 $arm_net(east) $gate_level $east_point $arm_net(east) $feed_level $x3 $arm_net(east) $gate_level]
set tap_nets {}
set tap_x {}
set index 0
foreach {x net level} $taps {
  set tap_net [clock_buffer $tap_buffer clock_tap_$index $net $x [clear_row $level]]
  lappend tap_nets $tap_net
  lappend tap_x $x
  set tap_trunk($tap_net) $net
  incr index
}

proc nearest_tap {x} {
  global tap_nets tap_x
  set best ""
  foreach net $tap_nets tx $tap_x {
    if {$best eq "" || abs($x - $tx) < $distance} {
      set best $net
      set distance [expr {abs($x - $tx)}]
    }
  }
  return $best
}

set gates [concat [lmap partition $partitions {set partition_gate($partition)}] $combiner_gates [list $buffer_gate]]
set mux_inputs {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {$inst in $gates || [$iterm isOutputSignal]} {
    continue
  }
  if {[is_clock_gate $inst]} {
    lassign [iterm_center $iterm] x y
    move_to_net [list $iterm] [nearest_tap $x]
    continue
  }
  if {![[$inst getMaster] isSequential]} {
    lappend mux_inputs $iterm
    continue
  }
  lassign [iterm_center $iterm] x y
  move_to_net [list $iterm] [nearest_tap $x]
}

# feeds of the buffer gate at the split, and of each combiner gate and each
# test clock multiplexer from the trunk at the nearest tap point. The trees
# behind the multiplexers then reach their flops in shift as early as the
# others.
proc feed_from_trunk {name pin} {
  global feed_buffer tap_nets tap_x tap_trunk feed_level
  lassign [inst_center [$pin getInst]] x y
  set tap [nearest_tap $x]
  set feed_net [clock_buffer $feed_buffer $name $tap_trunk($tap) [lindex $tap_x [lsearch -exact $tap_nets $tap]] [clear_row $feed_level]]
  move_to_net [list $pin] $feed_net
}

set feed_net [clock_buffer $feed_buffer clock_feed_buffer $split_net $split_x [clear_row $feed_level]]
move_to_net [list [$buffer_gate findITerm CLK]] $feed_net
foreach gate $combiner_gates {
  feed_from_trunk clock_feed_combiner_[lsearch -exact $combiner_gates $gate] [$gate findITerm CLK]
}
set muxes {}
foreach iterm $mux_inputs {
  feed_from_trunk clock_feed_mux_[llength $muxes] $iterm
  lappend muxes [$iterm getInst]
}
if {[llength [$root_net getITerms]] != 1} {
  error "the corner pin still drives [expr {[llength [$root_net getITerms]] - 1}] pins besides the root buffer"
}

# trunk wires at double width and spacing
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
foreach cell $gate_cells {
  $cell setDoNotTouch 1
}
global_connect
detailed_placement
estimate_parasitics -placement

# trees below the taps, the gates and the test clock multiplexers
set tree_nets $tap_nets
foreach gate $gates {
  lappend tree_nets [[$gate findITerm GCLK] getNet]
}
foreach inst $muxes {
  lappend tree_nets [[$inst findITerm X] getNet]
}

# each gate that synthesis inferred stands at its flops, where the tree
# reaches it, and one buffer beside it drives them
set gate_buffers [drive_inferred_gates $gate_buffer $latch_buffer]
puts "clock: [llength $gate_buffers] buffers drive the flops and latches of the inferred gates"
set tree_names {}
foreach net $tree_nets {
  lappend tree_names [$net getName]
}
build_clock_tree [list -clk_nets $tree_names -buf_list $leaf_buffers -sink_clustering_size $leaf_cluster_size -apply_ndr none] $leaf_skew
set splits [limit_clock_fanout $split_buffer $leaf_cluster_size]
puts "clock: [llength $splits] clock nets split for fanout"
detailed_placement
estimate_parasitics -placement
set swaps [strengthen_clock_buffers $gate_buffers $gate_buffer_sizes $gate_slew_limit]
puts "clock: $swaps buffers behind inferred gates made larger for slew"
detailed_placement
estimate_parasitics -placement

# pads that bring every region to the latest
report_clock_regions $clock_port $out_dir/reports/4_cts.unpadded.rpt
set pads [balance_clock_regions $clock_port $pad_buffer $pad_least_gap {} {
  detailed_placement
  estimate_parasitics -placement
}]
foreach inst [concat $clock_cells $pads] {
  $inst setDoNotTouch 1
}
report_region_levels $clock_port $out_dir/reports/4_cts.unpadded.rpt $out_dir/reports/4_cts.levels.rpt
set outside [regions_outside_band $out_dir/reports/4_cts.levels.rpt {*}$region_band]
if {[llength $outside]} {
  error "clock: unpadded regions outside [join $region_band " to "] ns: [join $outside {, }]"
}

# port budgets count from the clock as built, so the constraints are read
# again before the repairs.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement

save_stage 4_cts
report_stage 4_cts
report_clock_regions $clock_port $out_dir/reports/4_cts.regions.rpt
