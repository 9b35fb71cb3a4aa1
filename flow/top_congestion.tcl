# Top congestion check: a global route of the placement for congestion over the band and the lane boundaries
source [file join [file dirname [info script]] common.tcl]

load_stage 4_place
set_routing_layers -signal $signal_layers -clock $clock_layers

# A route that ends with overflow is kept, so that its congestion can be
# read and drawn. The router writes its congestion report only where gcell
# edges overflow, so an empty one stands for a route without overflow.
set congestion_report $report_dir/4_congestion_congestion.rpt
file delete -force $congestion_report
global_route -allow_congestion -verbose -congestion_report_file $congestion_report
if {![file exists $congestion_report]} {
  close [open $congestion_report w]
}
tee -file $report_dir/4_congestion.rpt {report_wire_length -global_route -summary}

# crossings at the lane boundaries
# Counts the signal nets that cross the middle of each channel between
# lanes below the lanes' south edge, where only the band's layers serve.
set block [ord::get_db_block]
set lanes [masters_insts $lane_cell]
set band_top [[[lindex $lanes 0] getBBox] yMin]
set boundaries {}
set lane_boxes [lsort -integer -index 0 [lmap inst $lanes {list [[$inst getBBox] xMin] [[$inst getBBox] xMax]}]]
for {set index 0} {$index < [llength $lane_boxes] - 1} {incr index} {
  lappend boundaries [expr {([lindex $lane_boxes $index 1] + [lindex $lane_boxes [expr {$index + 1}] 0]) / 2}]
}
set counts [lrepeat [llength $boundaries] 0]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set xs {}
  set low_pin 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      if {$y < $band_top} {
        set low_pin 1
      }
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      if {$y < $band_top} {
        set low_pin 1
      }
    }
  }
  if {!$low_pin || [llength $xs] < 2} {
    continue
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  for {set index 0} {$index < [llength $boundaries]} {incr index} {
    set boundary [lindex $boundaries $index]
    if {$x0 < $boundary && $x1 > $boundary} {
      lset counts $index [expr {[lindex $counts $index] + 1}]
    }
  }
}
set stream [open $report_dir/4_congestion.rpt a]
for {set index 0} {$index < [llength $boundaries]} {incr index} {
  puts $stream [format "boundary lane%d-lane%d at x %.3f um: %d nets cross in the band" $index \
                  [expr {$index + 1}] [microns [lindex $boundaries $index]] [lindex $counts $index]]
}
close $stream

# timing on the global routes
# The routes give each net its layers, so the lane crossings are timed on
# M7 and the band's long wires on the layers that carry them.
estimate_parasitics -global_routing
report_stage 4_congestion_timing

run_hook top_congestion
save_stage 4_congestion
