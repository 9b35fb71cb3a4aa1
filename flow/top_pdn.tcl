# Top power grid: rails, M5 and M6 straps outside the lanes, M7 straps, M8 and M9 meshes
source [file join [file dirname [info script]] common.tcl]

load_stage 2_scan

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The M9 mesh carries the supply pins, where the bumps land.
define_pdn_grid -name top_grid -pins M9 -starts_with POWER
add_pdn_stripe -grid top_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top_grid -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top_grid -layer M5 -width $m5_strap_width \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid top_grid -layer M6 -width $m6_strap_width \
  -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_stripe -grid top_grid -layer M7 -width $m7_strap_width \
  -pitch $m7_strap_pitch -offset $m7_strap_offset
add_pdn_stripe -grid top_grid -layer M8 -width $mesh_width \
  -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid top_grid -layer M9 -width $mesh_width \
  -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M5}
add_pdn_connect -grid top_grid -layers {M5 M6}

# The kit's rules want V6 cuts 45 nm apart and V8 cuts wider than the
# default arrays give, so both joins get their own cut pitch.
add_pdn_connect -grid top_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top_grid -layers {M7 M8}
add_pdn_connect -grid top_grid -layers {M8 M9} -cut_pitch 0.114

# lanes
# The lane's M6 straps are its supply pins, joined from the M7 straps above.
# The channels between lanes hold no rows, and the lanes' exchange pins on
# M4 and M6 face each other across them, so the halo keeps the core's M5
# and M6 straps away from the lanes' sides, as far as the rows of the side
# columns allow, 3 um.
define_pdn_grid -name lane_grid -macro -cells $lane_cell -grid_over_boundary \
  -halo [list $macro_halo_x 0 $macro_halo_x 0]
add_pdn_connect -grid lane_grid -layers {M6 M7} -cut_pitch 0.078

# window macros
define_pdn_grid -name window_grid -macro -cells $window_cell -grid_over_boundary
add_pdn_stripe -grid window_grid -layer M5 -width $window_strap_width \
  -pitch $window_strap_pitch -offset $window_strap_offset
add_pdn_connect -grid window_grid -layers {M4 M5}
add_pdn_connect -grid window_grid -layers {M5 M6}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

run_hook top_pdn
save_stage 3_pdn
