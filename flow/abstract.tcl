# Hand-off views of a level: abstract LEF and a Liberty model at one corner
source [file join [file dirname [info script]] common.tcl]

# The functional constraints leave the clock port undriven in this session, and
# only this session's corner is loaded. With several corners loaded, every view
# would take the slow corner's clock-to-output, which hides hold misses at the top.
set timing_views 1
set view_stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "8_final"}]
load_stage $view_stage
if {[file exists $build_dir/$view_stage.spef]} {
  read_spef $build_dir/$view_stage.spef
} elseif {[scan $view_stage %d] >= 6} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Every layer that the level uses is closed over its whole outline, so the
# lane's user, the top, crosses it only on M7 and above.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
write_timing_model -library_name ${design}_$corner $build_dir/${design}_$corner.lib
