source [file dirname [info script]]/../lib/common.tcl
source [file dirname [info script]]/setup.tcl
set corner $::env(FLOW_CORNER)
set views $out_dir/views
file mkdir $views

# The view takes the clock pin without a driver, whose delay would else
# be counted into every arc, and keeps the scan paths.
set ::timing_view 1
load_stage 3_place
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
