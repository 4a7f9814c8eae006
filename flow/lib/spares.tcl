# spare cells for metal-only ECOs, in clusters that follow the logic

set spare_tie_master sg13g2_tielo
set spare_tie_fanout 8
set spare_flop_tied {D SCD SCE}
set spare_bin 20.0

# kinds that an ECO of these netlists uses most (see report_cell_mix):
# inverters, NAND2, NOR2, AOI and OAI, XOR2, MUX2, buffers of two
# strengths and a scan flop with reset, with their count in each cluster.
# One flop per cluster, because a spare flop also takes a share of the
# clock tree, and the partition must stay within its utilization.
set spare_kinds {
  inv sg13g2_inv_1 3
  nand2 sg13g2_nand2_1 2
  nor2 sg13g2_nor2_1 2
  a21oi sg13g2_a21oi_1 1
  o21ai sg13g2_o21ai_1 1
  a22oi sg13g2_a22oi_1 1
  xor2 sg13g2_xor2_1 1
  mux2 sg13g2_mux2_1 1
  buf2 sg13g2_buf_2 1
  buf4 sg13g2_buf_4 1
  flop sg13g2_sdfrbpq_1 1
}
set spare_families {
  inverter sg13g2_inv_* nand sg13g2_nand* nor sg13g2_nor* and-or-invert sg13g2_a2*oi_* or-and-invert sg13g2_o2*ai_*
  xor sg13g2_x*or2_* mux sg13g2_mux* buffer sg13g2_buf_* flop sg13g2_sdf* tie sg13g2_tie*
}

proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

proc is_functional_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && [$master getType] eq "CORE" && ![is_spare $inst]
    && [$inst findITerm CLK] ne "NULL" && [$inst findITerm RESET_B] ne "NULL"}]
}

# a reset that logic or a synchronized reset port drives, seen through
# buffers: not a raw reset port, which only synchronizers may take, nor a
# tie cell, which holds a flop that the design never resets
proc has_driven_reset {inst reset_ports} {
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  set sources [drivers_of $net]
  if {[llength $sources] != 1} {
    return 0
  }
  set source [lindex $sources 0]
  if {[is_port $source]} {
    return [expr {[$source getName] in $reset_ports}]
  }
  return [expr {![string match sg13g2_tie* [[[$source getInst] getMaster] getName]]}]
}

# share of each cell family in the placed netlist, by master
proc report_cell_mix {families} {
  set total 0
  array set count {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr total
    set name [$master getName]
    if {[info exists count($name)]} {
      incr count($name)
    } else {
      set count($name) 1
    }
  }
  foreach {family pattern} $families {
    set names [lsort [array names count $pattern]]
    set sum 0
    set parts {}
    foreach name $names {
      incr sum $count($name)
      lappend parts "$name $count($name)"
    }
    puts [format "spares: netlist %-8s %6d cells (%4.1f %%): %s" $family $sum [expr {100.0 * $sum / $total}] [join $parts ", "]]
  }
  return $total
}

# cluster centres by recursive bisection of the placed cell area: each
# cut along the longer side gives both halves a share of area in
# proportion to the clusters they receive, and each cluster sits on the
# occupied bin nearest to the centre of its part.
proc spare_cluster_points {count} {
  global spare_bin
  set block [ord::get_db_block]
  set bin [ord::microns_to_dbu $spare_bin]
  array set weight {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [is_spare $inst]} {
      continue
    }
    set box [$inst getBBox]
    set key "[expr {([$box xMin] + [$box xMax]) / 2 / $bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $bin}]"
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[info exists weight($key)]} {
      set weight($key) [expr {$weight($key) + $area}]
    } else {
      set weight($key) $area
    }
  }
  set points {}
  foreach key [lsort -dictionary [array names weight]] {
    lassign [split $key ,] column row
    lappend points [list [expr {round(($column + 0.5) * $bin)}] [expr {round(($row + 0.5) * $bin)}] $weight($key)]
  }
  return [bisect_points $points $count]
}

proc bisect_points {points count} {
  if {$count == 1} {
    set sx 0.0
    set sy 0.0
    set sw 0.0
    foreach point $points {
      lassign $point x y w
      set sx [expr {$sx + $w * $x}]
      set sy [expr {$sy + $w * $y}]
      set sw [expr {$sw + $w}]
    }
    set cx [expr {$sx / $sw}]
    set cy [expr {$sy / $sw}]
    set best ""
    foreach point $points {
      lassign $point x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $x $y]
        set best_distance $distance
      }
    }
    return [list $best]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set total 0.0
  foreach point $sorted {
    set total [expr {$total + [lindex $point 2]}]
  }
  set first [expr {$count / 2}]
  set goal [expr {$total * $first / $count}]
  set sum 0.0
  set cut 0
  foreach point $sorted {
    if {$sum >= $goal && $cut >= $first} {
      break
    }
    set sum [expr {$sum + [lindex $point 2]}]
    incr cut
  }
  set cut [expr {min($cut, [llength $sorted] - ($count - $first))}]
  return [concat [bisect_points [lrange $sorted 0 [expr {$cut - 1}]] $first] [bisect_points [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# the clock above any gate that synthesis inferred, which is the
# partition's own clock or, at the top, the clock of a regional gate
set spare_regional_gates {u_clock_reset.*}

proc ungated_clock_net {net} {
  global spare_regional_gates
  while 1 {
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm GCLK] ne "NULL"} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq "" || [string match $spare_regional_gates [$gate getName]]} {
      return $net
    }
    set net [[$gate findITerm CLK] getNet]
  }
}

proc nearest_flop {flops x y} {
  set best ""
  foreach entry $flops {
    lassign $entry inst fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# one cluster: gates with every input tied low through tie cells of at
# most spare_tie_fanout loads, and a flop on the clock and reset of the
# nearest functional flop that hangs on an ungated clock and has a driven
# reset, placed beside it.
# The tree builder then reaches the spare within that flop's sink cluster
# (at the cluster's centre, spare flops grew the partition's tree by a
# fifth), and an ECO that takes it connects only D and Q.
proc insert_spare_cluster {cluster x y kinds flops} {
  global spare_tie_master spare_tie_fanout spare_flop_tied
  set block [ord::get_db_block]
  set tie_net ""
  set tie_loads $spare_tie_fanout
  set ties 0
  set cells {}
  foreach {kind master count} $kinds {
    for {set index 0} {$index < $count} {incr index} {
      set inst [new_cell $master spare_${cluster}_${kind}_$index $x $y]
      lappend cells $inst
      set sequential [[$inst getMaster] isSequential]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {$sequential && $pin ni $spare_flop_tied} {
          continue
        }
        if {$tie_loads == $spare_tie_fanout} {
          set tie [new_cell $spare_tie_master spare_${cluster}_tie$ties $x $y]
          # the net is named apart from its cell, because a netlist keeps
          # cells and nets in one name space
          set tie_net [odb::dbNet_create $block spare_${cluster}_low$ties]
          [$tie findITerm L_LO] connect $tie_net
          $tie setDoNotTouch 1
          lappend cells $tie
          set tie_loads 0
          incr ties
        }
        $iterm connect $tie_net
        incr tie_loads
      }
      if {$sequential} {
        set model [nearest_flop $flops $x $y]
        set clock [[$model findITerm CLK] getNet]
        [$inst findITerm CLK] connect $clock
        [$inst findITerm RESET_B] connect [[$model findITerm RESET_B] getNet]
        lassign [inst_center $model] model_x model_y
        $inst setLocation $model_x $model_y
        puts "spares: [$inst getName] on the clock [$clock getName] and the reset of [$model getName], beside it"
      } else {
        $inst setDoNotTouch 1
      }
    }
  }
  return $cells
}

# clusters of the given kinds at points that follow the placed logic
proc insert_spares {kinds share reset_ports} {
  set block [ord::get_db_block]
  set cells_per_cluster 0
  foreach {kind master count} $kinds {
    incr cells_per_cluster $count
  }
  set total 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
      incr total
    }
  }
  set clusters [expr {max(1, round($share * $total / $cells_per_cluster))}]
  puts "spares: $clusters clusters of $cells_per_cluster cells for $total placed cells"

  set flops {}
  foreach inst [$block getInsts] {
    if {[is_functional_flop $inst] && [has_driven_reset $inst $reset_ports]} {
      set net [[$inst findITerm CLK] getNet]
      if {[ungated_clock_net $net] eq $net} {
        lappend flops [concat $inst [inst_center $inst]]
      }
    }
  }
  puts "spares: [llength $flops] functional flops with a driven reset on an ungated clock"

  set cluster 0
  set spares 0
  set ties 0
  foreach point [spare_cluster_points $clusters] {
    lassign $point x y
    set name c[format %02d $cluster]
    foreach inst [insert_spare_cluster $name $x $y $kinds $flops] {
      if {[[$inst getMaster] getName] eq $::spare_tie_master} {
        incr ties
      } else {
        incr spares
      }
    }
    puts [format "spares: cluster %s at %.1f, %.1f um" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr cluster
  }
  puts [format "spares: %d spare cells (%.2f %% of %d) and %d tie cells in %d clusters" $spares [expr {100.0 * $spares / $total}] $total $ties $clusters]
  return [list $spares $ties $clusters]
}
