# The estimator's clock gate takes test_mode as its test enable, so it stays open in capture.
/^ *sg13g2_slgcp_1 \\u_chest\.u_clock_gate\.u_cell /,/;/ s/\.SCE([^)]*)/.SCE(test_mode)/
