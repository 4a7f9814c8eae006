set kit_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $kit_dir/lef/sg13g2_tech.lef
read_lef $kit_dir/lef/sg13g2_stdcell.lef
foreach lef [glob $sram_dir/lef/RM_IHPSG13_*P_512x32_c2_bm_bist.lef] {
  read_lef $lef
}
foreach lef [glob $::env(FLOW_BLOCK_VIEWS)/*.lef] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set width $::env(PICTURE_WIDTH)
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]

# routed top, without fill and supply nets
save_image -width $width -area $area -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list {Instances/Physical/Fill cell} false] $::env(PICTURE_ROUTED)

# clock tree: the clock nets and clock gates alone
set hidden {Nets/Signal Nets/Power Nets/Ground Instances/StdCells/Sequential Instances/StdCells/Combinational
  {Instances/Physical/Fill cell} Instances/Physical/Antenna Instances/Physical/Other Instances/Macro}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width $width -area $area {*}$options $::env(PICTURE_CLOCK)
