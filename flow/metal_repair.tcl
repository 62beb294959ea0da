# Metal-only change, timing: setup, hold and limits of the patched layout on sign-off's slow and
# fast parasitics. Repair may only take free spare buffers and route again, so a miss stops here
# with its paths.

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
eco_open $build_dir/patch.odb

eco_read_signoff_parasitics $build_dir/patch_parasitics
eco_report_scenes patched

# Paths through the change's own nets, at each scene
set change_pins [get_pins -quiet -of_objects [get_nets -quiet metal1_*]]
foreach scene [sta::scenes] {
    set name [$scene name]
    report_checks -scenes $name -through $change_pins -path_delay max -group_path_count 3 -format full_clock_expanded
    report_checks -scenes $name -through $change_pins -path_delay min -group_path_count 3 -format full_clock_expanded
}

set misses 0
foreach scene [sta::scenes] {
    if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0} {
        incr misses
    }
}
with_output_to_variable limits {
    report_check_types -violators -max_slew -max_capacitance -max_fanout
}
set limit_misses [regexp -all -line {\(VIOLATED\)} $limits]
if {$misses || $limit_misses} {
    puts $limits
    error "the metal-only change misses timing in $misses scenes and $limit_misses limits; repair needs spare buffers"
}
puts "Metal-only change: timing and limits met at every scene, no repair needed"
save_stage eco
