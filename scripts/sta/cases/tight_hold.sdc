# Self-test input: 300 ps of hold uncertainty, so that hold fails at the fast corner
set_clock_uncertainty -hold 300 [all_clocks]
