proc is_repeater {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

# inputs whose cones the traces follow: data only, not clocks or resets
proc data_inputs {inst} {
  set master [$inst getMaster]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$master isSequential] && [[$iterm getMTerm] getName] ni {D}} {
      continue
    }
    lappend inputs $iterm
  }
  return $inputs
}

# drivers of a net, seen through buffers and inverters
proc drivers_of {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      foreach input [data_inputs $inst] {
        set drivers [concat $drivers [drivers_of [$input getNet]]]
      }
    } else {
      lappend drivers $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers $bterm
    }
  }
  return $drivers
}

# loads of a net, seen through buffers and inverters
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set loads [concat $loads [loads_of [$output getNet]]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads $bterm
    }
  }
  return $loads
}

proc is_port {object} {
  return [catch {$object getInst}]
}

# the nearest instance of a master upstream of one input pin, found breadth
# first through data pins, across no more than the given number of cells.
proc upstream_instance {iterm master depth} {
  set front [list [$iterm getNet]]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $front {
      foreach driver [drivers_of $net] {
        if {[is_port $driver]} {
          continue
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq $master} {
          return $inst
        }
        foreach input [data_inputs $inst] {
          lappend next [$input getNet]
        }
      }
    }
    set front [lsort -unique $next]
  }
  return ""
}

# the input port nearest upstream of one input pin.
proc upstream_port {iterm depth} {
  set front [list [$iterm getNet]]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $front {
      foreach driver [drivers_of $net] {
        if {[is_port $driver]} {
          return [$driver getName]
        }
        foreach input [data_inputs [$driver getInst]] {
          lappend next [$input getNet]
        }
      }
    }
    set front [lsort -unique $next]
  }
  return ""
}

# the output port nearest downstream of one output pin.
proc downstream_port {iterm depth} {
  set front [list [$iterm getNet]]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $front {
      foreach load [loads_of $net] {
        if {[is_port $load]} {
          return [$load getName]
        }
        set inst [$load getInst]
        if {[lsearch [data_inputs $inst] $load] < 0} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front [lsort -unique $next]
  }
  return ""
}

# the answer that most pins of a bus give
proc majority {answers} {
  set best ""
  set best_count 0
  foreach answer $answers {
    if {$answer eq ""} {
      continue
    }
    if {![info exists count($answer)]} {
      set count($answer) 0
    }
    incr count($answer)
    if {$count($answer) > $best_count} {
      set best $answer
      set best_count $count($answer)
    }
  }
  return $best
}

proc bus_pins {inst pattern} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

# the highest row under a point, in database units
proc row_below {x y} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y && [$box xMin] <= $x && $x <= [$box xMax]
        && ($best eq "" || [$box yMax] > [[$best getBBox] yMax])} {
      set best $row
    }
  }
  return $best
}

# fixes a cell on the site of a row nearest to x
proc place_in_row {inst row x} {
  set origin [$row getOrigin]
  set site [[$row getSite] getWidth]
  set column [expr {round(double($x - [lindex $origin 0]) / $site)}]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {[lindex $origin 0] + $column * $site}] [lindex $origin 1]
  $inst setPlacementStatus FIRM
}
