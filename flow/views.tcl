# Timing model of one mode and corner for the chip, in a session of its own

source [file join [file dirname [info script]] config.tcl]

# With several corners loaded, a model takes the slow corner's delays, so each corner
# gets a session with only its own libraries.
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set library $::env(VIEW_LIBRARY)
set_thread_count $threads
foreach lib [dict get $view_libs $corner] {
    read_liberty $lib
}
read_db $build_dir/final.odb
set spef $::env(VIEW_SPEF)
read_spef $spef
set ::clock_tree_built 1

# The hand-off SDC without its driving cells, which the model would otherwise count into
# every arc. The chip's own drivers take their place.
set sdc $::env(VIEW_SDC)
read_sdc $sdc
write_timing_model -library_name $library -cell_name $design $build_dir/$library.lib.raw

# Conditions of the model, as a comment below the tool's first line
set stream [open $sdc]
set constraints [read $stream]
close $stream
if {![regexp {set_load -pin_load ([0-9.]+)} $constraints -> load]} {
    error "$sdc sets no output load"
}
set cases [lmap {-> value port} [regexp -all -inline {set_case_analysis ([01]) \[get_ports \{(\w+)\}\]} $constraints] {
    string cat $port " = " $value
}]
if {![regexp {set_timing_derate -late ([0-9.]+)} $constraints -> late]} {
    error "$sdc sets no late derate"
}
regexp {_(\d)p(\d+)V_(m?\d+)C\.lib$} [lindex [dict get $view_libs $corner] 0] -> volts decimals degrees
set pvt "$volts.$decimals V, [string map {m -} $degrees] C"
set variation [format %g [expr {round(($late - 1) * 1000) / 10.0}]]
set notes [list \
    "$library: $design in $mode mode at the $corner corner ($pvt), revision $revision." \
    "Written from the routed database and the hand-off SPEF of its corner, [file tail $spef], with the clock" \
    "tree propagated, on the views' ${design}_$mode.sdc without its driving cells, with [join $cases { and }] held static." \
    "Outputs drive [format %g [expr {$load * 1000}]] fF. Inputs have no driving cell, so the chip's own driver and slew apply." \
    "Setup and hold arcs carry the block's $variation% on-chip variation. Clock-to-output arcs are nominal," \
    "so the chip's own derate applies to them. Clock uncertainty is left to the chip." \
    "Left out: the bounds on the crossings between clk_core and clk_host and on the reset inputs," \
    "which are exceptions inside the block. The resets keep only the checks at their synchronizers, as setup arcs."]

set raw [open $build_dir/$library.lib.raw]
set model [open $build_dir/$library.lib w]
puts $model [gets $raw]
foreach line $notes {
    puts $model "/* $line */"
}
fcopy $raw $model
close $raw
close $model
file delete $build_dir/$library.lib.raw
