# Top placement: timing-driven global placement, repair and legal placement
source [file join [file dirname [info script]] common.tcl]

load_stage 3_pdn
set_dont_use [read_dont_use]
set_routing_layers -signal $signal_layers -clock $clock_layers

# global placement
global_placement -timing_driven -routability_driven -density $place_density
run_hook top_global_place

# scan chains
source $flow_dir/scan_chains.tcl
stitch_scan_chains $scan_chains $scan_strip_height $report_dir/scan_chains.txt

# The regions steer global placement only, and are dropped before repair.
# The legalizer keeps every cell outside a region's group out of it, so the
# port buffers and repair buffers of a region's nets would be pushed out to
# the nearest free row, which over the lanes lies in the band.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# lane crossings
# A net between the north strip and the band runs on M7 straight over a
# lane, where no cell can stand. Repair would buffer it along its estimated
# path and the legalizer would then move each buffer off the lane, into a
# detour of up to twice the distance. Each such net gets a buffer at the
# band's top edge, under its pins in the north strip, and the hop between
# them is kept whole during repair, which may still size its driver. The
# rest of the net runs in the band, where repair can buffer it. Nets with a
# pin beside the lanes, or with many pins, are left to repair.
set lane_boxes [lmap inst [masters_insts $lane_cell] {$inst getBBox}]
set lanes_x0 [tcl::mathfunc::min {*}[lmap box $lane_boxes {$box xMin}]]
set lanes_x1 [tcl::mathfunc::max {*}[lmap box $lane_boxes {$box xMax}]]
set lanes_y0 [tcl::mathfunc::min {*}[lmap box $lane_boxes {$box yMin}]]
set lanes_y1 [tcl::mathfunc::max {*}[lmap box $lane_boxes {$box yMax}]]
set crossings {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getBTermCount] > 0} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength $iterms] > $crossing_max_pins} {
    continue
  }
  set north {}
  set south {}
  set driver_north -1
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    if {!$found || ($y > $lanes_y0 && $y < $lanes_y1)} {
      set north {}
      break
    }
    set side [expr {$y >= $lanes_y1 ? "north" : "south"}]
    lappend $side [list $iterm $x]
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver_north [expr {$side eq "north"}]
    }
  }
  if {[llength $north] == 0 || [llength $south] == 0 || $driver_north < 0} {
    continue
  }
  set north_x [expr {[tcl::mathop::+ {*}[lmap pin $north {lindex $pin 1}]] / double([llength $north])}]
  if {$north_x > $lanes_x0 && $north_x < $lanes_x1} {
    lappend crossings [list $net $north $south $driver_north $north_x]
  }
}

set crossing_master [[ord::get_db] findMaster $crossing_buffer]
set foot_y [expr {$lanes_y0 - [dbu $crossing_foot_depth]}]
set hop_nets {}
set index 0
foreach crossing $crossings {
  lassign $crossing net north south driver_north north_x
  set buffer [odb::dbInst_create $block $crossing_master lane_crossing_$index]
  set far_net [odb::dbNet_create $block lane_crossing_net_$index]
  incr index
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $far_net
  if {$driver_north} {
    set moved $south
    lappend hop_nets $net
  } else {
    set moved $north
    lappend hop_nets $far_net
  }
  foreach pin $moved {
    set iterm [lindex $pin 0]
    $iterm disconnect
    $iterm connect $far_net
  }
  $buffer setLocation [expr {round($north_x)}] $foot_y
  $buffer setPlacementStatus PLACED
}
foreach net $hop_nets {
  $net setDoNotTouch 1
}
puts "[llength $crossings] nets cross the lanes between the north strip and the band"

# A hop runs some 230 um on M7 with no room for a repeater, so the wire's
# resistance sets the slew at its far end: 445 ps against 320 at the worst
# foot in sign-off, behind a BUFx12f. The rule asks for M7 wires of twice the
# width, at twice the spacing. The router does not draw that width: in the
# routed DEF of commit aef7887 every segment of the hops on M5 and M7 is
# marked TAPER, at the layer's own width, and sign-off's extraction reads
# their resistance so (201.9 um of M7 at 2,525 ohm on one hop). Whether the
# rule's spacing holds was not checked.
create_ndr -name lane_crossing_hop -width {M7 *2} -spacing {M7 *2}
foreach net $hop_nets {
  assign_ndr -ndr lane_crossing_hop -net [$net getName]
}

# electrical repair
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# timing repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# port buffers
# Timing repair may take an input port's buffer out and hang its logic on the
# port's own net (res_ready, in the layout of this flow's first run after the
# reset changes), while sign-off wants a buffer between every port and its
# logic.
buffer_bare_inputs
detailed_placement
optimize_mirroring
check_placement -verbose

foreach net $hop_nets {
  $net setDoNotTouch 0
}

estimate_parasitics -placement
report_stage 4_place
run_hook top_place
save_stage 4_place
write_verilog $build_dir/4_place.v
