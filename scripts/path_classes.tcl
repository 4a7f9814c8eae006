# Failing endpoints of one level, mode and corner, by path class.
#
# Run in the place-and-route shell with PC_LEVEL (demod_branch, sicuani_demod
# or flat), PC_MODE, PC_CORNER, PC_DATA (the file written) and the layout's
# files: PC_DB and PC_SPEF for one level, or PC_TOP_NETLIST, PC_BRANCH_NETLIST,
# PC_TOP_SPEF and PC_BRANCH_SPEF for flat timing. The speed grade comes from
# the environment, as for every session that reads the constraints.
#
# Each line of PC_DATA is a Tcl list: 'end CHECK CLASS SLACK START END' for
# every endpoint with a slack under PC_WINDOW (0 unless given), and 'path CHECK CLASS SLACK START END
# LAUNCH CELL WIRE CAPTURE CRPR SKEW MARGIN UNCERTAINTY DERATE' for the three
# worst of each class, in ns. DERATE is the slack that the 5% derates take
# from that start and end: the same path timed with the derates at 1.0.
# scripts/path_classes.py writes the report.

set level $::env(PC_LEVEL)
set mode $::env(PC_MODE)
set corner $::env(PC_CORNER)
set partition_master demod_branch

proc give_up {message} {
  set data [open $::env(PC_DATA) w]
  puts $data [list error $message]
  close $data
  puts "path classes: $message"
  exit 1
}

set ::env(FLOW_OUT) [file dirname $::env(PC_DATA)]
source [file dirname [info script]]/../flow/lib/common.tcl
set ::clock_tree_built 1

if {$level eq "flat"} {
  unset -nocomplain ::env(FLOW_BLOCK_VIEWS)
  read_timing_views $corner
  foreach netlist [list $::env(PC_BRANCH_NETLIST) $::env(PC_TOP_NETLIST)] {
    if {[catch {read_verilog $netlist} message]} {
      give_up "netlist $netlist does not read: $message"
    }
  }
  if {[catch {link_design -hier sicuani_demod} message]} {
    give_up "sicuani_demod does not link: $message"
  }
  set sdc constraints/sicuani_demod.$mode.sdc
} else {
  if {$level eq "demod_branch"} {
    unset -nocomplain ::env(FLOW_BLOCK_VIEWS)
  }
  read_timing_views $corner
  if {[catch {read_db $::env(PC_DB)} message]} {
    give_up "database $::env(PC_DB) does not read: $message"
  }
  set sdc constraints/$level.$mode.sdc
}

utl::teeStringBegin
set status [catch {read_sdc $sdc} message]
set messages [utl::teeStringEnd]
if {$status} {
  give_up "constraints: $message"
}
# Any warning stops the session but one: in shift mode the top holds scan_en
# of the partitions' timing views, whose arcs then cannot show what the tie
# switches inside, which flat timing does show.
foreach line [split $messages "\n"] {
  if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\]} $line] && !($level eq "sicuani_demod" && [string match {*STA-3793*u_branch*/scan_en*} $line])} {
    give_up "constraints: $line"
  }
}
set_propagated_clock [all_clocks]

if {$level eq "flat"} {
  read_spef $::env(PC_TOP_SPEF)
  foreach partition [get_cells -filter "ref_name == $partition_master" *] {
    read_spef -path [get_full_name $partition] $::env(PC_BRANCH_SPEF)
  }
} else {
  read_spef $::env(PC_SPEF)
}

# the unit of a register: its instance path up to the register's own name,
# with array indices folded, so that the four carriers' copies count as one.
proc unit_of {name} {
  set name [regsub -all {\[[0-9]+\]} $name {[*]}]
  set parts [split [regsub {/[^/]*$} $name ""] "./"]
  if {[llength $parts] < 2} {
    return "(level)"
  }
  set parts [lrange $parts 0 end-1]
  set parts [lmap part $parts {expr {[string match u_branch* $part] ? [continue] : $part}}]
  if {![llength $parts]} {
    return "(level)"
  }
  return [join [lrange $parts 0 1] .]
}

proc cell_ref {pin} {
  if {[get_ports -quiet $pin] ne ""} {
    return port
  }
  set object [get_pins -quiet $pin]
  if {$object eq ""} {
    return port
  }
  return [get_property [get_property $object instance] ref_name]
}

proc in_partition {name} {
  return [string match u_branch*/* $name]
}

# the class of a path from its start and end and the path group
proc path_class {start end group} {
  global level sram_masters partition_master
  set start_ref [cell_ref $start]
  set end_ref [cell_ref $end]
  if {$group eq "asynchronous"} {
    return "resets (recovery and removal)"
  }
  if {[string match sg13g2_*lgcp* $end_ref]} {
    return "clock-gate enables"
  }
  if {$start_ref in $sram_masters || $end_ref in $sram_masters || [string match *u_fifo* $start] || [string match *u_fifo* $end]} {
    return "SRAM and FIFO pins"
  }
  if {[string match adc* [regsub {^u_branch[0-9]+/} $start ""]] && $start_ref eq "port"} {
    return "ADC inputs"
  }
  switch -- $level {
    demod_branch {
      if {$start_ref eq "port"} {
        return "partition inputs from the top"
      }
      if {$end_ref eq "port"} {
        return "partition outputs to the top"
      }
      return "partition reg-to-reg, [unit_of $end]"
    }
    sicuani_demod {
      if {$start_ref eq $partition_master} {
        return "partition outputs into the top"
      }
      if {$end_ref eq $partition_master} {
        return "top into partition inputs"
      }
      if {$start_ref eq "port" || $end_ref eq "port"} {
        return "block ports"
      }
      return "top reg-to-reg, [unit_of $end]"
    }
    flat {
      if {[in_partition $start] && [in_partition $end]} {
        if {[regsub {/.*} $start ""] eq [regsub {/.*} $end ""]} {
          return "partition reg-to-reg, [unit_of $end]"
        }
        return "partition to partition"
      }
      if {[in_partition $start]} {
        return "partition outputs into the top"
      }
      if {[in_partition $end]} {
        return "top into partition inputs"
      }
      if {$start_ref eq "port" || $end_ref eq "port"} {
        return "block ports"
      }
      return "top reg-to-reg, [unit_of $end]"
    }
  }
}

proc pin_or_port {name} {
  set port [get_ports -quiet $name]
  if {$port ne ""} {
    return $port
  }
  return [get_pins $name]
}

proc direction_of {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    return [get_property $pin direction]
  }
  set port [get_ports -quiet $name]
  if {$port ne ""} {
    # a port is a source for the data that enters, and a sink for the data that leaves
    return [expr {[get_property $port direction] eq "input" ? "output" : "input"}]
  }
  return unknown
}

# stage delays of one path end, in ns
# A point whose arrival the timer does not give leaves the launch, cell and
# wire figures of its path as NA.
proc stages {end} {
  set points [get_property $end points]
  set launch NA
  set cell NA
  set wire NA
  if {![catch {
    set first [lindex $points 0]
    set launch_time [get_property $first arrival]
    set previous $launch_time
    set cell_time 0.0
    set wire_time 0.0
    foreach point [lrange $points 1 end] {
      set arrival [get_property $point arrival]
      set delay [expr {$arrival - $previous}]
      if {[direction_of [get_full_name [get_property $point pin]]] eq "input"} {
        set wire_time [expr {$wire_time + $delay}]
      } else {
        set cell_time [expr {$cell_time + $delay}]
      }
      set previous $arrival
    }
  } message]} {
    set launch $launch_time
    set cell $cell_time
    set wire $wire_time
  } else {
    puts "path classes: stages of a path to [get_full_name [get_property $end endpoint]] not read: $message"
  }
  set ns 1e9
  set capture [expr {[$end target_clk_delay] * $ns}]
  set crpr [expr {[$end check_crpr] * $ns}]
  set margin [expr {[$end margin] * $ns}]
  set required [expr {[$end data_required_time] * $ns}]
  set edge [expr {[$end target_clk_time] * $ns}]
  if {[$end min_max] eq "max"} {
    set uncertainty [expr {$edge + $capture + $crpr - $margin - $required}]
  } else {
    set uncertainty [expr {$required - $edge - $capture + $crpr - $margin}]
  }
  set skew [expr {$launch eq "NA" ? "NA" : $capture + $crpr - $launch}]
  return [list $launch $cell $wire $capture $crpr $skew $margin $uncertainty]
}

# endpoints up to this slack are classed, so that a class that passes
# still shows its worst slack; only negative ones count as failing.
set window [expr {[info exists ::env(PC_WINDOW)] ? $::env(PC_WINDOW) : 0.0}]
set data [open $::env(PC_DATA) w]
puts $data [list info level $level mode $mode corner $corner period $::env(CORE_PERIOD_NS)]
array set worst {}
foreach {check side} {setup max hold min} {
  # The failing endpoints come first, sorted by slack, so that the first three
  # of a class are its worst, whose stages are read at once: the timer gives
  # no points for some paths of a search that returned thousands.
  set ends [find_timing_paths -path_delay $side -group_path_count 200000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
  set counted [dict create]
  foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    set stop [get_full_name [get_property $end endpoint]]
    set class [path_class $start $stop [$end path_group_name]]
    dict incr counted $class
    if {[dict get $counted $class] <= 3} {
      lappend worst($check) [list $class [get_property $end slack] $start $stop {*}[stages $end]]
    }
  }
  unset -nocomplain ends end
  # then every endpoint within the window, classed, without stages
  foreach end [find_timing_paths -path_delay $side -group_path_count 200000 -endpoint_path_count 1 -slack_max $window] {
    set start [get_full_name [get_property $end startpoint]]
    set stop [get_full_name [get_property $end endpoint]]
    puts $data [list end $check [path_class $start $stop [$end path_group_name]] [get_property $end slack] $start $stop]
  }
}

# partition boundary, in flat timing: for each port of each partition, the
# worst setup path through it. For an output, INTERNAL is the time from the
# launching register's clock to the port and EXTERNAL the time from the port
# that the top needs (the period less the room after the port); for an input,
# EXTERNAL is the time from the capturing register's clock edge before to the
# arrival at the port, and INTERNAL the time the partition needs after it.
if {$level eq "flat" && $mode eq "func" && $corner eq "slow"} {
  set period $::env(CORE_PERIOD_NS)
  foreach partition [get_cells -filter "ref_name == $partition_master" *] {
    foreach pin [get_pins -of_objects $partition -filter "name != clk_core"] {
      # paths are found through the leaf pins on the port's net inside the
      # partition: its driver for an output, its loads for an input.
      set inner [get_nets -quiet [get_full_name $pin]]
      if {$inner eq ""} {
        continue
      }
      set wanted [expr {[get_property $pin direction] eq "output" ? "output" : "input"}]
      set leaves [get_pins -quiet -of_objects $inner -filter "is_hierarchical == 0 && direction == $wanted"]
      if {$leaves eq ""} {
        continue
      }
      set found [find_timing_paths -through $leaves -path_delay max -group_path_count 1]
      if {![llength $found]} {
        continue
      }
      set end [lindex $found 0]
      set slack [get_property $end slack]
      set name [get_full_name $pin]
      set at ""
      set points [get_property $end points]
      foreach point $points {
        if {[get_full_name [get_property $point pin]] in [lmap leaf $leaves {get_full_name $leaf}]} {
          set at [get_property $point arrival]
        }
      }
      if {$at eq ""} {
        continue
      }
      set launch [get_property [lindex $points 0] arrival]
      set capture [expr {([$end target_clk_delay] + [$end check_crpr]) * 1e9}]
      set required [expr {$at + $slack}]
      if {[get_property $pin direction] eq "output"} {
        set internal [expr {$at - $launch}]
        set external [expr {$period + $launch - $required}]
      } else {
        set external [expr {$at - $capture}]
        set internal [expr {$period - $external - $slack}]
      }
      puts $data [list boundary [get_property $pin direction] $name $slack $internal $external]
    }
  }
}

# the derates' share: the same starts and ends timed with the derates at 1.0
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
foreach {check side} {setup max hold min} {
  if {![info exists worst($check)]} {
    continue
  }
  foreach row $worst($check) {
    lassign $row class slack start stop
    set found [find_timing_paths -from [pin_or_port $start] -to [pin_or_port $stop] -path_delay $side -group_path_count 1]
    if {[llength $found]} {
      set derate [expr {[get_property [lindex $found 0] slack] - $slack}]
    } else {
      set derate NA
    }
    puts $data [list path $check $class $slack $start $stop {*}[lrange $row 4 end] $derate]
  }
}
puts $data [list done]
close $data
exit 0
