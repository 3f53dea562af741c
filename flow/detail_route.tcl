# Detailed route
source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
read_stage 12_global_route
read_guides $build/12_global_route.guide
set reports $build/reports
file mkdir $reports

# Fill the rows
# Plain fill cells only, since the kit's decap cells break its Metal1 spacing rule. Placed ahead of
# routing, they stay clean.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect

# Route
# Signals stay on Metal2 to Metal5, as in global routing, and reach cell pins on Metal1.
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $reports/13_route_drc.rpt -verbose 1

# Check the routes
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/13_antenna.rpt]
puts "detail_route: $violations router violations, $antennas antenna violations"
write_stage 13_detail_route
