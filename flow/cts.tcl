# Clock tree: build, then repair setup and hold on the propagated clocks
source [file join [file dirname [info script]] common.tcl]

load_stage 4_place
set_dont_use [read_dont_use]
set_routing_layers -signal $signal_layers -clock $clock_layers

# clock tree
run_hook ${level}_before_cts
set cts_options [list -root_buf $cts_root_buffer -buf_list $cts_buffers]
if {[info exists cts_max_skew]} {
  lappend cts_options -max_skew $cts_max_skew
}
# The tree aims under the clock slew limit set here, in this session only.
if {[info exists cts_max_slew]} {
  set_max_transition -clock_path $cts_max_slew [all_clocks]
}
clock_tree_synthesis {*}$cts_options
run_hook ${level}_after_cts

# The port budgets count from the mean clock arrival, which the tree has just
# set, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_wire_parasitics
estimate_parasitics -placement
report_clock_tree_figures $report_dir/5_cts_clock.rpt

# repair
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 5_cts
save_stage 5_cts
