# Top floorplan: outline, lanes, window macros, pins and taps
source [file join [file dirname [info script]] common.tcl]

read_views
read_verilog $netlist_file
link_design $design
read_sdc $sdc_file

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# outline
set lane_master [[ord::get_db] findMaster $lane_cell]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set lane_step [expr {floor(($lane_width + $lane_channel) / $lane_grid_x) * $lane_grid_x}]
set lane_x0 [snap_up [expr {$core_margin + $west_column}] $lane_grid_x]
set lane_y0 [snap_up [expr {$core_margin + $south_band}] $lane_grid_y]

set site [find_site $site_name]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core_x1 [expr {$lane_x0 + 3 * $lane_step + $lane_width + $east_column}]
set core_y1 [expr {$lane_y0 + $lane_height + $north_strip}]
set core_sites [expr {int(ceil(($core_x1 - $core_margin) / $site_width - 1e-9))}]
set core_rows [expr {int(ceil(($core_y1 - $core_margin) / $row_height - 1e-9))}]
set core_x1 [expr {$core_margin + $core_sites * $site_width}]
set core_y1 [expr {$core_margin + $core_rows * $row_height}]
set die_width [expr {$core_x1 + $core_margin}]
set die_height [expr {$core_y1 + $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "top core %.3f x %.3f um, %.2f times as wide as tall, lane channel %.3f um" \
        [expr {$core_x1 - $core_margin}] [expr {$core_y1 - $core_margin}] \
        [expr {($core_x1 - $core_margin) / ($core_y1 - $core_margin)}] [expr {$lane_step - $lane_width}]]

# lanes
# u_lane0 to u_lane3 stand west to east, in the order of the number that
# ends their names.
set lanes {}
foreach inst [masters_insts $lane_cell] {
  if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
    error "no lane index in [$inst getName]"
  }
  lappend lanes [list $index $inst]
}
set lanes [lsort -integer -index 0 $lanes]
if {[llength $lanes] != 4} {
  error "expected 4 $lane_cell instances, found [llength $lanes]"
}
set lane_x {}
foreach entry $lanes {
  lassign $entry index inst
  set x [expr {$lane_x0 + $index * $lane_step}]
  lappend lane_x $x
  place_fixed_macro $inst $x $lane_y0 R0
}

# window macros
# The two macros of pair k stand under lane k, flush with its sides and the
# core's south edge, with their pins facing the channel between them.
set window_master [[ord::get_db] findMaster $window_cell]
set window_width [microns [$window_master getWidth]]
set windows [masters_insts $window_cell]
if {[llength $windows] != 8} {
  error "expected 8 $window_cell instances, found [llength $windows]"
}
foreach inst $windows {
  set indices [regexp -all -inline {\[(\d+)\\?\]} [$inst getName]]
  if {[llength $indices] < 4} {
    error "no pair and half index in [$inst getName]"
  }
  set pair [lindex $indices 1]
  set half [lindex $indices 3]
  if {$half == 0} {
    set x [lindex $lane_x $pair]
    set facing east
  } else {
    set x [expr {[lindex $lane_x $pair] + $lane_width - $window_width}]
    set facing west
  }
  place_fixed_macro $inst $x $core_margin [orientation_facing $window_cell $facing]
}
# Each macro's pin side gets a strip that global placement leaves empty,
# wider than the rows' cut, since the pins' wires leave on M4 and met
# overflow there. The blockage is soft, because the row ends' tap cells
# stand in it.
set block [ord::get_db_block]
foreach inst $windows {
  lassign [inst_box $inst] x0 y0 x1 y1
  if {[pin_side $inst] eq "west"} {
    set keepout [list [expr {$x0 - $window_pin_keepout}] $y0 $x0 [expr {$y1 + $macro_halo_y}]]
  } else {
    set keepout [list $x1 $y0 [expr {$x1 + $window_pin_keepout}] [expr {$y1 + $macro_halo_y}]]
  }
  set blockage [odb::dbBlockage_create $block {*}[lmap value $keepout {dbu $value}]]
  $blockage setSoft
}

foreach inst [concat [masters_insts $lane_cell] $windows] {
  lassign [inst_box $inst] x0 y0 x1 y1
  puts [format "%-40s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] $x0 $y0 $x1 $y1]
}

# placement regions
set lane_x1 [expr {[lindex $lane_x 3] + $lane_width}]
set lane_y1 [expr {$lane_y0 + $lane_height}]
set block [ord::get_db_block]
foreach {name corners patterns} $placement_regions {
  lassign [lmap corner $corners {expr $corner}] x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts [format "region %-14s %8.3f %8.3f %8.3f %8.3f %6d cells" $name $x0 $y0 $x1 $y1 $members]
}

# pins
place_pin_file $pin_file

# taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $tap_row_min_width

run_hook top_floorplan
save_stage 1_floorplan
