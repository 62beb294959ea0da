# Routing: global route on Metal2 to Metal5, antenna repair, detailed route, filler

source [file join [file dirname [info script]] config.tcl]
open_stage cts

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $grt_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $build_dir/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on global routes, rerouted where cells changed
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

repair_antennas $antenna_cell -ratio_margin 10
check_placement -verbose
save_stage global_route

detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1
check_antennas -report_file $build_dir/antenna.rpt

# Plain fillers only: decap cells break Metal1 spacing rules in this kit.
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage route
