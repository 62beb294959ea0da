# Layout settings of the two-lane part rxdm_2lane that differ from rxdm's

# Clock tree
# Spare groups are placed with the design, so the tree starts from them.
set cts_start_stage spares

# Floorplan
# The spare groups add about 1.5% to the logic area before the tree. At 1.12 the routed
# design came out at 50.3% with them, so the allowance takes them in as well.
set area_allowance 1.14

# The window between the estimate banks and the robust buffers carries the register port and
# the frame-control and tone-map wires between the north rows and the channel. At 100 um its
# gcells held most of the global-route overflow, so the part, 112 um wider, gives it 140.
set south_window 140.0

# A later release of the part reads its own settings after these.
if {[info exists ::env(PART_SETTINGS)]} {
    source $::env(PART_SETTINGS)
}
