source [file dirname [info script]]/../lib/common.tcl
source [file dirname [info script]]/../lib/routing.tcl
source [file dirname [info script]]/setup.tcl
set view $::env(FLOW_CORNER)
set views $out_dir/views
file mkdir $views
set ::clock_tree_built 1

if {[info exists cell_corner($view)]} {
  # The timing view's constraints leave out every driving cell, whose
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
  # The mode's constraints as they resolve on the final layout, with the
  # port delays counted from the mean clock arrival at the slow corner.
  # The slow session must have written its parasitics first.
  read_db $out_dir/6_final.odb
  read_timing_views slow
  read_spef $views/${design}_slow.spef
  read_sdc $::env(FLOW_SDC)
  source $kit_dir/setRC.tcl
  write_sdc $views/$design.$view.sdc
}
