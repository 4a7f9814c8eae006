set kit_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set out_dir $::env(FLOW_OUT)
file mkdir $out_dir/reports

set_thread_count $::env(FLOW_THREADS)
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/query.tcl
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
}

# library corners
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set sram_masters {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

proc read_physical_views {} {
  global kit_dir sram_dir sram_masters
  read_lef $kit_dir/lef/sg13g2_tech.lef
  read_lef $kit_dir/lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
  }
  if {[info exists ::env(FLOW_BLOCK_VIEWS)]} {
    foreach lef [glob -nocomplain $::env(FLOW_BLOCK_VIEWS)/*.lef] {
      read_lef $lef
    }
  }
}

# with scoped set, the libraries serve only their own corner of define_corners.
proc read_timing_views {corner {scoped 0}} {
  global kit_dir sram_dir sram_masters cell_corner sram_corner
  set scope [expr {$scoped ? [list -corner $corner] : {}}]
  read_liberty {*}$scope $kit_dir/lib/sg13g2_stdcell_$cell_corner($corner).lib
  foreach master $sram_masters {
    read_liberty {*}$scope $sram_dir/lib/${master}_$sram_corner($corner).lib
  }
  if {[info exists ::env(FLOW_BLOCK_VIEWS)]} {
    foreach lib [glob -nocomplain $::env(FLOW_BLOCK_VIEWS)/*_$corner.lib] {
      read_liberty {*}$scope $lib
    }
  }
}

# the layout leaves scan_en open, so that shift paths are placed and
# repaired with the rest. A constraint that names nothing stops the stage.
proc read_constraints {} {
  global kit_dir
  set ::scan_en_free 1
  utl::teeStringBegin
  foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
  }
  set messages [utl::teeStringEnd]
  foreach line [split $messages "\n"] {
    if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\].*} $line problem] &&
        !([llength [info procs accepted_constraint_message]] && [accepted_constraint_message $problem])} {
      error "constraints: $problem"
    }
  }
  source $kit_dir/setRC.tcl
  set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp}
}

proc load_netlist {design} {
  read_physical_views
  read_timing_views $::env(FLOW_CORNER)
  read_verilog $::env(FLOW_NETLIST)
  link_design $design
  read_constraints
}

proc load_stage {stage} {
  global out_dir
  read_db $out_dir/$stage.odb
  read_timing_views $::env(FLOW_CORNER)
  read_constraints
}

# a stage timed at several corners in one session
proc load_stage_corners {stage corners} {
  global out_dir
  read_db $out_dir/$stage.odb
  define_corners {*}$corners
  foreach corner $corners {
    read_timing_views $corner 1
  }
  read_constraints
}

proc save_stage {stage} {
  global out_dir
  write_db $out_dir/$stage.odb
  write_def $out_dir/$stage.def
  write_verilog $out_dir/$stage.v
}

# the kit's own tracks miss the cells' pin grid, so Metal1 to Metal5 get
# tracks at the site width and at a ninth of the row height.
proc make_cell_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
  align_tracks
}

proc core_utilization {} {
  set block [ord::get_db_block]
  set cell_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
      set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    }
  }
  set core_area 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set core_area [expr {$core_area + [$box dx] * [$box dy]}]
  }
  return [expr {100.0 * $cell_area / $core_area}]
}

proc report_stage {stage} {
  global out_dir
  set report $out_dir/reports/$stage.rpt
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set summary [format "%s: utilization %.1f %%, setup slack %.3f ns, tns %.2f ns, hold slack %.3f ns" \
    $stage [core_utilization] $setup $tns $hold]
  puts $summary
  set channel [open $report w]
  puts $channel $summary
  close $channel
  report_design_area >> $report
  check_setup -verbose >> $report
  report_checks -path_delay max -group_path_count 5 -fields {capacitance slew fanout} -digits 3 >> $report
  report_checks -path_delay min -group_path_count 2 -digits 3 >> $report
}

# the placed level must have every endpoint constrained, a legal placement
# with its macros on the grid, and every supply pin on a supply net.
proc check_placed_design {} {
  global out_dir
  set block [ord::get_db_block]
  set failures {}

  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock
  set text [utl::redirectStringEnd]
  foreach line [split $text "\n"] {
    if {[string match "Warning:*" $line]} {
      lappend failures [string range $line 9 end]
    }
  }

  if {[catch {check_placement -verbose -report_file_name $out_dir/reports/check_placement.rpt} message]} {
    lappend failures "placement: $message"
  }
  set die [$block getDieArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend failures "[$inst getName] leaves the die"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend failures "[$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend failures "[$inst getName] overlaps [$other getName]"
      }
    }
  }

  set open_supply 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open_supply
      }
    }
  }
  if {$open_supply} {
    lappend failures "$open_supply supply pins on no net"
  }

  set report [open $out_dir/reports/check.rpt w]
  foreach failure $failures {
    puts $report $failure
  }
  puts $report "[llength $failures] failures"
  close $report
  if {[llength $failures]} {
    error "placed design: [join $failures {; }]"
  }
  puts "placed design: every endpoint constrained, placement legal, supplies connected"
}
