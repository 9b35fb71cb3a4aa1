# Clock tree: build, then repair setup and hold on the propagated clocks
source [file join [file dirname [info script]] common.tcl]

load_stage 4_place
set_dont_use [read_dont_use]
set_routing_layers -signal $signal_layers -clock $clock_layers

# clock tree
run_hook ${level}_before_cts
set cts_options [list -root_buf $cts_root_buffer -buf_list $cts_buffers]
if {[info exists cts_max_skew]} {
  lappend cts_options -max_skew $cts_max_skew
}
clock_tree_synthesis {*}$cts_options
run_hook ${level}_after_cts

# The port budgets count from the mean clock arrival, which the tree has just
# set, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_wire_parasitics
estimate_parasitics -placement
report_clock_tree_figures $report_dir/5_cts_clock.rpt

# repair
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin

# Input ports with a tight budget have their hold mended again with SLVT
# buffers, whose delay at SS is some 2.1 times that at FF against 2.5 for
# the LVT and RVT ones, so the same hold costs these paths less setup. Only
# ports whose buffers lead straight to flip-flops are taken, and every other
# end is set aside while the repair runs.
if {[info exists port_hold_inputs]} {
  set hold_buffers {}
  set port_ends {}
  foreach port [get_ports $port_hold_inputs -filter "direction == input"] {
    set buffers {}
    set ends {}
    set straight 1
    set nets [list [get_nets -of_objects $port]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set inst [get_cells -of_objects $load]
        set master [get_property [get_property $inst liberty_cell] name]
        if {[string match BUF* $master]} {
          if {[string match hold* [get_full_name $inst]]} {
            lappend buffers [get_full_name $inst]
          }
          lappend nets [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
        } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
          lappend ends [get_full_name $load]
        } else {
          set straight 0
        }
      }
    }
    if {$straight} {
      lappend hold_buffers {*}$buffers
      lappend port_ends {*}$ends
    }
  }
  puts "port hold: [llength $hold_buffers] hold buffers before [llength $port_ends] flip-flops"
  if {[llength $hold_buffers] > 0} {
    remove_buffers {*}$hold_buffers
    set kept [dict create]
    foreach name $port_ends {
      dict set kept $name 1
    }
    set aside {}
    foreach pin [concat [all_registers -data_pins] \
                   [get_pins -of_objects [get_cells -filter "is_macro"] -filter "direction == input"]] {
      if {![dict exists $kept [get_full_name $pin]]} {
        lappend aside $pin
      }
    }
    lappend aside {*}[all_outputs]
    set_false_path -hold -to $aside
    set slower [get_lib_cells {*_ASAP7_75t_R *_ASAP7_75t_L}]
    set_dont_use $slower
    repair_timing -hold -hold_margin $hold_margin
    unset_dont_use $slower
    set_dont_use [read_dont_use]
    unset_path_exceptions -hold -to $aside
  }
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 5_cts
save_stage 5_cts
