# Functional ECO, repair: slew, capacitance, fanout, setup and hold of the patched layout on
# sign-off's slow and fast parasitics, then the touched nets routed again

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
eco_open $build_dir/patch.odb

# Sign-off extracted the patched layout itself (patch_parasitics), so repair sees its figures.
eco_read_signoff_parasitics $build_dir/patch_parasitics
eco_report_scenes before
set before [eco_cell_snapshot]

remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# New and resized cells may move in legalization, the rest stay.
set after_repair [eco_cell_snapshot]
set movable {}
dict for {name state} $after_repair {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
        lappend movable $name
    }
}
eco_place_new $movable
check_placement -verbose

set after [eco_cell_snapshot]
set touched [dict create]
set block [ord::get_db_block]
dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
        continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
eco_write_changes $before $after $touched $build_dir/repair_changes.txt "repair after the functional patch"

# With nothing changed the router only checks the wiring that is there.
if {[dict size $touched]} {
    eco_reroute $touched $build_dir/repair_drc.rpt
} else {
    global_route -end_incremental
    detailed_route -check_only -output_drc $build_dir/repair_drc.rpt -verbose 1
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# After the repair our own extraction, scaled to the same corners, stands in until sign-off.
eco_read_corner_parasitics repair_after
eco_report_scenes after
save_stage eco
