set clock_cell_boxes {}
set clock_cells {}

# fixed cells, macros and hard blockages, which new clock cells keep clear
# of, each with its instance or an empty name.
proc note_fixed_cells {} {
  global clock_cell_boxes
  set clock_cell_boxes {}
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER FIXED}} {
      set box [$inst getBBox]
      lappend clock_cell_boxes [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend clock_cell_boxes [list "" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# the row that holds a point, in database units
# the middle of a group of loads, or the load nearest it where the middle
# falls on an SRAM, as it does for loads on both sides of one
proc loads_middle {xs ys} {
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  if {![inside_macro $x $y]} {
    return [list $x $y]
  }
  set best ""
  foreach load_x $xs load_y $ys {
    set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set target [list $load_x $load_y]
    }
  }
  return $target
}

# whether a point lies on a placed macro
proc inside_macro {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

# the row at a height that holds x, or else the one whose end is nearest
# to x, since rows stop at the SRAMs and their halos.
proc row_at {x y} {
  set nearest ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax]} {
      if {[$box xMin] <= $x && $x < [$box xMax]} {
        return $row
      }
      set gap [expr {min(abs([$box xMin] - $x), abs([$box xMax] - $x))}]
      if {$nearest eq "" || $gap < $nearest_gap} {
        set nearest $row
        set nearest_gap $gap
      }
    }
  }
  return $nearest
}

# fixes a cell on the free site nearest to a point, counted as the sum of
# the distances across and along the rows, past the cells and blockages in
# clock_cell_boxes, so that chains of clock cells stay close together.
proc fix_clock_cell {inst x y} {
  global clock_cell_boxes
  set height [[$inst getMaster] getHeight]
  set width [[$inst getMaster] getWidth]
  set reach [expr {200 * $height}]
  set near {}
  foreach other $clock_cell_boxes {
    lassign $other owner x0 y0 x1 y1
    if {$owner ne $inst && $x1 > $x - $reach && $x0 < $x + $reach && $y1 > $y - $reach && $y0 < $y + $reach} {
      lappend near [list $x0 $y0 $x1 $y1]
    }
  }
  set best ""
  for {set row_step 0} {$row_step < 60} {incr row_step} {
    set row_shift [expr {($row_step + 1) / 2 * ($row_step % 2 ? 1 : -1)}]
    if {$best ne "" && abs($row_shift) * $height >= [lindex $best 0]} {
      break
    }
    set row [row_at $x [expr {$y + $row_shift * $height}]]
    if {$row eq ""} {
      continue
    }
    set box [$row getBBox]
    set bottom [$box yMin]
    set top [expr {$bottom + $height}]
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set column [expr {round(double($x - $width / 2 - $origin) / $site)}]
    for {set step 0} {$step < 800} {incr step} {
      set shift [expr {($step + 1) / 2 * ($step % 2 ? 1 : -1)}]
      set left [expr {$origin + ($column + $shift) * $site}]
      set right [expr {$left + $width}]
      set distance [expr {abs($left + $width / 2 - $x) + abs($row_shift) * $height}]
      if {$best ne "" && $distance >= [lindex $best 0]} {
        break
      }
      if {$left < [$box xMin] || $right > [$box xMax]} {
        continue
      }
      set free 1
      foreach other $near {
        lassign $other x0 y0 x1 y1
        if {$left < $x1 && $x0 < $right && $bottom < $y1 && $y0 < $top} {
          set free 0
          break
        }
      }
      if {$free} {
        set best [list $distance $row $left $bottom]
        break
      }
    }
  }
  if {$best eq ""} {
    error "no free site near [ord::dbu_to_microns $x], [ord::dbu_to_microns $y] um for [$inst getName]"
  }
  lassign $best distance row left bottom
  $inst setOrient [$row getOrient]
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
  set clock_cell_boxes [lsearch -all -inline -not -index 0 -exact $clock_cell_boxes $inst]
  lappend clock_cell_boxes [list $inst $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]]
  return $inst
}

# A new clock buffer fixed at a point, driving a new net named after it. The
# net takes a suffix, because a net and a cell of one name make the netlist
# and the parasitics ambiguous to the tools that read them back.
proc clock_buffer {master name input x y} {
  global clock_cells
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  fix_clock_cell $inst $x $y
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  lappend clock_cells $inst
  return $output
}

proc move_to_net {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# buffers and inverters, told apart by the first library that holds the
# cell, since a session with several corners holds one of each.
proc is_buffer_or_inverter {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

# the cell that drives a net, seen through buffers and inverters
proc source_cell {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[is_buffer_or_inverter $inst]} {
        return [source_cell [[$inst findITerm A] getNet]]
      }
      return $inst
    }
  }
  return ""
}

proc is_clock_gate {inst} {
  return [expr {[$inst findITerm GCLK] ne "NULL"}]
}

# the top's seven regional gates sit in the clock and reset unit; the other
# gates are those that synthesis infers for register enables
proc is_regional_gate {inst} {
  return [expr {[is_clock_gate $inst] && [string match u_clock_reset.* [$inst getName]]}]
}

# clock pins at the ends of a clock net, seen through buffers, inverters
# and clock gates. A block pin, a flop, a latch or a multiplexer ends it.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      set sinks [concat $sinks [clock_sinks [[$inst findITerm GCLK] getNet]]]
    } elseif {[is_buffer_or_inverter $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set sinks [concat $sinks [clock_sinks [$output getNet]]]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# A gate that synthesis inferred holds eight flops or fewer, and one buffer
# at their middle drives them. The gate alone gave a clock slew of 0.73 ns
# at the slow corner, and a tree of its own came out 0.4 ns later than the
# flops beside it. A scan lock-up latch that the stitch hung on the gate
# gets a buffer of its own, because beside the flops it broke the fanout
# limit, and on the gate itself its slew was 0.45 ns. Returns the buffers.
proc drive_inferred_gates {master latch_master} {
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_clock_gate $inst] || [is_regional_gate $inst]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set flops {}
    set latches {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match sg13g2_dl* [[[$iterm getInst] getMaster] getName]]} {
        lappend latches $iterm
      } else {
        lappend flops $iterm
      }
    }
    set moved 0
    foreach {loads cell suffix} [list $flops $master drive $latches $latch_master drive_latch] {
      if {[llength $loads] == 0} {
        continue
      }
      set xs {}
      set ys {}
      foreach iterm $loads {
        lassign [iterm_center $iterm] x y
        lappend xs $x
        lappend ys $y
      }
      lassign [loads_middle $xs $ys] x y
      if {!$moved} {
        fix_clock_cell $inst $x $y
        set moved 1
      }
      set output [clock_buffer $cell [$inst getName]_$suffix $net $x $y]
      move_to_net $loads $output
      lappend buffers [[[ord::get_db_block] findInst [$inst getName]_$suffix] getName]
    }
  }
  return $buffers
}

# Each of the given buffers whose loads see a clock slew over the limit
# takes the next size up, as long as the list holds one. Flops of one gate
# can stand far apart, and eight of them behind a buf_4 saw 0.19 ns at the
# typical corner. Returns the count of swaps.
proc strengthen_clock_buffers {names sizes limit} {
  set swaps 0
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    while {1} {
      set worst 0.0
      foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max_rise])}]
        }
      }
      set index [lsearch -exact $sizes [[$inst getMaster] getName]]
      if {$worst <= $limit || $index < 0 || $index == [llength $sizes] - 1} {
        break
      }
      # the larger cell takes the free site nearest to where it stood
      lassign [inst_center $inst] x y
      replace_cell $name [lindex $sizes [expr {$index + 1}]]
      $inst setPlacementStatus PLACED
      fix_clock_cell $inst $x $y
      estimate_parasitics -placement
      incr swaps
    }
  }
  return $swaps
}

# A clock net that drives more pins than the kit's fanout limit hands the
# excess, with one pin more, to a new buffer at their middle. The tree
# builder left ten loads on one tap.
proc limit_clock_fanout {master limit} {
  set buffers {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= $limit} {
      continue
    }
    set moved [lrange [lsort -command {apply {{a b} {
      expr {[lindex [iterm_center $a] 0] - [lindex [iterm_center $b] 0]}
    }}} $loads] 0 [expr {[llength $loads] - $limit}]]
    set xs {}
    set ys {}
    foreach iterm $moved {
      lassign [iterm_center $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    lassign [loads_middle $xs $ys] x y
    set output [clock_buffer $master fanout_split_[llength $buffers] $net $x $y]
    move_to_net $moved $output
    lappend buffers [$output getName]
  }
  return $buffers
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# the latest rising clock arrival at a pin, and for a hardened block the
# insertion from its pin to the middle, the first or the last of its flops
# at the slew there, which its timing view gives.
proc clock_arrival {iterm {kind middle}} {
  global block_insertion
  set pin [sta_pin $iterm]
  set arrival [get_property $pin arrival_max_rise]
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] && [info exists block_insertion([$master getName])]} {
    set values [dict get $block_insertion([$master getName]) $kind]
    set index [dict get $block_insertion([$master getName]) index]
    set arrival [expr {$arrival + [table_value $index $values [get_property $pin slew_max_rise]]}]
  }
  return $arrival
}

proc table_value {index values x} {
  if {[llength $index] == 1 || $x <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index]} {incr i} {
    set x1 [lindex $index $i]
    if {$x <= $x1 || $i == [llength $index] - 1} {
      set x0 [lindex $index [expr {$i - 1}]]
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * min(1.0, ($x - $x0) / ($x1 - $x0))}]
    }
  }
}

# min, mean and max of the clock arrivals at a list of pins
proc arrival_spread {iterms} {
  set low ""
  set high ""
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [clock_arrival $iterm]}]
    set first [clock_arrival $iterm min]
    set last [clock_arrival $iterm max]
    if {$low eq "" || $first < $low} {
      set low $first
    }
    if {$high eq "" || $last > $high} {
      set high $last
    }
  }
  return [list $low [expr {$sum / max(1, [llength $iterms])}] $high]
}

# the insertion of a hardened block from its clock pin to its flops, as
# tables over the slew at the pin: the rising min and max clock tree paths
# of its Liberty view and their middle, by which its flops count in the
# balance as the top's regions count by their mean.
proc view_insertion {lib_file pin} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "$lib_file has no pin $pin"
  }
  set section [string range $text $start [string first "pin(" $text [expr {$start + 1}]]]
  foreach kind {min max} {
    set pattern [format {%s_clock_tree_path\s*;[^{}]*cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"} $kind]
    if {![regexp $pattern $section -> template values]} {
      error "$lib_file gives no $kind clock tree path at $pin"
    }
    set table($kind) [split [string map {" " ""} $values] ,]
  }
  set index 0
  if {$template ne "scalar"} {
    set pattern [format {lu_table_template\(%s\)\s*\{[^{}]*index_1\s*\(\s*"([^"]+)"} $template]
    if {![regexp $pattern $text -> index]} {
      error "$lib_file has no template $template"
    }
    set index [split [string map {" " ""} $index] ,]
  }
  return [dict create index $index min $table(min) max $table(max) \
    middle [lmap low $table(min) high $table(max) {expr {($low + $high) / 2}}]]
}

# insertion tables of the hardened blocks, from their views at one corner
proc read_block_insertions {corner clock_pin} {
  global block_insertion block_clock_pin
  foreach lib [glob -nocomplain $::env(FLOW_BLOCK_VIEWS)/*_$corner.lib] {
    set master [string range [file tail $lib] 0 end-[string length _$corner.lib]]
    set block_insertion($master) [view_insertion $lib $clock_pin]
    set block_clock_pin($master) $clock_pin
    set insertions [dict get $block_insertion($master) middle]
    puts [format "clock: the view of %s gives %.3f to %.3f ns from its clock pin to the middle of its flops" \
      $master [lindex $insertions 0] [lindex $insertions end]]
  }
}

# delays the clock by a chain of buffers, each fixed beside the one that
# it drives or is driven by, and returns the buffers. At an input pin the
# chain grows upstream from the pin, and at an output pin downstream.
proc pad_clock_pin {iterm count master} {
  set pads {}
  set end $iterm
  for {set stage 0} {$stage < $count} {incr stage} {
    lassign [iterm_center $end] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    if {[$end isOutputSignal]} {
      set pad [insert_buffer -buffer_cell $master -net [get_nets [[$end getNet] getName]] \
        -location $location -buffer_name clock_pad -net_name clock_pad_net]
    } else {
      set pad [insert_buffer -buffer_cell $master -load_pins [list [sta_pin $end]] \
        -location $location -buffer_name clock_pad -net_name clock_pad_net]
    }
    set pad [[ord::get_db_block] findInst [get_full_name $pad]]
    fix_clock_cell $pad $x $y
    lappend pads $pad
    set end [$pad findITerm [expr {[$end isOutputSignal] ? "X" : "A"}]]
  }
  return $pads
}

# the mean delay of the given buffers from their input to their output
proc mean_stage_delay {insts} {
  set sum 0.0
  foreach inst $insts {
    set name [$inst getName]
    set sum [expr {$sum + [get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $insts]}]
}

# clock pins below a net, each with the region that it belongs to: the
# regional gate or tap buffer nearest above it, or the multiplexer and the
# input by which the clock reaches its tree.
proc region_sinks {net region} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[is_regional_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      set sinks [concat $sinks [region_sinks [[$inst findITerm GCLK] getNet] [list $name]]]
    } elseif {[is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      set sinks [concat $sinks [region_sinks [[$inst findITerm GCLK] getNet] $region]]
    } elseif {[is_buffer_or_inverter $inst]} {
      set below [expr {[string match clock_tap_* $name] ? [list $name] : $region}]
      set sinks [concat $sinks [region_sinks [[$inst findITerm X] getNet] $below]]
    } elseif {![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set sinks [concat $sinks [region_sinks [$output getNet] [list $name [[$iterm getMTerm] getName]]]]
        }
      }
    } else {
      lappend sinks $region $iterm
    }
  }
  return $sinks
}

# the regions of a clock, as a dict from name to the pin where the region
# is padded, the clock pins in it, its group and, behind a multiplexer, the
# multiplexer's other clock input. A regional gate is padded behind its
# output, so that it stays clocked early, and a tap and a multiplexer ahead
# of their input. The regions of hardened blocks with a tree of their own
# form one group, which is padded alike, so that their pins stay matched.
proc clock_regions {port} {
  global block_insertion
  set block [ord::get_db_block]
  set sinks [dict create]
  foreach {region iterm} [region_sinks [[$block findBTerm $port] getNet] [list trunk]] {
    if {[lindex $region 0] ne "trunk"} {
      dict lappend sinks $region $iterm
    }
  }
  set regions [dict create]
  dict for {region members} $sinks {
    lassign $region name entry
    set inst [$block findInst $name]
    set other ""
    if {$entry ne ""} {
      set pin [$inst findITerm $entry]
      foreach iterm [$inst getITerms] {
        if {$iterm ne $pin && [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [get_property [sta_pin $iterm] clocks]]} {
          set other $iterm
        }
      }
    } elseif {[is_clock_gate $inst]} {
      set pin [$inst findITerm GCLK]
    } else {
      set pin [$inst findITerm A]
    }
    set group $name
    foreach iterm $members {
      if {[info exists block_insertion([[[$iterm getInst] getMaster] getName])]} {
        set group blocks
      }
    }
    dict set regions $name [list $pin $members $group $other]
  }
  return $regions
}

# first, mean and last arrival of a region. Behind a multiplexer the tree is
# timed on the functional clock, and the arrivals are moved by the gap
# between the two inputs, which gives them as the test clock sees them.
proc region_spread {region} {
  lassign $region pin members group other
  set spread [arrival_spread $members]
  if {$other ne ""} {
    set offset [expr {[clock_arrival $pin] - [clock_arrival $other]}]
    set spread [lmap arrival $spread {expr {$arrival + $offset}}]
  }
  return $spread
}

# the mean clock arrival of each group of regions
proc group_means {regions} {
  set sums [dict create]
  dict for {name region} $regions {
    dict lappend sums [lindex $region 2] [lindex [region_spread $region] 1]
  }
  set means [dict create]
  dict for {group values} $sums {
    dict set means $group [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

# pads every group of regions up to the latest mean arrival of any group,
# first by a single stage wherever it falls short by more than min_gap, so
# that the delay of a stage is measured, and then by as many stages as each
# shortfall holds. Each round of edits is wrapped in the given scripts,
# which prepare it and legalize and time it afterwards.
proc balance_clock_regions {port master min_gap before after} {
  set regions [clock_regions $port]
  set target [tcl::mathfunc::max {*}[dict values [group_means $regions]]]
  set pads {}
  set stage ""
  for {set round 0} {$round < 4} {incr round} {
    set counts [dict create]
    dict for {group mean} [group_means $regions] {
      if {$stage eq ""} {
        set count [expr {$target - $mean > $min_gap ? 1 : 0}]
      } else {
        set count [expr {int(floor(($target - $mean) / $stage + 0.5))}]
      }
      if {$count > 0} {
        dict set counts $group $count
      }
    }
    if {[dict size $counts] == 0} {
      break
    }
    uplevel #0 $before
    set added 0
    dict for {name region} $regions {
      lassign $region pin members group other
      if {[dict exists $counts $group]} {
        set inst [$pin getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        set pads [concat $pads [pad_clock_pin $pin [dict get $counts $group] $master]]
        $inst setDoNotTouch $kept
        incr added [dict get $counts $group]
      }
    }
    uplevel #0 $after
    puts [format "clock: %d pad stages added towards %.3f ns" $added $target]
    set stage [mean_stage_delay $pads]
  }
  if {$stage ne ""} {
    puts [format "clock: a pad stage takes %.3f ns" $stage]
  }
  return $pads
}

# arrivals by region, at the partition pins, along the trunk and at the
# gate enables, as tables in a report file and a summary on the log.
proc report_clock_regions {port file} {
  global block_clock_pin
  set block [ord::get_db_block]
  set channel [open $file w]
  puts $channel "region                                          sinks   first (ns)   mean (ns)   last (ns)"
  set low ""
  set high ""
  set shift_low ""
  set shift_high ""
  dict for {name region} [clock_regions $port] {
    lassign [region_spread $region] first mean last
    set label [expr {[lindex $region 3] ne "" ? "$name, as shifted" : $name}]
    puts $channel [format "%-46s %6d %12.3f %11.3f %11.3f" $label [llength [lindex $region 1]] $first $mean $last]
    if {$shift_low eq "" || $first < $shift_low} {
      set shift_low $first
    }
    if {$shift_high eq "" || $last > $shift_high} {
      set shift_high $last
    }
    if {[lindex $region 3] ne ""} {
      continue
    }
    if {$low eq "" || $first < $low} {
      set low $first
    }
    if {$high eq "" || $last > $high} {
      set high $last
    }
  }
  puts $channel "\npartition clock pins                               pin (ns)   flops, mean (ns)"
  set pins {}
  foreach inst [$block getInsts] {
    if {[info exists block_clock_pin([[$inst getMaster] getName])]} {
      set iterm [$inst findITerm $block_clock_pin([[$inst getMaster] getName])]
      set arrival [get_property [sta_pin $iterm] arrival_max_rise]
      lappend pins $arrival
      puts $channel [format "%-46s %9.3f %18.3f" [$inst getName] $arrival [clock_arrival $iterm]]
    }
  }
  set pin_spread [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]

  puts $channel "\ntrunk, at each buffer output"
  set trunk {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clock_* $name] && ![string match clock_tap_* $name] && ![string match clock_pad* $name]} {
      lappend trunk $name
    }
  }
  foreach name [lsort -dictionary $trunk] {
    set inst [$block findInst $name]
    lassign [iterm_center [$inst findITerm X]] x y
    puts $channel [format "%-24s at %8.2f %8.2f um  %.3f ns" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
      [get_property [sta_pin [$inst findITerm X]] arrival_max_rise]]
  }

  puts $channel "\ngate enables, worst slack of all corners"
  foreach inst [$block getInsts] {
    if {[is_clock_gate $inst]} {
      set gate [sta_pin [$inst findITerm GATE]]
      puts $channel [format "%-46s clock %.3f ns  setup %.3f ns  hold %.3f ns" [$inst getName] \
        [get_property [sta_pin [$inst findITerm CLK]] arrival_max_rise] [get_property $gate slack_max] [get_property $gate slack_min]]
    }
  }

  set summary [format "clock: insertion %.3f ns, skew %.3f ns across the block (%.3f ns as shifted), partition pins within %.3f ns" \
    $high [expr {$high - $low}] [expr {$shift_high - $shift_low}] $pin_spread]
  puts $channel "\n$summary"
  close $channel
  puts $summary
}

# levels below each region's root: buffers and inferred gates on the way to
# each sink, and the pads at the root, which balancing added
proc clock_levels {net depth pads} {
  set levels {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_regional_gate $inst]} {
      continue
    }
    if {[is_buffer_or_inverter $inst] || ([is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK")} {
      set output [expr {[is_clock_gate $inst] ? [$inst findITerm GCLK] : [$inst findITerm X]}]
      if {[string match clock_pad* [$inst getName]]} {
        set levels [concat $levels [clock_levels [$output getNet] $depth [expr {$pads + 1}]]]
      } else {
        set levels [concat $levels [clock_levels [$output getNet] [expr {$depth + 1}] $pads]]
      }
    } elseif {[string match clock_tap_* [$inst getName]]} {
      continue
    } else {
      lappend levels [list $depth $pads]
    }
  }
  return $levels
}

proc report_region_levels {port unpadded file} {
  set channel [open $file w]
  puts $channel "region                                          sinks  unpadded mean (ns)  levels  pads  padded mean (ns)"
  set means [dict create]
  if {[file exists $unpadded]} {
    set source [open $unpadded]
    foreach line [split [read $source] "\n"] {
      if {[regexp {^(\S+?)(, as shifted)?\s+\d+\s+[-\d.]+\s+([-\d.]+)\s+[-\d.]+$} $line -> label shifted mean]} {
        dict set means $label $mean
      }
    }
    close $source
  }
  dict for {name region} [clock_regions $port] {
    lassign $region pin members
    set label $name
    set inst [$pin getInst]
    set output [expr {[is_clock_gate $inst] ? [$inst findITerm GCLK] : [$inst findITerm X]}]
    if {$output eq "NULL" || $output eq ""} {
      continue
    }
    set root [$output getNet]
    set depths {}
    set pad_counts {}
    foreach entry [clock_levels $root 0 0] {
      lappend depths [lindex $entry 0]
      lappend pad_counts [lindex $entry 1]
    }
    if {[llength $depths] == 0} {
      continue
    }
    set levels [expr {[tcl::mathfunc::min {*}$depths] == [tcl::mathfunc::max {*}$depths] ? [lindex $depths 0] : \
      "[tcl::mathfunc::min {*}$depths]-[tcl::mathfunc::max {*}$depths]"}]
    set above 0
    if {[$pin isInputSignal]} {
      set net [$pin getNet]
      while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "" || ![string match clock_pad* [$driver getName]]} {
          break
        }
        incr above
        set net [[$driver findITerm A] getNet]
      }
    }
    set mean [lindex [region_spread $region] 1]
    set before [expr {[dict exists $means $label] ? [format %.3f [dict get $means $label]] : "-"}]
    puts $channel [format "%-46s %6d %19s %7s %5d %17.3f" $label [llength $members] $before $levels \
      [expr {$above + [tcl::mathfunc::max {*}$pad_counts]}] $mean]
  }
  close $channel
}

# regions whose unpadded mean in a levels report lies outside the band
proc regions_outside_band {file low high} {
  set source [open $file]
  set lines [lrange [split [read $source] "\n"] 1 end]
  close $source
  set outside {}
  set count 0
  foreach line $lines {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^(\S+)\s+\d+\s+([-\d.]+)\s} $line -> name mean] || ![string is double -strict $mean]} {
      error "levels report $file: no unpadded mean in '$line'"
    }
    incr count
    if {$mean < $low || $mean > $high} {
      lappend outside "$name $mean ns"
    }
  }
  if {$count == 0} {
    error "levels report $file: no regions"
  }
  return $outside
}
