set mode $::env(BOUNDARY_MODE)
set corner $::env(BOUNDARY_CORNER)
set partition_master demod_branch
set design sicuani_demod

proc give_up {message} {
  set data [open $::env(BOUNDARY_DATA) w]
  puts $data [list error $message]
  close $data
  puts "boundary: $message"
  exit 1
}

# the partition alone, under its own constraints: the worst setup and hold
# slack of each port, which give the room that its budgets leave inside
if {[info exists ::env(BOUNDARY_LEVEL)] && $::env(BOUNDARY_LEVEL) eq "partition"} {
  foreach name {BOUNDARY_BRANCH_NETLIST BOUNDARY_BRANCH_SPEF} {
    if {![file exists $::env($name)]} {
      give_up "no file $::env($name)"
    }
  }
  unset -nocomplain ::env(FLOW_BLOCK_VIEWS)
  set ::env(FLOW_OUT) [file dirname $::env(BOUNDARY_DATA)]
  source [file dirname [info script]]/../flow/lib/common.tcl
  read_timing_views $corner
  read_verilog $::env(BOUNDARY_BRANCH_NETLIST)
  if {[catch {link_design $partition_master} message] || !$message} {
    give_up "$partition_master does not link: $message"
  }
  set ::clock_tree_built 1
  utl::teeStringBegin
  set status [catch {read_sdc constraints/$partition_master.$mode.sdc} message]
  set messages [utl::teeStringEnd]
  if {$status || [regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $messages message]} {
    give_up "constraints: $message"
  }
  set_propagated_clock [all_clocks]
  read_spef $::env(BOUNDARY_BRANCH_SPEF)
  set data [open $::env(BOUNDARY_DATA) w]
  set clock [expr {$mode eq "shift" ? "scan_clk" : "clk_core"}]
  puts $data [list info mode $mode corner $corner clock $clock period [get_property [get_clocks $clock] period]]
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set direction [get_property $port direction]
    set slacks {}
    foreach delay {max min} {
      set found [expr {$direction eq "input" ? [find_timing_paths -from $port -path_delay $delay -group_path_count 1] : [find_timing_paths -to $port -path_delay $delay -group_path_count 1]}]
      lappend slacks [expr {[llength $found] ? [get_property [lindex $found 0] slack] : "NA"}]
    }
    puts $data [list port [get_full_name $port] $direction {*}$slacks]
  }
  puts $data [list done]
  close $data
  exit 0
}

foreach name {BOUNDARY_TOP_NETLIST BOUNDARY_BRANCH_NETLIST BOUNDARY_TOP_SPEF BOUNDARY_BRANCH_SPEF} {
  if {![file exists $::env($name)]} {
    give_up "no file $::env($name)"
  }
}

# the partitions are linked from their netlist, not from their timing view
unset -nocomplain ::env(FLOW_BLOCK_VIEWS)
set ::env(FLOW_OUT) [file dirname $::env(BOUNDARY_DATA)]
source [file dirname [info script]]/../flow/lib/common.tcl
read_timing_views $corner
foreach netlist [list $::env(BOUNDARY_BRANCH_NETLIST) $::env(BOUNDARY_TOP_NETLIST)] {
  if {[catch {read_verilog $netlist} message]} {
    give_up "netlist $netlist does not read: $message"
  }
}
if {[catch {link_design -hier $design} message] || !$message} {
  give_up "$design does not link: $message"
}
set partitions [get_cells -quiet -filter "ref_name == $partition_master" *]
if {$partitions eq ""} {
  give_up "no instance of $partition_master"
}

set ::clock_tree_built 1
utl::teeStringBegin
set status [catch {read_sdc constraints/$design.$mode.sdc} message]
set messages [utl::teeStringEnd]
if {$status} {
  give_up "constraints: $message"
}
if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $messages problem]} {
  give_up "constraints: $problem"
}
set_propagated_clock [all_clocks]
read_spef $::env(BOUNDARY_TOP_SPEF)
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(BOUNDARY_BRANCH_SPEF)
}

set data [open $::env(BOUNDARY_DATA) w]
set clock [expr {$mode eq "shift" ? "scan_clk" : "clk_core"}]
puts $data [list info mode $mode corner $corner clock $clock period [get_property [get_clocks $clock] period]]

# clock arrivals of the rising-edge registers, by level
# A partition's budgets count from the register nearest its mean arrival,
# as its own constraints pick it. The top's port budgets count from the top's
# own registers, because its sign-off times the partitions as macros, while
# the same constraints read flat pick their pin among every register.
proc clock_time {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value]} {
    give_up "no clock arrival at [get_full_name $pin]: $value"
  }
  return $value
}
set sinks [dict create]
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} {
    continue
  }
  if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} {
    continue
  }
  set name [get_full_name $pin]
  set level top
  foreach partition $partitions {
    if {[string match "[get_full_name $partition]/*" $name]} {
      set level [get_full_name $partition]
    }
  }
  dict lappend sinks $level [list $name [clock_time $pin arrival_min_rise] [clock_time $pin arrival_max_rise]]
}
foreach level [concat top [lmap partition $partitions {get_full_name $partition}]] {
  if {![dict exists $sinks $level]} {
    give_up "no register of $clock in $level"
  }
  set pins [dict get $sinks $level]
  set mean [expr {[tcl::mathop::+ {*}[lmap pin $pins {expr {([lindex $pin 1] + [lindex $pin 2]) / 2}}]] / [llength $pins]}]
  set nearest [lindex [lsort -real -index 0 [lmap pin $pins {list [expr {abs(([lindex $pin 1] + [lindex $pin 2]) / 2 - $mean)}] {*}$pin}]] 0]
  puts $data [list reference $level [llength $pins] $mean {*}[lrange $nearest 1 end]]
}

# each partition's clock pin, whose spread between early and late the
# partition's own constraints do not see, since their source latency is ideal
foreach partition $partitions {
  set pin [get_pins [get_full_name $partition]/clk_core]
  puts $data [list clock_pin [get_full_name $partition] [clock_time $pin arrival_min_rise] [clock_time $pin arrival_max_rise]]
}

# the pin that the top's constraints picked in this session
set picked [at_mean_arrival $clock]
set index [lsearch $picked -reference_pin]
if {$index < 0} {
  give_up "the constraints' reference for $clock has no pin"
}
set pin [lindex $picked [expr {$index + 1}]]
puts $data [list reference constraints 0 0 [get_full_name $pin] [clock_time $pin arrival_min_rise] [clock_time $pin arrival_max_rise]]

# every partition pin but the clock, with where its paths start or end
foreach partition $partitions {
  foreach pin [get_pins -of_objects $partition -filter "name != clk_core"] {
    set direction [get_property $pin direction]
    set values {}
    foreach property {arrival_min arrival_max required_min required_max} {
      set value [get_property $pin $property]
      lappend values [expr {$value eq "" ? "NA" : $value}]
    }
    set far {}
    foreach delay {min max} {
      set found [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
      if {![llength $found]} {
        lappend far none
        continue
      }
      set path [lindex $found 0]
      set end [get_property $path [expr {$direction eq "input" ? "startpoint" : "endpoint"}]]
      lappend far [expr {[get_ports -quiet [get_full_name $end]] ne "" ? "port" : "register"}]
    }
    puts $data [list pin [get_full_name $partition] [get_property $pin name] $direction {*}$values {*}$far]
  }
}
puts $data [list done]
close $data
exit 0
