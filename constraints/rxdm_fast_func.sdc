# rxdm_2lane functional mode at the 133.3 MHz grade: the grade's clock variables, then the mode file
# that both grades share
source constraints/grade_133mhz.tcl
source constraints/rxdm_func.sdc
