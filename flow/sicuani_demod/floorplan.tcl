source [file dirname [info script]]/../lib/common.tcl
source [file dirname [info script]]/setup.tcl
load_netlist $design
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set site [[[ord::get_db] findMaster sg13g2_inv_1] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc width_of {inst} {
  return [expr {double([[$inst getMaster] getWidth]) / $::dbu}]
}

proc height_of {inst} {
  return [expr {double([[$inst getMaster] getHeight]) / $::dbu}]
}

proc add_blockage {kind x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]]
  if {$kind eq "soft"} {
    $blockage setSoft
  }
}

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
}

# partitions in branch order, each known by the ADC port that feeds it
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set port [upstream_port [$inst findITerm {adc_i[0]}] 4]
    if {![regexp {^adc(\d+)_i} $port -> branch]} {
      error "no ADC port reaches [$inst getName]"
    }
    set partition($branch) $inst
  }
}
set branches [lsort -integer [array names partition]]
set partition_width [width_of $partition(0)]
set partition_height [height_of $partition(0)]

# outline
set strip [expr {ceil($strip_height / $row_height) * $row_height}]
set die_width [expr {[llength $branches] * $partition_width + ([llength $branches] - 1) * $channel_width + 2 * $edge_margin}]
set die_height [expr {$partition_height + $north_margin + $strip}]
puts [format "floorplan: partition %.2f x %.2f um, die %.2f x %.2f um, aspect %.2f" \
  $partition_width $partition_height $die_width $die_height [expr {$die_width / $die_height}]]
set core_x [snap $core_margin $site_width]
set core_y [expr {2 * $row_height}]
set core_top [expr {$core_y + floor(($die_height - 2 * $core_y) / $row_height) * $row_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$die_width - $core_x}] $core_top]

make_cell_tracks

# partitions in a row along the north edge, west to east
set partition_y $strip
foreach branch $branches {
  set x [expr {$edge_margin + $branch * ($partition_width + $channel_width)}]
  place_fixed $partition($branch) $x $partition_y R0
  set partition_x($branch) $x
}

# SRAMs: each buffer belongs to the partition whose symbols it stores, and
# each FIFO to the carrier whose LDPC port it feeds
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_1P_* $master]} {
    set owners {}
    foreach pin [bus_pins $inst A_DIN*] {
      lappend owners [upstream_instance $pin $partition_master 6]
    }
    set owner [majority $owners]
    foreach branch $branches {
      if {$partition($branch) eq $owner} {
        lappend buffer($branch) $inst
      }
    }
  } elseif {[string match RM_IHPSG13_2P_* $master]} {
    set ports {}
    foreach pin [bus_pins $inst *_DOUT*] {
      lappend ports [downstream_port $pin 4]
    }
    if {![regexp {^fec(\d+)_} [majority $ports] -> carrier]} {
      error "no LDPC port is fed by [$inst getName]"
    }
    set fifo($carrier) $inst
  }
}
foreach branch $branches {
  if {![info exists buffer($branch)] || [llength $buffer($branch)] != 2} {
    error "branch $branch has no pair of buffer SRAMs"
  }
}

# stacks stand west to east on the south edge of the core, so that the
# free rows between their tops and the clear row widen the way that the
# partitions' pins take west and east over the stacks. The FIFO
# stack keeps to the east edge, and the buffer stacks are spread evenly
# west of it, which leaves equal gaps for combiner 0, the APB registers
# with the trunk middle, and combiner 1.
set stacks {}
foreach branch $branches {
  lappend stacks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $buffer($branch)]
}
lappend stacks [list $fifo(1) $fifo(0)]
set fifo_x [expr {floor(($die_width - $edge_margin - [width_of $fifo(0)]) / $site_width) * $site_width}]
set buffer_widths 0.0
foreach branch $branches {
  set buffer_widths [expr {$buffer_widths + [width_of [lindex $buffer($branch) 0]]}]
}
set fifo_gap [expr {2 * $macro_halo}]
set gap [expr {floor(($fifo_x - $fifo_gap - $edge_margin - $buffer_widths) / ([llength $branches] - 1) / $site_width) * $site_width}]
if {$gap < 2 * $macro_halo} {
  error "the strip leaves no room between the buffer stacks"
}
set x $edge_margin
foreach stack $stacks {
  lassign $stack upper lower
  if {$stack eq [lindex $stacks end]} {
    set x $fifo_x
  }
  set height [height_of $upper]
  set lower_y $core_y
  set upper_y [expr {$lower_y + $height + $stack_channel}]
  place_fixed $upper $x $upper_y R0
  place_fixed $lower $x $lower_y MX
  puts [format "floorplan: stack %s and %s at x %.2f, y %.2f to %.2f" \
    [$upper getName] [$lower getName] $x $lower_y [expr {$upper_y + $height}]]
  lappend stack_span [list $x [expr {$x + [width_of $upper]}]]
  set x [expr {$x + [width_of $upper] + $gap}]
}

# rows stay in the clear row, where the regional gates and their enable
# flops go, so the SRAM halos stop below it. The soft blockage keeps other
# cells out of the clear row, and the channels between partitions stay plain.
cut_rows

# the cut takes the rows of the north margin over the partitions too, which
# sent the ADC port buffers down across the partitions to the clear row. The
# margin's rows above the one against the partitions are laid again over
# the whole core.
set north_rows [expr {$partition_y + $partition_height + $row_height}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= round($north_rows * $dbu) - 1} {
    set row_orient([[$row getBBox] yMin]) [$row getOrient]
    odb::dbRow_destroy $row
  }
}
set site_count [expr {int(round(($die_width - 2 * $core_x) / $site_width))}]
foreach y [lsort -integer [array names row_orient]] {
  odb::dbRow_create $block north_row_$y $site [expr {round($core_x * $dbu)}] $y $row_orient($y) HORIZONTAL \
    $site_count [$site getWidth]
}
set clear_bottom [expr {$partition_y - $clear_row}]
foreach stack $stacks {
  foreach sram $stack {
    set box [$sram getBBox]
    set x0 [expr {max($core_x, [$box xMin] / $dbu - $macro_halo)}]
    set y0 [expr {max($core_y, [$box yMin] / $dbu - $macro_halo)}]
    set x1 [expr {min($die_width - $core_x, [$box xMax] / $dbu + $macro_halo)}]
    set y1 [expr {min($clear_bottom, [$box yMax] / $dbu + $macro_halo)}]
    add_blockage hard $x0 $y0 $x1 $y1
  }
}
foreach branch [lrange $branches 1 end] {
  set east [expr {$partition_x($branch)}]
  add_blockage hard [expr {$east - $channel_width}] $partition_y $east $core_top
}
add_blockage soft $core_x $clear_bottom [expr {$die_width - $core_x}] $partition_y

# where a stack's halo reaches into the clear row, no free rows lie between
# them, and cells that the repairs put in the clear row there crowded the
# partition's corner. That part of the clear row is blocked, but for a
# window at each partition clock pin over it for the gate and its cells.
foreach stack $stacks {
  set box [[lindex $stack 0] getBBox]
  if {[$box yMax] / $dbu + $macro_halo <= $clear_bottom} {
    continue
  }
  set x0 [expr {max($core_x, [$box xMin] / $dbu - $macro_halo)}]
  set x1 [expr {min($die_width - $core_x, [$box xMax] / $dbu + $macro_halo)}]
  foreach branch $branches {
    set pin_box [[$partition($branch) findITerm $partition_clock] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
    if {$pin_x > $x0 && $pin_x < $x1} {
      add_blockage hard $x0 $clear_bottom [expr {$pin_x - $clock_window}] $partition_y
      set x0 [expr {$pin_x + $clock_window}]
    }
  }
  add_blockage hard $x0 $clear_bottom $x1 $partition_y
}

# pins at release 1.5's places, which the chip was planned with
source [file dirname [info script]]/pins.tcl
foreach name [port_names *] {
  if {[llength [[[ord::get_db_block] findBTerm $name] getBPins]] == 0} {
    error "port $name has no place"
  }
}

# scan flops of the top's own logic
scan_swap $scan_enable

save_stage 1_floorplan
