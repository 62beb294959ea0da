# Reserved codes of a pair's second carrier counted as used in the estimate read
s/^\(  assign estimate_needed = a_valid & (code_used(a_code\[3:0\]) | \)code_used(a_code\[7:4\])/\1(a_code[7:4] != 4'd0)/
