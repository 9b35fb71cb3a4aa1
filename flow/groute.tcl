# Global route, and repair on the global routes' parasitics
source [file join [file dirname [info script]] common.tcl]

# The top mends the shift mode's hold after its clock tree. The lane's shift
# mode has no hold check that the functional one leaves out.
load_stage [expr {$level eq "top" ? "5_shift" : "5_cts"}]
set_dont_use [read_dont_use]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Lane hops: where the hops cluster over a lane, M7 fills up, and the
# global router took 16 of them down the channel between two lanes on M5,
# whose narrow wire gave up to 634 ps of slew at the foot in sign-off (at
# most 320). The channels hold no cells and have room, so the hop rule takes
# M5 at three times the width and twice the spacing. Of the trials on one
# clock tree (run record "Lane hops on the top"), this read best in sign-off:
# keeping the hops on M6 and M7 made them wander on M6, and M5 at four times
# the width sent two hops down a channel on M3. The detailed router draws the
# hops at each layer's own width all the same (see the hop rule in the top's
# placement stage).
if {$level eq "top"} {
  set hop_rule [[ord::get_db_block] findNonDefaultRule lane_crossing_hop]
  set m5 [[ord::get_db_tech] findLayer M5]
  if {$hop_rule eq "NULL"} {
    error "lane hops: no rule lane_crossing_hop"
  }
  set m5_rule [$hop_rule getLayerRule $m5]
  if {$m5_rule eq "NULL"} {
    set m5_rule [odb::dbTechLayerRule_create $hop_rule $m5]
  }
  $m5_rule setWidth [expr {3 * [$m5 getWidth]}]
  $m5_rule setSpacing [expr {2 * [$m5 getSpacing]}]
  puts "lane hops: rule lane_crossing_hop takes M5 at [$m5_rule getWidth] nm wide, [$m5_rule getSpacing] nm apart"
}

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

# Input ports with a tight budget lose most of it to hold buffers, which cost
# at SS some 2.5 times (RVT) or 2 times (SLVT) what they give at FF. Those on
# the port paths were sized on the clock tree's estimated wires, and on the
# global routes the top's host inputs came out up to 30 ps over their hold
# margin at FF, and 60 to 80 ps short of setup at SS. Every hold buffer in the
# fan-out of these ports, up to the registers, comes out, and hold and then
# setup are mended again on these wires, with the level's hold buffers alone
# (hold_buffer_pattern) and the routed stage's hold margin: that stage mends
# what the routes take back, and each ps of hold kept in hand here costs some
# 2 ps of setup at SS.
if {[info exists port_hold_inputs]} {
  set ports [get_ports $port_hold_inputs -filter "direction == input"]
  set hold_buffers {}
  foreach cell [get_fanout -from $ports -only_cells] {
    # the list opens with the top instance, which owns the ports
    set name [get_full_name $cell]
    if {$name eq ""} {
      continue
    }
    set master [get_property $cell ref_name]
    if {[string match hold* $name] && ([string match BUF* $master] || [string match HB* $master])} {
      lappend hold_buffers $name
    }
  }
  set hold_buffers [lsort -unique $hold_buffers]
  puts "port hold: [llength $hold_buffers] hold buffers in the fan-out of $port_hold_inputs"
  if {[llength $hold_buffers] > 0} {
    remove_buffers {*}$hold_buffers
    restrict_hold_buffers
    repair_timing -hold -hold_margin $eco_hold_margin
    repair_timing -setup -setup_margin $route_setup_margin
    release_hold_buffers
  }

  # A port whose only buffer was a hold buffer drives its logic directly now
  # (host_res_ready, in the layout of this flow's first run after the reset
  # changes, which then missed hold by 13 ps at FF), so it gets a buffer of
  # its own again.
  buffer_bare_inputs
}
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
check_placement -verbose

estimate_parasitics -global_routing
tee -file $report_dir/6_groute_wires.rpt {report_wire_length -global_route -summary}
report_stage 6_groute
run_hook ${level}_groute
save_stage 6_groute
