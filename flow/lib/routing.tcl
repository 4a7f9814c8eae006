# the kit's extraction rules hold one nominal model. The slow corner takes
# its wire capacitance 12 % above it and the fast corner 12 % below, as the
# sign-off extraction does, by the unit in the header of a copy of the SPEF.
array set wire_cap_scale {slow 1.12 typ 1.0 fast 0.88}

proc scaled_spef {nominal corner file} {
  global wire_cap_scale
  set channel [open $nominal]
  set text [read $channel]
  close $channel
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $wire_cap_scale($corner) PF" text]} {
    error "no capacitance unit of 1 PF in $nominal"
  }
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

# extracted parasitics of a stage for each corner of the session
proc read_extracted_parasitics {stage corners} {
  global kit_dir out_dir
  set nominal $out_dir/${stage}_nominal.spef
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $nominal
  foreach corner $corners {
    scaled_spef $nominal $corner $out_dir/${stage}_$corner.spef
    read_spef -corner $corner $out_dir/${stage}_$corner.spef
  }
}

# latency and skew of the clock at the registers, corner by corner
proc report_clock_tree {stage corners} {
  global out_dir
  set report $out_dir/reports/$stage.clock.rpt
  set channel [open $report w]
  close $channel
  foreach corner $corners {
    report_clock_latency -corner $corner -digits 3 >> $report
    report_clock_skew -corner $corner -digits 3 >> $report
    report_clock_skew -hold -corner $corner -digits 3 >> $report
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

# total overflow of the last global route, from its congestion table
# Overflow counts against the capacity that the layer adjustments leave.
# Where the router reports that every edge over that capacity still has
# free tracks (GRT-9010), the edges are left for detailed routing, whose
# own check then judges them, and the count is that of the edges without.
proc route_overflow {messages} {
  set overflow ""
  set with_free_tracks 0
  foreach line [split $messages "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
      set overflow $total
    }
    if {[regexp {GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks; all have free tracks} $line -> edges tracks]} {
      set with_free_tracks $tracks
    }
  }
  if {$overflow eq ""} {
    error "no congestion table in the global route's messages"
  }
  if {$with_free_tracks > 0} {
    puts "global route: $overflow tracks over the adjusted capacity, all on edges with free tracks"
    return [expr {max(0, $overflow - $with_free_tracks)}]
  }
  return $overflow
}

# markers in a report of the router's checker
proc marker_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

proc append_figures {stage figures} {
  global out_dir
  set channel [open $out_dir/reports/$stage.rpt a]
  puts $channel "$stage: $figures"
  close $channel
  puts "$stage: $figures"
}

proc limit_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
}

# each signal net's pins, with the master and place of their cells
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list [$bterm getName]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# A net whose pins were added, removed, moved or resized by a repair loses
# its wires, so that the router takes it anew and the rest stays.
proc unroute_changed_nets {before} {
  set count 0
  dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}
