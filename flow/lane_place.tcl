# Lane placement: timing-driven global placement, repair and legal placement
source [file join [file dirname [info script]] common.tcl]

load_stage 3_pdn
set_dont_use [read_dont_use]
set_routing_layers -signal $signal_layers -clock $clock_layers

# global placement
global_placement -timing_driven -density $place_density
run_hook lane_global_place

# scan chains
source $flow_dir/scan_chains.tcl
stitch_scan_chains $scan_chains $scan_strip_height $report_dir/scan_chains.txt

# electrical repair
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# timing repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 4_place
run_hook lane_place
save_stage 4_place
write_verilog $build_dir/4_place.v
