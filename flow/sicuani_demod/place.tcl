source [file dirname [info script]]/../lib/common.tcl
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl
load_stage 2_pdn
set_routing_layers -signal $signal_layers
buffer_ports

# the reset ports' buffers are kept from the repairs, which would otherwise
# take one out and leave the port on a synchronizer's first stage.
foreach port {rst_core_n rst_fec_n rst_apb_n} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    [$iterm getInst] setDoNotTouch 1
  }
}

# each partition's regional gate sits in the clear row under the partition's
# clock pin, with the flop that launches its enable beside it, where the
# trunk's arms will reach them.
set block [ord::get_db_block]
set gate_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  set pin [$inst findITerm $partition_clock]
  set driver [lindex [drivers_of [$pin getNet]] 0]
  if {[is_port $driver] || [[$driver getInst] findITerm GATE] eq "NULL"} {
    error "no regional gate drives the clock of [$inst getName]"
  }
  set gate [$driver getInst]
  set flop [[lindex [drivers_of [[$gate findITerm GATE] getNet]] 0] getInst]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set row [row_below $pin_x [[$inst getBBox] yMin]]
  set x [expr {$pin_x - [[$gate getMaster] getWidth] / 2}]
  place_in_row $gate $row $x
  place_in_row $flop $row [expr {[[$gate getBBox] xMin] - [[$flop getMaster] getWidth]}]
  lappend gate_cells $gate $flop
  puts "place: [$gate getName] and [$flop getName] under [$inst getName]"
}

# The north margin holds the ADC port buffers alone. Global placement sent
# small groups of the top's flops there, 800 um above the strip, and the
# tree builder then delayed their whole clock region to reach them. The
# buffers are held under their pins while a blockage keeps the rest out,
# also of the legalizer, which moved cells that global placement had left
# over a partition's upper half into the margin. The blockage goes once the
# placement is legal, so that later repairs can still buffer there.
set partition_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
  }
}
set core [$block getCoreArea]
set north_blockage [odb::dbBlockage_create $block [$core xMin] $partition_top [$core xMax] [$core yMax]]
set port_buffers {}
foreach name [port_names adc*] {
  set bterm [$block findBTerm $name]
  set loads [lmap iterm [[$bterm getNet] getITerms] {$iterm getInst}]
  set buffer [lindex $loads 0]
  if {[llength $loads] != 1 || [[$buffer getMaster] isBlock] || ![is_repeater $buffer]} {
    error "port $name drives [llength $loads] cells, not one port buffer"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  place_in_row $buffer [row_below $pin_x [$core yMax]] [expr {$pin_x - [[$buffer getMaster] getWidth] / 2}]
  lappend port_buffers $buffer
}
puts "place: [llength $port_buffers] ADC port buffers held in the north margin"

# first placement, for the chain order
global_placement -timing_driven -density $place_density

# scan chains, through the partitions and the top's own flops
stitch_top_chains $scan_in_ports $scan_out_ports $partition_chain_flops
global_connect
foreach cell $gate_cells {
  $cell setDoNotTouch 1
}

global_placement -incremental -timing_driven -density $place_density
# scan_en is held in the functional mode, so its tree would be built for
# fanout alone, a chain of small buffers that took 27.6 ns to partition 0
# in shift. It is timed as a test input while the placement is repaired.
unset_case_analysis [get_ports $scan_enable]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
set_case_analysis 0 [get_ports $scan_enable]
detailed_placement
improve_placement
odb::dbBlockage_destroy $north_blockage
foreach buffer $port_buffers {
  $buffer setPlacementStatus PLACED
}
estimate_parasitics -placement

set stray {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [[$inst getBBox] yMin] >= $partition_top} {
    lappend stray [$inst getName]
  }
}
if {[llength $stray]} {
  error "place: [llength $stray] flops in the north margin, among them [lindex $stray 0]"
}

save_stage 3_place
report_stage 3_place
check_placed_design

# routability, judged on a global route that is not kept
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -allow_congestion -congestion_report_file $out_dir/reports/congestion.rpt
