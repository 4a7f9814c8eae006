set step $::env(CLOCK_STEP)
set partition_master demod_branch
set regional_gate_cells {u_clock_reset.*.u_cell}
set level_files {
  demod_branch.func.slow demod_branch.func.fast
  sicuani_demod.func.slow sicuani_demod.func.fast
  sicuani_demod.shift.slow sicuani_demod.shift.fast
}

# A measurement that cannot be made leaves its reason for the report.
proc give_up {message} {
  set data [open $::env(CLOCK_DATA) w]
  puts $data [list error $message]
  close $data
  puts "clock report: $message"
  exit 1
}

if {$step eq "measure"} {
  set database $::env(CLOCK_DB)
  if {![file exists $database]} {
    give_up "no database $database"
  }
  set ::env(FLOW_OUT) $::env(CLOCK_DIR)
  set ::env(FLOW_THREADS) $::env(CLOCK_THREADS)
  source [file dirname [info script]]/../flow/lib/common.tcl

  set corner $::env(CLOCK_CORNER)
  read_timing_views $corner
  if {[catch {read_db $database} message]} {
    give_up "database $database does not read: $message"
  }
  if {[catch {read_sdc $::env(CLOCK_SDC)} message]} {
    give_up "constraints $::env(CLOCK_SDC) do not read: $message"
  }
  if {[get_clocks -quiet *] eq "" || [get_property [get_ports clk_core] clocks] eq ""} {
    give_up "no clock on clk_core in $::env(CLOCK_SDC)"
  }
  if {[get_cells -quiet -filter "ref_name == $partition_master" *] ne "" && [get_lib_cells -quiet */$partition_master] eq ""} {
    give_up "no $corner timing view of $partition_master"
  }

  # parasitics
  source $kit_dir/setRC.tcl
  set spef $::env(CLOCK_SPEF)
  if {$spef eq ""} {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  } elseif {[file exists $spef]} {
    read_spef $spef
    set parasitics "read from $spef"
  } else {
    give_up "no parasitics $spef"
  }
  set_propagated_clock [all_clocks]

  set flops [dict create]
  foreach cell [all_registers -edge_triggered -cells] {
    if {[get_property $cell ref_name] ni [concat $sram_masters $partition_master]} {
      dict set flops [get_full_name $cell] 1
    }
  }
  set latches [dict create]
  foreach cell [all_registers -level_sensitive -cells] {
    dict set latches [get_full_name $cell] 1
  }

  # walk the clock network from the corner pin through repeaters, clock
  # gates and the test clock muxes, noting for every sink the regional gate
  # and the mux that it lies behind.
  set front [list [list [get_ports clk_core] "" ""]]
  set visited [dict create]
  set sinks {}
  set other_loads {}
  set repeaters 0
  set inferred_gates 0
  set largest_fanout 0
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item driver gate mux
      set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver] -filter "direction == input"]
      set largest_fanout [expr {max($largest_fanout, [llength $loads])}]
      foreach load $loads {
        set pin_name [get_full_name $load]
        if {[dict exists $visited $pin_name]} {
          continue
        }
        dict set visited $pin_name 1
        set cell [get_cells -of_objects $load]
        set cell_name [get_full_name $cell]
        set master [get_property $cell ref_name]
        set lib_cell [get_lib_cells -of_objects $cell]
        set outputs [get_pins -of_objects $cell -filter "direction == output"]

        if {$master eq $partition_master} {
          lappend sinks [list $load partition $cell_name $gate $mux]
        } elseif {$master in $sram_masters} {
          lappend sinks [list $load sram $cell_name $gate $mux]
        } elseif {[dict exists $flops $cell_name] || [dict exists $latches $cell_name]} {
          if {![get_property $load is_register_clock]} {
            lappend other_loads $pin_name
          } elseif {[dict exists $flops $cell_name]} {
            lappend sinks [list $load flop $cell_name $gate $mux]
          } else {
            lappend sinks [list $load latch $cell_name $gate $mux]
          }
        } elseif {[get_property $lib_cell is_clock_gate]} {
          if {[string match $regional_gate_cells $cell_name]} {
            set behind $cell_name
          } else {
            set behind $gate
            incr inferred_gates
          }
          foreach output $outputs {
            lappend next [list $output $behind $mux]
          }
        } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
          incr repeaters
          foreach output $outputs {
            lappend next [list $output $gate $mux]
          }
        } elseif {[llength $outputs]} {
          foreach output $outputs {
            lappend next [list $output $gate $cell_name]
          }
        } else {
          lappend other_loads $pin_name
        }
      }
    }
    set front $next
  }

  # measurements, one Tcl list a line
  set data [open $::env(CLOCK_DATA) w]
  puts $data [list info database $database]
  puts $data [list info parasitics $parasitics]
  puts $data [list info sdc $::env(CLOCK_SDC)]
  puts $data [list info repeaters $repeaters]
  puts $data [list info largest_fanout $largest_fanout]
  puts $data [list info inferred_gates $inferred_gates]
  puts $data [list info flops [dict size $flops]]
  puts $data [list info spare_flops [llength [lsearch -all [dict keys $flops] spare_*]]]
  puts $data [list info latches [dict size $latches]]
  foreach pin $other_loads {
    puts $data [list other $pin]
  }

  foreach clock [get_clocks *] {
    set source [lindex [get_property $clock sources] 0]
    puts $data [list clock [get_name $clock] [get_full_name $source] [get_property $source arrival_max_rise]]
  }

  set reached [dict create]
  foreach sink $sinks {
    lassign $sink pin kind cell gate mux
    set clocks {}
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_name $clock]
    }
    puts $data [list sink $kind [get_full_name $pin] $cell $gate $mux [join $clocks ,] [get_property $pin arrival_max_rise]]
    dict set reached $cell 1
  }
  foreach cell [dict keys $flops] {
    if {![dict exists $reached $cell]} {
      puts $data [list unreached $cell]
    }
  }

  # regional gate enables, with the clock arrivals of gate and enable flop
  foreach cell [get_cells -quiet $regional_gate_cells] {
    if {![get_property [get_lib_cells -of_objects $cell] is_clock_gate]} {
      continue
    }
    set name [get_full_name $cell]
    set enable [get_pins -of_objects $cell -filter "lib_pin_name == GATE"]
    set gate_clock [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    array set slack {max NA min NA}
    set launch NA
    set launch_arrival NA
    foreach delay {max min} {
      set path [lindex [find_timing_paths -to $enable -path_delay $delay] 0]
      if {$path eq ""} {
        continue
      }
      set slack($delay) [get_property $path slack]
      set start [get_cells -of_objects [get_property $path startpoint]]
      set launch [get_full_name $start]
      set launch_clock [get_pins -of_objects $start -filter "is_register_clock == 1"]
      if {$launch_clock ne ""} {
        set launch_arrival [get_property $launch_clock arrival_max_rise]
      }
    }
    puts $data [list gate $name $slack(max) $slack(min) $launch [get_property $gate_clock arrival_max_rise] $launch_arrival]
  }

  # gates that synthesis inferred, with the worst slack on their enables
  set inferred 0
  set inferred_setup NA
  set inferred_hold NA
  foreach cell [get_cells *] {
    set lib_cell [get_lib_cells -quiet -of_objects $cell]
    if {$lib_cell eq "" || ![get_property $lib_cell is_clock_gate] || [string match $regional_gate_cells [get_full_name $cell]]} {
      continue
    }
    incr inferred
    set enable [get_pins -of_objects $cell -filter "lib_pin_name == GATE"]
    foreach {kind property} {setup slack_max hold slack_min} {
      set enable_slack [get_property $enable $property]
      if {[string is double -strict $enable_slack] && abs($enable_slack) < 1e6 &&
          ([set inferred_$kind] eq "NA" || $enable_slack < [set inferred_$kind])} {
        set inferred_$kind $enable_slack
      }
    }
  }
  puts $data [list inferred $inferred $inferred_setup $inferred_hold]
  close $data
  exit 0
}

set data_dir $::env(CLOCK_DIR)/data
set failures {}
set notes {}

proc statistics {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [llength $values] [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]]
}

proc is_time {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

# measurements of each level, mode and corner
foreach name $level_files {
  set file $data_dir/$name
  if {![file exists $file]} {
    lappend failures "no measurements in $file, see the log of $name"
    continue
  }
  set channel [open $file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  set before [llength $failures]
  set info($name) [dict create]
  set clocks($name) [dict create]
  foreach kind {sink gate other unreached inferred} {
    set records($name,$kind) {}
  }
  foreach line $lines {
    if {[catch {llength $line} count] || $count < 2} {
      lappend failures "$file: line does not parse: $line"
      continue
    }
    switch -- [lindex $line 0] {
      info {
        dict set info($name) [lindex $line 1] [lindex $line 2]
      }
      clock {
        dict set clocks($name) [lindex $line 1] [lindex $line 3]
      }
      error {
        lappend failures "$name: [lindex $line 1]"
      }
      sink - gate - other - unreached - inferred {
        lappend records($name,[lindex $line 0]) [lrange $line 1 end]
      }
      default {
        lappend failures "$file: line does not parse: $line"
      }
    }
  }
  if {[llength $failures] > $before} {
    continue
  }
  foreach key {database parasitics flops repeaters largest_fanout} {
    if {![dict exists $info($name) $key]} {
      lappend failures "$file: no $key"
    }
  }
  if {![dict exists $clocks($name) clk_core] && ![dict exists $clocks($name) scan_clk]} {
    lappend failures "$file: no clock on clk_core"
  }
  if {![llength $records($name,sink)]} {
    lappend failures "$file: no clock sinks"
  }
}

set report [open $::env(CLOCK_REPORT) w]
set summary [open $::env(CLOCK_SUMMARY) w]
if {[llength $failures]} {
  foreach failure $failures {
    puts $report "cannot be measured: $failure"
    puts "clock report: cannot be measured: $failure"
  }
  puts $summary "result fail"
  puts $summary "failures [llength $failures]"
  close $report
  close $summary
  exit 1
}

proc region_of {gate mux} {
  if {[regexp {fec_mux} $mux]} {
    return fifo_read
  } elseif {[regexp {apb_mux} $mux]} {
    return apb
  } elseif {$mux ne ""} {
    return "behind $mux"
  } elseif {$gate eq ""} {
    return ungated
  } elseif {[regexp {combiner([0-9]+)_gate} $gate -> carrier]} {
    return combiner$carrier
  } elseif {[regexp {buffer_gate} $gate]} {
    return buffers
  }
  return "behind $gate"
}

proc key_name {text} {
  return [string trim [regsub -all {[^A-Za-z0-9]+} $text _] _]
}

proc number {value} {
  if {[is_time $value]} {
    return [format %.3f $value]
  }
  return $value
}

# an unexpected gap in the measurements stops the report, and counts as a failure.
set targets {}
set computed [catch {
  set branch_flops [dict get $info(demod_branch.func.slow) flops]
  set top_flops [dict get $info(sicuani_demod.func.slow) flops]

  puts $report "Clock report of sicuani_demod"
  puts $report ""
  puts $report "Top database: [dict get $info(sicuani_demod.func.slow) database]"
  puts $report "Partition database: [dict get $info(demod_branch.func.slow) database]"
  foreach name {sicuani_demod.func.slow demod_branch.func.slow sicuani_demod.func.fast demod_branch.func.fast} {
    puts $report "Parasitics of $name: [dict get $info($name) parasitics]"
  }
  foreach level {sicuani_demod demod_branch} {
    set repeaters [dict get $info($level.func.slow) repeaters]
    set fanout [dict get $info($level.func.slow) largest_fanout]
    if {$repeaters == 0} {
      puts $report "The $level clock network holds no buffer, so no clock tree has been built there. Its largest clock net drives $fanout pins, and the arrivals below are those of unbuffered nets."
      lappend notes "no clock tree in $level"
    } else {
      puts $report "The $level clock network holds $repeaters buffers and inverters, and its largest clock net drives $fanout pins."
    }
  }
  puts $report ""
  puts $report "Arrivals are late rising arrivals with propagated clocks and the derates of the constraints. Insertion delay counts from the clock's own pin, which is the corner pin clk_core for clk_core and scan_clk. The partitions are hardened blocks, so each partition's insertion delay is the top's arrival at that partition's clock pin plus the delay from the partition's clock pin to its flops, taken from the partition's own database. The partition's constraints drive its clock pin from sg13g2_buf_4, where the top drives it from a regional gate, and the top loads that pin as the partition's timing view gives it. Skew is the spread of arrivals over the flops of a region. SRAM clock pins count for insertion delay and are listed on their own. Lock-up latches count neither as flops nor as sinks."

  foreach corner {slow fast} {
    set branch demod_branch.func.$corner
    set top sicuani_demod.func.$corner
    set shift sicuani_demod.shift.$corner
    array unset flop_insertion
    array unset sram_insertion
    array unset source

    # partition, from its clock pin
    set branch_port [dict get $clocks($branch) clk_core]
    set internal {}
    foreach sink $records($branch,sink) {
      lassign $sink kind pin cell gate mux clock arrival
      if {$kind ne "flop"} {
        continue
      }
      if {![is_time $arrival]} {
        lappend failures "$corner: no clock arrival at $pin in the partition"
        continue
      }
      lappend internal [expr {$arrival - $branch_port}]
    }

    # top, from the corner pin, and the partitions added at their clock pins
    set top_port [dict get $clocks($top) clk_core]
    set partition_pins {}
    foreach sink $records($top,sink) {
      lassign $sink kind pin cell gate mux clock arrival
      if {$kind eq "latch"} {
        continue
      }
      if {$mux ne ""} {
        set region "[region_of $gate $mux] ($clock)"
        set port [expr {[dict exists $clocks($top) $clock] ? [dict get $clocks($top) $clock] : "NA"}]
      } else {
        set region [region_of $gate $mux]
        set port $top_port
      }
      if {![is_time $arrival] || ![is_time $port]} {
        lappend failures "$corner: no clock arrival at $pin"
        continue
      }
      set delay [expr {$arrival - $port}]
      switch $kind {
        partition {
          dict set partition_pins $cell [list $delay $gate]
          set region $cell
          foreach value $internal {
            lappend flop_insertion($region) [expr {$delay + $value}]
          }
        }
        flop {
          lappend flop_insertion($region) $delay
        }
        sram {
          lappend sram_insertion($region) $delay
        }
      }
      set source($region) [expr {$mux ne "" ? $clock : "clk_core"}]
    }

    # the muxed groups from the corner pin in shift
    set shift_port [dict get $clocks($shift) scan_clk]
    foreach sink $records($shift,sink) {
      lassign $sink kind pin cell gate mux clock arrival
      if {$mux eq "" || $kind ni {flop sram}} {
        continue
      }
      set region "[region_of $gate $mux] (scan_clk)"
      if {![is_time $arrival]} {
        lappend failures "$corner: no scan_clk arrival at $pin"
        continue
      }
      lappend ${kind}_insertion($region) [expr {$arrival - $shift_port}]
      set source($region) scan_clk
    }

    puts $report ""
    puts $report "Insertion delay and skew at the $corner corner (ns)"
    puts $report ""
    puts $report [format "%-28s %-9s %6s %8s %8s %8s %8s" region clock flops min mean max skew]
    set block_flops {}
    set block_sinks {}
    set shift_sinks {}
    set regions {}
    set order [concat [lsort -dictionary [dict keys $partition_pins]] combiner0 combiner1 buffers ungated]
    foreach region [concat $order [lsort -dictionary [array names flop_insertion]]] {
      if {[info exists flop_insertion($region)] && $region ni $regions} {
        lappend regions $region
      }
    }
    foreach region $regions {
      lassign [statistics $flop_insertion($region)] count minimum mean maximum
      set skew [expr {$maximum - $minimum}]
      puts $report [format "%-28s %-9s %6d %8.3f %8.3f %8.3f %8.3f" $region $source($region) $count $minimum $mean $maximum $skew]
      set key [key_name $region]
      foreach {field value} [list min $minimum mean $mean max $maximum] {
        puts $summary "insertion_${field}_ns.$corner.$key [format %.3f $value]"
      }
      puts $summary "skew_ns.$corner.$key [format %.3f $skew]"
      puts $summary "flops.$corner.$key $count"
      if {$source($region) eq "clk_core"} {
        set block_flops [concat $block_flops $flop_insertion($region)]
      } elseif {$source($region) eq "scan_clk"} {
        set shift_sinks [concat $shift_sinks $flop_insertion($region)]
      }
    }
    # every region of the clock plan
    foreach region {combiner0 combiner1 buffers ungated "apb (clk_apb)" "apb (scan_clk)" "fifo_read (clk_fec)" "fifo_read (scan_clk)"} {
      if {$region ni $regions} {
        lappend failures "$corner: no flops in the region $region"
      }
    }
    lassign [statistics $block_flops] count minimum mean maximum
    set block_skew [expr {$maximum - $minimum}]
    puts $report [format "%-28s %-9s %6d %8.3f %8.3f %8.3f %8.3f" "block" clk_core $count $minimum $mean $maximum $block_skew]
    puts $summary "skew_block_ns.$corner [format %.3f $block_skew]"
    set block_sinks $block_flops

    puts $report ""
    puts $report [format "%-28s %-9s %6s %8s %8s %8s" "SRAM clock pins" clock pins min mean max]
    foreach region [lsort -dictionary [array names sram_insertion]] {
      lassign [statistics $sram_insertion($region)] count minimum mean maximum
      puts $report [format "%-28s %-9s %6d %8.3f %8.3f %8.3f" $region $source($region) $count $minimum $mean $maximum]
      if {$source($region) eq "clk_core"} {
        set block_sinks [concat $block_sinks $sram_insertion($region)]
      } elseif {$source($region) eq "scan_clk"} {
        set shift_sinks [concat $shift_sinks $sram_insertion($region)]
      }
    }
    set insertion [lindex [statistics $block_sinks] 3]
    set shift_insertion [lindex [statistics $shift_sinks] 3]
    puts $summary "insertion_max_ns.$corner [format %.3f $insertion]"
    puts $summary "insertion_max_shift_ns.$corner [format %.3f $shift_insertion]"

    # partition clock pins
    puts $report ""
    puts $report "Arrivals at the partition clock pins at the $corner corner (ns)"
    puts $report ""
    puts $report [format "%-28s %8s  %s" partition arrival "regional gate"]
    set arrivals {}
    set partition_skew 0.0
    foreach partition [lsort -dictionary [dict keys $partition_pins]] {
      lassign [dict get $partition_pins $partition] arrival gate
      lappend arrivals $arrival
      puts $report [format "%-28s %8.3f  %s" $partition $arrival [expr {$gate eq "" ? "none" : $gate}]]
      puts $summary "partition_pin_ns.$corner.[key_name $partition] [format %.3f $arrival]"
      set skew [expr {[lindex [statistics $flop_insertion($partition)] 3] - [lindex [statistics $flop_insertion($partition)] 1]}]
      set partition_skew [expr {max($partition_skew, $skew)}]
    }
    if {[llength $arrivals] != 4} {
      lappend failures "$corner: [llength $arrivals] partition clock pins found, not 4"
    }
    lassign [statistics $arrivals] count minimum mean maximum
    set pin_spread [expr {$maximum - $minimum}]
    puts $report [format "%-28s %8.3f" spread $pin_spread]
    puts $summary "partition_pin_spread_ns.$corner [format %.3f $pin_spread]"
    puts $summary "skew_partition_max_ns.$corner [format %.3f $partition_skew]"

    # regional gate enables
    puts $report ""
    puts $report "Regional gate enables at the $corner corner, functional mode (ns)"
    puts $report ""
    puts $report [format "%-46s %8s %8s %10s %10s  %s" gate setup hold "gate clock" "flop clock" "enable flop"]
    set worst_setup NA
    set worst_hold NA
    foreach record $records($top,gate) {
      lassign $record gate setup hold launch gate_arrival launch_arrival
      puts $report [format "%-46s %8s %8s %10s %10s  %s" $gate [number $setup] [number $hold] [number $gate_arrival] [number $launch_arrival] $launch]
      foreach {check slack} [list setup $setup hold $hold] {
        if {![is_time $slack]} {
          lappend failures "$corner: no $check check on the enable of $gate"
          continue
        }
        set worst [set worst_$check]
        if {$worst eq "NA" || $slack < $worst} {
          set worst_$check $slack
        }
      }
    }
    if {[llength $records($top,gate)] != 7} {
      lappend failures "$corner: [llength $records($top,gate)] regional gates found, not 7"
    }

    # the gates that synthesis inferred are timed by the sign-off like any
    # register; the report gives their worst enable slack beside the others
    puts $report ""
    foreach level [list $top $branch] {
      if {[llength $records($level,inferred)] != 1} {
        lappend failures "$level: no count of inferred gates"
        continue
      }
      lassign [lindex $records($level,inferred) 0] count setup hold
      puts $report [format "%s: %d gates inferred by synthesis, worst enable slack %s ns setup and %s ns hold" \
        $level $count [number $setup] [number $hold]]
      if {$count > 0 && !([is_time $setup] && $setup >= 0.0 && [is_time $hold] && $hold >= 0.0)} {
        lappend failures "$level: an inferred gate's enable misses its setup or hold, or has no check"
      }
    }
    puts $summary "gate_enable_setup_slack_ns.$corner [number $worst_setup]"
    puts $summary "gate_enable_hold_slack_ns.$corner [number $worst_hold]"

    # only gate enables are judged at the fast corner, because the other
    # clock targets hold at the slow corner.
    if {$corner eq "slow"} {
      lappend targets [list "insertion delay, functional" "at most 5.000" $insertion [expr {$insertion <= 5.0}]]
      lappend targets [list "insertion delay, muxed groups in shift" "at most 5.000" $shift_insertion [expr {$shift_insertion <= 5.0}]]
      lappend targets [list "skew inside a partition" "at most 0.500" $partition_skew [expr {$partition_skew <= 0.5}]]
      lappend targets [list "skew across the block" "at most 0.800" $block_skew [expr {$block_skew <= 0.8}]]
      lappend targets [list "spread of partition pin arrivals" "at most 0.300" $pin_spread [expr {$pin_spread <= 0.3}]]
    }
    foreach check {setup hold} {
      set worst [set worst_$check]
      lappend targets [list "gate enable $check slack, $corner" "at least 0.000" $worst [expr {[is_time $worst] && $worst >= 0.0}]]
    }
  }

  # share of flops behind a regional gate
  set gated 0
  set partitions 0
  foreach sink $records(sicuani_demod.func.slow,sink) {
    lassign $sink kind pin cell gate
    if {$kind eq "partition"} {
      incr partitions
      if {$gate ne ""} {
        incr gated $branch_flops
      }
    } elseif {$kind eq "flop" && $gate ne ""} {
      incr gated
    }
  }
  set all_flops [expr {$top_flops + $partitions * $branch_flops}]
  set share [expr {100.0 * $gated / $all_flops}]
  puts $report ""
  puts $report [format "Flops behind a regional gate: %d of %d (%.1f %%), with %d flops in each of %d partitions and %d in the top. Gates that synthesis inferred inside the partitions (%s) and at the top (%s) are not counted as regional." \
    $gated $all_flops $share $branch_flops $partitions $top_flops \
    [dict get $info(demod_branch.func.slow) inferred_gates] [dict get $info(sicuani_demod.func.slow) inferred_gates]]

  # spare flops count as flops of the region whose clock they take
  set spare_regions [dict create]
  foreach sink $records(sicuani_demod.func.slow,sink) {
    lassign $sink kind pin cell gate mux
    if {$kind eq "flop" && [string match spare_* $cell]} {
      dict incr spare_regions [region_of $gate $mux]
    }
  }
  set spare_text {}
  dict for {region count} $spare_regions {
    lappend spare_text "$count $region"
  }
  puts $report [format "Spare flops are counted as flops of the region whose clock they are on: %d in each partition, behind its regional gate, and at the top %s." \
    [dict get $info(demod_branch.func.slow) spare_flops] [expr {[llength $spare_text] ? [join $spare_text ", "] : "none"}]]
  puts $summary "flops $all_flops"
  puts $summary "gated_flops $gated"
  puts $summary [format "gated_flops_pct %.2f" $share]
  lappend targets [list "flops behind a regional gate (%)" "at least 85.0" $share [expr {$share >= 85.0}]]

  foreach name {demod_branch.func.slow sicuani_demod.func.slow} {
    set level [lindex [split $name .] 0]
    if {[llength $records($name,unreached)]} {
      lappend notes "[llength $records($name,unreached)] flops of $level are not reached from clk_core, and count as ungated"
    }
    if {[llength $records($name,other)]} {
      lappend notes "[llength $records($name,other)] pins of $level that are not clock pins load the clock network, for example [lindex $records($name,other) 0 0]"
    }
  }
} message]
if {$computed != 0} {
  lappend failures "the report stopped: $message"
}

# targets
puts $report ""
puts $report "Targets"
puts $report ""
puts $report [format "%-42s %-14s %10s  %s" target limit measured result]
set missed 0
foreach target $targets {
  lassign $target name limit value met
  if {!$met} {
    incr missed
  }
  puts $report [format "%-42s %-14s %10s  %s" $name $limit [number $value] [expr {$met ? "met" : "missed"}]]
}
foreach failure $failures {
  puts $report "cannot be measured: $failure"
}
foreach note $notes {
  puts $report "note: $note"
}
set result [expr {$missed == 0 && [llength $failures] == 0 ? "pass" : "fail"}]
puts $summary "targets_missed $missed"
puts $summary "failures [llength $failures]"
puts $summary "result $result"
close $report
close $summary
puts "clock report: $missed targets missed, [llength $failures] measurements failed, see $::env(CLOCK_REPORT)"
exit [expr {$result eq "pass" ? 0 : 1}]
