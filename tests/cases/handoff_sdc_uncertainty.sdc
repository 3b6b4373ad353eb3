# Bad hand-off constraints, appended to the functional ones: setup uncertainty 5 ps above the committed 35 ps
set_clock_uncertainty -setup 40 [all_clocks]
