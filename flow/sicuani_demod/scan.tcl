# the clock group of a partition's flops, as the net on its clock pin gives it
proc block_clock_group {inst} {
  global partition_clock
  return [clock_source [[$inst findITerm $partition_clock] getNet]]
}

proc distance {inst x y} {
  lassign [inst_center $inst] flop_x flop_y
  return [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
}

# each next flop the nearest of those left, from a point
proc nearest_order {flops x y} {
  set order {}
  while {[llength $flops]} {
    set best 0
    for {set index 1} {$index < [llength $flops]} {incr index} {
      if {[distance [lindex $flops $index] $x $y] < [distance [lindex $flops $best] $x $y]} {
        set best $index
      }
    }
    set inst [lindex $flops $best]
    lappend order $inst
    set flops [lreplace $flops $best $best]
    lassign [inst_center $inst] x y
  }
  return $order
}

# Gathers the flops of each clock group, in order of first appearance, and
# puts a group of clk_core last where the chain holds one, because a scan
# output driven from another clock crosses domains in functional mode. A
# latch or the scan-out buffer follows each group, so no inner
# synchronizer stage may stand last in one. Returns the order and the count
# of groups.
proc group_order {flops} {
  set groups {}
  foreach inst $flops {
    set group [clock_group $inst]
    if {![info exists members($group)]} {
      lappend groups $group
      set members($group) {}
    }
    lappend members($group) $inst
  }
  set last ""
  foreach group $groups {
    if {"clk_core" in [clock_names "[[lindex $members($group) 0] getName]/CLK"]} {
      set last $group
    }
  }
  if {$last ne ""} {
    set groups [concat [lsearch -all -inline -not -exact $groups $last] [list $last]]
  }

  set order {}
  foreach group $groups {
    set group_flops $members($group)
    set turns 0
    while {$turns < [llength $group_flops] && [is_inner_sync_stage [lindex $group_flops end]]} {
      set group_flops [concat [list [lindex $group_flops end]] [lrange $group_flops 0 end-1]]
      incr turns
    }
    if {$turns == [llength $group_flops]} {
      error "scan: clock group $group holds only synchronizer stages"
    }
    set order [concat $order $group_flops]
  }
  return [list $order [llength $groups]]
}

# takes the cells that drive an output port off it, and returns its net
proc free_output_port {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_dangling $driver
    }
  }
  return $net
}

# Links the flops in order from a net, with a lock-up latch wherever the
# clock group changes, and drives the port net from the last flop. The
# group and the clock of what drives the first net come as arguments, empty
# at a scan input. Returns the count of latches.
proc link_chain {chain order net group clock port_net} {
  global lockup_master tie_high_master scan_buffer_master
  set block [ord::get_db_block]
  set link 0
  foreach inst $order {
    if {$group ne "" && [clock_group $inst] ne $group} {
      lassign [inst_center $inst] x y
      set latch [new_cell $lockup_master "scan_lockup_${chain}_$link" $x $y]
      set tie [new_cell $tie_high_master "scan_lockup_tie_${chain}_$link" $x $y]
      set tie_net [odb::dbNet_create $block "scan_lockup_high_${chain}_$link"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect $clock
      set net [odb::dbNet_create $block "scan_chain_${chain}_lockup_$link"]
      [$latch findITerm Q] connect $net
      incr link
    }
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $net
    set net [pin_net $inst Q]
    set group [clock_group $inst]
    set clock [[$inst findITerm CLK] getNet]
  }

  lassign [inst_center [lindex $order end]] x y
  set buffer [new_cell $scan_buffer_master "scan_out_buffer_$chain" $x $y]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  return $link
}

# Chains 0 to 15 run through a partition's chain and on through a segment
# of the top's flops, and the other top flops form chains 16 to 19. The
# segments take as many flops as bring all twenty chains to about the same
# length. Returns the count of lock-up latches.
proc stitch_top_chains {scan_in_ports scan_out_ports partition_chain_flops} {
  global partition_master partition_clock scan_buffer_master
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      lappend flops $inst
    }
  }

  # the partitions' scan outputs, by the port that each reaches
  set ends {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
      continue
    }
    foreach iterm [bus_pins $inst scan_out*] {
      set port [downstream_port $iterm 4]
      if {$port eq ""} {
        error "scan: [$inst getName] [[$iterm getMTerm] getName] reaches no port"
      }
      lappend ends [list $port $iterm]
    }
  }
  set ends [lsort -dictionary -index 0 $ends]

  # segment length
  set chain_count [expr {[llength $ends] + [llength $scan_in_ports]}]
  set longest [expr {int(ceil(double([llength $flops] + [llength $ends] * $partition_chain_flops) / $chain_count))}]
  set segment [expr {max(0, $longest - $partition_chain_flops)}]

  # Each partition chain in turn takes the flop nearest its scan output
  # among those of the partition's own clock group, the flops behind gates
  # of clk_core, so that no lock-up latch stands in a segment or ahead of
  # it. No segment takes a synchronizer stage, which must not end it.
  set index 0
  foreach end $ends {
    set box [[lindex $end 1] getBBox]
    set pin_x($index) [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y($index) [expr {([$box yMin] + [$box yMax]) / 2}]
    set keyed {}
    foreach inst $flops {
      lappend keyed [list [distance $inst $pin_x($index) $pin_y($index)] $inst]
    }
    set nearest($index) [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
    set next($index) 0
    set taken($index) {}
    set lead($index) [block_clock_group [[lindex $end 1] getInst]]
    incr index
  }
  for {set round 0} {$round < $segment} {incr round} {
    for {set index 0} {$index < [llength $ends]} {incr index} {
      while {1} {
        set inst [lindex $nearest($index) $next($index)]
        incr next($index)
        if {$inst eq ""} {
          error "scan: too few flops of clock group $lead($index) for the segments"
        }
        if {![info exists claimed($inst)] && [clock_group $inst] eq $lead($index) && ![is_inner_sync_stage $inst]} {
          break
        }
      }
      set claimed($inst) 1
      lappend taken($index) $inst
    }
  }

  set latches 0
  set index 0
  foreach end $ends {
    lassign $end port iterm
    regexp {\[(\d+)\]} $port -> chain
    set partition [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set port_net [free_output_port $port]
    set order [nearest_order $taken($index) $pin_x($index) $pin_y($index)]
    set clock [[$partition findITerm $partition_clock] getNet]
    set link [link_chain $chain $order [pin_net $partition $pin] $lead($index) $clock $port_net]
    puts "scan: chain $chain holds $segment of the top's flops after [$partition getName] $pin, $link lock-up latches"
    incr latches $link
    incr index
  }

  # chains 16 to 19, each going north through the west half of its strip
  # and back south through the east half, so that both ends stay near the
  # south edge
  set keyed {}
  foreach inst $flops {
    if {![info exists claimed($inst)]} {
      lappend keyed [list [lindex [inst_center $inst] 0] $inst]
    }
  }
  set rest [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set band [expr {20 * [$block getDbUnitsPerMicron]}]
  set count [llength $scan_in_ports]
  set strip_index 0
  foreach in_port $scan_in_ports out_port $scan_out_ports {
    set strip [lrange $rest [expr {$strip_index * [llength $rest] / $count}] [expr {($strip_index + 1) * [llength $rest] / $count - 1}]]
    incr strip_index
    set middle [expr {[llength $strip] / 2}]
    set order [concat [band_order [lrange $strip 0 [expr {$middle - 1}]] $band 1] \
                      [band_order [lrange $strip $middle end] $band 0]]
    lassign [group_order $order] order groups

    regexp {\[(\d+)\]} $in_port -> chain
    lassign [inst_center [lindex $order 0]] x y
    set buffer [new_cell $scan_buffer_master "scan_in_buffer_$chain" $x $y]
    [$buffer findITerm A] connect [[$block findBTerm $in_port] getNet]
    set net [odb::dbNet_create $block "scan_chain_${chain}_in"]
    [$buffer findITerm X] connect $net
    set link [link_chain $chain $order $net "" "" [free_output_port $out_port]]
    puts "scan: chain $chain holds [llength $order] of the top's flops in $groups clock groups, $link lock-up latches"
    incr latches $link
  }
  return $latches
}
