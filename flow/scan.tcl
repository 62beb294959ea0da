# Scan insertion on the database: flop swap, then chains stitched by location

proc scan_swap_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set count 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![dict exists $::scan_twins $master_name]} {
            continue
        }
        set twin [$db findMaster [dict get $::scan_twins $master_name]]
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }

        # The twin has two more pins, so the master cannot be swapped in place.
        odb::dbInst_destroy $inst
        set twin_inst [odb::dbInst_create $block $twin $name]
        foreach {pin net} $connections {
            [$twin_inst findITerm $pin] connect $net
        }
        incr count
    }
    puts "Scan swap: $count flops"
}

# Clock port that reaches a net through buffers and clock gates. An inverter on the way
# marks the root, since falling-edge flops would need a chain of their own.
proc scan_clock_root {net} {
    if {[info exists ::scan_clock_memo($net)]} {
        return $::scan_clock_memo($net)
    }
    set root ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    if {$root eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            foreach input {CLK A} {
                set input_term [$driver findITerm $input]
                if {$input_term ne "NULL" && [$input_term getNet] ne "NULL"} {
                    set root [scan_clock_root [$input_term getNet]]
                    if {[string match *inv* [[$driver getMaster] getName]]} {
                        set root "inverted $root"
                    }
                    break
                }
            }
        }
    }
    set ::scan_clock_memo($net) $root
    return $root
}

proc scan_port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc scan_q_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# Removes a net that drives nothing, with its driver if that drives nothing else
proc scan_drop_dangling {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            return
        }
    }
    odb::dbNet_destroy $net
    foreach driver $drivers {
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        foreach input $inputs {
            scan_drop_dangling $input
        }
    }
}

proc scan_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Serpentine order through one stripe, in bands of the given height
proc scan_serpentine {flops band upward} {
    set keyed {}
    foreach inst $flops {
        lassign [scan_center $inst] x y
        set row [expr {$y / $band}]
        lappend keyed [list [expr {$upward ? $row : -$row}] [expr {$row % 2 ? -$x : $x}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc scan_chain_end_ok {inst} {
    if {[string match $::scan_first_stage_pattern [$inst getName]]} {
        return 0
    }
    set net [[$inst findITerm Q] getNet]
    expr {$net eq "NULL" || ![llength [$net getBTerms]]}
}

# Names as the netlist writes them, without the database's escapes
proc scan_json_string {text} {
    return "\"[string map {\\ {} \" \\\"} $text]\""
}

proc scan_stitch_chains {order_file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set scan_masters [dict values $::scan_twins]

    # Flops by clock port
    array unset ::scan_clock_memo
    set domains [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $scan_masters} {
            continue
        }
        if {[[$inst findITerm SCE] getNet] ne "NULL"} {
            error "[$inst getName] already uses its scan pins, so it cannot join a chain"
        }
        set clock_net [[$inst findITerm CLK] getNet]
        set root [expr {$clock_net eq "NULL" ? "" : [scan_clock_root $clock_net]}]
        if {![dict exists $::scan_chains $root]} {
            error "flop [$inst getName] is clocked from '$root', which has no scan chain"
        }
        dict lappend domains $root $inst
    }

    set scan_enable [scan_port_net scan_en]
    set band [expr {round(20.0 * $dbu)}]
    set report {}
    dict for {clock indexes} $::scan_chains {
        if {![dict exists $domains $clock]} {
            error "no flops on $clock"
        }
        set keyed [lmap inst [dict get $domains $clock] { list [lindex [scan_center $inst] 0] $inst }]
        set flops [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
        set count [llength $indexes]
        set total [llength $flops]

        # The flops are cut into stripes of equal count by x. Each chain runs north through the
        # west half of its stripe and back south through the east half, so both ends sit near
        # the scan pins on the south edge.
        for {set chain 0} {$chain < $count} {incr chain} {
            set first [expr {$chain * $total / $count}]
            set last [expr {($chain + 1) * $total / $count - 1}]
            set stripe [lrange $flops $first $last]
            set half [expr {[llength $stripe] / 2}]
            set order [concat [scan_serpentine [lrange $stripe 0 [expr {$half - 1}]] $band 1] \
                              [scan_serpentine [lrange $stripe $half end] $band 0]]

            # No chain may end on a synchronizer's first stage or on a flop that drives a port.
            set end [expr {[llength $order] - 1}]
            while {$end >= 0 && ![scan_chain_end_ok [lindex $order $end]]} {
                incr end -1
            }
            if {$end < 0} {
                error "chain on $clock has no flop that may end it"
            }
            set tail [lindex $order $end]
            set order [concat [lreplace $order $end $end] [list $tail]]

            set index [lindex $indexes $chain]
            set previous [scan_port_net "scan_in\[$index\]"]
            foreach inst $order {
                [$inst findITerm SCD] connect $previous
                [$inst findITerm SCE] connect $scan_enable
                set previous [scan_q_net $inst]
            }

            # The port was tied low until now.
            set out_term [$block findBTerm "scan_out\[$index\]"]
            set old_net [$out_term getNet]
            if {$old_net ne "NULL"} {
                $out_term disconnect
                scan_drop_dangling $old_net
            }
            $out_term connect $previous

            set names [lmap inst $order { scan_json_string [$inst getName] }]
            lappend report [format {{"index": %d, "clock": %s, "scan_in": %s, "scan_out": %s, "length": %d, "flops": [%s]}} \
                $index [scan_json_string $clock] [scan_json_string "scan_in\[$index\]"] \
                [scan_json_string "scan_out\[$index\]"] [llength $order] [join $names ", "]]
            puts "Scan chain $index on $clock: [llength $order] flops"
        }
    }

    set channel [open $order_file w]
    puts $channel "{\"chains\": \[\n[join $report ",\n"]\n\]}"
    close $channel
}
