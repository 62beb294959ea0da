# Functional ECO on the routed database: the patch's cells and connections, placed beside
# their logic with every other cell locked, and only the touched nets routed again

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

set base_dir $::env(ECO_BASE_DIR)
set patch_file $build_dir/patch.tcl

eco_open $base_dir/eco.odb

set block [ord::get_db_block]
set db [ord::get_db]
set before [eco_cell_snapshot]

# Database edits of the patch
set ::eco_touched [dict create]
set ::eco_new_cells {}

proc eco_touch {net} {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set ::eco_touched [$net getName] 1
    }
}

proc eco_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

# New flops get the scan twin of their cell, as at the floorplan.
proc eco_cell {name master x y} {
    if {[dict exists $::scan_twins $master]} {
        set master [dict get $::scan_twins $master]
    }
    set library_cell [[ord::get_db] findMaster $master]
    if {$library_cell eq "NULL"} {
        error "no cell $master for $name"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $library_cell $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::eco_new_cells $name
}

proc eco_pin {cell pin} {
    set inst [[ord::get_db_block] findInst $cell]
    if {$inst eq "NULL"} {
        error "no cell $cell"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "no pin $pin on $cell"
    }
    return $iterm
}

proc eco_disconnect {cell pin} {
    set iterm [eco_pin $cell $pin]
    eco_touch [$iterm getNet]
    $iterm disconnect
}

proc eco_connect {cell pin net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} {
        error "no net $net_name for $cell/$pin"
    }
    set iterm [eco_pin $cell $pin]
    eco_touch [$iterm getNet]
    $iterm connect $net
    eco_touch $net
}

proc eco_remove {cell} {
    set inst [[ord::get_db_block] findInst $cell]
    foreach iterm [$inst getITerms] {
        eco_touch [$iterm getNet]
    }
    odb::dbInst_destroy $inst
}

proc eco_remove_net {net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
        error "net $net_name still has pins"
    }
    dict unset ::eco_touched $net_name
    odb::dbNet_destroy $net
}

remove_fillers
global_route -start_incremental
source $patch_file
puts "ECO patch: [llength $::eco_new_cells] cells added, [dict size $::eco_touched] nets touched"

# Only the new cells move in legalization.
eco_place_new $::eco_new_cells

# Supplies of the new cells, then the touched nets routed again
global_connect
eco_reroute $::eco_touched $build_dir/patch_drc.rpt
filler_placement $fill_cells
global_connect
check_placement -verbose

eco_write_changes $before [eco_cell_snapshot] $::eco_touched $build_dir/patch_changes.txt "functional patch"
save_stage patch
