set level $::env(CHECK_LEVEL)
set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/query.tcl
source $flow_dir/$level/setup.tcl

set kit_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $kit_dir/lef/sg13g2_tech.lef
read_lef $kit_dir/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_lef $sram_dir/lef/$master.lef
  read_liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
}
read_liberty $kit_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
if {$level ne "demod_branch"} {
  read_lef $::env(FLOW_BLOCK_VIEWS)/demod_branch.lef
  read_liberty $::env(FLOW_BLOCK_VIEWS)/demod_branch_slow.lib
}
read_def $::env(CHECK_DEF)
set ::scan_en_free 1
read_sdc [file normalize $flow_dir/../constraints/$level.func.sdc]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# edge of the die that a pin lies on
proc pin_edge {bterm} {
  set die $::die
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    if {[$box yMax] == [$die yMax]} {
      return north
    } elseif {[$box yMin] == [$die yMin]} {
      return south
    } elseif {[$box xMax] == [$die xMax]} {
      return east
    } elseif {[$box xMin] == [$die xMin]} {
      return west
    }
  }
  return none
}

proc pin_center {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc layer_index {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

proc limit {key} {
  set channel [open $::flow_dir/../signoff/$::level.limits.toml]
  set text [read $channel]
  close $channel
  regexp "\\n$key = \"(\[^\"\]+)\"" $text -> value
  return $value
}

# placement and utilization
set unplaced 0
set cell_area 0.0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
verdict placed [expr {$unplaced == 0}] "$unplaced instances unplaced"
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set utilization [expr {100.0 * $cell_area / $row_area}]
if {[info exists target_utilization]} {
  set highest [expr {100.0 * $target_utilization}]
  set lowest [expr {100.0 * $target_utilization / (1 + $tree_and_repair) - 3}]
  verdict utilization [expr {$utilization >= $lowest && $utilization <= $highest}] \
    [format "%.1f %% of the rows, planned %.1f to %.1f %% before the clock tree" $utilization $lowest $highest]
} else {
  verdict utilization [expr {$utilization <= 100.0 * $place_density}] \
    [format "%.1f %% of the rows, at most %.1f %%" $utilization [expr {100.0 * $place_density}]]
}

# routing layers
set top_signal [limit top_layer]
set top_supply [limit top_supply_layer]
lassign [split $signal_layers -] lowest_signal highest_signal
verdict signal_layers [expr {[layer_index $highest_signal] <= [layer_index $top_signal]}] \
  "the flow routes $signal_layers, the limit is $top_signal"
set high_pins {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_layers $layer
      } elseif {[layer_index $layer] > [layer_index $highest_signal]} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
verdict pin_layers [expr {[llength $high_pins] == 0}] "[llength $high_pins] signal pins above $highest_signal"
set supply_layers [lsort -unique $supply_layers]
set high_supply {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [layer_index $top_supply]} {
        lappend high_supply [$layer getName]
      }
    }
  }
}
verdict supply_layers [expr {[llength $high_supply] == 0 && [llength $supply_layers] > 0}] \
  "supply pins on [join $supply_layers {, }], grid at most $top_supply"
verdict supply_pins [expr {$supply_layers eq [list $supply_pin_layer]}] "supply pins on $supply_pin_layer"

# pin sides
if {$level eq "demod_branch"} {
  set port_edges [list $clock_port south $north_ports north * south]
}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted none
  foreach {patterns edge} $port_edges {
    foreach pattern $patterns {
      if {$wanted eq "none" && [string match $pattern $name]} {
        set wanted $edge
      }
    }
  }
  if {[pin_edge $bterm] ne $wanted} {
    lappend misplaced "$name on [pin_edge $bterm], not $wanted"
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] ports on the wrong edge[expr {[llength $misplaced] ? ", such as [lindex $misplaced 0]" : ""}]"
if {$level eq "demod_branch"} {
  set middle [um [expr {([$die xMin] + [$die xMax]) / 2}]]
  lassign [pin_center [$block findBTerm $clock_port]] x y
  verdict clock_pin [expr {abs($x - $middle) <= 5.0}] [format "%s at %.2f um, the middle of the edge at %.2f um" $clock_port $x $middle]
} else {
  lassign [pin_center [$block findBTerm clk_core]] x y
  verdict clock_pin [expr {$x <= 2 * $pin_corner_keepout}] [format "clk_core %.2f um from the southwest corner" $x]
}

# loads of a net seen through buffers and inverters, each with its parity
proc fanout_pins {net {parity 0}} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      set inverted [expr {$parity ^ [get_property $cell is_inverter]}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set pins [concat $pins [fanout_pins [$output getNet] $inverted]]
        }
      }
    } else {
      lappend pins [list $iterm $parity]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend pins [list $bterm $parity]
    }
  }
  return $pins
}

# spare cells, counted in the utilization above; spare flops stay off the
# chains with their scan enable on a tie cell
set flops {}
set spares 0
set spare_flops 0
set cells 0
set clusters {}
set loose_spares {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  if {![string match spare_* $name]} {
    incr cells
    if {[is_scan_flop $inst]} {
      lappend flops $inst
    }
    continue
  }
  if {[string match sg13g2_tie* [$master getName]]} {
    continue
  }
  incr spares
  lappend clusters [lindex [split $name _] 1]
  if {[is_scan_flop $inst]} {
    incr spare_flops
    set driver ""
    foreach iterm [[[$inst findITerm SCE] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getMaster]
      }
    }
    if {$driver eq "" || [$driver getName] ne "sg13g2_tielo"} {
      lappend loose_spares $name
    }
  }
}
set spare_share [expr {100.0 * $spares / max(1, $cells)}]
verdict spares [expr {$spares > 0 && $spare_share >= 1.0 && $spare_share <= 2.0 && [llength $loose_spares] == 0}] \
  [format "%d spare cells in %d clusters, %.2f %% of the other %d cells, %d spare flops%s" $spares \
    [llength [lsort -unique $clusters]] $spare_share $cells $spare_flops \
    [expr {[llength $loose_spares] ? ", [llength $loose_spares] without a tied scan enable, such as [lindex $loose_spares 0]" : " with scan enable tied low"}]]

set enabled 0
foreach item [fanout_pins [[$block findBTerm $scan_enable] getNet]] {
  lassign $item iterm parity
  if {![is_port $iterm] && [is_scan_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq "SCE" && !$parity} {
    incr enabled
  }
}
verdict scan_enable [expr {$enabled == [llength $flops]}] "$scan_enable reaches $enabled of [llength $flops] scan flops"

# Chains from scan_in to scan_out, with a lock-up latch at each change of
# clock group. At the top a chain that enters a partition counts the flops
# of the partition's chain, which the partition's own placed layout gives,
# read into a database of its own.
if {$level ne "demod_branch"} {
  set block_db [odb::dbDatabase_create]
  odb::read_lef $block_db $kit_dir/lef/sg13g2_tech.lef
  odb::read_lef $block_db $kit_dir/lef/sg13g2_stdcell.lef
  odb::read_def [$block_db getTech] $::env(CHECK_BLOCK_DEF)
  set partition_block [[$block_db getChip] getBlock]
}

proc is_chain_link {iterm} {
  set pin [[$iterm getMTerm] getName]
  set master [[[$iterm getInst] getMaster] getName]
  if {$pin eq "SCD" || ($pin eq "D" && $master eq $::lockup_master)} {
    return 1
  }
  return [expr {[info exists ::partition_master] && $master eq $::partition_master && [string match scan_in* $pin]}]
}

# follows a chain from a net to the output port named, and returns the
# count of the level's own flops on it, the count of flops in partitions,
# the last flop of the level and the first problem. Names in a partition
# are kept apart by the scope given.
proc trace_chain {net start out_port scope} {
  set own 0
  set inside 0
  set group ""
  set latched 0
  set previous ""
  set from $start
  while {1} {
    set links {}
    foreach item [fanout_pins $net] {
      lassign $item load parity
      if {[is_port $load] ? [$load getName] eq $out_port : [is_chain_link $load]} {
        lappend links $item
      }
    }
    if {[llength $links] != 1} {
      return [list $own $inside $previous "[llength $links] links after $from"]
    }
    lassign [lindex $links 0] link inverted
    if {$inverted} {
      return [list $own $inside $previous "the link after $from inverts"]
    }
    if {[is_port $link]} {
      return [list $own $inside $previous ""]
    }
    set inst [$link getInst]
    set name [$inst getName]
    set pin [[$link getMTerm] getName]
    if {[[$inst getMaster] getName] eq $::lockup_master} {
      set latched 1
      set net [[$inst findITerm Q] getNet]
      set from $name
      continue
    }
    set key [expr {[is_scan_flop $inst] ? "$scope$name" : "$scope$name $pin"}]
    if {[info exists ::seen($key)]} {
      return [list $own $inside $previous "$key is on a chain twice"]
    }
    set ::seen($key) 1
    if {[is_scan_flop $inst]} {
      set next_group [clock_group $inst]
      incr own
      set previous $inst
      set out_pin Q
    } else {
      regexp {\[(\d+)\]} $pin -> index
      set next_group [clock_source [[$inst findITerm $::partition_clock] getNet]]
      lassign [trace_chain [[$::partition_block findBTerm $pin] getNet] $pin "scan_out\[$index\]" "$name/"] \
        flops - - problem
      if {$problem ne ""} {
        return [list $own $inside $previous "in $name, $problem"]
      }
      incr inside $flops
      set previous ""
      set out_pin "scan_out\[$index\]"
    }
    if {$group ne "" && !$latched && $next_group ne $group} {
      return [list $own $inside $previous "no lock-up latch between $from and $name"]
    }
    set group $next_group
    set latched 0
    set from $name
    set net [[$inst findITerm $out_pin] getNet]
  }
}

set chain_limit 1000
set on_chain 0
set in_ports {}
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} {
    lappend in_ports [$bterm getName]
  }
}
foreach in_port [lsort -dictionary $in_ports] {
  regexp {\[(\d+)\]} $in_port -> index
  set out_port "scan_out\[$index\]"
  lassign [trace_chain [[$block findBTerm $in_port] getNet] $in_port $out_port ""] own inside last problem
  set length [expr {$own + $inside}]
  if {$problem eq "" && $last ne "" && [is_capture_stage $last]} {
    set problem "it ends on [$last getName], which takes data from a port, a tie or another clock"
  }
  if {$problem eq "" && $length > $chain_limit} {
    set problem "$length flops, over $chain_limit"
  }
  set detail "$length flops to $out_port[expr {$inside ? ", $inside of them in a partition" : ""}]"
  verdict "chain $in_port" [expr {$problem eq ""}] [expr {$problem eq "" ? $detail : $problem}]
  incr on_chain $own
}
verdict chains [expr {$on_chain == [llength $flops]}] "$on_chain of [llength $flops] scan flops on the chains"

if {$level eq "sicuani_demod"} {
  set die_box [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
      lappend cells [box_of $inst]
    }
  }

  # partitions in branch order along the north edge
  set problems {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
      regexp {^adc(\d+)_i} [upstream_port [$inst findITerm {adc_i[0]}] 4] -> branch
      set partition($branch) [box_of $inst]
      if {[$inst getOrient] ne "R0"} {
        lappend problems "[$inst getName] is [$inst getOrient]"
      }
      if {abs([lindex $die_box 3] - $north_margin - [lindex $partition($branch) 3]) > 0.01} {
        lappend problems "[$inst getName] is not at the north edge"
      }
    }
  }
  set branches [lsort -integer [array names partition]]
  for {set index 1} {$index < [llength $branches]} {incr index} {
    set west $partition([lindex $branches [expr {$index - 1}]])
    set east $partition([lindex $branches $index])
    set channel [expr {[lindex $east 0] - [lindex $west 2]}]
    if {$channel <= 0 || $channel > 30.0} {
      lappend problems [format "channel %d is %.2f um" $index $channel]
    }
    lappend channels [list [lindex $west 2] [lindex $west 1] [lindex $east 0] [lindex $west 3]]
  }
  verdict partitions [expr {[llength $branches] == 4 && [llength $problems] == 0}] \
    "[llength $branches] partitions[expr {[llength $problems] ? ": [join $problems {, }]" : " in one orientation, in branch order, channels of 30 um at most"}]"
  set partition_bottom [lindex $partition(0) 1]

  # SRAM stacks
  set problems {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match RM_IHPSG13_1P_* $master]} {
      set owners {}
      foreach pin [bus_pins $inst A_DIN*] {
        lappend owners [upstream_instance $pin $partition_master 6]
      }
      set owner [majority $owners]
      if {$owner eq "" || ![regexp {^adc(\d+)_i} [upstream_port [$owner findITerm {adc_i[0]}] 4] -> branch]} {
        lappend problems "no partition feeds [$inst getName]"
        continue
      }
      lappend stack($branch) $inst
    } elseif {[string match RM_IHPSG13_2P_* $master]} {
      lappend stack(fifo) $inst
    }
  }
  set previous_x 0
  foreach name [concat $branches fifo] {
    if {![info exists stack($name)] || [llength $stack($name)] != 2} {
      lappend problems "stack $name has no pair of SRAMs"
      continue
    }
    lassign [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $stack($name)] upper lower
    set upper_box [box_of $upper]
    set lower_box [box_of $lower]
    if {[$upper getOrient] ne "R0" || [$lower getOrient] ne "MX"} {
      lappend problems "stack $name is [$upper getOrient] over [$lower getOrient]"
    }
    if {[lindex $upper_box 0] != [lindex $lower_box 0]} {
      lappend problems "stack $name is not aligned"
    }
    if {abs([lindex $upper_box 1] - [lindex $lower_box 3] - $stack_channel) > 0.01} {
      lappend problems "stack $name has a channel of [expr {[lindex $upper_box 1] - [lindex $lower_box 3]}] um"
    }
    if {[lindex $upper_box 3] > $partition_bottom - $clear_row} {
      lappend problems "stack $name enters the clear row"
    }
    if {[lindex $upper_box 0] < $previous_x} {
      lappend problems "stack $name is out of order"
    }
    set previous_x [lindex $upper_box 2]
    if {$name ne "fifo"} {
      set span $partition($name)
      set crossed 0
      foreach channel $channels {
        set low [expr {min([lindex $upper_box 2], [lindex $span 2])}]
        set high [expr {max([lindex $upper_box 0], [lindex $span 0])}]
        if {[lindex $channel 0] >= $low && [lindex $channel 2] <= $high} {
          incr crossed
        }
      }
      if {$crossed > 1} {
        lappend problems "the symbols of branch $name cross $crossed channels"
      }
    } elseif {[lindex $die_box 2] - [lindex $upper_box 2] > $edge_margin + 0.5} {
      lappend problems "the FIFO stack is not at the east edge"
    }
    foreach sram [list $upper $lower] {
      lassign [box_of $sram] x0 y0 x1 y1
      set halo [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] \
        [expr {min($y1 + $macro_halo, $partition_bottom - $clear_row)}]]
      set intruders 0
      foreach cell $cells {
        if {[overlaps $cell $halo]} {
          incr intruders
        }
      }
      if {$intruders} {
        lappend problems "$intruders cells within the halo of [$sram getName]"
      }
    }
  }
  verdict stacks [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems {, }] : "five stacks, mirrored pairs facing $stack_channel um channels, halos clear, each bus across one channel at most"}]
  set fifo_bottom [lindex [lsort -real [concat {*}[lmap inst $stack(fifo) {lindex [box_of $inst] 1}]]] 0]
  set fifo_top [lindex [lsort -real -decreasing [concat {*}[lmap inst $stack(fifo) {lindex [box_of $inst] 3}]]] 0]

  # channels between partitions hold no cells
  set intruders 0
  foreach channel $channels {
    foreach cell $cells {
      if {[overlaps $cell $channel]} {
        incr intruders
      }
    }
  }
  verdict channels [expr {$intruders == 0}] "$intruders cells between the partitions"

  # ports beside the logic they serve
  set problems {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    lassign [pin_center $bterm] x y
    if {[regexp {^adc(\d+)_} $name -> branch] && ($x < [lindex $partition($branch) 0] || $x > [lindex $partition($branch) 2])} {
      lappend problems "$name is not above partition $branch"
    }
    if {[string match fec* $name] && ($y < $fifo_bottom || $y > $fifo_top)} {
      lappend problems "$name is not beside the FIFO stack"
    }
    if {[string match scan_* $name] && $x > [lindex $die_box 2] / 2} {
      lappend problems "$name is not in the west half"
    }
  }
  verdict port_places [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? "[llength $problems] ports misplaced, such as [lindex $problems 0]" : "ADC groups above their partitions, LDPC ports beside the FIFOs, scan ports in the west half"}]
}

puts "check_floorplan $level: [expr {$failures ? "$failures checks failed" : "all checks passed"}]"
if {$failures} {
  exit 1
}
