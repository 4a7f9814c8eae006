source [file dirname [info script]]/../lib/common.tcl
source [file dirname [info script]]/../lib/routing.tcl
source [file dirname [info script]]/../lib/clock_tree.tcl
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage_corners 5_5_fill $timing_corners
read_block_insertions [lindex $timing_corners 0] $partition_clock
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog -remove_cells $fill_cells $out_dir/6_final.v

set antenna_nets [check_antennas -report_file $out_dir/reports/6_final.antenna.rpt]
read_extracted_parasitics 6_final $timing_corners
report_stage 6_final
report_clock_regions $clock_port $out_dir/reports/6_final.regions.rpt
append_figures 6_final "antenna nets $antenna_nets, [limit_violations] limit violations"
