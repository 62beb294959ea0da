# Worst and port slacks of one mode and corner, from the routed DEF or the hand-off netlist

source [file join [file dirname [info script]] .. flow config.tcl]

# One corner a session, as at sign-off
set corner $::env(CHECK_CORNER)
if {[info exists ::env(CHECK_DEF)]} {
    read_lefs
}
foreach lib [dict get $view_libs $corner] {
    read_liberty $lib
}
if {[info exists ::env(CHECK_DEF)]} {
    read_def $::env(CHECK_DEF)
} else {
    read_verilog $::env(CHECK_NETLIST)
    link_design $design
}
read_spef $::env(CHECK_SPEF)

# Wire capacitance of one net as read, which follows the SPEF's capacitance unit
with_output_to_variable net_report {report_net -digits 8 $::env(CHECK_NET)}
if {![regexp {Wire capacitance: ([0-9.]+(?:e-?[0-9]+)?)} $net_report -> wire]} {
    error "no wire capacitance of $::env(CHECK_NET): $net_report"
}
puts [join [list parasitics [file tail $::env(CHECK_SPEF)] $wire] \t]

# Drivers left without parasitics, each with its count of loads
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set net [get_nets -of_objects [get_pins $name]]
    puts "unannotated\t$name\t[llength [get_pins -of_objects $net -filter {direction == input}]]"
}

# Reference registers of the port delays
set references {}
proc record_reference {command operation} {
    set at [lsearch -exact $command -reference_pin]
    set clock_at [lsearch -exact $command -clock]
    if {$at >= 0 && $clock_at >= 0} {
        set clock [lindex $command $clock_at+1]
        if {[regexp {_p_Clock$} $clock]} {
            set clock [get_name $clock]
        }
        dict set ::references $clock [get_full_name [lindex $command $at+1]] 1
    }
}
trace add execution set_input_delay enter record_reference
trace add execution set_output_delay enter record_reference

# The committed SDC reads the tree's arrivals; every warning between the markers is the SDC's
set ::clock_tree_built 1
puts "sdc begin"
read_sdc $::env(CHECK_SDC)
puts "sdc end"

dict for {clock pin_names} $references {
    foreach pin_name [dict keys $pin_names] {
        with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin_name]]
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            error "no rising arrival of $clock at $pin_name: $text"
        }
        puts [join [list reference $clock $pin_name $early $late] \t]
    }
}

puts "worst\tsetup\t[format %.6f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts "worst\thold\t[format %.6f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
foreach port [concat [all_inputs] [all_outputs]] {
    puts [join [list port [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]] \t]
}
