# Moves spare_g00_inv_1 into the middle of the placement keep-out
s/^\( *- spare_g00_inv_1 sg13g2_inv_1 + \)\(PLACED\|FIXED\) ( -\?[0-9]* -\?[0-9]* )/\1PLACED ( 835680 1493400 )/
