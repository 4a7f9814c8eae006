source [file dirname [info script]]/../lib/common.tcl
source [file dirname [info script]]/setup.tcl
set sdc $::env(FLOW_SDC)
set mode [lindex [split [file tail $sdc] .] 1]

# The mode's constraints as they resolve on the final layout, with the
# port delays counted from the mean clock arrival at the slow corner.
set ::clock_tree_built 1
read_db $out_dir/6_final.odb
read_timing_views slow
read_spef $out_dir/views/${design}_slow.spef
read_sdc $sdc
source $kit_dir/setRC.tcl
write_sdc $out_dir/views/$design.$mode.sdc
