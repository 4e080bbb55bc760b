# Layout picture

set kit $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $kit/lef/sg13g2_io.lef
read_lef $kit/lef/bondpad_70x70.lef
read_lef $sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_def $::env(FLOW_DEF)

# Show cells, memories and pads, with the supply nets and top layers hidden
save_image -resolution 2.0 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/TopMetal1 false} -display_option {Layers/TopMetal2 false} \
  $::env(FLOW_PICTURE)
