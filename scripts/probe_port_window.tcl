# Probe of the window between setup at SS and hold at FF on port paths, in
# the router's timer at one corner (CORNER), on a routed level with the
# parasitics of scripts/probe_extract.tcl (SPEF). With SWAP_HOLD_VT set, the
# hold buffers in the buffer trees of the PORTS inputs take that threshold
# voltage; with SWAP_CLOCK_VT, so do the leaf clock buffers of which
# CLOCK_SHARE or more of the sinks are registers that those inputs reach.
# Nothing is saved. Environment as for the layout stages, and STAGE.
source [file join [file dirname [info script]] .. flow common.tcl]
read_views
read_db $build_dir/$::env(STAGE).odb
set ::clock_tree_built 1
read_constraints
set_wire_parasitics
read_spef $::env(SPEF)

set side [expr {$corner eq "slow" ? "max" : "min"}]
set inputs [get_ports $::env(PORTS) -filter "direction == input"]
if {[llength $inputs] == 0} {
  error "port window: no input port matches $::env(PORTS)"
}

proc report_window {label} {
  global side
  puts "port window $label: worst $side slack [format %.1f [expr {[sta::worst_slack_cmd $side] * 1e12}]] ps"
  report_checks -path_delay $side -group_path_count 6 -format end
}
report_window before

proc swap_vt {inst vt} {
  set master [get_property [get_property $inst liberty_cell] name]
  if {![regsub {_(R|L|SL)$} $master _$vt twin]} {
    error "port window: $master has no threshold voltage suffix"
  }
  if {$twin ne $master} {
    replace_cell $inst $twin
    return 1
  }
  return 0
}

set swapped 0
if {[info exists ::env(SWAP_HOLD_VT)]} {
  set nets [get_nets -of_objects $inputs]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set inst [get_cells -of_objects $load]
      set master [get_property [get_property $inst liberty_cell] name]
      if {[string match BUF* $master]} {
        if {[string match hold* [get_full_name $inst]]} {
          incr swapped [swap_vt $inst $::env(SWAP_HOLD_VT)]
        }
        lappend nets [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
      }
    }
  }
  puts "port window: $swapped hold buffers now $::env(SWAP_HOLD_VT)"
}

if {[info exists ::env(SWAP_CLOCK_VT)]} {
  set reached {}
  foreach cell [get_fanout -from $inputs -endpoints_only -only_cells] {
    dict set reached [get_full_name $cell] 1
  }
  set leaves 0
  foreach inst [get_cells clkbuf_*] {
    set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]] -filter "direction == input"]
    set sinks 0
    set ours 0
    set leaf 1
    foreach load $loads {
      set cell [get_cells -of_objects $load]
      set master [get_property [get_property $cell liberty_cell] name]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        set leaf 0
        break
      }
      incr sinks
      if {[dict exists $reached [get_full_name $cell]]} {
        incr ours
      }
    }
    if {$leaf && $sinks > 0 && $ours >= $::env(CLOCK_SHARE) * $sinks} {
      incr leaves [swap_vt $inst $::env(SWAP_CLOCK_VT)]
    }
  }
  puts "port window: $leaves leaf clock buffers now $::env(SWAP_CLOCK_VT)"
}
report_window after
puts "port window $corner: done"
