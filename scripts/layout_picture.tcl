# PNG of one level's layout from its DEF

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  if {[file exists $platform_dir/lef/$master.lef]} {
    read_lef $platform_dir/lef/$master.lef
  } else {
    read_lef $kit_dir/sg13g2_sram/lef/$master.lef
  }
}
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF)

# Supply wires would hide the cells at this scale.
save_image -width 1200 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE)
