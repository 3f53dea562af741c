# Layout picture

# Views as the layout was made with, the platform's copy first
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  if {[file exists $platform/$master.lef]} {
    read_lef $platform/$master.lef
  } else {
    read_lef $kit/$master.lef
  }
}
# Layout from LAYOUT_DEF, drawn offscreen (QT_QPA_PLATFORM=offscreen)
read_def $::env(LAYOUT_DEF)

# Save the whole die without rails, supply nets and cell names, 960 pixels wide
save_image -width 960 -display_option {Layers/Metal1 false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Misc/Instances/Names false} $::env(LAYOUT_IMAGE)
puts "layout_image: wrote $::env(LAYOUT_IMAGE)"
