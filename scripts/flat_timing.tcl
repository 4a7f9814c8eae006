set step $::env(FLAT_STEP)
set partition_master demod_branch
set design sicuani_demod
set sessions {func.slow func.fast shift.slow shift.fast}
set path_count 10

# A session that cannot run leaves its reason for the report.
proc give_up {message} {
  set data [open $::env(FLAT_DATA) w]
  puts $data [list error $message]
  close $data
  puts "flat timing: $message"
  exit 1
}

if {$step eq "measure"} {
  set mode $::env(FLAT_MODE)
  set corner $::env(FLAT_CORNER)
  set top_netlist $::env(FLAT_TOP_NETLIST)
  set branch_netlist $::env(FLAT_BRANCH_NETLIST)
  set top_spef $::env(FLAT_TOP_SPEF)
  set branch_spef $::env(FLAT_BRANCH_SPEF)
  foreach file [list $top_netlist $branch_netlist $top_spef $branch_spef] {
    if {$file ne "" && ![file exists $file]} {
      give_up "no file $file"
    }
  }
  if {($top_spef eq "") != ($branch_spef eq "")} {
    give_up "parasitics are given for one level only"
  }

  # the partitions are linked from their netlist, not from their timing view.
  unset -nocomplain ::env(FLOW_BLOCK_VIEWS)
  set ::env(FLOW_OUT) $::env(FLAT_DIR)
  set ::env(FLOW_THREADS) $::env(FLAT_THREADS)
  source [file dirname [info script]]/../flow/lib/common.tcl

  read_timing_views $corner
  foreach netlist [list $branch_netlist $top_netlist] {
    if {[catch {read_verilog $netlist} message]} {
      give_up "netlist $netlist does not read: $message"
    }
  }
  if {[catch {link_design -hier $design} message] || !$message} {
    give_up "$design does not link: $message"
  }
  set partitions [get_cells -quiet -filter "ref_name == $partition_master" *]
  if {$partitions eq ""} {
    give_up "no instance of $partition_master in $top_netlist"
  }
  foreach partition $partitions {
    if {[get_cells -quiet [get_full_name $partition]/*] eq ""} {
      give_up "[get_full_name $partition] is empty after linking"
    }
  }

  # A clock without a tree is timed ideal, because its unbuffered nets would
  # give arrivals of tens of nanoseconds.
  set largest_fanout 0
  set clock_nets [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set clock_nets [get_full_name [get_nets -of_objects $pin]] [get_nets -of_objects $pin]
  }
  foreach net [dict values $clock_nets] {
    set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    set largest_fanout [expr {max($largest_fanout, $fanout)}]
  }
  set clocks $::env(FLAT_CLOCKS)
  if {$clocks eq "auto"} {
    set clocks [expr {$largest_fanout > 32 ? "ideal" : "propagated"}]
  }
  if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
  }

  utl::teeStringBegin
  set status [catch {read_sdc constraints/$design.$mode.sdc} message]
  set messages [utl::teeStringEnd]
  if {$status} {
    give_up "constraints: $message"
  }
  if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $messages problem]} {
    give_up "constraints: $problem"
  }
  if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
  }

  if {$top_spef ne ""} {
    read_spef $top_spef
    foreach partition $partitions {
      read_spef -path [get_full_name $partition] $branch_spef
    }
    set parasitics "$top_spef, and $branch_spef in each partition"

    # drivers without parasitics, by class
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set section ""
    array set drivers {unannotated {} partial {}}
    foreach line [split $annotation "\n"] {
      if {[regexp {^Found ([0-9]+) unannotated drivers} $line -> count(unannotated)]} {
        set section unannotated
      } elseif {[regexp {^Found ([0-9]+) partially unannotated drivers} $line -> count(partial)]} {
        set section partial
      } elseif {$section ne "" && [string trim $line] ne ""} {
        lappend drivers($section) [string trim $line]
      }
    }
    foreach section {unannotated partial} {
      if {![info exists count($section)] || $count($section) != [llength $drivers($section)]} {
        give_up "the parasitic annotation report did not parse"
      }
    }

    # A driver whose net reaches no other pin gets no wire from the router,
    # so the extraction writes no entry for it and none is missing.
    set unannotated {}
    foreach name $drivers(unannotated) {
      set driver [get_pins -quiet $name]
      if {$driver eq ""} {
        set driver [get_ports -quiet $name]
      }
      if {$driver eq ""} {
        give_up "unannotated driver $name is not in the design"
      }
      set name [get_full_name $driver]
      set loads 0
      foreach net [get_nets -quiet -of_objects $driver] {
        set connected [$net connected_pin_iterator]
        while {[$connected has_next]} {
          if {[get_full_name [$connected next]] ne $name} {
            incr loads
          }
        }
        $connected finish
      }
      lappend unannotated [list [expr {$loads ? "loaded" : "unloaded"}] $name]
    }
    foreach name $drivers(partial) {
      lappend unannotated [list partial $name]
    }
  } else {
    set parasitics "none, wires are not timed"
  }

  set data [open $::env(FLAT_DATA) w]
  puts $data [list info netlists "$top_netlist, $branch_netlist"]
  puts $data [list info parasitics $parasitics]
  puts $data [list info clocks "$clocks (largest fanout of a register clock net $largest_fanout)"]
  puts $data [list info partitions [lmap partition $partitions {get_full_name $partition}]]

  # spare cells are timed with the rest: their tied inputs start no path,
  # and a spare flop is timed only at its clock and reset pins.
  set spare_cells [get_cells -quiet -hierarchical spare_*]
  set spare_flops [get_cells -quiet -hierarchical -filter "is_sequential == 1" spare_*]
  puts $data [list info spares "[llength $spare_cells] spare and tie cells over both levels, [llength $spare_flops] of them flops, timed with the rest"]
  if {$top_spef ne ""} {
    puts $data [list figure unannotated_drivers [expr {$count(unannotated) + $count(partial)}]]
    foreach driver $unannotated {
      puts $data [list unannotated {*}$driver]
    }
  }
  foreach {check side} {setup max hold min} {
    puts $data [list figure ${check}_wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
    puts $data [list figure ${check}_tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
    set ranked [lsort -real -index 0 [lmap end [find_timing_paths -path_delay $side] {
      list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
    }]]
    if {[llength $ranked]} {
      puts $data [list worst $check {*}[lindex $ranked 0]]
    }
  }

  # paths through the partition ports, worst first
  # paths between registers are listed apart, because the scan and reset
  # paths from the top's ports fill the first list.
  file delete $::env(FLAT_DATA).paths
  set boundary {}
  foreach partition $partitions {
    set boundary [concat $boundary [get_pins -of_objects $partition -filter "name != clk_core"]]
  }
  set registers [all_registers -clock_pins]
  set register_inputs [all_registers -data_pins]
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -through $boundary -path_delay $side -group_path_count $path_count -sort_by_slack]
    set internal [find_timing_paths -from $registers -through $boundary -to $register_inputs -path_delay $side \
      -group_path_count $path_count -sort_by_slack]
    foreach {kind found} [list path $ends internal $internal] {
      set ranked [lsort -real -index 0 [lmap end $found {
        list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
      }]]
      foreach path [lrange $ranked 0 [expr {$path_count - 1}]] {
        puts $data [list $kind $check {*}$path]
      }
    }
    if {[llength $ends]} {
      set worst [lindex [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]] 0 1]
      report_checks -from [get_property $worst startpoint] -through $boundary -to [get_property $worst endpoint] \
        -path_delay $side -digits 3 >> $::env(FLAT_DATA).paths
    }
  }
  close $data
  exit 0
}

set data_dir $::env(FLAT_DIR)/data
set failures {}
set violations {}
set report [open $::env(FLAT_REPORT) w]
set summary [open $::env(FLAT_SUMMARY) w]

proc number {value} {
  if {[string is double -strict $value] && abs($value) < 1e6} {
    return [format %.3f $value]
  }
  return $value
}

puts $report "Flat timing of $design with its partitions"
foreach session $sessions {
  lassign [split $session .] mode corner
  set file $data_dir/$session
  puts $report ""
  puts $report "Mode $mode at the $corner corner"
  puts $report ""
  if {![file exists $file]} {
    lappend failures "$session: no results in $file, see the log of $session"
    puts $report "No results."
    continue
  }
  set channel [open $file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel

  array unset figure
  set unannotated [dict create]
  set paths {}
  set internal {}
  set worst {}
  foreach line $lines {
    if {[catch {llength $line} count] || $count < 2} {
      lappend failures "$session: line does not parse: $line"
      continue
    }
    switch -- [lindex $line 0] {
      error {
        lappend failures "$session: [lindex $line 1]"
      }
      info {
        puts $report "[string totitle [lindex $line 1]]: [lindex $line 2]"
      }
      figure {
        set figure([lindex $line 1]) [lindex $line 2]
      }
      path {
        lappend paths [lrange $line 1 end]
      }
      internal {
        lappend internal [lrange $line 1 end]
      }
      worst {
        lappend worst [lrange $line 1 end]
      }
      unannotated {
        dict lappend unannotated [lindex $line 1] [lindex $line 2]
      }
      default {
        lappend failures "$session: line does not parse: $line"
      }
    }
  }

  puts $report ""
  puts $report [format "%-6s %10s %10s" check "WNS (ns)" "TNS (ns)"]
  foreach check {setup hold} {
    if {![info exists figure(${check}_wns)] || ![info exists figure(${check}_tns)]} {
      lappend failures "$session: no $check figures"
      continue
    }
    set wns $figure(${check}_wns)
    set tns $figure(${check}_tns)
    puts $report [format "%-6s %10s %10s" $check [number $wns] [number $tns]]
    puts $summary "${check}_wns_ns.$mode.$corner [number $wns]"
    puts $summary "${check}_tns_ns.$mode.$corner [number $tns]"
    if {![string is double -strict $wns]} {
      lappend failures "$session: $check slack is $wns"
    } elseif {$wns < 0} {
      lappend violations "$session: $check WNS [number $wns] ns"
    }
  }

  foreach {title list} [list "Worst path of the block" $worst "Worst paths through the partition ports" $paths \
      "Worst paths through the partition ports between registers" $internal] {
    puts $report ""
    puts $report $title
    puts $report ""
    puts $report [format "%-6s %9s  %s" check "slack" "startpoint -> endpoint"]
    foreach path $list {
      lassign $path check slack start end
      puts $report [format "%-6s %9s  %s -> %s" $check [number $slack] $start $end]
    }
  }
  foreach check {setup hold} {
    set first [lsearch -inline -index 0 $paths $check]
    puts $summary "boundary_${check}_slack_ns.$mode.$corner [expr {$first eq "" ? "NA" : [number [lindex $first 1]]}]"
    set first [lsearch -inline -index 0 $internal $check]
    puts $summary "boundary_register_${check}_slack_ns.$mode.$corner [expr {$first eq "" ? "NA" : [number [lindex $first 1]]}]"
  }
  if {[file exists $file.paths]} {
    set channel [open $file.paths]
    puts $report ""
    puts $report "Worst setup and hold paths through the partition ports"
    puts $report [string trimright [read $channel]]
    close $channel
  }

  # drivers without parasitics, by class
  # only a driver with no load is expected here: its net has no wire.
  if {[info exists figure(unannotated_drivers)]} {
    set classes {unloaded "no load, so no wire" loaded "drives a load" partial "annotated in part"}
    set count 0
    puts $report ""
    puts $report "Drivers without parasitics"
    puts $report ""
    puts $report [format "%-24s %6s" class count]
    foreach {class title} $classes {
      set pins [expr {[dict exists $unannotated $class] ? [dict get $unannotated $class] : {}}]
      puts $report [format "%-24s %6d" $title [llength $pins]]
      incr count [llength $pins]
      if {$class ne "unloaded"} {
        foreach pin $pins {
          lappend violations "$session: $pin has no parasitics ($title)"
        }
      }
    }
    if {$count != $figure(unannotated_drivers)} {
      lappend failures "$session: $figure(unannotated_drivers) drivers without parasitics, $count of them classed"
    }
    puts $summary "unannotated_drivers.$mode.$corner $count"
    foreach {class title} $classes {
      if {[dict exists $unannotated $class]} {
        puts $report ""
        puts $report [string totitle $title]
        foreach pin [dict get $unannotated $class] {
          puts $report "  $pin"
        }
      }
    }
  }
}

puts $report ""
foreach violation $violations {
  puts $report "violation: $violation"
}
foreach failure $failures {
  puts $report "could not run: $failure"
}
set result [expr {[llength $violations] == 0 && [llength $failures] == 0 ? "pass" : "fail"}]
puts $summary "violations [llength $violations]"
puts $summary "failures [llength $failures]"
puts $summary "result $result"
close $report
close $summary
puts "flat timing: [llength $violations] violations, [llength $failures] sessions or figures missing, see $::env(FLAT_REPORT)"
exit [expr {$result eq "pass" ? 0 : 1}]
