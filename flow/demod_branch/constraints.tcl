source [file dirname [info script]]/../lib/common.tcl
source [file dirname [info script]]/setup.tcl
set sdc $::env(FLOW_SDC)
set view $::env(FLOW_CORNER)

# the mode's constraints as they resolve on the final layout. All three
# corners are loaded with their own parasitics, because the port delays are
# written against one register clock pin, and that pin must lie near the
# mean clock arrival at every corner, not at the slow one alone.
set ::clock_tree_built 1
read_db $out_dir/6_final.odb
set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
  read_timing_views $corner 1
}
foreach corner $corners {
  read_spef -corner $corner $out_dir/views/${design}_$corner.spef
}
read_sdc $sdc
source $kit_dir/setRC.tcl
set written $out_dir/views/$design.$view.sdc
write_sdc $written

# with several corners loaded, write_sdc ties every driving cell to the
# slow library by name. The name is dropped, so that the file reads at any
# single corner.
set channel [open $written]
set text [read $channel]
close $channel
regsub -all { -library \S+} $text {} text
set channel [open $written w]
puts -nonewline $channel $text
close $channel
