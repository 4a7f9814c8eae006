source [file dirname [info script]]/../lib/common.tcl
source [file dirname [info script]]/setup.tcl
load_netlist $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# core size from the scan netlist
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[info exists scan_twin([$master getName])]} {
    set twin [[ord::get_db] findMaster $scan_twin([$master getName])]
    set scan_growth [expr {$scan_growth + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
  }
}
set core_area [expr {($cell_area + $scan_growth) * (1 + $tree_and_repair) / $target_utilization}]
set site [[[ord::get_db] findMaster sg13g2_inv_1] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
puts [format "floorplan: cells %.0f um2, scan adds %.0f um2, core %.0f um2 at %.0f %% with %.0f %% for tree and repair" \
  $cell_area $scan_growth $core_area [expr {100 * $target_utilization}] [expr {100 * $tree_and_repair}]]

# The outline stays as released, because the top's floorplan, its channels
# and the die area are built on it. The estimate above is only reported.
set sites $outline_sites
set rows $outline_rows
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts [format "floorplan: %d rows of %d sites, core %.2f x %.2f um" $rows $sites $core_width $core_height]

# the margins are whole sites and rows, so that the die lies on the track
# grid wherever the top places it.
set margin_x [expr {8 * $site_width}]
set margin_y $row_height
initialize_floorplan -site $row_site \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]

make_cell_tracks

# pins
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
place_pin -pin_name $clock_port -layer Metal4 -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary
set north [port_names $north_ports]
set south {}
foreach name [port_names *] {
  if {$name ni $north && $name ne $clock_port} {
    lappend south $name
  }
}

# the ADC pins are spread over the middle of the north edge, so that the
# top's port buffers in the narrow margin above the partition do not crowd.
set step [expr {$adc_pin_span * $die_width / [llength $north]}]
set x [expr {(1 - $adc_pin_span) * $die_width / 2 + $step / 2}]
foreach name [lsort -dictionary $north] {
  place_pin -pin_name $name -layer Metal4 -location [list $x $die_height] -force_to_die_boundary
  set x [expr {$x + $step}]
}
set_io_pin_constraint -pin_names $south -region bottom:*
place_pins -hor_layers Metal3 -ver_layers Metal4 -corner_avoidance $pin_corner_keepout -min_distance 2 -min_distance_in_tracks

# scan flops
scan_swap $scan_enable

save_stage 1_floorplan
puts [format "floorplan: utilization %.1f %% after scan insertion" [core_utilization]]
