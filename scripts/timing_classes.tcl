# Setup slack of a layout by endpoint class, with each SRAM's clock lead, at one corner of the
# functional mode. Written for the 133.3 MHz grade's baseline (release 2.1's layout timed at
# 7.5 ns) and its later runs; the report is summed up by scripts/timing_classes.py.
#
# It runs in openroad, as sign-off's timing does, on a DEF, or in the layout tool on a saved stage.
# Environment: CLASS_DEF (a DEF) or CLASS_DB (a saved stage), CLASS_SPEF (optional; without it the placement estimate),
# CLASS_SDC (the mode's entry file), CLASS_CORNER (slow or fast), CLASS_OUT (a folder).

source [file join [file dirname [file normalize [info script]]] .. flow config.tcl]

foreach variable {CLASS_SDC CLASS_OUT} {
    if {![info exists ::env($variable)]} {
        puts "timing classes: FAIL, $variable is not set"
        exit 1
    }
}
set corner [expr {[info exists ::env(CLASS_CORNER)] ? $::env(CLASS_CORNER) : "slow"}]
set out_dir $::env(CLASS_OUT)
file mkdir $out_dir

set_thread_count $threads
define_corners $corner
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
if {[info exists ::env(CLASS_DEF)]} {
    read_lefs
    read_def $::env(CLASS_DEF)
} elseif {[info exists ::env(CLASS_DB)]} {
    read_db $::env(CLASS_DB)
} else {
    puts "timing classes: FAIL, neither CLASS_DEF nor CLASS_DB is set"
    exit 1
}
set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
    read_spef $::env(CLASS_SPEF)
    set parasitics "extracted ($::env(CLASS_SPEF))"
} else {
    set_wire_estimates
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

proc pin_kind {pin_name} {
    if {[llength [get_ports -quiet $pin_name]]} {
        return port
    }
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} {
        return other
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[get_property $cell is_memory]} {
        return memory
    }
    if {$master eq "sg13g2_slgcp_1"} {
        return gate:[get_property $pin lib_pin_name]
    }
    return cell
}

# Class of a path from its start and end points and clocks
set port_gates {u_input.u_in_gate u_frame.u_word_gate u_pack.u_output_gate}
proc path_class {start end start_clock end_clock} {
    set start_kind [pin_kind $start]
    set end_kind [pin_kind $end]
    if {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock} {
        return crossing
    }
    if {$end_kind eq "gate:GATE"} {
        foreach gate $::port_gates {
            if {[string match "${gate}.*" $end] && $start_kind eq "port"} {
                return port_gate_enable
            }
        }
        return gate_enable
    }
    if {$start_kind eq "memory"} {
        return sram_read
    }
    if {$end_kind eq "memory"} {
        return sram_input
    }
    if {$start_kind eq "port" || $end_kind eq "port"} {
        return port
    }
    foreach {prefix unit} {g_two_lanes. lane u_combine. combiner u_pack. packer u_input. input_stage} {
        if {[string match "${prefix}*" $end]} {
            return $unit
        }
    }
    return other:[lindex [split $end .] 0]
}

# Worst path to every endpoint
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set table [open $out_dir/endpoints.tsv w]
puts $table "# Setup slack to each endpoint at the $corner corner, [get_property [lindex [all_clocks] 0] name] and all clocks of $::env(CLASS_SDC); parasitics: $parasitics"
puts $table [join {class slack_ns startpoint endpoint start_clock end_clock} \t]
set worst [dict create]
foreach path $paths {
    set start_pin [get_property $path startpoint]
    set end_pin [get_property $path endpoint]
    set start [get_full_name $start_pin]
    set end [get_full_name $end_pin]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    set start_clock [expr {$start_clock eq "NULL" || $start_clock eq "" ? "" : [get_name $start_clock]}]
    set end_clock [expr {$end_clock eq "NULL" || $end_clock eq "" ? "" : [get_name $end_clock]}]
    set slack [get_property $path slack]
    if {$slack eq "INF" || $slack eq ""} {
        continue
    }
    set class [path_class $start $end $start_clock $end_clock]
    puts $table [join [list $class [format %.4f $slack] $start $end $start_clock $end_clock] \t]
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
        dict set worst $class [list $slack $start $end]
    }
}
close $table

# Worst path of each class
set report [open $out_dir/worst_paths.txt w]
close $report
dict for {class entry} $worst {
    lassign $entry slack start end
    set from [expr {[llength [get_ports -quiet $start]] ? [get_ports $start] : [get_pins $start]}]
    set to [expr {[llength [get_ports -quiet $end]] ? [get_ports $end] : [get_pins $end]}]
    set report [open $out_dir/worst_paths.txt a]
    puts $report "==== class $class, slack [format %.3f $slack] ns"
    close $report
    report_checks -path_delay max -from $from -to $to -format full_clock_expanded -fields {slew cap fanout} \
        -digits 3 >> $out_dir/worst_paths.txt
}

# Clock lead of each SRAM port: the earliest register that takes its read data against the
# macro's clock pin, latest rising arrival
proc arrival {pin} {
    get_property $pin arrival_max_rise
}
set clock_pin_of [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] $pin
}
set leads [open $out_dir/sram_leads.tsv w]
puts $leads [join {macro_pin arrival_ns earliest_read_register register_arrival_ns lead_ns read_slack_ns} \t]
foreach sram [get_cells -filter "is_memory == 1"] {
    foreach port {A B} {
        set clock_pin [get_pins -quiet [get_full_name $sram]/${port}_CLK]
        set outputs [get_pins -quiet -of_objects $sram -filter "direction == output && lib_pin_name =~ ${port}_DOUT*"]
        if {![llength $clock_pin] || ![llength $outputs]} {
            continue
        }
        set earliest ""
        foreach endpoint [get_fanout -from $outputs -endpoints_only] {
            set name [get_full_name [get_cells -of_objects $endpoint]]
            if {![dict exists $clock_pin_of $name]} {
                continue
            }
            set register_arrival [arrival [dict get $clock_pin_of $name]]
            if {$earliest eq "" || $register_arrival < $earliest} {
                set earliest $register_arrival
                set earliest_name $name
            }
        }
        if {$earliest eq ""} {
            continue
        }
        set read_paths [find_timing_paths -path_delay max -from $clock_pin -group_path_count 1]
        set read_slack [expr {[llength $read_paths] ? [get_property [lindex $read_paths 0] slack] : "none"}]
        puts $leads [join [list [get_full_name $clock_pin] [format %.4f [arrival $clock_pin]] $earliest_name \
                                  [format %.4f $earliest] [format %.4f [expr {$earliest - [arrival $clock_pin]}]] \
                                  [expr {$read_slack eq "none" ? $read_slack : [format %.4f $read_slack]}]] \t]
    }
}
close $leads
puts "timing classes: written to $out_dir"
