# Gives the slow corner's SPEF the typical capacitance unit
s/^\*C_UNIT 1\.12 PF$/*C_UNIT 1 PF/
