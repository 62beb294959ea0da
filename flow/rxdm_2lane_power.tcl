# Layout settings of releases 2.1 and 2.2 of rxdm_2lane that differ from release 2.0's

# Floorplan
# Release 2.1 replaces 2.0's views in place, so revision A keeps 2.0's die. Revision B's width
# follows from it as before.
set frozen_die_a {2233.44 1719.90}

# Clock tree
# Routing moved u_tmap_ram3's clock pin 0.17 ns later than the tree had placed it on release
# 2.2's revision A, past the 0.12 ns of drift that the shared margin allows for, and the pin then
# arrived 2 ps after its read registers. The pins are pulled for a 0.20 ns lead instead.
set sram_clock_margin 0.20

# Revision B's tree at the default slew aim (92.5 ps at the registers) had 153 ungated buffers
# against revision A's 129, 56 of them sg13g2_buf_8, and the revision missed release 2.1's power
# by 2.0%. Aimed at 123 ps, it has 131 ungated buffers, 45 of them sg13g2_buf_8, and its clock
# network takes 0.41 mW less over the workload run (runs/21_release_2_2_b_power.rst).
if {$revision eq "B"} {
    set cts_load_ratio 0.8
}
