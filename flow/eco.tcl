# Timing ECO on the routed design: repair on extracted parasitics, then fill again
source [file join [file dirname [info script]] common.tcl]

load_stage 7_route
set_dont_use [read_dont_use]
set_routing_layers -signal $signal_layers -clock $clock_layers

# The repair moves and adds cells, so the fillers come out first and go back
# in once the routes are mended.
remove_fillers
run_hook ${level}_eco

# hold left by the routed repair
# The router's repair loop undoes a round whose hold repair costs more setup
# than it gains, and at the top it could leave hold missing at FF on the
# host port paths. A hold miss fails at any clock, so where this level asks
# for it, hold is mended here at setup's cost and the nets that this touches
# are routed again.
if {[info exists eco_hold_at_any_cost] && $eco_hold_at_any_cost} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set hold_slack [worst_slack -min]
  puts "routed hold: [format %.2f $hold_slack]"
  if {$hold_slack < 0} {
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
    repair_timing -hold -hold_margin $eco_hold_margin -allow_setup_violations
    detailed_placement

    # Nets whose pins changed or moved lose their wires and are routed anew.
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
    puts "hold repair: $rerouted routed nets touched"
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
      error "hold repair: $unrouted nets left without wires"
    }
  }
}

filler_placement $filler_cells
check_placement -verbose
global_connect

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_eco.spef
read_spef $build_dir/7_eco.spef
report_stage 7_eco
save_stage 7_eco
