# Timing ECO on the routed design: repair on extracted parasitics, then fill again
source [file join [file dirname [info script]] common.tcl]

load_stage 7_route
set_dont_use [read_dont_use]
set_routing_layers -signal $signal_layers -clock $clock_layers

# The repair moves and adds cells, so the fillers come out first and go back
# in once the routes are mended.
remove_fillers
run_hook ${level}_eco

filler_placement $filler_cells
check_placement -verbose
global_connect

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_eco.spef
read_spef $build_dir/7_eco.spef
report_stage 7_eco
save_stage 7_eco
