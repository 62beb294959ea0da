# Layout settings of the two-lane part rxdm_2lane that differ from rxdm's

# Clock tree
# Spare groups are placed with the design, so the tree starts from them.
set cts_start_stage spares
