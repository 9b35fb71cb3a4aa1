# Hold repair in the shift mode
source [file join [file dirname [info script]] common.tcl]

# The shift mode times hold from each reset into its synchronizer's first
# stage, because test_mode lets the tester drive the reset as data. The
# functional constraints drop that hold, so we mend it here with the shift
# constraints loaded. Every other hold check is the same in both modes.
set sdc_file $::env(SHIFT_SDC_FILE)
load_stage 5_cts
set_dont_use [read_dont_use]
estimate_parasitics -placement
report_stage 5_shift_before_repair

repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Only this mode times hold into the synchronizers' first stages, so the
# functional repairs of later stages would rebuffer these nets and take the
# delay back out. The nets and buffers from each reset port up to the first
# cell that is not a buffer are kept as they are from here on.
foreach port {rst_n ring_rst_n} {
  set nets [list [get_nets -of_objects [get_ports $port]]]
  set kept_nets 0
  set kept_buffers 0
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set_dont_touch $net
    incr kept_nets
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set inst [get_cells -of_objects $load]
      set master [get_property [get_property $inst liberty_cell] name]
      if {[string match BUF* $master] || [string match HB* $master]} {
        set_dont_touch $inst
        incr kept_buffers
        lappend nets [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
      }
    }
  }
  puts "shift hold: $port kept with $kept_nets nets and $kept_buffers buffers"
}

estimate_parasitics -placement
report_stage 5_shift
save_stage 5_shift
