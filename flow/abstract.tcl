# Lane views for the top: abstract LEF and a Liberty model of the placed lane at one corner
source [file join [file dirname [info script]] common.tcl]

# The functional constraints leave the clock port undriven in this session, and
# only this session's corner is loaded. With several corners loaded, every view
# would take the slow corner's clock-to-output, which hides hold misses at the top.
set timing_views 1
load_stage 4_place
estimate_parasitics -placement

# Every layer that the lane uses is closed over its whole outline, so the
# top crosses it only on M7 and above.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
write_timing_model -library_name ${design}_$corner $build_dir/${design}_$corner.lib
