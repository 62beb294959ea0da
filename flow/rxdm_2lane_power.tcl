# Layout settings of release 2.1 of rxdm_2lane that differ from release 2.0's

# Floorplan
# Release 2.1 replaces 2.0's views in place, so revision A keeps 2.0's die. Revision B's width
# follows from it as before.
set frozen_die_a {2233.44 1719.90}
