source [file dirname [info script]]/../lib/common.tcl
source [file dirname [info script]]/setup.tcl
load_stage 3_place
check_placed_design
