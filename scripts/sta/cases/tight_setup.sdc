# Self-test input: 600 ps more setup uncertainty, so that setup fails at the slow corner
set_clock_uncertainty -setup 600 [all_clocks]
