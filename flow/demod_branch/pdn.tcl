source [file dirname [info script]]/../lib/common.tcl
source [file dirname [info script]]/setup.tcl
load_stage 1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal5 straps are the partition's supply pins. They run east to west like
# the rails, so Metal4 straps join the two, and the top's TopMetal1 straps
# cross the Metal5 straps wherever they pass over the partition.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal4 -width $strap4_width -pitch $strap4_pitch -offset [expr {$strap4_pitch / 4}]
add_pdn_stripe -grid core -layer Metal5 -width $strap5_width -pitch $strap5_pitch -offset [expr {$strap5_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
