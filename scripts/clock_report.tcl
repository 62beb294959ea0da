# Clock insertion delay and skew at the port registers and SRAM clock pins of the routed rxdm

source [file join [file dirname [file normalize [info script]]] .. flow config.tcl]

proc input_files {variable fallback} {
    set paths [expr {[info exists ::env($variable)] ? $::env($variable) : $fallback}]
    foreach path $paths {
        if {![file readable $path]} {
            puts "FAIL $variable: cannot read '$path'"
            puts "clock report: FAIL"
            exit 1
        }
    }
    if {![llength $paths]} {
        puts "FAIL $variable: no file given"
        puts "clock report: FAIL"
        exit 1
    }
    return $paths
}

set def_file [input_files CLOCK_DEF $build_dir/final.def]
set spef_file [input_files CLOCK_SPEF $build_dir/final.spef]
set sdc_files [input_files CLOCK_SDC $root_dir/constraints/rxdm_func.sdc]
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
set mode [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "func"}]

# Design at one corner, clocks propagated through the built tree
set_thread_count $threads
read_lefs
define_corners $corner
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_def $def_file
set clock_tree_built 1
foreach sdc_file $sdc_files {
    read_sdc $sdc_file
}
set_propagated_clock [all_clocks]
read_spef $spef_file

proc arrival {pin} {
    get_property $pin arrival_max_rise
}

proc clock_of {pin} {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        return ""
    }
    get_name [lindex $clocks 0]
}

proc is_buffer {cell} {
    get_property [get_lib_cells -of_objects $cell] is_buffer
}

proc touches_port {net} {
    expr {[llength [get_ports -quiet -of_objects $net]] > 0}
}

proc pins_on {net direction} {
    get_pins -quiet -of_objects $net -filter "direction == $direction"
}

# Register clock pins by register
set clock_pin_of [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] $pin
}

# Port registers: D from a port, or Q to a port, directly or through one buffer
set port_registers [dict create]
foreach register [all_registers -edge_triggered] {
    foreach pin [get_pins -of_objects $register] {
        set pin_name [get_property $pin lib_pin_name]
        set net [get_nets -quiet -of_objects $pin]
        if {$pin_name ni {D Q Q_N} || $net eq ""} {
            continue
        }
        set on_port [touches_port $net]
        set near [expr {$pin_name eq "D" ? "output" : "input"}]
        set far [expr {$pin_name eq "D" ? "input" : "output"}]
        foreach neighbour [pins_on $net $near] {
            set cell [get_cells -of_objects $neighbour]
            if {$on_port || ![is_buffer $cell]} {
                continue
            }
            foreach far_pin [get_pins -of_objects $cell -filter "direction == $far"] {
                set on_port [expr {$on_port || [touches_port [get_nets -of_objects $far_pin]]}]
            }
        }
        if {$on_port} {
            dict set port_registers [get_full_name $register] 1
        }
    }
}

set failures {}

# Insertion delay and skew per clock
proc summary {label clock arrivals} {
    set count [llength $arrivals]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
    puts [format "%-9s %-16s %6d %7.3f %7.3f %7.3f %7.3f" $clock $label $count $low $mean $high [expr {$high - $low}]]
}

set register_arrivals [dict create]
dict for {register_name _} $port_registers {
    set pin [dict get $clock_pin_of $register_name]
    set clock [clock_of $pin]
    if {$clock eq ""} {
        lappend failures "port register $register_name has no single clock"
        continue
    }
    dict lappend register_arrivals $clock [arrival $pin]
}

set sram_arrivals [dict create]
set sram_pins {}
foreach sram [get_cells -filter "is_memory == 1"] {
    foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
        set clock [clock_of $pin]
        if {$clock ne ""} {
            dict lappend sram_arrivals $clock [arrival $pin]
            lappend sram_pins $pin $clock
        }
    }
}

puts "Clock arrival at the $corner corner in $mode mode, latest rising edge (ns)"
puts [format "%-9s %-16s %6s %7s %7s %7s %7s" clock group count min mean max skew]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    if {![dict exists $register_arrivals $clock]} {
        lappend failures "no port register found on $clock"
    } else {
        summary "port registers" $clock [dict get $register_arrivals $clock]
    }
    if {[dict exists $sram_arrivals $clock]} {
        summary "SRAM clock pins" $clock [dict get $sram_arrivals $clock]
    }
}

# Each SRAM clock pin against the registers that capture the read data of its port. Where the
# part's settings plan a lead for the macro, the lead at the slow corner in functional mode must
# reach the plan less the allowance for repair and routing drift.
if {[info exists ::env(CLOCK_PLAN)]} {
    source [input_files CLOCK_PLAN {}]
}
set planned_leads [expr {[info exists sram_clock_lead] ? $sram_clock_lead : {}}]
set sram_lead_drift 0.12
set judge_leads [expr {[dict size $planned_leads] && $corner eq "slow" && $mode eq "func"}]
puts ""
puts [format "%-40s %8s %8s %8s %8s  %s" "SRAM clock pin" arrival capture margin planned "earliest capture register"]
set checked_srams {}
foreach {pin clock} $sram_pins {
    set sram [get_cells -of_objects $pin]
    set port_prefix [lindex [split [get_property $pin lib_pin_name] _] 0]
    set outputs [get_pins -quiet -of_objects $sram -filter "direction == output && lib_pin_name =~ ${port_prefix}_DOUT*"]
    if {$outputs eq ""} {
        continue
    }
    set earliest ""
    foreach endpoint [get_fanout -from $outputs -endpoints_only] {
        set capture_name [get_full_name [get_cells -of_objects $endpoint]]
        if {![dict exists $clock_pin_of $capture_name]} {
            continue
        }
        set capture_arrival [arrival [dict get $clock_pin_of $capture_name]]
        if {$earliest eq "" || $capture_arrival < $earliest} {
            set earliest $capture_arrival
            set earliest_name $capture_name
        }
    }
    if {$earliest eq ""} {
        continue
    }
    lappend checked_srams [get_full_name $sram]
    set margin [expr {$earliest - [arrival $pin]}]
    set wrapper [lindex [split [get_full_name $sram] .] 0]
    set planned [expr {[dict exists $planned_leads $wrapper] ? [format %.3f [dict get $planned_leads $wrapper]] : "-"}]
    puts [format "%-40s %8.3f %8.3f %8.3f %8s  %s" [get_full_name $pin] [arrival $pin] $earliest $margin $planned $earliest_name]
    if {$margin < 0} {
        lappend failures [format "%s arrives %.3f ns after its capture register %s" [get_full_name $pin] [expr {-$margin}] $earliest_name]
    }
    if {$judge_leads && $planned ne "-" && $margin < $planned - $sram_lead_drift} {
        lappend failures [format "%s leads its read registers by %.3f ns, planned %.3f ns less %.3f ns of drift" \
                              [get_full_name $pin] $margin $planned $sram_lead_drift]
    }
}
foreach sram [get_cells -filter "is_memory == 1"] {
    if {[get_full_name $sram] ni $checked_srams} {
        lappend failures "[get_full_name $sram] has no read data captured by a register"
    }
}
if {![llength $checked_srams]} {
    lappend failures "no SRAM found"
}

# Insertion delay of each clock gate and of the registers behind it
proc driver_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return ""
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    return [lindex $drivers 0]
}

set gate_arrivals [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set driver [driver_of $pin]
    for {set depth 0} {$driver ne "" && $depth < 40} {incr depth} {
        set cell [get_cells -of_objects $driver]
        if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
            dict lappend gate_arrivals [get_full_name $cell] [arrival $pin]
            break
        }
        if {![is_buffer $cell]} {
            break
        }
        set driver [driver_of [get_pins -of_objects $cell -filter "direction == input"]]
    }
}
set gates [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
    puts ""
    puts [format "%-52s %8s %6s %8s %8s %8s" "clock gate" "CLK" flops min mean max]
    foreach gate [lsort [lmap gate $gates { get_full_name $gate }]] {
        set clock_arrival [arrival [get_pins $gate/CLK]]
        if {![dict exists $gate_arrivals $gate]} {
            puts [format "%-52s %8.3f %6d %8s %8s %8s" $gate $clock_arrival 0 - - -]
            continue
        }
        set arrivals [dict get $gate_arrivals $gate]
        puts [format "%-52s %8.3f %6d %8.3f %8.3f %8.3f" $gate $clock_arrival [llength $arrivals] \
                  [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
                  [tcl::mathfunc::max {*}$arrivals]]
    }
}

# Registers named by the caller, such as a spare flop that a change put into use, against
# every register of their clock
if {[info exists ::env(CLOCK_REGISTERS)] && [llength $::env(CLOCK_REGISTERS)]} {
    set clock_arrivals [dict create]
    dict for {register_name pin} $clock_pin_of {
        set clock [clock_of $pin]
        if {$clock ne ""} {
            dict lappend clock_arrivals $clock [arrival $pin]
        }
    }
    puts ""
    puts [format "%-30s %-9s %8s %8s %8s" register clock arrival "clock min" "clock max"]
    foreach register_name $::env(CLOCK_REGISTERS) {
        if {![dict exists $clock_pin_of $register_name]} {
            lappend failures "$register_name is not a register of the design"
            continue
        }
        set pin [dict get $clock_pin_of $register_name]
        set clock [clock_of $pin]
        if {$clock eq ""} {
            lappend failures "$register_name has no single clock"
            continue
        }
        set arrivals [dict get $clock_arrivals $clock]
        puts [format "%-30s %-9s %8.3f %8.3f %8.3f" $register_name $clock [arrival $pin] \
                  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
}

puts ""
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "clock report: FAIL"
    exit 1
}
puts "clock report: PASS"
