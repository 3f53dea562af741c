# Layout picture

# Read the views
source scripts/layout_views.tcl

# Layout from LAYOUT_DEF, drawn offscreen (QT_QPA_PLATFORM=offscreen)
read_def $::env(LAYOUT_DEF)

# Save the whole die without rails, supply nets and cell names, 960 pixels wide
save_image -width 960 -display_option {Layers/Metal1 false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Misc/Instances/Names false} $::env(LAYOUT_IMAGE)
puts "layout_image: wrote $::env(LAYOUT_IMAGE)"
