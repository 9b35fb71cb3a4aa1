# Lane floorplan: outline, vector file macros, pins and taps
source [file join [file dirname [info script]] common.tcl]

read_views
read_verilog $netlist_file
link_design $design
read_sdc $sdc_file

# outline
set site [find_site $site_name]
set core_width [expr {$core_sites * [microns [$site getWidth]]}]
set core_height [expr {$core_rows * [microns [$site getHeight]]}]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_x1 + $core_margin}]
set die_height [expr {$core_y1 + $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "lane core %.3f x %.3f um, aspect 1:%.3f" $core_width $core_height \
        [expr {$core_height / $core_width}]]

# vector file macros
# Four columns of four fill the north edge. Columns 0 and 1 face each other
# across a channel, as do columns 2 and 3, and the crossbar takes the middle.
set regfile_master [[ord::get_db] findMaster $regfile_cell]
set macro_width [microns [$regfile_master getWidth]]
set macro_height [microns [$regfile_master getHeight]]
set column_x [list \
  $core_x0 \
  [expr {$core_x0 + $macro_width + $regfile_channel}] \
  [expr {$core_x1 - 2 * $macro_width - $regfile_channel}] \
  [expr {$core_x1 - $macro_width}]]
set column_facing {east west east west}

set regfiles [masters_insts $regfile_cell]
if {[llength $regfiles] != 16} {
  error "expected 16 $regfile_cell instances, found [llength $regfiles]"
}
foreach inst $regfiles {
  set indices [regexp -all -inline {\[(\d+)\\?\]} [$inst getName]]
  if {[llength $indices] < 4} {
    error "no bank and column index in [$inst getName]"
  }
  set index [dict create [lindex $regfile_index_order 0] [lindex $indices 1] \
                         [lindex $regfile_index_order 1] [lindex $indices 3]]
  set bank [dict get $index bank]
  set column [dict get $index column]
  set x [lindex $column_x $column]
  set y [expr {$core_y1 - ($bank + 1) * ($macro_height + $regfile_stack_gap)}]
  set orientation [orientation_facing $regfile_cell [lindex $column_facing $column]]
  place_fixed_macro $inst $x $y $orientation
}
set regfile_bottom $core_y1
foreach inst $regfiles {
  lassign [inst_box $inst] x0 y0 x1 y1
  set regfile_bottom [expr {min($regfile_bottom, $y0)}]
  puts [format "%-40s %-3s %8.3f %8.3f  pins %s" [$inst getName] [$inst getOrient] $x0 $y0 [pin_side $inst]]
}

# pins
place_pin_file $pin_file

# taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

run_hook lane_floorplan
save_stage 1_floorplan
