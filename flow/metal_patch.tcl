# Metal-only change on the routed database: the patch takes spare cells and rewires them, and
# only the touched nets are routed again. No cell is added, removed, moved or resized, fill included.

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

eco_open $::env(ECO_BASE_DIR)/eco.odb
set block [ord::get_db_block]

# Every cell with its place, fill included, to hold the base layers
proc base_snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}
set before [base_snapshot]

set ::eco_touched [dict create]
set ::eco_spares {}

proc eco_touch {net} {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set ::eco_touched [$net getName] 1
    }
}

proc eco_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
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

# A spare leaves its tie cells: every signal pin is freed for the patch.
proc eco_use_spare {cell} {
    set inst [[ord::get_db_block] findInst $cell]
    if {$inst eq "NULL"} {
        error "no spare $cell"
    }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            eco_touch $net
            $iterm disconnect
        }
    }
    lappend ::eco_spares $cell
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

proc eco_cell {args} {
    error "a metal-only change cannot add the cell [lindex $args 0]"
}

proc eco_remove {cell} {
    error "a metal-only change cannot remove $cell"
}

global_route -start_incremental
source $build_dir/patch.tcl
puts "Metal-only patch: [llength $::eco_spares] spares used, [dict size $::eco_touched] nets touched"

set violations [eco_reroute $::eco_touched $build_dir/patch_drc.rpt]
if {$violations > 0} {
    error "the router left $violations violations after the metal-only patch"
}

# The base layers hold: the same cells in the same places, fill too.
set after [base_snapshot]
if {$after ne $before} {
    set changed 0
    dict for {name state} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $state} {
            puts "changed cell $name: $state"
            incr changed
        }
    }
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            puts "removed cell $name: $state"
            incr changed
        }
    }
    error "the metal-only patch changed $changed cells or places"
}
puts "Metal-only patch: [dict size $after] cells, fill included, in their places"

eco_write_changes $before $after $::eco_touched $build_dir/patch_changes.txt "metal-only patch"
save_stage patch
