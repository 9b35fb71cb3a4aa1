# Flat timing of the top with each lane copy's netlist and parasitics, one corner a session

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat timing: $name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file exists $path]} {
    error "flat timing: missing $path"
  }
  return $path
}

set corner [setting CORNER]
set top_netlist [need_file [setting TOP_NETLIST]]
set lane_netlist [need_file [setting LANE_NETLIST]]
set top_spef [need_file [setting TOP_SPEF]]
set lane_spef [need_file [setting LANE_SPEF]]
set sdc_file [need_file [setting SDC_FILE]]
set report_dir [setting REPORT_DIR]
file mkdir $report_dir
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
if {[info exists ::env(THREADS)] && [info commands set_thread_count] ne ""} {
  set_thread_count $::env(THREADS)
}
set path_count 5

# kit views of the corner
set corner_codes [dict create slow SS typical TT fast FF]
if {![dict exists $corner_codes $corner]} {
  error "flat timing: unknown corner $corner"
}
set code [dict get $corner_codes $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach lib [list \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib] {
    read_liberty [need_file $lib]
  }
}

# The macros have a typical view only, which serves every corner.
foreach macro {fakeram7_64x256 fakeregfile_64x64} {
  read_liberty [need_file $lib_dir/$macro.lib]
}

# design
read_verilog $lane_netlist
read_verilog $top_netlist
link_design vdsp_top

# Cells without pins, such as taps, have no timing view and are left out.
# Any other instance without one stops the run.
set unlinked {}
set leaf_count 0
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} {
    continue
  }
  incr leaf_count
  if {[get_property $inst liberty_cell] ni {"" NULL}} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $inst]] == 0} {
    continue
  }
  lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])"
}
puts "flat timing: $leaf_count leaf instances, [llength $unlinked] without a timing view"
if {[llength $unlinked] > 0} {
  error "flat timing: [llength $unlinked] instances have no timing view, such as [lindex $unlinked 0]"
}
foreach lane $lanes {
  if {[get_cells -quiet $lane] eq ""} {
    error "flat timing: no lane instance $lane"
  }
}

# parasitics
read_spef $top_spef
foreach lane $lanes {
  read_spef -path $lane $lane_spef
}
# The layout has its clock trees, so the port budgets count from the
# registers' mean clock arrival, which here takes the lanes' registers too.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The lane's window into its register file has a typical view only, as at
# the lane, so it takes the same 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Every driver with a load must have parasitics. A driver without one, such
# as a buffer that repair left behind, needs none and is only counted.
set annotation $report_dir/annotation_$corner.rpt
report_parasitic_annotation -report_unannotated > $annotation
set stream [open $annotation]
set lines [split [read $stream] "\n"]
close $stream
set section ""
set counts [dict create]
set missing {}
set partial {}
set unloaded 0
foreach line $lines {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
    dict set counts $section $count
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $section eq ""} {
    continue
  }
  if {$section eq "partially unannotated"} {
    lappend partial $name
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "flat timing: cannot find the driver $name of $annotation"
  }
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
  if {[llength $loads] == 0} {
    incr unloaded
  } else {
    lappend missing $name
  }
}
if {[dict size $counts] != 2} {
  error "flat timing: cannot read the counts of unannotated drivers in $annotation"
}
puts "flat timing: [llength $missing] unannotated drivers with loads, [llength $partial] partially annotated, $unloaded without a load"
if {[llength $missing] + [llength $partial] > 0} {
  error "flat timing: [expr {[llength $missing] + [llength $partial]}] drivers lack parasitics, such as\
    [lindex [concat $missing $partial] 0], listed in $annotation"
}

# figures
# Setup and hold are both judged at each corner, and the run fails on a
# negative worst slack of either once the paths are written.
set misses {}
foreach {delay kind} {max setup min hold} {
  sta::with_output_to_variable figures {
    report_worst_slack -$delay -digits 1
    report_tns -$delay -digits 1
  }
  puts "flat timing $corner, $kind:"
  puts $figures
  if {![regexp {worst slack \S+ (-?[\d.]+)} $figures -> worst] || ![regexp {tns \S+ (-?[\d.]+)} $figures -> total]} {
    error "flat timing: cannot read the $kind slack figures"
  }
  if {$worst < 0} {
    lappend misses "$kind $worst ps"
  }
}

# Paths across a lane boundary, into the lanes and out of them
set into {}
set out_of {}
foreach lane $lanes {
  foreach pin [get_pins $lane/*] {
    if {[get_property $pin direction] eq "input"} {
      lappend into $pin
    } else {
      lappend out_of $pin
    }
  }
}
set paths $report_dir/flat_${corner}_paths.rpt
file delete $paths
foreach {delay kind} {max setup min hold} {
  report_checks -path_delay $delay -group_path_count $path_count -format full_clock_expanded \
    -fields {slew cap fanout} >> $paths
  foreach {label pins} [list into $into "out of" $out_of] {
    puts "worst $kind paths $label the lanes:"
    foreach path [find_timing_paths -path_delay $delay -through $pins -group_path_count $path_count \
                    -sort_by_slack] {
      puts [format "  %8.1f  %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    report_checks -path_delay $delay -through $pins -group_path_count $path_count \
      -format full_clock_expanded >> $paths
  }
}
puts "flat timing $corner: done"
if {[llength $misses] > 0} {
  puts "flat timing $corner: negative slack, [join $misses {, }]"
  exit 1
}
puts "flat timing $corner: slack met"
