# Post-route ECO: repair on extracted parasitics, incremental route, change list

source [file join [file dirname [info script]] config.tcl]
open_stage route

proc extract_routed {name} {
    global build_dir rcx_rules
    define_process_corner -ext_model_index 0 typical
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $build_dir/$name.spef
    read_spef $build_dir/$name.spef
}

# Worst slack and limit violations of every scene, one line each
proc report_scenes {label} {
    foreach scene [sta::scenes] {
        set name [$scene name]
        set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
        set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
        with_output_to_variable limits {
            report_check_types -scenes $name -violators -max_slew -max_capacitance -max_fanout
        }
        set violations [regexp -all -line {\(VIOLATED\)} $limits]
        puts [format "ECO %-7s %-11s setup %7.3f ns  hold %7.3f ns  limit violations %d" \
                  $label $name $setup $hold $violations]
    }
}

proc cell_snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_fill_* $master]} {
            continue
        }
        dict set cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# Timing on the routed wires
extract_routed eco_before
report_scenes before
set before [cell_snapshot]

# Repair, rerouting only what changed
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# Only new and resized cells may move in legalization.
set after_repair [cell_snapshot]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after_repair $name]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# Change list
set after [cell_snapshot]
set changes {}
set touched_nets [dict create]
dict for {name state} $after {
    if {![dict exists $before $name]} {
        lappend changes [list added $name [lindex $state 0]]
    } elseif {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
        lappend changes [list resized $name "[lindex [dict get $before $name] 0] -> [lindex $state 0]"]
    } elseif {[dict get $before $name] ne $state} {
        lappend changes [list moved $name [lindex $state 0]]
    } else {
        continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched_nets [$net getName] 1
        }
    }
}
dict for {name state} $before {
    if {![dict exists $after $name]} {
        lappend changes [list removed $name [lindex $state 0]]
    }
}

# Nets whose pins changed are routed again from their guides.
foreach net_name [dict keys $touched_nets] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

set change_file [open $build_dir/eco_changes.txt w]
puts $change_file "# Cells changed by the post-route ECO of revision $revision, and nets routed again"
foreach kind {added removed resized moved} {
    set count [llength [lsearch -all -index 0 $changes $kind]]
    puts $change_file "$kind $count"
    puts "ECO cells $kind $count"
}
puts $change_file "rerouted_nets [dict size $touched_nets]"
puts "ECO nets rerouted [dict size $touched_nets]"
foreach change [lsort -index 1 $changes] {
    puts $change_file [join $change "  "]
}
foreach net_name [lsort [dict keys $touched_nets]] {
    puts $change_file "net  $net_name"
}
close $change_file

# With nothing changed the router only checks the wiring that is there.
if {[llength $changes]} {
    detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1
} else {
    detailed_route -check_only -output_drc $build_dir/eco_drc.rpt -verbose 1
}
set drc_report [open $build_dir/eco_drc.rpt]
set drc_count [regexp -all -line {^violation type:} [read $drc_report]]
close $drc_report
puts "ECO router DRC count $drc_count"
check_antennas -report_file $build_dir/eco_antenna.rpt

filler_placement $fill_cells
global_connect
check_placement -verbose

extract_routed eco_after
report_scenes after

save_stage eco
