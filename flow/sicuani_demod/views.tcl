source [file dirname [info script]]/../lib/common.tcl
source [file dirname [info script]]/../lib/routing.tcl
source [file dirname [info script]]/setup.tcl
set view $::env(FLOW_CORNER)
set views $out_dir/views
file mkdir $views
set ::clock_tree_built 1

if {[info exists cell_corner($view)]} {
  # the timing view's constraints leave out every driving cell, whose
  # delay would else be counted into the arcs. Scan paths are kept.
  set view_sdc $out_dir/view_$view.sdc
  set source [open $::env(FLOW_SDC)]
  set target [open $view_sdc w]
  foreach line [split [read $source] "\n"] {
    if {![string match "*set_driving_cell*" $line]} {
      puts $target $line
    }
  }
  close $source
  close $target
  set ::env(FLOW_SDC) $view_sdc
  set ::timing_view 1

  # one corner in the session, so that no other corner's delays reach the
  # view, with the partitions timed by their own view of that corner
  read_db $out_dir/6_final.odb
  read_timing_views $view
  read_constraints

  # parasitics of the corner
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $out_dir/view_nominal_$view.spef
  scaled_spef $out_dir/view_nominal_$view.spef $view $views/${design}_$view.spef
  read_spef $views/${design}_$view.spef

  write_timing_model -library_name ${design}_$view $views/${design}_$view.lib
  if {$view eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog -remove_cells $fill_cells $views/$design.v
  }
} else {
  # the mode's constraints as they resolve on the final layout. All three
  # corners are loaded with the parasitics that their sessions wrote,
  # because the port delays are written against one register clock pin, and
  # that pin must lie near the mean clock arrival at every corner.
  read_db $out_dir/6_final.odb
  set corners {slow typ fast}
  define_corners {*}$corners
  foreach corner $corners {
    read_timing_views $corner 1
  }
  foreach corner $corners {
    read_spef -corner $corner $views/${design}_$corner.spef
  }
  read_sdc $::env(FLOW_SDC)
  source $kit_dir/setRC.tcl
  set written $views/$design.$view.sdc
  write_sdc $written

  # with several corners loaded, write_sdc ties every driving cell to the
  # slow library by name. The name is dropped, so that the file reads at
  # any single corner.
  set channel [open $written]
  set text [read $channel]
  close $channel
  regsub -all { -library \S+} $text {} text
  set channel [open $written w]
  puts -nonewline $channel $text
  close $channel
}
