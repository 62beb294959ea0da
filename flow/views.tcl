# Timing view of one corner for the chip, in a session of its own

source [file join [file dirname [info script]] config.tcl]

# With several corners loaded, a view takes the slow corner's delays, so each corner
# gets a session with only its own libraries.
set corner $::env(VIEW_CORNER)
set_thread_count $threads
foreach lib [dict get $view_libs $corner] {
    read_liberty $lib
}
read_db $build_dir/final.odb

set ::clock_tree_built 1
read_sdc [dict get $sdc_files func]
read_spef $build_dir/final.spef

# The model would otherwise count the port's driving cell into every arc.
set_drive 0 [all_inputs]
write_timing_model -library_name ${design}_$corner $build_dir/final_$corner.lib
