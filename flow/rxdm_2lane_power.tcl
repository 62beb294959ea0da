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
