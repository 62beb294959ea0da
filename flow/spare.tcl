# Spare cells on the routed database: groups of tied gates and a flop in the free sites, with
# every other cell locked and only their tie nets routed

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

eco_open $::env(ECO_BASE_DIR)/eco.odb
set block [ord::get_db_block]
set before [eco_cell_snapshot]

source [file join [file dirname [info script]] spare_cells.tcl]

remove_fillers
global_route -start_incremental
source $build_dir/spare_cells.tcl
puts "Spare cells: [llength $::spare_cells] placed, [dict size $::spare_nets] tie nets"

eco_place_new $::spare_cells

# Repair and later ECOs must not take the spares for their own use.
foreach name $::spare_cells {
    set_dont_touch [get_cells $name]
}

global_connect
set violations [eco_reroute $::spare_nets $build_dir/spare_drc.rpt]
filler_placement $fill_cells
global_connect
check_placement -verbose

eco_write_changes $before [eco_cell_snapshot] $::spare_nets $build_dir/spare_changes.txt "spare-cell insertion"
eco_report_scenes spare
save_stage eco
