source [file dirname [info script]]/../lib/common.tcl
source [file dirname [info script]]/../lib/routing.tcl
source [file dirname [info script]]/../lib/clock_tree.tcl
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage_corners 4_cts $timing_corners
read_block_insertions [lindex $timing_corners 0] $partition_clock
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set_routing_layers -signal $signal_layers -clock $trunk_layers

# the partition's abstract carries no antenna values, so a diode goes
# beside each of its inputs, just outside its edge, and beside each cell
# input that it drives.
set diodes 0
proc add_diode {net x y} {
  global diodes antenna_diode
  set diode [new_cell $antenna_diode antenna_$diodes $x $y]
  [$diode findITerm A] connect $net
  incr diodes
}

foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne $partition_master} {
    continue
  }
  set box [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [iterm_center $iterm] x y
      if {$y > ([$box yMin] + [$box yMax]) / 2} {
        add_diode $net $x [expr {[$box yMax] + $row_height / 2}]
      } else {
        add_diode $net $x [expr {[$box yMin] - 3 * $row_height / 2}]
      }
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $partition} {
          lassign [inst_center [$load getInst]] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
puts "antenna: $diodes diodes at the partitions' pins and loads"
global_connect
detailed_placement
estimate_parasitics -placement

# global route
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# more rounds than the router's own end of them, which left single edges
# over the SRAMs overflowed.
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_iterations $route_iterations \
  -congestion_report_file $out_dir/reports/5_1_grt.congestion.rpt
set overflow [route_overflow [utl::teeStringEnd]]
if {$overflow > 0} {
  error "global route: $overflow tracks of overflow, see reports/5_1_grt.congestion.rpt"
}
estimate_parasitics -global_routing

# the routes move the regions' arrivals apart, so the pads are trimmed on
# them before the repairs.
note_fixed_cells
set pads [balance_clock_regions $clock_port $pad_buffer $pad_least_gap {
  global_route -start_incremental
} {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}]
foreach inst $pads {
  $inst setDoNotTouch 1
}

# repair on the routes
# The detailed route took 0.43 ns from the global route's setup slack on the
# alignment control's paths, whose nets detour through the crowded channel
# beside its SRAMs, so this repair keeps 0.5 ns in hand.
set route_setup_margin 0.5
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# antennas of the top's own nets
repair_antennas $antenna_diode
set antenna_nets [check_antennas -report_file $out_dir/reports/5_1_grt.antenna.rpt]
estimate_parasitics -global_routing

save_stage 5_1_grt
report_stage 5_1_grt
report_clock_regions $clock_port $out_dir/reports/5_1_grt.regions.rpt
append_figures 5_1_grt "overflow $overflow, antenna nets $antenna_nets, partition diodes $diodes"

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$setup < $route_slack_floor} {
  error [format "global route: setup slack %.3f ns is below %.3f ns" $setup $route_slack_floor]
}
