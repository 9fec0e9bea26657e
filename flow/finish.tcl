source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
open_stage_corners 13_eco
set_propagated_clock [all_clocks]

# fill every row
# Plain fillers only: decap cells placed after routing can break spacing to
# the wires above them.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

# final checks
check_antennas -report_file $results/14_final.antenna.rpt
report_design_area

# final files, written before extraction
save_stage 14_final
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
write_abstract_lef $results/$design.lef

# timing on extracted wires
# No rules file is named, so the extraction works from the seven-metal LEF
# scaled to the layer values of the seven-metal RC file read with the
# stage. The platform's rules describe its nine-metal stack, whose M8 above
# M7 is not built here. Sign-off extracts afresh with its own rules.
file delete -force $results/final.spef
extract_parasitics
write_spef $results/final.spef
read_spef -corner ss $results/final.spef
read_spef -corner ff $results/final.spef
report_clock_latency -clock core_clk -corner ss
report_clock_latency -clock ring_clk -corner ss
report_corner_slack
report_checks -path_delay max -corner ss -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner ff -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
