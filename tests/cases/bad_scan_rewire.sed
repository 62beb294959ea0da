# The load of scan_in[3] moves to scan_in[4], so chain 3 shifts the pattern of chain 4.
s/(scan_in\[3\])/(scan_in[4])/
