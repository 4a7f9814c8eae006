source [file dirname [info script]]/../lib/common.tcl
source [file dirname [info script]]/../lib/routing.tcl
source [file dirname [info script]]/setup.tcl
set corner $::env(FLOW_CORNER)
set views $out_dir/views
file mkdir $views

# the view's constraints leave out every driving cell, whose delay would
# else be counted into the arcs, and the top's source latency, because the
# top puts its own trunk in front of the view. Scan paths are kept.
set view_sdc $out_dir/view_$corner.sdc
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
set ::clock_tree_built 1

# one corner in the session, so that no other corner's delays reach the view
read_db $out_dir/6_final.odb
read_timing_views $corner
read_constraints

# parasitics of the corner
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out_dir/view_nominal_$corner.spef
scaled_spef $out_dir/view_nominal_$corner.spef $corner $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog -remove_cells $fill_cells $views/$design.v
}
