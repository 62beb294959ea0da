# Clock grade of 117.5 MHz: rxdm (releases 1.0 to 1.3) and rxdm_2lane (releases 2.0 and 2.1).
# clk_core's period and the delay bounds that follow from it, read by constraints/rxdm_func.sdc and
# constraints/rxdm_shift.sdc when no other grade's entry file has read its own set first.
set clock_grade 117.5
set core_period 8.51
# Crossing and reset bound of set_max_delay, at most one clk_core period
set crossing_bound 8.5
