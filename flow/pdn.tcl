# Power grid: Metal1 rails, Metal5 straps, TopMetal1 straps as the block's supply pins

source [file join [file dirname [info script]] config.tcl]
open_stage floorplan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_strap_width -pitch $topmetal1_strap_pitch \
    -spacing [expr {$topmetal1_strap_pitch / 2 - $topmetal1_strap_width}] -offset [expr {$topmetal1_strap_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 runs parallel to the rails and joins nothing in the cell rows, so its straps
# are laid only across the SRAMs, whose supplies are upright Metal4 pins.
define_pdn_grid -name sram -macro -cells $macro_masters -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_strap_width -pitch $metal5_strap_pitch \
    -spacing [expr {$metal5_strap_pitch / 2 - $metal5_strap_width}] -offset $metal5_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
