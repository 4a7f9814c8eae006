source [file dirname [info script]]/../lib/common.tcl
source [file dirname [info script]]/../lib/spares.tcl
source [file dirname [info script]]/setup.tcl
load_stage 3_place
set_routing_layers -signal $signal_layers

# clusters of spare cells make up about 1.5 % of the placed cells
report_cell_mix $spare_families
insert_spares $spare_kinds 0.015 {}
global_connect
detailed_placement
check_placement
estimate_parasitics -placement

save_stage 3_spares
report_stage 3_spares
check_placed_design
