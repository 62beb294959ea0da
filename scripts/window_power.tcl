# Typical-corner power of a simulated window, or the delays for a timed simulation, on a routed design

proc fail {message} {
    puts "FAIL $message"
    puts "window power: FAIL"
    exit 1
}

proc setting {variable {fallback ""}} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        return $::env($variable)
    }
    if {$fallback eq ""} {
        fail "$variable is not set"
    }
    return $fallback
}

proc input_file {variable} {
    set path [setting $variable]
    if {![file readable $path]} {
        fail "$variable: cannot read '$path'"
    }
    return $path
}

set signoff_power_tcl [input_file POWER_SIGNOFF_TCL]
set odb_file [input_file POWER_ODB]
set spef_file [input_file POWER_SPEF]
set ports_sdc [input_file POWER_PORTS_SDC]
set threads [setting POWER_THREADS 4]

# Liberty files of sign-off's power run, the typical cells and its SRAM copies
set stream [open $signoff_power_tcl]
set text [read $stream]
close $stream
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $text -> lib_files] || ![llength $lib_files]} {
    fail "no Liberty list in $signoff_power_tcl"
}

# Design with its typical parasitics and the drivers and loads of sign-off's power run. No clock is
# defined, because the timer would give every pin on a clock path the clock's own activity, ignoring
# the simulated one, and the SRAM copies pass the clock through to A_DOUT.
set_thread_count $threads
foreach lib_file $lib_files {
    if {![file readable $lib_file]} {
        fail "cannot read Liberty file '$lib_file'"
    }
    read_liberty $lib_file
}
read_db $odb_file
read_sdc $ports_sdc
read_spef $spef_file
set_cmd_units -time ns -capacitance pF -resistance kOhm

# Delays for a timed simulation
if {[info exists ::env(POWER_SDF_OUT)]} {
    write_sdf -include_typ -digits 4 -no_timestamp $::env(POWER_SDF_OUT)
    puts "window power: delays written to $::env(POWER_SDF_OUT)"
    exit 0
}

# Activity of every net, from the window's own toggle counts (transitions per second and time high)
set activity_file [input_file POWER_ACTIVITY]
set out_dir [setting POWER_OUT]
file mkdir $out_dir
set stream [open $activity_file]
set window_s 0.0
while {[gets $stream line] >= 0} {
    if {[string match "#*" $line]} {
        regexp {window_s (\S+)} $line -> window_s
        continue
    }
    lassign $line name density duty
    set activity($name) [list $density $duty]
}
close $stream
if {$window_s <= 0.0 || ![array size activity]} {
    fail "$activity_file holds no window or no net"
}

# The density option counts transitions per user time unit, here one ns.
set nets_set 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input" && [info exists activity($name)]} {
        lassign $activity($name) density duty
        set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    }
}
foreach net [get_nets *] {
    set name [string map {\\ {}} [get_full_name $net]]
    if {![info exists activity($name)]} continue
    lassign $activity($name) density duty
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins]} {
        set_power_activity -pins $pins -density [expr {$density * 1e-9}] -duty $duty
    }
    incr nets_set
}

# Pins whose power takes our activity
set pins_total 0
set pins_left 0
set left [open $out_dir/unannotated.txt w]
foreach inst [get_cells *] {
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins_total
        if {[lindex [get_property $pin activity] 2] ne "user"} {
            incr pins_left
            puts $left [get_full_name $pin]
        }
    }
}
close $left
set annotated_pct [expr {$pins_total ? 100.0 * ($pins_total - $pins_left) / $pins_total : 0.0}]
puts [format "window power: %d nets annotated, %.2f %% of %d pins" $nets_set $annotated_pct $pins_total]
if {$annotated_pct < 95.0} {
    fail [format "only %.2f %% of the pins take the simulated activity, at least 95 %% needed" $annotated_pct]
}

# Total, then each instance. Classes come from the netlist's structure, since no clock is defined.
report_power -digits 6 > $out_dir/power.rpt
set table [open $out_dir/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
set summary [open $out_dir/window.txt w]
puts $summary "window_s $window_s"
puts $summary "annotated_pct $annotated_pct"
close $summary
puts "window power: written to $out_dir"
