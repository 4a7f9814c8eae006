array set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set lockup_master sg13g2_dllrq_1
set tie_high_master sg13g2_tiehi
set scan_buffer_master sg13g2_buf_2

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc new_cell {master_name name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

# each flop is rebuilt as its scan twin on the same nets. SCD takes the D
# net until the chains are stitched, so that the swap alone changes no
# function in either state of scan_en.
proc scan_swap {scan_enable} {
  global scan_twin
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  set unswapped {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![info exists scan_twin($master_name)]} {
      if {[[$inst getMaster] isSequential] && [[$inst getMaster] getType] eq "CORE"} {
        lappend unswapped $master_name
      }
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster $scan_twin($master_name)] "${name}_scan"]
    foreach {pin net} $connections {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable_net
    [$twin findITerm SCD] connect [[$twin findITerm D] getNet]
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
  }
  puts "scan: $swapped flops swapped"
  foreach master_name [lsort -unique $unswapped] {
    puts "scan: [llength [lsearch -all $unswapped $master_name]] of $master_name stay, having no scan twin"
  }
  return $swapped
}

# A clock group is the port that a flop hangs on directly, the same port
# behind any clock gate (a cell with a clock input), or another cell such
# as a clock mux. The tree balances gated leaves with each other, so only a
# change of group needs a lock-up latch.
proc clock_group {inst} {
  return [clock_source [[$inst findITerm CLK] getNet]]
}

proc clock_source {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return "port [$bterm getName]"
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set cell [get_lib_cells -quiet */[[$driver getMaster] getName]]
    if {$cell eq ""} {
      return "cell [$driver getName]"
    }
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          return [clock_source [$input getNet]]
        }
      }
    }
    foreach input [$driver getITerms] {
      set pin [get_lib_pins -quiet */[get_name $cell]/[[$input getMTerm] getName]]
      if {$pin ne "" && [get_property $pin is_clock] && [$input getNet] ne "NULL"} {
        return "gated [clock_source [$input getNet]]"
      }
    }
    return "cell [$driver getName]"
  }
  return none
}

proc clock_names {pin_name} {
  set names {}
  foreach clock [get_property [get_pins $pin_name] clocks] {
    lappend names [get_name $clock]
  }
  return [lsort $names]
}

# A flop whose D comes from a port, a tie or a flop on another clock is
# the first stage of a synchronizer, or may be, and must not end a chain.
# Buffers and inverters that synthesis put on the way are looked through.
proc is_capture_stage {inst} {
  set net [[$inst findITerm D] getNet]
  set own [clock_names "[$inst getName]/CLK"]
  for {set depth 0} {$depth < 8} {incr depth} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return 1
    }
    set repeater ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match {sg13g2_[bi][un][fv]*} [[[$iterm getInst] getMaster] getName]]} {
        set repeater [$iterm getInst]
      }
    }
    if {$repeater eq ""} {
      break
    }
    set net [[$repeater findITerm A] getNet]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[[$driver getMaster] findMTerm L_HI] ne "NULL" || [[$driver getMaster] findMTerm L_LO] ne "NULL"} {
      return 1
    }
    if {[[$driver getMaster] isSequential] && [$driver findITerm CLK] ne "NULL"} {
      if {[clock_names "[$driver getName]/CLK"] ne $own} {
        return 1
      }
    }
  }
  return 0
}

# A capture stage, or a later stage whose output only feeds the next stage,
# must not drive a lock-up latch or a scan-out buffer, because the crossing
# check allows a synchronizer stage no load but the next flop.
proc is_inner_sync_stage {inst} {
  if {[is_capture_stage $inst]} {
    return 1
  }
  set source ""
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [$iterm getInst]
    }
  }
  if {$source eq "" || [$source findITerm CLK] eq "NULL" || ![is_capture_stage $source]} {
    return 0
  }
  set loads 0
  foreach iterm [[pin_net $inst Q] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
      if {![[[$iterm getInst] getMaster] isSequential] || [[$iterm getMTerm] getName] ne "D"} {
        return 0
      }
      incr loads
    }
  }
  return [expr {$loads == 1}]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# serpentine order through bands of the given height in database units
proc band_order {flops band upward} {
  set keyed {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    set row [expr {$y / $band}]
    set sweep [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {$upward ? $row : -$row}] $sweep $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

# flops are split into chains by x, each chain going north through the west
# half of its strip and back south through the east half, so that both ends
# stay near the south edge. Within a chain the flops of one clock group are
# kept together, and a lock-up latch is put wherever the group changes.
proc scan_stitch {scan_in_ports scan_out_ports} {
  global lockup_master tie_high_master scan_buffer_master
  set block [ord::get_db_block]
  set band [expr {20 * [$block getDbUnitsPerMicron]}]
  set chain_count [llength $scan_in_ports]

  set keyed {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      lappend keyed [list [lindex [inst_center $inst] 0] $inst]
    }
  }
  set flops {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend flops [lindex $item 1]
  }
  set total [llength $flops]

  set latches 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set strip [lrange $flops $first $last]
    set middle [expr {[llength $strip] / 2}]
    set order [concat [band_order [lrange $strip 0 [expr {$middle - 1}]] $band 1] \
                      [band_order [lrange $strip $middle end] $band 0]]

    # gather each clock group in order of first appearance
    set groups {}
    foreach inst $order {
      set group [clock_group $inst]
      if {![info exists members($group)]} {
        lappend groups $group
        set members($group) {}
      }
      lappend members($group) $inst
    }
    # The chain ends on a group of clk_core where it holds one, because a
    # scan output driven from another clock crosses domains in functional mode.
    set last_core -1
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set sample [lindex $members([lindex $groups $index]) 0]
      if {"clk_core" in [clock_names "[$sample getName]/CLK"]} {
        set last_core $index
      }
    }
    if {$last_core >= 0} {
      set groups [concat [lreplace $groups $last_core $last_core] [list [lindex $groups $last_core]]]
    }

    # a group ends where a latch or the scan-out buffer follows, so no inner
    # synchronizer stage may stand last in its group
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
    array unset members

    # scan in buffer
    set port [$block findBTerm [lindex $scan_in_ports $chain]]
    set port_net [$port getNet]
    lassign [inst_center [lindex $order 0]] x y
    set buffer [new_cell $scan_buffer_master "scan_in_buffer_$chain" $x $y]
    [$buffer findITerm A] connect $port_net
    set net [odb::dbNet_create $block "scan_chain_${chain}_in"]
    [$buffer findITerm X] connect $net

    set previous ""
    set link 0
    foreach inst $order {
      if {$previous ne "" && [clock_group $inst] ne [clock_group $previous]} {
        lassign [inst_center $previous] x y
        set latch [new_cell $lockup_master "scan_lockup_${chain}_$link" $x $y]
        set tie [new_cell $tie_high_master "scan_lockup_tie_${chain}_$link" $x $y]
        set tie_net [odb::dbNet_create $block "scan_lockup_high_${chain}_$link"]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm D] connect $net
        [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
        set net [odb::dbNet_create $block "scan_chain_${chain}_lockup_$link"]
        [$latch findITerm Q] connect $net
        incr link
        incr latches
      }
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $net
      set net [pin_net $inst Q]
      set previous $inst
    }

    # scan out buffer replaces the constant that the netlist drives
    set port [$block findBTerm [lindex $scan_out_ports $chain]]
    set port_net [$port getNet]
    foreach iterm [$port_net getITerms] {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_dangling $driver
    }
    lassign [inst_center $previous] x y
    set buffer [new_cell $scan_buffer_master "scan_out_buffer_$chain" $x $y]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
    puts "scan: chain $chain holds [llength $order] flops in [llength $groups] clock groups, $link lock-up latches"
  }
  return $latches
}

# removes a cell, and the cells before it, once nothing reads its outputs
proc remove_dangling {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net [lsort -unique $inputs] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_dangling [$iterm getInst]
      }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
