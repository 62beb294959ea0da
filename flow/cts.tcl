# Clock tree, then setup and hold repair on propagated clocks

source [file join [file dirname [info script]] config.tcl]
open_stage $cts_start_stage

# A part's settings may ease the slew that the tree aims at (-load_ratio, default 0.6).
set slew_aim [expr {[info exists cts_load_ratio] ? [list -load_ratio $cts_load_ratio] : {}}]

# Liberty limits every cell to a fanout of 8, clock buffers included. Without a skew limit the
# tree builder trades skew for slack, which left over 0.6 ns between registers.
clock_tree_synthesis -buf_list $cts_buffers -root_buf [lindex $cts_buffers 0] \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -max_skew $cts_max_skew {*}$slew_aim
repair_clock_nets

# SRAM clock pins no later than their read registers
# The read path leaves under 1 ns after the macro's clock-to-output, so each SRAM clock pin
# is moved up the tree until it leads its read registers by a margin, or by the macro's own
# planned lead where the part's settings give one. Repair and routing later shift the
# arrivals by up to about 0.12 ns.
proc pin_latency {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
    if {[regexp {\(clk_[a-z]+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

proc clock_loads {net} {
    set loads 0
    foreach load [$net getITerms] {
        if {[$load isInputSignal] || [$load getSigType] eq "CLOCK"} {
            incr loads
        }
    }
    return $loads
}

# Input of the buffer that drives a net, NULL at a port, a clock gate or an unconnected input
proc net_driver_input {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set input [[$term getInst] findITerm A]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                return $input
            }
            return NULL
        }
    }
    return NULL
}

# Moves an SRAM clock pin one buffer up the tree
proc pull_clock_pin {pin_name} {
    set iterm [[ord::get_db_block] findITerm $pin_name]
    set net [$iterm getNet]
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} {
            continue
        }
        set input [[$term getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return 0
        }

        # The buffer above must stay within the fanout limit of 8. A full net is passed over for
        # the one above it, a larger step, whose overshoot the trim can give back.
        while {[clock_loads [$input getNet]] >= $::max_fanout} {
            set input [net_driver_input [$input getNet]]
            if {$input eq "NULL"} {
                return 0
            }
        }
        $iterm disconnect
        $iterm connect [$input getNet]
        return 1
    }
    return 0
}

proc sram_lead {wrapper} {
    if {[info exists ::sram_clock_lead] && [dict exists $::sram_clock_lead $wrapper]} {
        return [dict get $::sram_clock_lead $wrapper]
    }
    return $::sram_clock_margin
}

# A pin pulled past its planned lead by more than the tolerance gets a buffer of its own,
# which gives back part of the overshoot on the macro's branch alone.
proc trim_clock_pin {pin_name index} {
    set iterm [[ord::get_db_block] findITerm $pin_name]
    set net [$iterm getNet]
    set inst [$iterm getInst]
    set location [$inst getLocation]
    set x [expr {[lindex $location 0] / 1000.0}]
    set y [expr {[lindex $location 1] / 1000.0}]
    insert_buffer -buffer_cell $::sram_trim_buffer -load_pins [get_pins $pin_name] \
        -buffer_name sram_lead_trim_$index -net_name sram_lead_trim_net_$index -location [list $x $y]
}

# A pin that is still short of its lead after the pulls may hang on a buffer that the tree sized
# for its own loads, not for the macro's clock pins that the pulls added. That buffer is sized up
# step by step along the tree's buffer list while the pin's lead on its read registers grows.
proc earliest_read_register {wrapper scene} {
    set latencies {}
    foreach clock_pin [get_pins -quiet "${wrapper}.read_data*/CLK"] {
        set latency [pin_latency $clock_pin $scene]
        if {$latency ne ""} {
            lappend latencies $latency
        }
    }
    return [tcl::mathfunc::min {*}$latencies]
}

proc size_clock_driver {pin_name wrapper scene latency} {
    set net [[[ord::get_db_block] findITerm $pin_name] getNet]
    set driver NULL
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        }
    }
    if {$driver eq "NULL"} {
        return $latency
    }
    set sizes [lreverse $::cts_buffers]
    set index [lsearch -exact $sizes [[$driver getMaster] getName]]
    if {$index < 0} {
        return $latency
    }
    set lead [expr {[earliest_read_register $wrapper $scene] - $latency}]
    foreach size [lrange $sizes [expr {$index + 1}] end] {
        set previous [[$driver getMaster] getName]
        replace_cell [$driver getName] $size
        estimate_parasitics -placement
        set sized [pin_latency [get_pins $pin_name] $scene]
        set sized_lead [expr {[earliest_read_register $wrapper $scene] - $sized}]
        if {$sized_lead <= $lead} {
            replace_cell [$driver getName] $previous
            estimate_parasitics -placement
            break
        }
        puts [format "%s: driver %s sized from %s to %s, lead %.3f to %.3f ns" \
                  $pin_name [$driver getName] $previous $size $lead $sized_lead]
        set latency $sized
        set lead $sized_lead
    }
    return $latency
}

proc sram_clock_check {scene pull} {
    set block [ord::get_db_block]
    set late 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set wrapper [lindex [split [$inst getName] .] 0]
        set register_latencies {}
        foreach clock_pin [get_pins -quiet "${wrapper}.read_data*/CLK"] {
            set latency [pin_latency $clock_pin $scene]
            if {$latency ne ""} {
                lappend register_latencies $latency
            }
        }
        if {![llength $register_latencies]} {
            continue
        }
        set earliest [tcl::mathfunc::min {*}$register_latencies]
        foreach clock_pin {A_CLK B_CLK} {
            set pin_name "[$inst getName]/$clock_pin"
            if {![llength [get_pins -quiet $pin_name]]} {
                continue
            }
            set latency [pin_latency [get_pins $pin_name] $scene]
            set target [expr {$earliest - ($pull ? [sram_lead $wrapper] : 0.0)}]
            for {set step 0} {$pull && $latency > $target && $step < $::sram_pull_steps && [pull_clock_pin $pin_name]} {incr step} {
                estimate_parasitics -placement
                set latency [pin_latency [get_pins $pin_name] $scene]
            }
            if {$pull && [info exists ::sram_driver_sizing] && $::sram_driver_sizing && $latency > $target} {
                set latency [size_clock_driver $pin_name $wrapper $scene $latency]
            }
            if {$pull && [info exists ::sram_lead_tolerance] && $latency < $target - $::sram_lead_tolerance} {
                trim_clock_pin $pin_name [incr ::sram_trims]
                estimate_parasitics -placement
                set latency [pin_latency [get_pins $pin_name] $scene]
            }
            puts [format "%-24s %s latency %.3f ns, read registers from %.3f ns, lead %.3f ns, planned %.3f ns" \
                      $wrapper $clock_pin $latency $earliest [expr {$earliest - $latency}] [sram_lead $wrapper]]
            if {$latency > $earliest} {
                incr late
            }
        }
    }
    return $late
}

# Timing with the tree built
set ::clock_tree_built 1
read_constraints {func shift}
estimate_parasitics -placement

sram_clock_check func_slow 1

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded

set late_srams [sram_clock_check func_slow 0]
if {$late_srams} {
    puts "Warning: $late_srams SRAM clock pins arrive after their earliest read register"
}

save_stage cts
