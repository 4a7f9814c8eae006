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

save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
