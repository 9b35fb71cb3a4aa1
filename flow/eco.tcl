# Timing ECO on the routed design: repair on extracted parasitics, then fill again
source [file join [file dirname [info script]] common.tcl]

load_stage 7_route
set_dont_use [read_dont_use]
set_routing_layers -signal $signal_layers -clock $clock_layers

# The repair moves and adds cells, so the fillers come out first and go back
# in once the routes are mended.
remove_fillers

# Where the level names its hold buffers (hold_buffer_pattern), the routed
# repairs use those alone, so that hold mended on a port path costs as little
# setup as it can.
restrict_hold_buffers
run_hook ${level}_eco

# Edits after the router's loop: each net whose pins change or move loses its
# wires, and those nets are routed again in detail.
proc begin_edits {} {
  global pins_before places_before
  set block [ord::get_db_block]
  set pins_before [dict create]
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
  set places_before [dict create]
  foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [$inst getLocation]
  }
  global_route -start_incremental
}

proc route_edits {} {
  global pins_before places_before report_dir
  set block [ord::get_db_block]
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name] ||
      [dict get $pins_before $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]}]
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      if {![dict exists $places_before $inst_name] ||
          [dict get $places_before $inst_name] ne [[$iterm getInst] getLocation]} {
        set changed 1
      }
    }
    if {$changed} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "routed edits: $rerouted routed nets touched"
  global_route -end_incremental
  detailed_route -output_drc $report_dir/7_eco_drc.rpt -verbose 1

  # every net of two pins or more must have its wires again
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [$net getBTermCount] >= 2 && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  if {$unrouted > 0} {
    error "routed edits: $unrouted nets left without wires"
  }
}

# The pin of a cell that a timing path enters, or "" where it passes no input of it
proc path_input_of {path_end cell} {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_full_name [get_cells -of_objects $pin]] eq [get_full_name $cell] &&
        [get_property $pin direction] eq "input"} {
      return $pin
    }
  }
  return ""
}

proc path_slack {args} {
  set path_end [find_timing_paths {*}$args]
  if {[llength $path_end] == 0} {
    return 1e9
  }
  return [get_property $path_end slack]
}

# Hold buffers in front of a port path's register
# Hold repair puts its buffer between a register's data pin and the gate that
# drives it. Where the earliest path enters that gate by one input and the
# latest by another, as at a multiplexer whose select and inverted select come
# by branches of unlike delay, the buffer costs the late path setup that only
# the early input needs. Such a buffer moves to that input, where the other
# inputs' early paths leave hold at the margin or more without it and the
# register's setup slack gains.
proc move_window_hold_buffers {ports margin} {
  set moves {}
  foreach cell [get_fanout -from $ports -only_cells] {
    set name [get_full_name $cell]
    if {$name eq "" || ![string match hold* $name]} {
      continue
    }
    set master [get_property $cell ref_name]
    if {![string match BUF* $master]} {
      continue
    }
    set buffer_in [get_pins -of_objects $cell -filter "direction == input"]
    set buffer_out [get_pins -of_objects $cell -filter "direction == output"]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $buffer_out] -filter "direction == input"]
    if {[llength $loads] != 1 || [lindex [split [get_full_name $loads] /] end] ne "D"} {
      continue
    }
    set data_pin $loads
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $buffer_in] -filter "direction == output"]
    if {[llength $drivers] != 1} {
      continue
    }
    set gate [get_cells -of_objects $drivers]
    set gate_master [get_property $gate ref_name]
    if {[string match BUF* $gate_master] || [string match INV* $gate_master] ||
        [llength [get_pins -of_objects $gate -filter "direction == input"]] < 2} {
      continue
    }
    set late [find_timing_paths -to $data_pin -path_delay max]
    set early [find_timing_paths -to $data_pin -path_delay min]
    if {[llength $late] == 0 || [llength $early] == 0} {
      continue
    }
    set setup_before [get_property $late slack]
    if {$setup_before >= 0} {
      continue
    }
    set early_input [path_input_of $early $gate]
    set late_input [path_input_of $late $gate]
    if {$early_input eq "" || $late_input eq "" ||
        [get_full_name $early_input] eq [get_full_name $late_input]} {
      continue
    }
    # the buffer's delay at the slow and at the fast corner
    set delay_late [expr {[get_property $buffer_out arrival_max_rise] - [get_property $buffer_in arrival_max_rise]}]
    set delay_early [expr {[get_property $buffer_out arrival_min_rise] - [get_property $buffer_in arrival_min_rise]}]
    set hold_others 1e9
    set setup_others 1e9
    foreach input [get_pins -of_objects $gate -filter "direction == input"] {
      if {[get_full_name $input] eq [get_full_name $early_input]} {
        continue
      }
      set hold_others [expr {min($hold_others, [path_slack -through $input -to $data_pin -path_delay min])}]
      set setup_others [expr {min($setup_others, [path_slack -through $input -to $data_pin -path_delay max])}]
    }
    set setup_early_input [path_slack -through $early_input -to $data_pin -path_delay max]
    set setup_after [expr {min($setup_early_input, $setup_others + $delay_late)}]
    set hold_after [expr {$hold_others - $delay_early}]
    if {$hold_after >= $margin && $setup_after > $setup_before + 2.0} {
      lappend moves [list $name $master [get_full_name $early_input] [get_full_name $data_pin] \
        $setup_before $setup_after $hold_after]
    }
  }
  foreach move $moves {
    lassign $move name master input data_pin setup_before setup_after hold_after
    remove_buffers $name
    insert_buffer -buffer_cell $master -load_pins [get_pins $input] -buffer_name window_hold \
      -net_name window_hold_net
    puts [format "window hold: %s (%s) moved from %s to %s, setup %.1f to %.1f ps, other inputs' hold %.1f ps" \
      $name $master $data_pin $input $setup_before $setup_after $hold_after]
  }
  puts "window hold: [llength $moves] hold buffers moved"
  return [llength $moves]
}

set hold_at_any_cost [expr {[info exists eco_hold_at_any_cost] && $eco_hold_at_any_cost}]
set edited 0
if {$hold_at_any_cost || [info exists port_hold_inputs]} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  begin_edits

  # hold left by the routed repair
  # The router's repair loop undoes a round whose hold repair costs more setup
  # than it gains, and at the top it could leave hold missing at FF on the
  # host port paths. A hold miss fails at any clock, so where this level asks
  # for it, hold is mended here at setup's cost.
  if {$hold_at_any_cost} {
    set hold_slack [worst_slack -min]
    puts "routed hold: [format %.2f $hold_slack]"
    if {$hold_slack < 0} {
      repair_timing -hold -hold_margin $eco_hold_margin -allow_setup_violations
      detailed_placement
      set edited 1
    }
  }

  if {[info exists port_hold_inputs]} {
    set ports [get_ports $port_hold_inputs -filter "direction == input"]
    if {[move_window_hold_buffers $ports $eco_hold_margin] > 0} {
      detailed_placement
      set edited 1
    }
  }

  if {$edited} {
    route_edits
  } else {
    global_route -end_incremental
  }
}

release_hold_buffers

filler_placement $filler_cells
check_placement -verbose
global_connect

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_eco.spef
read_spef $build_dir/7_eco.spef
report_stage 7_eco
save_stage 7_eco
