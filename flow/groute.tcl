# Global route, and repair on the global routes' parasitics
source [file join [file dirname [info script]] common.tcl]

# The top mends the shift mode's hold after its clock tree. The lane's shift
# mode has no hold check that the functional one leaves out.
load_stage [expr {$level eq "top" ? "5_shift" : "5_cts"}]
set_dont_use [read_dont_use]
set_routing_layers -signal $signal_layers -clock $clock_layers

set congestion_report $report_dir/6_groute_congestion.rpt
file delete -force $congestion_report
global_route -congestion_report_file $congestion_report
if {![file exists $congestion_report]} {
  close [open $congestion_report w]
}

# repair
estimate_parasitics -global_routing
report_stage 6_groute_before_repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
check_placement -verbose

estimate_parasitics -global_routing
tee -file $report_dir/6_groute_wires.rpt {report_wire_length -global_route -summary}
report_stage 6_groute
run_hook ${level}_groute
save_stage 6_groute
