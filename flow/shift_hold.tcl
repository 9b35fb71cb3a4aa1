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

estimate_parasitics -placement
report_stage 5_shift
save_stage 5_shift
