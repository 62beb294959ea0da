# Leakage power of a routed layout at one corner, standard cells and SRAM macros apart. Sign-off's
# Liberty files are used at every corner: the flow platform's standard cells and the kit's SRAMs.
#
# Environment: LEAK_DEF, LEAK_CORNER (slow, typ or fast), LEAK_OUT (a file).

source [file join [file dirname [file normalize [info script]]] .. flow config.tcl]

set corner $::env(LEAK_CORNER)
set voltages {slow 1p08V_125C typ 1p20V_25C fast 1p32V_m40C}
set sram_voltages {slow 1p08V_125C typ 1p20V_25C fast 1p32V_m55C}
if {![dict exists $voltages $corner]} {
    puts "leakage: FAIL, no corner $corner"
    exit 1
}

read_liberty $platform_dir/lib/sg13g2_stdcell_${corner}_[dict get $voltages $corner].lib
foreach master $macro_masters {
    read_liberty $kit_dir/libs.ref/sg13g2_sram/lib/${master}_${corner}_[dict get $sram_voltages $corner].lib
}
read_lefs
read_def $::env(LEAK_DEF)

# Leakage does not depend on activity, so no clock or toggle rate is set.
set cells 0.0
set macros 0.0
foreach inst [get_cells *] {
    set power [sta::instance_power $inst [sta::cmd_scene]]
    set leakage [lindex $power 2]
    if {[get_property $inst is_memory]} {
        set macros [expr {$macros + $leakage}]
    } else {
        set cells [expr {$cells + $leakage}]
    }
}
set out [open $::env(LEAK_OUT) w]
puts $out [format "corner %s cells_mw %.4f macros_mw %.4f total_mw %.4f" $corner [expr {$cells * 1e3}] \
               [expr {$macros * 1e3}] [expr {($cells + $macros) * 1e3}]]
close $out
puts "leakage: written to $::env(LEAK_OUT)"
