# Layout settings of releases 3.0 and 3.1 of rxdm_2lane, the 133.3 MHz grade, that differ from release 2.1's

source [file join [file dirname [file normalize [info script]]] rxdm_2lane_power.tcl]

# Libraries
# Sign-off times the standard cells with the flow platform's Liberty. The kit's newer files give
# each input pin a capacitance range whose upper end slowed a lane path of release 2.1 by
# 0.32 ns against sign-off, so at 7.5 ns the flow repairs against the platform's files too.
foreach corner {slow typ fast} voltage {1p08V_125C 1p20V_25C 1p32V_m40C} {
    set libs [expr {$corner eq "typ" ? [dict get $view_libs typ] : [dict get $corner_libs $corner]}]
    set libs [lreplace $libs 0 0 $platform_dir/lib/sg13g2_stdcell_${corner}_$voltage.lib]
    dict set view_libs $corner $libs
    if {$corner ne "typ"} {
        dict set corner_libs $corner $libs
    }
}

# Clock tree
# The 133.3 MHz grade keeps the tree's default slew aim on both revisions.
unset -nocomplain cts_load_ratio

# Each SRAM clock pin leads its read registers by release 2.1's measured lead at that macro, its
# read path's deficit at 7.5 ns, the 0.1 ns aim and 0.12 ns for repair and routing drift, rounded
# up to 10 ps (runs/16_fast_baseline.rst). A pin pulled past its plan by more than the tolerance
# gets a buffer of its own on the macro's branch.
set sram_clock_leads [dict create \
    A {u_chest_ram0 0.56 u_chest_ram1 0.50 u_robust_ram0 0.54 u_robust_ram1 0.48
       u_tmap_ram0 0.39 u_tmap_ram1 0.44 u_tmap_ram2 0.43 u_tmap_ram3 0.42} \
    B {u_chest_ram0 0.44 u_chest_ram1 0.46 u_robust_ram0 0.53 u_robust_ram1 0.56
       u_tmap_ram0 0.38 u_tmap_ram1 0.36 u_tmap_ram2 0.60 u_tmap_ram3 0.61}]
set sram_clock_lead [dict get $sram_clock_leads $revision]
set sram_pull_steps 4
set sram_lead_tolerance 0.25

# On revision B the pulls hung u_chest_ram0 and u_robust_ram0 on one sg13g2_buf_2 about 1,000 um
# of wire from the first macro, and u_robust_ram0's routed lead came 9 ps short of its plan. A pin
# still short after its pulls has its driver sized up while its lead grows. Revision A's routed
# leads meet their plans, and its layout stays as it was.
if {$revision eq "B"} {
    set sram_driver_sizing 1
}
