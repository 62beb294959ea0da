# Every SRAM clock pin 3 ns late, read after the functional constraints

foreach sram [get_cells -filter "is_memory == 1"] {
    foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
        if {[llength [get_property $pin clocks]] == 0} {
            continue
        }
        set net [get_nets -of_objects $pin]
        set_assigned_delay -net -from [get_pins -of_objects $net -filter "direction == output"] -to $pin 3.0
    }
}
