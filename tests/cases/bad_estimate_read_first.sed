# Reserved codes of a pair's first carrier counted as used in the estimate read
s/^\(  assign estimate_needed = a_valid & (\)code_used(a_code\[3:0\])/\1(a_code[3:0] != 4'd0)/
