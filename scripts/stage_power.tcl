# power of a placed, clocked or routed stage at the typical corner, with the
# activity of a sign-off workload on the same netlist. Cells that the
# workload did not see (new clock buffers and gates) take the activity
# that the timer propagates from the clock and from the annotated pins.
set out_dir $::env(POWER_OUT)
file mkdir $out_dir
source [file dirname [info script]]/../flow/lib/common.tcl
source [file dirname [info script]]/../flow/lib/clock_tree.tcl

read_physical_views
read_def $::env(POWER_DEF)
read_timing_views typ
read_constraints
set_propagated_clock [all_clocks]
if {[info exists ::env(POWER_SPEF)]} {
  read_spef $::env(POWER_SPEF)
} else {
  estimate_parasitics -placement
}

# the sign-off's activity file sets an array of rates and duties by pin name
# and applies those whose pins exist
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# classes as the project's breakdown counts them
set classes {registers {clock tree} {other logic} SRAMs}
foreach class $classes {
  set sum($class) 0.0
  set count($class) 0
}
set block [ord::get_db_block]
set clock_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    dict incr clock_pins [[$iterm getInst] getName]
  }
}
set table [open $out_dir/instances.tsv w]
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  set watts [lindex [sta::instance_power $inst [sta::cmd_scene]] end]
  if {![string match sg13g2_* $master]} {
    set class SRAMs
  } elseif {[dict exists $clock_pins $name] && [dict get $clock_pins $name] >= 2} {
    set class {clock tree}
  } elseif {[regexp {^sg13g2_(s?df|dl)} $master]} {
    set class registers
  } else {
    set class {other logic}
  }
  set sum($class) [expr {$sum($class) + $watts}]
  incr count($class)
  puts $table "$name\t$master\t$class\t$watts"
}
close $table

set report [open $out_dir/power.txt w]
set total 0.0
foreach class $classes {
  puts $report [format "%-12s %6d cells %8.3f mW" $class $count($class) [expr {$sum($class) * 1000}]]
  set total [expr {$total + $sum($class)}]
}
puts $report [format "%-12s %6s       %8.3f mW" total "" [expr {$total * 1000}]]
close $report
puts [read [open $out_dir/power.txt]]
