# Setup slack of every net of the layout that a metal-only change starts from, at the slow
# corner on sign-off's parasitics, so that the change does not load nets with little to spare

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
eco_open $::env(ECO_BASE_DIR)/eco.odb

foreach scene [sta::scenes] {
    if {[string match *_slow [$scene name]]} {
        read_spef -corner [$scene name] $::env(ECO_BASE_DIR)/rxdm_slow.spef
    }
}

set stream [open $build_dir/base_slack.tsv w]
puts $stream "net\tslack_ns"
foreach net [get_nets *] {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$drivers eq ""} {
        continue
    }
    set slack [get_property [lindex $drivers 0] slack_max]
    if {$slack eq "INF" || $slack eq ""} {
        continue
    }
    puts $stream "[get_full_name $net]\t[format %.4f $slack]"
}
close $stream
