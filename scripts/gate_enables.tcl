# Enable path of every clock gate: worst setup slack at its GATE pin, the startpoint, and the
# logic levels between them, at one corner of the functional mode.
#
# Environment: GATE_DEF, GATE_SPEF, GATE_SDC (the mode's entry file), GATE_CORNER (slow or fast),
# GATE_OUT (a file).

source [file join [file dirname [file normalize [info script]]] .. flow config.tcl]

set corner [expr {[info exists ::env(GATE_CORNER)] ? $::env(GATE_CORNER) : "slow"}]
set_thread_count $threads
define_corners $corner
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_lefs
read_def $::env(GATE_DEF)
set ::clock_tree_built 1
read_sdc $::env(GATE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(GATE_SPEF)

set out [open $::env(GATE_OUT) w]
puts $out [join {gate slack_ns logic_levels buffers startpoint gate_clock_arrival_ns} \t]
foreach gate [get_cells -filter "ref_name == sg13g2_slgcp_1"] {
    set enable [get_pins [get_full_name $gate]/GATE]
    set paths [find_timing_paths -path_delay max -to $enable -group_path_count 1]
    if {![llength $paths]} {
        puts $out [join [list [get_full_name $gate] none 0 0 none none] \t]
        continue
    }
    set path [lindex $paths 0]
    set levels 0
    set buffers 0
    set seen {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[llength [get_ports -quiet [get_full_name $pin]]]} {
            continue
        }
        set cell [get_cells -quiet -of_objects $pin]
        if {![llength $cell] || [get_property $pin direction] ne "output"} {
            continue
        }
        set name [get_full_name $cell]
        if {$name in $seen} {
            continue
        }
        lappend seen $name
        set lib_cell [get_lib_cells -of_objects $cell]
        if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
            incr buffers
        } else {
            incr levels
        }
    }
    # The launching register's own output counts as no logic level.
    set start [get_full_name [get_property $path startpoint]]
    if {![llength [get_ports -quiet $start]]} {
        incr levels -1
    }
    set clock_pin [get_pins [get_full_name $gate]/CLK]
    puts $out [join [list [get_full_name $gate] [format %.4f [get_property $path slack]] $levels $buffers $start \
                             [format %.4f [get_property $clock_pin arrival_max_rise]]] \t]
}
close $out
puts "gate enables: written to $::env(GATE_OUT)"
