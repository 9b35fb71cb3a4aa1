# Set-up shared by the layout stages of both levels

# paths and design
set flow_dir [file normalize [file dirname [info script]]]
set repo_dir [file dirname $flow_dir]
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set design $::env(DESIGN)
set level [string map {vdsp_ ""} $design]
set build_dir [file normalize $::env(BUILD_DIR)]
set report_dir $build_dir/reports
file mkdir $build_dir $report_dir

if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

set netlist_file $::env(NETLIST)
set sdc_file $::env(SDC_FILE)

# kit views
# Placement is timed at the slow corner. From the clock tree on, the stages
# time and repair the slow and the fast corner together, so that hold is
# mended where it is tightest. A session with CORNER set loads that corner
# alone, to write a level's view there.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corner_codes [dict create slow SS typical TT fast FF]
if {![dict exists $corner_codes $corner]} {
  error "unknown corner $corner"
}
set lib_dir $platform_dir/lib/NLDM
set site_name asap7sc7p5t
set vt_tags {R L SL}

proc corner_libs {corner} {
  global lib_dir corner_codes
  set code [dict get $corner_codes $corner]
  set libs {}
  foreach vt {RVT LVT SLVT} {
    lappend libs \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
  return $libs
}

# level settings
source $flow_dir/[string map {vdsp_ ""} $design]_settings.tcl

proc read_views {{corners {}}} {
  global platform_dir lib_dir vt_tags macro_cells block_views corner
  if {[llength $corners] == 0} {
    set corners [list $corner]
  }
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

  # The macros have one view, which serves every corner.
  set corner_option {}
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach view_corner $corners {
    if {[llength $corners] > 1} {
      set corner_option [list -corner $view_corner]
    }
    foreach lib [corner_libs $view_corner] {
      read_liberty {*}$corner_option $lib
    }
    foreach cell $macro_cells {
      read_liberty {*}$corner_option $lib_dir/$cell.lib
    }
    foreach {lef lib} $block_views {
      read_liberty {*}$corner_option [format $lib $view_corner]
    }
  }
}

# wire parasitics
# Clock nets are estimated on M5 rather than with the platform's average,
# which is nearly three times M5's resistance. A level whose settings name
# signal_wire_layers has its signal wires estimated on those layers too.
proc set_wire_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  if {[info exists ::signal_wire_layers]} {
    set_wire_rc -signal -layers $::signal_wire_layers
  }
}

# stage database
# Stages from the clock tree on read the constraints with the tree built, so
# that the port budgets count from the registers' mean clock arrival.
proc load_stage {stage} {
  global build_dir
  if {[info exists ::env(CORNER)] || [scan $stage %d] < 4} {
    read_views
  } else {
    read_views {slow fast}
  }
  read_db $build_dir/$stage.odb
  set ::clock_tree_built [expr {[scan $stage %d] >= 5}]
  read_constraints
  set_wire_parasitics
}

proc read_constraints {} {
  global sdc_file
  read_sdc $sdc_file
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }

  # The flow leaves the scan enable free, so that the shift paths from each
  # flip-flop to the next one's scan input get hold repair. The sign-off modes
  # hold the enable by case analysis. Its own late paths into the scan
  # flip-flops are the shift mode's, at a tenth of the clock.
  set enable [get_ports -quiet $::scan_enable_port]
  if {[llength $enable] > 0} {
    unset_case_analysis $enable
    set_false_path -setup -from $enable
  }
  run_hook constraints
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
}

# Hooks hold the router's own commands, so that the stages stay within
# OpenROAD's. A hook that is not there is skipped.
proc run_hook {name} {
  global repo_dir
  if {[info exists ::env(LAYOUT_HOOKS)]} {
    set hook_dir $::env(LAYOUT_HOOKS)
  } else {
    set hook_dir $repo_dir/tools/hooks
  }
  set hook $hook_dir/$name.tcl
  if {[file exists $hook]} {
    puts "hook $name"
    uplevel #0 [list source $hook]
  }
}

# Input ports whose net reaches a cell other than a buffer get a buffer of
# their own before those loads. Clocks and the inputs that the functional mode
# holds by case analysis are left as they are.
proc buffer_bare_inputs {} {
  set count 0
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] in $::constant_inputs} {
      continue
    }
    set net [get_nets -quiet -of_objects $port]
    if {[llength $net] == 0} {
      continue
    }
    set bare {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {![string match BUF* $master] && ![string match HB* $master]} {
        lappend bare $pin
      }
    }
    if {[llength $bare] > 0} {
      insert_buffer -buffer_cell $::port_buffer_cell -load_pins $bare -buffer_name port_buffer \
        -net_name port_buffer_net
      puts "port buffer: [get_full_name $port] reached [llength $bare] cells directly"
      incr count
    }
  }
  puts "port buffers: $count inputs buffered again"
}

# Hold buffers on the window paths
# Where a port path must meet setup at SS and hold at FF, a hold buffer gives
# hold at FF and costs setup at SS, the more the slower its threshold voltage
# grows from FF to SS. Between the calls of these two procedures, every buffer
# that the level's setting hold_buffer_pattern does not match is barred from
# the repairs, and only those buffers that were free before are freed again.
proc restrict_hold_buffers {} {
  global hold_buffer_pattern restricted_buffers
  set restricted_buffers {}
  if {![info exists hold_buffer_pattern]} {
    return
  }
  set barred [dict create]
  foreach name [read_dont_use] {
    dict set barred $name 1
  }
  foreach cell [get_lib_cells -quiet {*/BUF* */HB*}] {
    set name [get_name $cell]
    if {![string match $hold_buffer_pattern $name] && ![dict exists $barred $name]} {
      dict set barred $name 1
      lappend restricted_buffers $name
    }
  }
  if {[llength $restricted_buffers] == 0} {
    error "hold buffers: no buffer outside $hold_buffer_pattern to bar"
  }
  set_dont_use $restricted_buffers
  puts "hold buffers: [llength $restricted_buffers] buffers barred, $hold_buffer_pattern left"
}

proc release_hold_buffers {} {
  global restricted_buffers
  if {[info exists restricted_buffers] && [llength $restricted_buffers] > 0} {
    unset_dont_use $restricted_buffers
    puts "hold buffers: [llength $restricted_buffers] buffers free again"
  }
  set restricted_buffers {}
}

# do-not-use cells
# The list is that of every cell that no netlist of ours may hold.
proc read_dont_use {} {
  global build_dir
  set names {}
  set listing $build_dir/dont_use.txt
  if {![file exists $listing]} {
    error "missing $listing, the do-not-use list of the cell ban"
  }
  set stream [open $listing]
  foreach name [split [read $stream] "\n"] {
    if {[string trim $name] ne ""} {
      lappend names [string trim $name]
    }
  }
  close $stream
  return $names
}

# geometry helpers
proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "no site $name"
}

proc masters_insts {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Returns west or east: the side of a master's outline nearest to the
# centre of its signal pins, as drawn in R0.
proc signal_pin_side {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "$master_name has no signal pins"
  }
  if {$sum / $count < [$master getWidth] / 2.0} {
    return west
  }
  return east
}

# The orientation that turns a master's pin side to face the given side.
proc orientation_facing {master_name side} {
  if {[signal_pin_side $master_name] eq $side} {
    return R0
  }
  return MY
}

proc place_fixed_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

proc inst_box {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# The side of a placed macro that carries its signal pins.
proc pin_side {inst} {
  set master_side [signal_pin_side [[$inst getMaster] getName]]
  if {[$inst getOrient] in {R0 MX}} {
    return $master_side
  }
  return [expr {$master_side eq "west" ? "east" : "west"}]
}

# pin orders
# A pin file holds sections. A line "edge SIDE LAYERS FROM TO" opens one, and
# the ports that follow, in order, are spread evenly from FROM to TO microns
# along that die edge (west to east, or south to north), taking the layers in
# turn. FROM and TO are Tcl expressions over the floorplan's variables. A bus
# is written NAME[FIRST:LAST] and expands in the order written.
proc read_pin_file {path} {
  set sections {}
  set stream [open $path]
  set current {}
  foreach line [split [read $stream] "\n"] {
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line eq ""} {
      continue
    }
    if {[lindex $line 0] eq "edge"} {
      if {$current ne ""} {
        lappend sections $current
      }
      lassign $line keyword side layers from to
      set from [uplevel #0 [list expr $from]]
      set to [uplevel #0 [list expr $to]]
      set current [list $side [split $layers ","] $from $to {}]
      continue
    }
    if {$current eq ""} {
      error "$path: ports before the first edge line"
    }
    set ports [lindex $current 4]
    foreach word $line {
      if {[regexp {^(.+)\[(\d+):(\d+)\]$} $word -> name first last]} {
        set step [expr {$first >= $last ? -1 : 1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
          lappend ports "$name\[$bit\]"
        }
      } else {
        lappend ports $word
      }
    }
    lset current 4 $ports
  }
  if {$current ne ""} {
    lappend sections $current
  }
  close $stream
  return $sections
}

proc place_pin_file {path} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set placed 0
  foreach section [read_pin_file $path] {
    lassign $section side layers from to ports
    set count [llength $ports]
    set layer_count [llength $layers]
    set pitch [expr {($to - $from) / double(max($count - 1, 1))}]
    for {set index 0} {$index < $count} {incr index} {
      set port [lindex $ports $index]
      if {[$block findBTerm $port] eq "NULL"} {
        error "$path: no port $port"
      }
      set layer [lindex $layers [expr {$index % $layer_count}]]
      set along [expr {$from + $index * $pitch}]
      switch $side {
        south {set location [list $along [microns [$die yMin]]]}
        north {set location [list $along [microns [$die yMax]]]}
        west {set location [list [microns [$die xMin]] $along]}
        east {set location [list [microns [$die xMax]] $along]}
      }
      place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
      incr placed
    }
  }
  set missing {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    error "$path places no pin for [llength $missing] ports: [lrange $missing 0 9]"
  }
  puts "placed $placed pins from [file tail $path]"
}

# reports
proc report_stage {stage} {
  global report_dir
  set path $report_dir/$stage.rpt
  close [open $path w]
  foreach command {
    {report_design_area}
    {report_worst_slack -max}
    {report_worst_slack -min}
    {report_tns}
    {report_wns}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}}
    {report_vt_share}
  } {
    tee -file $path -append $command
  }
}

proc report_vt_share {} {
  set counts [dict create R 0 L 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> tag]} {
      dict incr counts $tag
      incr total
    }
  }
  foreach tag {L R SL} {
    sta::report_line [format "cells %-2s %7d  %5.1f%%" $tag [dict get $counts $tag] \
                      [expr {100.0 * [dict get $counts $tag] / max($total, 1)}]]
  }
}

# insertion delay and skew of each clock
proc report_clock_tree_figures {path} {
  close [open $path w]
  tee -file $path -append {report_clock_latency -include_internal_latency -digits 1}
  tee -file $path -append {report_clock_skew -setup -digits 1}
  tee -file $path -append {report_clock_skew -hold -digits 1}
}
