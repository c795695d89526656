Top early sign-off
==================

``signoff run signoff/bittern_eap.toml --early build/top/1_synth.v``, on the synthesized netlist of the top, which CI does not place. The run checks lock, the constraints' limits, constrained endpoints and exceptions in every mode and corner with ideal clocks.

First attempt
-------------

On the constraints of the first top placement the run was stopped after 28 minutes, with one mode's audit still running. The audit searches from each group of input ports, twice per mode, and a port named in a false path or maximum delay forms a group of its own. ``set_false_path -from scan_in[*]`` had split the scan inputs into 144 groups, at 1 to 5 s per search.

The scan ports then took ten-cycle multicycles instead (they shift at 100 MHz), with their reasons, which is tighter than a false path and leaves about 70 groups. A ``set_max_delay`` from ``reg_rst_n`` to the register port's outputs matched no path, because the timer does not trace asynchronous clear arcs, and was removed.

Second attempt (commit 6d29d62 constraints, 6 cores, machine shared)
--------------------------------------------------------------------

The 12 timing sessions took 2.5 minutes. The audits ran at most two at a time: shift 5.3 minutes, func 22.6, capture 27.5, and the run was stopped in the bist audit after about 30 minutes, so no verdict was reached. The searches from ``test_mode`` (74 s) and ``scan_en`` (over 60 s) dominate, although every mode holds them by case analysis. Disabling the clock muxes' select arcs did not shorten them. A whole run is estimated at about 45 minutes.

Decision: CI starts the top's synthesis and early sign-off first and runs the other steps beside it. The cause of the slow searches through the mode pins is open.

Runs in clean checkouts, as CI runs them
----------------------------------------

============ ========== ==================================================================================
Commit       Time       Verdict
============ ========== ==================================================================================
fcbdbf0      38.5 min   FAIL in sdc: no project port entry for the scan ports in func, capture and bist,
                        for the engine, context and register ports in shift, or for the BIST status pins
1de0dac      40.0 min   FAIL in sdc: the BIST status pins' output delay of 0 ns (a budget must be above 0)
59a88be      34.5 min   FAIL in sdc, 42 of 43 items: the same pins in the shift file, which sets its own
5935b19      23.8 min   SIGNOFF PARTIAL: lock, exceptions, constrained, sdc (43 of 43) pass; run alone
============ ========== ==================================================================================

The project's configuration now gives every mode's ports a budget, the BIST status pins take 200 ps outside in every mode file, and lock, exceptions and constrained passed in each run.

