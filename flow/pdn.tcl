source [file join [file dirname [info script]] settings.tcl]
open_stage 1_floorplan

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M6 -width $strap_width_m6 -pitch $strap_pitch_m6 \
  -offset [expr {2.5 * $row_height - $strap_width_m6 / 2.0}] \
  -spacing [expr {$strap_pitch_m6 / 2.0 - $strap_width_m6}] -extend_to_boundary
add_pdn_stripe -grid core -layer M7 -width $strap_width_m7 -pitch $strap_pitch_m7 \
  -spacing [expr {$strap_pitch_m7 / 2.0 - $strap_width_m7}] -offset 1.08 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M7}
# V6 cuts at the default pitch break the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $via_cut_pitch

# macro supply pins on M4, reached from the M7 straps
define_pdn_grid -name macros -macro -voltage_domains CORE \
  -cells [list $buffer_master $table_master] -halo [list $macro_halo_x $macro_halo_y]
add_pdn_connect -grid macros -layers {M4 M7} -cut_pitch $via_cut_pitch

pdngen

# every supply joined
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
