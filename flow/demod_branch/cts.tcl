source [file dirname [info script]]/../lib/common.tcl
source [file dirname [info script]]/../lib/routing.tcl
source [file dirname [info script]]/setup.tcl
load_stage_corners 3_spares $repair_corners
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# tree from the clock pin
build_clock_tree [list -sink_clustering_size $tree_cluster_size] $tree_max_skew
report_cts -out_file $out_dir/reports/cts.rpt

# the port budgets count from the mean arrival at the registers, which the
# constraints find once the tree is built.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# repair at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

save_stage 4_cts
report_stage 4_cts
report_clock_tree 4_cts $repair_corners
