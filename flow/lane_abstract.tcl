# Lane views for the top: abstract LEF and a Liberty model of the placed lane
source [file join [file dirname [info script]] common.tcl]

load_stage 4_place
estimate_parasitics -placement

# Every layer that the lane uses is closed over its whole outline, so the
# top crosses it only on M7 and above.
write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
write_timing_model -library_name ${design}_slow $build_dir/$design.lib
