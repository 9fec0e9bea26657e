source [file join [file dirname [info script]] settings.tcl]
open_stage 2_pdn

# well taps and row ends
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_taps
