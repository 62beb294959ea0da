# An instance that no netlist holds, added at the end of the table
$a u_lane9.ghost\tsg13g2_inv_1\t1e-06\t1e-06\t0.0\t2e-06
