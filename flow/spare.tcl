# Spare cells on the routed database: groups of tied gates and a flop in the free sites, with
# every other cell locked and only their tie nets routed

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

eco_open $::env(ECO_BASE_DIR)/eco.odb
set block [ord::get_db_block]
set before [eco_cell_snapshot]

set ::spare_cells {}
set ::spare_nets [dict create]

proc spare_cell {name master x y} {
    set library_cell [[ord::get_db] findMaster $master]
    if {$library_cell eq "NULL"} {
        error "no cell $master for $name"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $library_cell $name]
    $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    $inst setPlacementStatus PLACED
    lappend ::spare_cells $name
}

proc spare_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
    dict set ::spare_nets $name 1
}

proc spare_connect {cell pin net_name} {
    set inst [[ord::get_db_block] findInst $cell]
    set net [[ord::get_db_block] findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
        error "no cell $cell or net $net_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "no pin $pin on $cell"
    }
    $iterm connect $net
}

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
