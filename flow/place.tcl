# Placement: scan stitching, timing-driven global placement, repair, legalization

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/scan.tcl
open_stage pdn

# First pass on wire length alone, to give the chains their locations
global_placement -density $place_density -skip_routability
scan_stitch_chains $build_dir/scan_chains.json

# Tie cells get one copy per load, placed beside it.
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
    repair_tie_fanout -separation 4 $tie
}

global_placement -timing_driven -routability_driven -density $place_density
save_stage place_global

# A buffer at every port, so the ports see one known cell and the logic behind them is
# free to move. The scan controls are under case analysis, which buffer_ports skips.
buffer_ports -inputs -outputs
foreach port {scan_en test_mode} {
    insert_buffer -net $port -buffer_cell $port_buffer -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

estimate_parasitics -placement
repair_design
save_stage place_repair

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded

save_stage place
write_verilog $build_dir/place.v
