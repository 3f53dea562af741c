# Detailed placement
source [file dirname [info script]]/load.tcl
read_stage 7_stitch

# Legalize
detailed_placement
optimize_mirroring
check_placement
global_connect

# Save for the next stages, sign-off's early checks and the picture
write_stage 8_detail
write_def $build/8_detail.def
