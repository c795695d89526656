# Self-test input for the group boundaries in shift mode: a least delay that
# hold into the latches of boundary 3->4 can't meet, and no hold check at all
# into or out of the latches of boundary 5->6
set_min_delay 3000 -to [get_pins {u_test_control.g_chain[*].g_crossing[1].u_lockup_latch.u_latch/D}]
set_false_path -hold -to [get_pins {u_test_control.g_chain[*].g_crossing[2].u_lockup_latch.u_latch/D}]
set_false_path -hold -from [get_cells {u_test_control.g_chain[*].g_crossing[2].u_lockup_latch.u_latch}]
