# Layout settings of release 1.4 of rxdm that differ from release 1.0's

# Floorplan
# Release 1.4 keeps release 1.0's outline and pins, so revision A takes 1.0's die. Revision B's
# width follows from it as before.
set frozen_die_a {2112.00 1625.40}

# Clock tree
# Spare groups are placed with the design, so the tree starts from them.
set cts_start_stage spares
