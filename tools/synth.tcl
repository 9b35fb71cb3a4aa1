# Synthesis of one level at the slow corner: gatesyn tools/synth.tcl lane|top
set level [lindex $argv 0]
if {$level ni {lane top}} {
    error "usage: gatesyn tools/synth.tcl lane|top"
}
set top vdsp_$level
set out [expr {[info exists env(SYNTH_OUT)] ? $env(SYNTH_OUT) : "build/synth/$top"}]
set threads [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 4}]
set_thread_count $threads

# standard cells, SS, all three Vt; the first file sets ps and fF
set kit $env(FLOW_HOME)/platforms/asap7
set libraries {}
foreach vt {RVT LVT SLVT} {
    foreach family {INVBUF SIMPLE AO OA SEQ} {
        lappend libraries {*}[glob $kit/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
    }
}

# macros last
set macros [dict create lane {fakeregfile_64x64} top {fakeram7_64x256}]
foreach macro [dict get $macros $level] {
    lappend libraries $kit/lib/NLDM/$macro.lib
}

# The top reads the lane's own view once the layout has written one. Until then the
# lane is a black box with the ports of its RTL.
set lane_view ""
if {$level eq "top" && [info exists env(LANE_LIB)] && [file exists $env(LANE_LIB)]} {
    set lane_view $env(LANE_LIB)
    lappend libraries $lane_view
}
read_liberty {*}$libraries

# cell and macro outlines, for the wire estimate
set outlines [list $kit/lef/asap7_tech_1x_201209.lef]
foreach tag {R L SL} {
    lappend outlines $kit/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro [dict get $macros $level] {
    lappend outlines $kit/lef/$macro.lef
}
read_lef {*}$outlines

# cells barred by scripts/banned_cells.py
set barred [split [string trim [read [open $out/../dont_use.txt]]] "\n"]
set_dont_use $barred

# The clock gate wrapper instantiates this one itself, and synthesis infers no gates.
unset_dont_use ICGx1_ASAP7_75t_R

# registers as written
set resets [dict create lane {rst_n} top {rst_n ring_rst_n}]
set_reset_inputs [dict get $resets $level]
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# units stay visible as modules so that cells can be counted per unit
set_keep_hierarchy -all -across -min_size 100

# sources, in the order of the design file
set sources [split [string trim [read [open $out/files.txt]]] "\n"]
if {$level eq "top" && $lane_view eq ""} {
    read_rtl -top $top -blackbox vdsp_lane -ignore_assertions {*}$sources
} else {
    read_rtl -top $top -ignore_assertions {*}$sources
}

# The wrapper's clock gates stay as instantiated, also where an enable is constant.
link_design
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff flow/sdc/${top}_func.sdc

# Port budgets count from the registers' mean clock arrival, not from the clock port,
# so the clocks arrive at the registers with no latency here.
foreach clock [all_clocks] {
    set_clock_latency 0 $clock
}

# A late derate 5% above the layout's leaves room for what placement and wiring lose.
set_timing_derate -late 1.10 -cell_delay

synthesize -effort high -stages $out/stages

# results
write_netlist -flat -paths $out/$top.v
file copy -force flow/sdc/${top}_func.sdc $out/$top.sdc
report_results > $out/results.txt
report_cell_usage > $out/cells_by_module.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check > $out/self_check.txt
write_register_record $out/registers.tsv
