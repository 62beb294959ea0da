# Moves input A of spare_g00_inv_0 from its tie net onto the test_mode net
s/ ( spare_g00_inv_0 A )//
s/^\( *- test_mode ( PIN test_mode )\)/\1 ( spare_g00_inv_0 A )/
