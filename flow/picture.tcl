# Picture of a saved stage, drawn from its DEF
source [file join [file dirname [info script]] common.tcl]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach cell $macro_cells {
  read_lef $platform_dir/lef/$cell.lef
}
foreach {lef lib} $block_views {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Wires, pins and names would hide the cells.
set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock {Shape Types/Pins} Misc/Instances/Names
                 Misc/Instances/Pins Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6
                 Layers/V0 Layers/V1 Layers/V2 Layers/V3 Layers/V4 Layers/V5} {
  lappend options -display_option [list $control false]
}

# congestion markers
# The boxes of the router's congestion report, where a gcell edge needs
# more tracks than it has, are drawn as M9 obstructions over the placement,
# grown by 3 um so that they show at the picture's scale. A report without
# boxes draws none.
if {[info exists ::env(CONGESTION_FILE)]} {
  set block [ord::get_db_block]
  set marker_layer [[ord::get_db_tech] findLayer M9]
  set stream [open $::env(CONGESTION_FILE)]
  set markers 0
  while {[gets $stream line] >= 0} {
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
      odb::dbObstruction_create $block $marker_layer [dbu [expr {$x0 - 3}]] [dbu [expr {$y0 - 3}]] \
        [dbu [expr {$x1 + 3}]] [dbu [expr {$y1 + 3}]]
      incr markers
    }
  }
  close $stream
  puts "congestion markers: $markers"
  foreach control {Layers/M5 Layers/M6 Layers/M7 Layers/M8 Nets/Signal Nets/Clock} {
    lappend options -display_option [list $control false]
  }
}

save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_FILE)
