# Writes the metal-only edits of the FIFO read change from the released
# top: ECO_START names its final database, ECO_EDITS the file written.
#
# In each carrier's FIFO the port registers take the macro output in place
# of the capture register, and the read flag one edge after the read
# (issued) replaces the capture flag (captured). The old next-state logic
# is kept: each gate input that read the capture flag is moved to the read
# flag where it feeds the port registers, and to a spare tie-low net where
# it feeds the read request, whose new count of words in flight leaves the
# captured word out. Each input that read a capture register moves to the
# macro output that the register took. The capture registers and the
# capture flag stay in their scan chains, read by nothing else.

read_db $::env(ECO_START)
set block [ord::get_db_block]

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc find_instance {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [plain [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}

proc pin_path {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# inputs that a net feeds, scan data aside
proc functional_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SCD SCE}} {
      lappend loads $iterm
    }
  }
  return $loads
}

# registers and macro pins in the fan-out cone of a pin, by combinational cells only
proc cone_ends {iterm} {
  set ends {}
  set seen {}
  set work [list $iterm]
  while {[llength $work]} {
    set work [lassign $work current]
    set inst [$current getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match *sdf* [$master getName]]} {
      lappend ends [plain [$inst getName]]
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      set net [$output getNet]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      lappend work {*}[functional_loads $net]
    }
  }
  return [lsort -unique $ends]
}

# whether a pin's fan-out cone, through combinational cells, reaches a
# scan data or scan enable pin
proc reaches_scan {iterm} {
  set seen {}
  set work [list $iterm]
  while {[llength $work]} {
    set work [lassign $work current]
    set inst [$current getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match *sdf* [$master getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      set net [$output getNet]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] in {SCD SCE}} {
          return 1
        }
      }
      lappend work {*}[functional_loads $net]
    }
  }
  return 0
}

# The inputs that a register's output feeds in function, each with the
# registers that it reaches. An input that feeds only scan pins (a buffer
# of the chain) stays, and one that feeds both is refused.
proc function_loads {net} {
  set loads {}
  foreach iterm [functional_loads $net] {
    set ends [cone_ends $iterm]
    set scan [reaches_scan $iterm]
    if {![llength $ends] && $scan} {
      continue
    }
    if {[llength $ends] && $scan} {
      error "[pin_path $iterm] feeds scan pins and [join $ends {, }]"
    }
    if {![llength $ends]} {
      error "[pin_path $iterm] feeds nothing"
    }
    lappend loads [list $iterm $ends]
  }
  return $loads
}

proc distance {inst x y} {
  lassign [$inst getLocation] ix iy
  return [expr {abs($ix - $x) + abs($iy - $y)}]
}

# the nearest spare tie-low net with room for more loads under the fanout limit of 8
proc spare_tie_net {x y needed} {
  global block tie_added
  set best ""
  set best_distance 1e30
  foreach tie [find_instance {^spare_c[0-9]+_tie[0-9]+$}] {
    set net [[$tie findITerm L_LO] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set added [expr {[dict exists $tie_added [$net getName]] ? [dict get $tie_added [$net getName]] : 0}]
    if {[llength [functional_loads $net]] + $added + $needed > 8} {
      continue
    }
    set d [distance $tie $x $y]
    if {$d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "no spare tie-low net has room for $needed more loads"
  }
  dict incr tie_added [$best getName] $needed
  puts "[$best getName]: $needed loads added at [format %.1f [expr {$best_distance / 1000.0}]] um"
  return $best
}

# Bits whose macro output, routed to the port registers, exceeded the
# macro's output capacitance limit of 0.064 pF in the first round (run r30).
# Their port-side inputs go through the spare buffer nearest the macro pin.
set buffered_bits {0 {3 6}}

# the nearest spare buffer not yet taken
proc spare_buffer {x y} {
  global spare_taken
  set best ""
  set best_distance 1e30
  foreach buffer [find_instance {^spare_c[0-9]+_buf[24]_[0-9]+$}] {
    if {[dict exists $spare_taken [$buffer getName]]} {
      continue
    }
    set d [distance $buffer $x $y]
    if {$d < $best_distance} {
      set best $buffer
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "no spare buffer left"
  }
  dict set spare_taken [$best getName] 1
  puts "[$best getName]: [format %.1f [expr {$best_distance / 1000.0}]] um from the macro pin"
  return $best
}

set lines {}
set tie_added {}
set spare_taken {}
foreach carrier {0 1} {
  set prefix "^carrier\\\[$carrier\\\]\\.u_fifo\\."
  set captured [find_instance "${prefix}captured\\$"]
  set issued [find_instance "${prefix}issued\\$"]
  if {[llength $captured] != 1 || [llength $issued] != 1} {
    error "carrier $carrier: capture or read flag not found"
  }
  set issued_net [[$issued findITerm Q] getNet]
  set captured_net [[$captured findITerm Q] getNet]

  # capture flag: to the read flag or to a tie-low net, by what each input feeds
  set to_issued {}
  set to_tie {}
  foreach load [function_loads $captured_net] {
    lassign $load iterm ends
    set request [lsearch -all -inline -regexp $ends {u_fifo\.(read_pointer|read_gray|issued)|u_sram}]
    set port [lsearch -all -inline -regexp $ends {u_fifo\.(head|second)}]
    if {[llength $request] && ![llength $port]} {
      lappend to_tie $iterm
    } elseif {[llength $port] && ![llength $request]} {
      lappend to_issued $iterm
    } else {
      error "carrier $carrier: [pin_path $iterm] feeds [join $ends {, }]"
    }
  }
  if {![llength $to_tie] || ![llength $to_issued]} {
    error "carrier $carrier: the capture flag feeds [llength $to_tie] request and [llength $to_issued] port inputs"
  }
  lassign [[lindex $to_tie 0] getInst] first
  lassign [$first getLocation] x y
  set tie_net [spare_tie_net $x $y [llength $to_tie]]

  lappend lines "" "# carrier $carrier: the capture flag leaves the count of words in flight"
  foreach iterm $to_tie {
    lappend lines "disconnect [pin_path $iterm]" "connect [pin_path $iterm] [$tie_net getName]"
  }
  lappend lines "" "# carrier $carrier: the port registers load on the read flag"
  foreach iterm $to_issued {
    lappend lines "disconnect [pin_path $iterm]" "connect [pin_path $iterm] [$issued_net getName]"
  }

  # capture registers: their readers move to the macro output
  lappend lines "" "# carrier $carrier: the port registers take the macro output"
  set flops [find_instance "${prefix}capture\\\[\[0-9\]+\\\]"]
  if {[llength $flops] != 32} {
    error "carrier $carrier: [llength $flops] capture registers, 32 expected"
  }
  foreach flop $flops {
    regexp {capture\[([0-9]+)\]} [plain [$flop getName]] -> bit
    set macro_net [[$flop findITerm D] getNet]
    set target [$macro_net getName]
    if {[dict exists $buffered_bits $carrier] && $bit in [dict get $buffered_bits $carrier]} {
      set pin ""
      foreach iterm [$macro_net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set pin $iterm
        }
      }
      if {$pin eq ""} {
        error "carrier $carrier: capture\[$bit\] does not take a macro output"
      }
      set box [$pin getBBox]
      set buffer [spare_buffer [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      set target fifo_read_c${carrier}_word$bit
      lappend lines "net $target" "disconnect [$buffer getName]/A" "connect [$buffer getName]/A [$macro_net getName]" \
        "connect [$buffer getName]/X $target"
    }
    set ends {}
    foreach load [function_loads [[$flop findITerm Q] getNet]] {
      lassign $load iterm reached
      lappend lines "disconnect [pin_path $iterm]" "connect [pin_path $iterm] $target"
      lappend ends {*}$reached
    }
    foreach register [list head\\\[$bit\\\] second\\\[$bit\\\]] {
      if {![llength [lsearch -all -regexp $ends "u_fifo\\.$register"]]} {
        error "carrier $carrier: capture\[$bit\] does not reach $register"
      }
    }
  }
}

set channel [open $::env(ECO_EDITS) w]
puts $channel "# generated by eco/fifo_read/make_edits.tcl from the released top's final database"
puts $channel [join $lines "\n"]
close $channel
puts "wrote [llength [lsearch -all $lines connect*]] connections to $::env(ECO_EDITS)"
