# The gated clock of the estimator's gate taken out of the activity
/^set "::so::activity(u_chest\.u_clock_gate\.u_cell\.GCLK)"/d
