source [file join [file dirname [info script]] settings.tcl]
open_stage 7_stitch

# legal placement
legalize_clear_of_pin_sides
optimize_mirroring
check_placement -verbose

# supplies reach every placed cell
global_connect
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 8_dpl
