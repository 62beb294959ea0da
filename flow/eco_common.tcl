# Steps shared by the functional ECO's stages

# Wire capacitance of sign-off's corners against the rules' nominal extraction
set corner_capacitance {slow 1.12 fast 0.88}

# Opens a routed database with both modes at both corners and propagated clocks
proc eco_open {odb} {
    global threads dont_use signal_layers
    set_thread_count $threads
    read_libs
    read_db $odb
    set ::clock_tree_built 1
    read_constraints {func shift}
    set_wire_estimates
    set_dont_use $dont_use
    set_routing_layers -signal $signal_layers
}

proc eco_cell_snapshot {} {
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

# Legalizes the given cells, with every other one locked for the time
proc eco_place_new {movable} {
    set block [ord::get_db_block]
    set free [dict create]
    foreach name $movable {
        dict set free $name 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Destroys the wires of the given nets and routes them again from new guides
proc eco_reroute {nets drc_report} {
    set block [ord::get_db_block]
    foreach net_name [dict keys $nets] {
        set net [$block findNet $net_name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_report -verbose 1
    set stream [open $drc_report]
    set count [regexp -all -line {^violation type:} [read $stream]]
    close $stream
    puts "ECO router DRC count $count"
    check_antennas -report_file [file rootname $drc_report]_antenna.rpt
    return $count
}

# Parasitics of the routed design at sign-off's corners: the rules' nominal extraction with the
# capacitance unit of each corner's file scaled
proc eco_read_corner_parasitics {name} {
    global build_dir rcx_rules corner_capacitance
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $build_dir/$name.spef
    set stream [open $build_dir/$name.spef]
    set text [read $stream]
    close $stream
    dict for {corner scale} $corner_capacitance {
        if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled] != 1} {
            error "$name.spef has no capacitance unit of 1 PF"
        }
        set stream [open $build_dir/${name}_$corner.spef w]
        puts -nonewline $stream $scaled
        close $stream
        foreach scene [sta::scenes] {
            set scene_name [$scene name]
            if {[string match *_$corner $scene_name]} {
                read_spef -corner $scene_name $build_dir/${name}_$corner.spef
            }
        }
    }
}

# Sign-off's own parasitics of the layout, each corner's file for its scenes
set signoff_corner_spef {slow slow_1p08V_125C fast fast_1p32V_m40C}

proc eco_read_signoff_parasitics {folder} {
    dict for {corner name} $::signoff_corner_spef {
        set file $folder/parasitics/$name.spef
        if {![file exists $file]} {
            error "sign-off wrote no parasitics $file"
        }
        foreach scene [sta::scenes] {
            set scene_name [$scene name]
            if {[string match *_$corner $scene_name]} {
                read_spef -corner $scene_name $file
            }
        }
    }
}

# Worst slack and limit violations of every scene, one line each
proc eco_report_scenes {label} {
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

# Change list of one stage
proc eco_write_changes {before after nets file title} {
    set changes {}
    dict for {name state} $after {
        if {![dict exists $before $name]} {
            lappend changes [list added $name [lindex $state 0]]
        } elseif {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
            lappend changes [list resized $name "[lindex [dict get $before $name] 0] -> [lindex $state 0]"]
        } elseif {[dict get $before $name] ne $state} {
            lappend changes [list moved $name [lindex $state 0]]
        }
    }
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            lappend changes [list removed $name [lindex $state 0]]
        }
    }
    set stream [open $file w]
    puts $stream "# Cells changed by the $title, and nets routed again"
    foreach kind {added removed resized moved} {
        set count [llength [lsearch -all -index 0 $changes $kind]]
        puts $stream "$kind $count"
        puts "ECO cells $kind $count"
    }
    puts $stream "rerouted_nets [dict size $nets]"
    puts "ECO nets rerouted [dict size $nets]"
    foreach change [lsort -index 1 $changes] {
        puts $stream [join $change "  "]
    }
    foreach net_name [lsort [dict keys $nets]] {
        puts $stream "net  $net_name"
    }
    close $stream
}
