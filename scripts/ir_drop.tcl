# Static drop of VDD and VSS on a level's layout, at a stated power

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  error "ir drop: $name is not set"
}

proc need_file {path} {
  if {![file exists $path]} {
    error "ir drop: missing $path"
  }
  return $path
}

set level [setting LEVEL]
set def_file [need_file [setting DEF_FILE]]
set sdc_file [need_file [setting SDC_FILE]]
set report_dir [setting REPORT_DIR]
set limit_pct [setting LIMIT_PCT]
set supply 0.7
file mkdir $report_dir
if {[info exists ::env(THREADS)] && [info commands set_thread_count] ne ""} {
  set_thread_count $::env(THREADS)
}

# Each macro's power is the share that the specification gives it, and at
# the top each lane copy draws the lane's figure.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
switch $level {
  lane {
    set macro_powers [dict create fakeregfile_64x64 1.5]
  }
  top {
    set lane_power_mw [setting LANE_POWER_MW]
    set lane_dir [setting LANE_DIR]
    set macro_powers [dict create fakeram7_64x256 4.0 vdsp_lane $lane_power_mw]
  }
  default {
    error "ir drop: unknown level $level"
  }
}

# views at the typical corner
read_lef [need_file $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach tag {R L SL} {
  read_lef [need_file $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef]
}
set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach lib [list \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib] {
    read_liberty [need_file $lib]
  }
}
foreach macro [dict keys $macro_powers] {
  if {$macro eq "vdsp_lane"} {
    read_lef [need_file $lane_dir/vdsp_lane.lef]
    read_liberty [need_file $lane_dir/vdsp_lane_typical.lib]
  } else {
    read_lef [need_file $platform_dir/lef/$macro.lef]
    read_liberty [need_file $lib_dir/$macro.lib]
  }
}
read_def $def_file
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# wire resistance
# The kit's LEF gives no resistance. M1 to M7 take the platform's figures,
# and M8 and M9, which it leaves out, 0.01 kohm/um, as sign-off takes them.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.15
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.15
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef [need_file $::env(SPEF_FILE)]
} else {
  estimate_parasitics -placement
}

# A cell whose supply pin is on no net draws nothing from the grid, and the
# drop would read low, so any such cell stops the run.
set block [ord::get_db_block]
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName] [[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating] > 0} {
  error "ir drop: [llength $floating] supply pins are on no net, such as [lindex $floating 0]"
}

# power
# The cells draw what the timer estimates at its default activity, and each
# macro its stated share in place of its view's figure.
set macro_mw 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_powers $master]} {
    set power_mw [dict get $macro_powers $master]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power_mw * 1e-3}]
    set macro_mw [expr {$macro_mw + $power_mw}]
    incr macro_count
  }
}
sta::with_output_to_variable power_report {
  report_power -digits 4
}
puts $power_report
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> total_w]
    || ![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> macro_w]} {
  error "ir drop: cannot read the timer's power report"
}
set cell_mw [expr {($total_w - $macro_w) * 1e3}]
set estimate_mw [expr {$cell_mw + $macro_mw}]
if {[info exists ::env(POWER_MW)] && $::env(POWER_MW) ne ""} {
  set stated_mw $::env(POWER_MW)
  set basis "stated"
} else {
  set stated_mw $estimate_mw
  set basis "estimated"
}
if {$stated_mw < $macro_mw} {
  error "ir drop: the stated $stated_mw mW is less than the macros' $macro_mw mW"
}
puts [format "ir drop %s: cells %.2f mW at the timer's activity, %d macros %.2f mW, %s total %.2f mW" \
  $level $cell_mw $macro_count $macro_mw $basis $stated_mw]
set stream [open $report_dir/${level}_power_mw.txt w]
puts $stream [format %.2f $stated_mw]
close $stream

# feed
# The lane is fed over its supply pins, the straps of its top layer. The top
# is fed at pads on M9, one every BUMP_PITCH um for each rail.
if {$level eq "top"} {
  set pitch [setting BUMP_PITCH 50]
  set_pdnsim_source_settings -bump_dx $pitch -bump_dy $pitch -bump_size 16 -bump_interval 1
  set source_type BUMPS
} else {
  set source_type FULL
}

set results {}
foreach {net voltage} [list VDD $supply VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  set voltages $report_dir/${level}_$net.voltage.csv
  analyze_power_grid -net $net -source_type $source_type -voltage_file $voltages \
    -error_file $report_dir/${level}_$net.errors.rpt
  set stream [open $voltages]
  gets $stream
  set worst 0.0
  set rows 0
  while {[gets $stream line] >= 0} {
    set value [lindex [split $line ","] end]
    if {![string is double -strict [string trim $value]]} {
      continue
    }
    incr rows
    set drop [expr {abs([string trim $value] - $voltage)}]
    if {$drop > $worst} {
      set worst $drop
    }
  }
  close $stream
  if {$rows == 0} {
    error "ir drop: no node voltages in $voltages"
  }
  lappend results $net $worst $rows
}

# A stated total scales the estimate's drop. Every node voltage of a static
# grid is linear in the currents, so this holds where the stated power is
# spread over the block as the estimate is.
set factor [expr {$stated_mw / $estimate_mw}]
set failed 0
set summary $report_dir/${level}_ir_drop.txt
set stream [open $summary w]
foreach {net worst rows} $results {
  set drop_mv [expr {$worst * 1e3 * $factor}]
  set drop_pct [expr {100.0 * $worst * $factor / $supply}]
  set verdict [expr {$drop_pct <= $limit_pct ? "within" : "over"}]
  set line [format "ir drop %s %s: %.2f mV, %.3f%% of %.2f V at %.2f mW (%s), %s the %.1f%% share, %d nodes" \
    $level $net $drop_mv $drop_pct $supply [expr {$estimate_mw * $factor}] $basis $verdict $limit_pct $rows]
  puts $line
  puts $stream $line
  if {$drop_pct > $limit_pct} {
    set failed 1
  }
}
close $stream
if {$failed} {
  error "ir drop: $level drop over its $limit_pct% share"
}
