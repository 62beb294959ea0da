# Spare cells, their tie nets and connections, as the generated spare_cells.tcl calls them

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
