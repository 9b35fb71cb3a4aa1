# Detailed route and fillers
source [file join [file dirname [info script]] common.tcl]

load_stage 6_groute
set_routing_layers -signal $signal_layers -clock $clock_layers

# The saved database keeps no global routes, so they are made again from the
# same placement before the detailed route.
global_route
detailed_route -output_drc $report_dir/7_route_drc.rpt -verbose 1
run_hook ${level}_route

# fillers
filler_placement $filler_cells
check_placement -verbose
global_connect

save_stage 7_route
