set kit_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $kit_dir/lef/sg13g2_tech.lef
read_lef $kit_dir/lef/sg13g2_stdcell.lef
foreach lef [glob $sram_dir/lef/RM_IHPSG13_*P_512x32_c2_bm_bist.lef] {
  read_lef $lef
}
if {[info exists ::env(FLOW_BLOCK_VIEWS)]} {
  foreach lef [glob -nocomplain $::env(FLOW_BLOCK_VIEWS)/*.lef] {
    read_lef $lef
  }
}
read_def $::env(PICTURE_DEF)

# the die area alone, so that marks can be drawn on it from the DEF
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -width $::env(PICTURE_WIDTH) -area $area $::env(PICTURE_PNG)
