source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/routing.tcl
source [file dirname [info script]]/../$::env(FLOW_LEVEL)/setup.tcl
set ::clock_tree_built 1
set started [clock seconds]
set spare_pattern spare_*

# the corners that the level's final stage extracts
if {[info exists timing_corners]} {
  set corners $timing_corners
} else {
  set corners $repair_corners
}

# released database on its own parasitics
set start $::env(FLOW_START)
read_db $start
define_corners {*}$corners
foreach corner $corners {
  read_timing_views $corner 1
}
read_constraints
foreach corner $corners {
  read_spef -corner $corner [file rootname $start]_$corner.spef
}
set block [ord::get_db_block]

# edits, one a line: net NAME, connect INST/PIN NET, disconnect INST/PIN
set edits {}
set channel [open $::env(FLOW_EDITS)]
set number 0
foreach line [split [read $channel] "\n"] {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  if {[llength $words]} {
    lappend edits [list $number {*}$words]
  }
}
close $channel
if {![llength $edits]} {
  error "$::env(FLOW_EDITS) holds no edit"
}

proc refuse {number message} {
  error "$::env(FLOW_EDITS), line $number: $message"
}

# A pin that an edit may move is a signal pin of a placed cell. A cell that
# is not a spare may only have its inputs moved, so a replaced driver stays
# on its own net, left without loads.
proc edit_pin {number path} {
  global block spare_pattern
  set cut [string last / $path]
  set name [string range $path 0 [expr {$cut - 1}]]
  set inst [$block findInst $name]
  if {$cut < 1 || $inst eq "NULL"} {
    refuse $number "no cell $name, and a metal-only change creates none"
  }
  set iterm [$inst findITerm [string range $path [expr {$cut + 1}] end]]
  if {$iterm eq "NULL"} {
    refuse $number "[[$inst getMaster] getName] has no pin named as in $path"
  }
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    refuse $number "$path is a supply pin"
  }
  if {![$inst isPlaced]} {
    refuse $number "$name is not placed"
  }
  if {![string match $spare_pattern $name]} {
    if {![$iterm isInputSignal]} {
      refuse $number "$path drives a net, and $name is not a spare"
    }
    if {[$inst isDoNotTouch]} {
      refuse $number "$name is dont_touch and not a spare"
    }
  }
  return $iterm
}

# worst setup and hold slack on the pins of the given nets
proc net_slack {names} {
  global block
  set setup 1e30
  set hold 1e30
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set late [get_property $pin slack_max]
      set early [get_property $pin slack_min]
      if {[string is double -strict $late] && abs($late) < 1e6} {
        set setup [expr {min($setup, $late)}]
      }
      if {[string is double -strict $early] && abs($early) < 1e6} {
        set hold [expr {min($hold, $early)}]
      }
    }
  }
  return [list $setup $hold]
}

proc placement_signature {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $cells]
}

proc wire_signatures {} {
  set wires {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set box [$wire getBBox]
      dict set wires [$net getName] [list [$wire length] [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $wires
}

# nets named by the edits, and their slack before
set named_nets {}
foreach edit $edits {
  lassign $edit number verb first second
  if {$verb eq "disconnect"} {
    set net [[edit_pin $number $first] getNet]
    if {$net ne "NULL"} {
      lappend named_nets [$net getName]
    }
  } elseif {$verb eq "connect"} {
    lappend named_nets $second
  }
}
lassign [net_slack [lsort -unique $named_nets]] setup_before hold_before
set design_setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set design_hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set cells_before [placement_signature]
set wires_before [wire_signatures]

# routing layers of the level, the top's clock trunk on its own
if {[info exists trunk_layers]} {
  set_routing_layers -signal $signal_layers -clock $trunk_layers
} else {
  set_routing_layers -signal $signal_layers
}
lassign [split $signal_layers -] bottom_layer top_layer
global_route -start_incremental

# apply the edits
# dont_touch also bars any change of a cell's connections, so a spare has
# the mark taken off only while its pin is moved.
set touched_nets {}
set created_nets {}
set open_pins {}
set spares_used {}
foreach edit $edits {
  lassign $edit number verb first second
  set arguments [expr {[llength $edit] - 2}]
  switch -- $verb {
    net {
      if {$arguments != 1} {
        refuse $number "net takes one name"
      }
      if {[$block findNet $first] ne "NULL"} {
        refuse $number "net $first exists"
      }
      odb::dbNet_create $block $first
      lappend created_nets $first
      lappend touched_nets $first
    }
    disconnect {
      if {$arguments != 1} {
        refuse $number "disconnect takes one pin"
      }
      set iterm [edit_pin $number $first]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        refuse $number "$first is on no net"
      }
      set inst [$iterm getInst]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $inst setDoNotTouch $held
      lappend touched_nets [$net getName]
      dict set open_pins $first $iterm
    }
    connect {
      if {$arguments != 2} {
        refuse $number "connect takes a pin and a net"
      }
      set iterm [edit_pin $number $first]
      if {[$iterm getNet] ne "NULL"} {
        refuse $number "$first is on net [[$iterm getNet] getName]: disconnect it first"
      }
      set net [$block findNet $second]
      if {$net eq "NULL"} {
        refuse $number "no net $second"
      }
      if {[$net getSigType] in {POWER GROUND}} {
        refuse $number "$second is a supply net: a constant needs a tie cell, so name a spare tie net"
      }
      set inst [$iterm getInst]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm connect $net
      $inst setDoNotTouch $held
      lappend touched_nets $second
      dict unset open_pins $first
    }
    default {
      refuse $number "unknown edit $verb"
    }
  }
  if {$verb ne "net" && [string match $spare_pattern [$inst getName]]} {
    lappend spares_used [$inst getName]
  }
}
set touched_nets [lsort -unique $touched_nets]
set spares_used [lsort -unique $spares_used]

# every moved input lands on a net with one driver
dict for {path iterm} $open_pins {
  if {[$iterm isInputSignal]} {
    error "the edits leave input $path open"
  }
}
foreach name $touched_nets {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers > 1} {
    error "the edits give net $name $drivers drivers"
  }
  if {$loads && !$drivers} {
    error "the edits leave net $name with loads and no driver, which only a new cell could mend"
  }
}

# route the touched nets again
set unrouted 0
foreach name $touched_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
set routed 0
foreach name $touched_nets {
  set net [$block findNet $name]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins == 0} {
    odb::dbNet_destroy $net
  } elseif {$pins > 1} {
    incr routed
  }
}
global_route -end_incremental
detailed_route -output_drc $out_dir/reports/6_final.drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
set markers [marker_count $out_dir/reports/6_final.drc.rpt]

# only metal may have changed
if {[placement_signature] ne $cells_before} {
  error "the cells or their places changed"
}
set moved 0
dict for {name signature} [wire_signatures] {
  if {[lsearch -exact -sorted $touched_nets $name] < 0
      && (![dict exists $wires_before $name] || [dict get $wires_before $name] ne $signature)} {
    incr moved
  }
}

global_connect
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog -remove_cells $fill_cells $out_dir/6_final.v

set antenna_nets [check_antennas -report_file $out_dir/reports/6_final.antenna.rpt]
read_extracted_parasitics 6_final $corners
report_stage 6_final
lassign [net_slack $touched_nets] setup_after hold_after
append_figures 6_final [format "%d edits, %d spares used (%s), %d nets routed (%d new, %d unrouted first), %d other nets moved by the router" \
  [llength $edits] [llength $spares_used] [join $spares_used " "] $routed [llength $created_nets] $unrouted $moved]
append_figures 6_final [format "touched nets: setup slack %.3f to %.3f ns, hold slack %.3f to %.3f ns" \
  $setup_before $setup_after $hold_before $hold_after]
append_figures 6_final [format "design: setup slack %.3f to %.3f ns, hold slack %.3f to %.3f ns" \
  $design_setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  $design_hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]]
append_figures 6_final "router markers $markers, antenna nets $antenna_nets, [limit_violations] limit violations, [expr {[clock seconds] - $started}] s"
if {$markers || $antenna_nets} {
  error "the change leaves $markers router markers and $antenna_nets antenna nets"
}
