# Two-register wrapper around one timing model, timed with the port budgets

source [file join [file dirname [info script]] .. flow config.tcl]

set corner $::env(CHECK_CORNER)
read_liberty [lindex [dict get $view_libs $corner] 0]
read_liberty $::env(CHECK_MODEL)
read_verilog $::env(CHECK_WRAPPER)
link_design $::env(CHECK_WRAPPER_TOP)

puts "sdc begin"
read_sdc $::env(CHECK_WRAPPER_SDC)
puts "sdc end"

# Slack through every pin of the block
foreach pin [get_pins -of_objects [get_cells $::env(CHECK_INSTANCE)]] {
    puts [join [list pin [get_property $pin lib_pin_name] [get_property $pin slack_max] [get_property $pin slack_min]] \t]
}
