source [file dirname [info script]]/../lib/common.tcl
source [file dirname [info script]]/setup.tcl
load_stage 5_4_shift

filler_placement $fill_cells
global_connect
check_placement

save_stage 5_5_fill
