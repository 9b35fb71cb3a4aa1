# Lane power grid: rails, M5 and M6 straps, the M6 straps as the lane's supply pins
source [file join [file dirname [info script]] common.tcl]

load_stage 2_scan

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name lane_grid -pins M6 -starts_with POWER
add_pdn_stripe -grid lane_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid lane_grid -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid lane_grid -layer M5 -width $m5_strap_width \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid lane_grid -layer M6 -width $m6_strap_width \
  -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_connect -grid lane_grid -layers {M1 M2}
add_pdn_connect -grid lane_grid -layers {M2 M5}
add_pdn_connect -grid lane_grid -layers {M5 M6}

# vector file macros
# Their supply pins run across them on M4, so M5 straps are laid over each
# macro and joined to the lane's M6 straps.
define_pdn_grid -name regfile_grid -macro -cells $regfile_cell -grid_over_boundary
add_pdn_stripe -grid regfile_grid -layer M5 -width $regfile_strap_width \
  -spacing $regfile_strap_spacing -pitch $regfile_strap_pitch \
  -offset $regfile_strap_offset
add_pdn_connect -grid regfile_grid -layers {M4 M5}
add_pdn_connect -grid regfile_grid -layers {M5 M6}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

run_hook lane_pdn
save_stage 3_pdn
