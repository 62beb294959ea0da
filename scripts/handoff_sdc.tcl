# Constraints of one mode as the routed database resolves them, for the hand-off SDC

source [file join [file dirname [info script]] .. flow config.tcl]

set mode $::env(VIEW_MODE)
set sdc [dict get $sdc_files $mode]
# A grade's entry file reads the mode file, whose lines give the reasons.
set mode_sdc $root_dir/constraints/rxdm_$mode.sdc
set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir

# Both corners are loaded, so that each clock's reference register is the one nearest the
# mean arrival at the slow and the fast corner alike.
set_thread_count $threads
read_libs
read_db $build_dir/final.odb
set_mode $mode
dict for {corner libs} $corner_libs {
    define_scene ${mode}_$corner -mode $mode -liberty $libs
}

# The reference registers follow the routed clock tree, so the parasitics come before the SDC,
# each corner's hand-off file for its scene.
dict for {corner libs} $corner_libs {
    read_spef -corner ${mode}_$corner $build_dir/${design}_$corner.spef
}
set ::clock_tree_built 1

# Source lines of the exceptions and port delays
# The SDC is sourced rather than read with read_sdc, because only a sourced file tells each
# command's line, which leads to the comment that gives its reason.
set trace [open $out_dir/$mode.trace.tsv w]
set object_options {-from -rise_from -fall_from -through -rise_through -fall_through -to -rise_to -fall_to}

proc object_names {words} {
    lmap object $words {
        if {[regexp {^_[0-9a-f]+_p_(\w+)$} $object -> kind]} {
            string cat $kind : [expr {$kind eq "Clock" ? [get_name $object] : [get_full_name $object]}]
        } else {
            string cat name : $object
        }
    }
}

proc source_line {} {
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] eq [file normalize $::mode_sdc]} {
            return [dict get $frame line]
        }
    }
    error "cannot find the SDC line of a traced command"
}

proc record_exception {command operation} {
    set flags {}
    set values {}
    set objects {}
    set words [lrange $command 1 end]
    for {set i 0} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        if {$word in $::object_options} {
            dict lappend objects $word {*}[object_names [lindex $words [incr i]]]
        } elseif {[string match -* $word] && ![string is double -strict $word]} {
            lappend flags $word
        } elseif {[string is double -strict $word]} {
            lappend values [format %.6g $word]
        } else {
            dict lappend objects objects {*}[object_names $word]
        }
    }
    set signature [list [lindex $command 0] [join [lsort $flags] " "] [join $values " "]]
    foreach option [concat $::object_options objects] {
        if {[dict exists $objects $option]} {
            lappend signature "$option=[join [lsort [dict get $objects $option]] " "]"
        }
    }
    puts $::trace "exception\t[source_line]\t[join $signature |]"
}

proc record_delay {command operation} {
    set ports {}
    foreach word [lrange $command 1 end] {
        if {[regexp {_p_Port$} [lindex $word 0]]} {
            lappend ports {*}[lmap port $word { get_full_name $port }]
        }
    }
    puts $::trace "delay\t[source_line]\t[join $ports " "]"
}

foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis
                 set_disable_timing set_clock_groups set_clock_sense} {
    trace add execution $command enter record_exception
}
foreach command {set_input_delay set_output_delay} {
    trace add execution $command enter record_delay
}

source $sdc
close $trace

write_sdc -mode $mode -digits 6 $out_dir/$mode.written.sdc

# Clock arrival at each reference register, early and late, and the mean of the tree
set written [open $out_dir/$mode.written.sdc]
set references {}
foreach {-> clock pin_name} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\][^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]} [read $written]] {
    dict set references $clock $pin_name 1
}
close $written
set clocks [open $out_dir/$mode.clocks.tsv w]
dict for {clock pin_names} $references {
    foreach pin_name [dict keys $pin_names] {
        foreach corner [dict keys $corner_libs] {
            set scene ${mode}_$corner
            with_output_to_variable text [list report_arrival -scene $scene -digits 6 [get_pins $pin_name]]
            if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
                error "no rising arrival of $clock at $pin_name: $text"
            }
            puts $clocks [join [list $clock $corner $pin_name $early $late [mean_clock_arrival $clock $scene]] \t]
        }
    }
}
close $clocks
