# Final reports and hand-off: extracted parasitics, netlist and timing
source [file join [file dirname [info script]] common.tcl]

load_stage 7_eco
set_routing_layers -signal $signal_layers -clock $clock_layers

# The database and the DEF are written before extraction.
save_stage 8_final
write_verilog $build_dir/8_final.v
write_verilog -include_pwr_gnd $build_dir/8_final_pg.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/8_final.spef
read_spef $build_dir/8_final.spef
report_stage 8_final
report_clock_tree_figures $report_dir/8_final_clock.rpt
run_hook ${level}_final
