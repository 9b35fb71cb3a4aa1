# Static drop of the top's VDD and VSS on a routed layout whose supply grid is laid
# again from the recipe of flow/top_pdn.tcl, with some of the settings of
# flow/top_settings.tcl changed. It compares grids before a layout is run
# on one: the signal wires and cells stay as they are, and only the grid
# changes. Runs in OpenROAD, whose drop analysis is the one that sign-off
# uses, with the platform's wire resistances (setRC.tcl, and 0.01 kohm/um
# on M8 and M9), so that its figures are our own estimate, not sign-off's.
#
# Environment: DEF_FILE (routed top), SDC_FILE, LANE_DIR, REPORT_DIR, NAME,
# LANE_POWER_MW, and SETTINGS, a Tcl list of setting names and values.

proc setting {name} {
  if {![info exists ::env($name)]} {
    error "grid study: $name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file exists $path]} {
    error "grid study: missing $path"
  }
  return $path
}

set name [setting NAME]
set report_dir [setting REPORT_DIR]
set lane_dir [setting LANE_DIR]
set lane_power_w [expr {[setting LANE_POWER_MW] * 1e-3}]
set window_power_w 0.004
set supply 0.7
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
file mkdir $report_dir

# views at the typical corner
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef [need_file $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach tag {R L SL} {
  read_lef [need_file $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef]
}
read_lef [need_file $platform_dir/lef/fakeram7_64x256.lef]
read_lef [need_file $lane_dir/vdsp_lane.lef]
set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF_%s_TT_nldm_220122.lib.gz SIMPLE_%s_TT_nldm_211120.lib.gz
                 AO_%s_TT_nldm_211120.lib.gz OA_%s_TT_nldm_211120.lib.gz SEQ_%s_TT_nldm_220123.lib} {
    read_liberty [need_file $lib_dir/asap7sc7p5t_[format $group $vt]]
  }
}
read_liberty [need_file $lib_dir/fakeram7_64x256.lib]
read_liberty [need_file $lane_dir/vdsp_lane_typical.lib]
read_def [need_file [setting DEF_FILE]]
read_sdc [need_file [setting SDC_FILE]]
set_propagated_clock [all_clocks]

# the grid, laid again
set block [ord::get_db_block]
set removed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "grid study: no net $net_name"
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
    incr removed
  }
}
if {$removed == 0} {
  error "grid study: the layout has no supply wires to replace"
}
source [need_file $flow_dir/top_settings.tcl]
foreach {key value} [setting SETTINGS] {
  if {![info exists $key]} {
    error "grid study: no setting $key"
  }
  set $key $value
}

# The recipe is the part of flow/top_pdn.tcl between loading its stage and
# its hook, taken as it stands so that the study follows the flow.
set stream [open [need_file $flow_dir/top_pdn.tcl]]
set recipe_text [read $stream]
close $stream
set start [string first "load_stage 2_scan\n" $recipe_text]
set end [string first "run_hook top_pdn" $recipe_text]
if {$start < 0 || $end < 0 || $end < $start} {
  error "grid study: flow/top_pdn.tcl has no recipe between load_stage and run_hook"
}
set recipe [string range $recipe_text [expr {$start + [string length "load_stage 2_scan\n"]}] [expr {$end - 1}]]
eval $recipe

# wire resistance
source [need_file $platform_dir/setRC.tcl]
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.15
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.15

# power: the cells at the timer's default activity, each lane its whole
# run's figure, each window macro the specification's share
set lanes 0
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    vdsp_lane {
      set_pdnsim_inst_power -inst [$inst getName] -power $lane_power_w
      incr lanes
    }
    fakeram7_64x256 {
      set_pdnsim_inst_power -inst [$inst getName] -power $window_power_w
    }
  }
}
if {$lanes != 4} {
  error "grid study: $lanes lanes found, not 4"
}
# Each supply net in turn: VDD against the supply, VSS against 0 V.
set lines {}
foreach {net_name nominal} [list VDD $supply VSS 0.0] {
  set_pdnsim_net_voltage -net $net_name -voltage $nominal
  set voltages $report_dir/${name}_${net_name}.voltage.csv
  analyze_power_grid -net $net_name -voltage_file $voltages

  # worst lane terminal and worst cell
  set stream [open $voltages]
  gets $stream
  set worst_lane {"" -1}
  set worst_cell {"" -1}
  set rows 0
  while {[gets $stream line] >= 0} {
    set fields [split $line ","]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      error "grid study: unread line in $voltages: $line"
    }
    incr rows
    set inst [lindex $fields 0]
    set drop [expr {abs([lindex $fields 5] - $nominal)}]
    if {[regexp {^u_lane[0-3]$} $inst]} {
      if {$drop > [lindex $worst_lane 1]} { set worst_lane [list $inst $drop] }
    } elseif {$drop > [lindex $worst_cell 1]} {
      set worst_cell [list $inst $drop]
    }
  }
  close $stream
  if {$rows == 0 || [lindex $worst_lane 0] eq ""} {
    error "grid study: no lane terminal in $voltages"
  }
  set line [format "grid study %s %s: worst lane %s %.2f mV (%.2f%%), worst cell %s %.2f mV (%.2f%%), settings {%s}" \
    $name $net_name [lindex $worst_lane 0] [expr {[lindex $worst_lane 1] * 1e3}] \
    [expr {100.0 * [lindex $worst_lane 1] / $supply}] \
    [lindex $worst_cell 0] [expr {[lindex $worst_cell 1] * 1e3}] \
    [expr {100.0 * [lindex $worst_cell 1] / $supply}] [setting SETTINGS]]
  puts $line
  lappend lines $line
}
set stream [open $report_dir/${name}.txt w]
puts $stream [join $lines "\n"]
close $stream
