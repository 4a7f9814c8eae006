set step $::env(VIEW_STEP)
set level $::env(VIEW_LEVEL)
set corner $::env(VIEW_CORNER)
set partition_master demod_branch

# A session that cannot run leaves its reason for the report.
proc give_up {message} {
  set data [open $::env(VIEW_DATA) w]
  puts $data "error $message"
  close $data
  puts "view check: $message"
  exit 1
}

foreach name {VIEW_SDC VIEW_DB VIEW_SPEF VIEW_TOP_NETLIST VIEW_BRANCH_NETLIST VIEW_TOP_SPEF VIEW_BRANCH_SPEF VIEW_BLOCK_VIEWS} {
  if {[info exists ::env($name)] && $::env($name) ne "" && ![file exists $::env($name)]} {
    give_up "no file $::env($name) ($name)"
  }
}

set ::env(FLOW_OUT) [file dirname $::env(VIEW_DATA)]
set ::env(FLOW_THREADS) $::env(VIEW_THREADS)
set timing $::env(VIEW_TIMING)
if {$timing eq "view"} {
  set ::env(FLOW_BLOCK_VIEWS) $::env(VIEW_BLOCK_VIEWS)
} else {
  unset -nocomplain ::env(FLOW_BLOCK_VIEWS)
}
source [file dirname [info script]]/../flow/lib/common.tcl
set ::clock_tree_built 1

# design
# the partition is read from its routed database; the top is flat, with
# each partition linked from its netlist, or from its view for the
# boundary comparison.
read_timing_views $corner
if {$level eq "demod_branch" || $timing eq "view"} {
  if {[catch {read_db $::env(VIEW_DB)} message]} {
    give_up "database $::env(VIEW_DB) does not read: $message"
  }
} else {
  foreach netlist [list $::env(VIEW_BRANCH_NETLIST) $::env(VIEW_TOP_NETLIST)] {
    if {[catch {read_verilog $netlist} message]} {
      give_up "netlist $netlist does not read: $message"
    }
  }
  if {[catch {link_design -hier $level} message] || !$message} {
    give_up "$level does not link: $message"
  }
}
set partitions [get_cells -quiet -filter "ref_name == $partition_master" *]
if {$level eq "sicuani_demod" && [llength $partitions] != 4} {
  give_up "[llength $partitions] instances of $partition_master, not 4"
}

# constraints
# The arcs are compared under the view's own constraints, read as the
# view writer read them: scan_en left open and the partition's source
# latency left out. The boundary slack is taken under the mode's
# constraints as sign-off reads them.
if {$step eq "arcs"} {
  set ::scan_en_free 1
  set ::timing_view 1
}
utl::teeStringBegin
set status [catch {read_sdc $::env(VIEW_SDC)} message]
set messages [utl::teeStringEnd]
if {$status} {
  give_up "constraints: $message"
}
# Any warning stops the session but one: the top holds scan_en of the
# partitions' views, whose arcs cannot show what the tie switches inside.
foreach line [split $messages "\n"] {
  if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\]} $line] && !($timing eq "view" && [string match {*STA-3793*u_branch*/scan_en*} $line])} {
    give_up "constraints: $line"
  }
}
set_propagated_clock [all_clocks]

# parasitics
if {$level eq "demod_branch" || $timing eq "view"} {
  read_spef $::env(VIEW_SPEF)
} else {
  read_spef $::env(VIEW_TOP_SPEF)
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] $::env(VIEW_BRANCH_SPEF)
  }
}

set data [open $::env(VIEW_DATA) w]
puts $data "info level $level"
puts $data "info corner $corner"
puts $data "info timing $timing"
puts $data "info constraints $::env(VIEW_SDC)"
puts $data "info period $::env(CORE_PERIOD_NS)"
set ns 1e9

if {$step eq "boundary"} {
  # worst setup and hold slack through each port group of each partition
  foreach partition $partitions {
    set groups [dict create]
    foreach pin [get_pins -of_objects $partition -filter "name != clk_core"] {
      set name [get_property $pin name]
      dict lappend groups [regsub {\[[0-9]+\]$} $name {[*]}] $pin
    }
    foreach group [lsort [dict keys $groups]] {
      set pins [dict get $groups $group]
      set direction [get_property [lindex $pins 0] direction]

      # a view's input pin ends its paths, so there it is their end point.
      # Flat, paths are found through the leaf pins on the port's net inside
      # the partition: its driver for an output, its loads for an input.
      set where [expr {$direction eq "input" ? "-to" : "-through"}]
      if {$timing ne "view"} {
        set where -through
        set leaves {}
        foreach pin $pins {
          set inner [get_nets -quiet [get_full_name $pin]]
          if {$inner ne ""} {
            set leaves [concat $leaves [get_pins -quiet -of_objects $inner -filter "is_hierarchical == 0 && direction == $direction"]]
          }
        }
        set pins $leaves
      }
      foreach {check side} {setup max hold min} {
        if {![llength $pins]} {
          puts $data "boundary [get_full_name $partition] $group $direction $check none - -"
          continue
        }
        set found [find_timing_paths $where $pins -path_delay $side -group_path_count 1 -sort_by_slack]
        set found [lsort -real -index 0 [lmap end $found {list [get_property $end slack] $end}]]
        if {[llength $found]} {
          lassign [lindex $found 0] slack end
          puts $data "boundary [get_full_name $partition] $group $direction $check $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]"
        } else {
          puts $data "boundary [get_full_name $partition] $group $direction $check none - -"
        }
      }
    }
  }
  puts $data "done"
  close $data
  exit 0
}

# conditions at the ports, which the view's tables are read at
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    lappend clock_ports [get_full_name $source]
    foreach rf {rise fall} {
      puts $data "slew [get_full_name $source] $rf [get_property [get_ports [get_full_name $source]] slew_max_$rf]"
    }
  }
}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  foreach rf {rise fall} {
    puts $data "slew $name $rf [get_property $port slew_max_$rf]"
  }
}
foreach port [all_outputs] {
  puts $data "load [get_full_name $port] [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]"
}

# input arcs
# For each input, data edge and check, the requirement at the port against
# the clock edge at the clock port, from the worst path into every end
# point: setup is the data delay plus the setup time less the early clock
# latency, hold the late clock latency plus the hold time less the data
# delay. Uncertainty and reconvergence pessimism are the top's to add.
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  foreach rf {rise fall} {
    foreach {check side} {setup max hold min} {
      set at_port [dict create]
      set paths [[lindex [[sta::find_pin $name] vertices] 0] path_iterator $rf $side]
      while {[$paths has_next]} {
        set path [$paths next]
        dict set at_port [lindex [$path tag] 3] [expr {[$path arrival] * $ns}]
      }
      $paths finish
      set found [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
      set worst [dict create]
      foreach end $found {
        set endpoint [get_full_name [get_property $end endpoint]]
        if {[$end is_output_delay]} {
          puts $data "through $name $rf $check $endpoint [get_property $end slack]"
          continue
        }
        if {[$end is_path_delay] || ![$end is_check]} {
          puts $data "exception $name $rf $check $endpoint [get_property $end slack]"
          continue
        }
        set clock [get_name [$end target_clk]]
        set source_clock [get_name [$end source_clk]]
        if {![dict exists $at_port $source_clock]} {
          give_up "$name: no arrival of $source_clock at the port"
        }
        set delay [expr {[$end data_arrival_time] * $ns - [dict get $at_port $source_clock]}]
        set latency [expr {[$end target_clk_delay] * $ns}]
        set margin [expr {[$end margin] * $ns}]
        if {$check eq "setup"} {
          set value [expr {$delay + $margin - $latency}]
        } else {
          set value [expr {$latency + $margin - $delay}]
        }
        if {![dict exists $worst $clock] || $value > [lindex [dict get $worst $clock] 0]} {
          dict set worst $clock [list $value $endpoint]
        }
      }
      dict for {clock row} $worst {
        lassign $row value endpoint
        set source [get_full_name [lindex [[sta::find_clock $clock] sources] 0]]
        puts $data "input $name $check $rf $source [format %.6f $value] $endpoint"
      }
      if {![dict size $worst]} {
        puts $data "input $name $check $rf - none -"
      }
    }
  }
}

proc read_sdc_derates {} {
  set channel [open $::env(VIEW_SDC)]
  foreach line [split [read $channel] "\n"] {
    if {[string match "set_timing_derate *" $line]} {
      eval $line
    }
  }
  close $channel
}

# output arcs
# the earliest and latest arrival at each output after the launching edge
# at the clock port, for each clock and data edge
proc output_arcs {data suffix} {
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    set count 0
    foreach side {max min} {
      foreach rf {rise fall} {
        set times [dict create]
        set paths [$vertex path_iterator $rf $side]
        while {[$paths has_next]} {
          set path [$paths next]
          lassign [$path tag] index scene edge clock clock_edge
          if {$clock_edge ne "^" && $clock_edge ne "v"} {
            continue
          }
          set clock_rf [expr {$clock_edge eq "^" ? "rise" : "fall"}]
          set time [expr {([$path arrival] - [[sta::find_clock $clock] time $clock_rf]) * 1e9}]
          set key [list $clock $clock_rf]
          if {![dict exists $times $key] || ($side eq "max" ? $time > [dict get $times $key] : $time < [dict get $times $key])} {
            dict set times $key $time
          }
        }
        $paths finish
        dict for {key time} $times {
          lassign $key clock clock_rf
          set source [get_full_name [lindex [[sta::find_clock $clock] sources] 0]]
          puts $data "output$suffix $name $side $rf $source $clock_rf [format %.6f $time]"
          incr count
        }
      }
    }
    if {!$count} {
      puts $data "output$suffix $name - - - - none"
    }
  }
}
output_arcs $data ""

# the same without derates: the view's delay arcs carry none, because the
# top derates every cell arc, the view's too
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
output_arcs $data "_nominal"
read_sdc_derates

# the same at the load of a table point, to part the error of the load
# interpolation from that of the view
set probe_load [expr {[info exists ::env(VIEW_PROBE_LOAD)] ? $::env(VIEW_PROBE_LOAD) : 0.0234}]
set_load $probe_load [all_outputs]
puts $data "probe_load $probe_load"
output_arcs $data "_probe"

puts $data "done"
close $data
exit 0
