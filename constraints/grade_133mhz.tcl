# Clock grade of 133.3 MHz: rxdm_2lane release 3.0.
# clk_core's period and the delay bounds that follow from it, read by the grade's entry files
# constraints/rxdm_fast_func.sdc and constraints/rxdm_fast_shift.sdc before the mode files.
set clock_grade 133.3
set core_period 7.5
# Crossing and reset bound of set_max_delay, at most one clk_core period
set crossing_bound 7.5
