# ==========================================================================
# lef.tcl : ASAP7 technology, cell and SRAM abstracts
# ==========================================================================

set platform_dir $::env(PLATFORM_DIR)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram7_64x256 fakeram7_64x28} {
  read_lef $platform_dir/lef/$sram.lef
}
