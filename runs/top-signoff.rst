Top sign-off, first whole run
=============================

Commit ba2226d's layout (``make final-top``), with the partition's abstract of commit 37c51b2 and its passing sign-off run in ``build/signoff/eap_partition``: ``signoff run signoff/bittern_eap.toml -j 3 --record``, started at 14:10 on that commit's files. When this record was written, after two and a half hours, the constraint audits (sdc, constrained, exceptions), clocks, levels and the record had not yet ended (DRC ended at 3 hours); the verdict is already SIGNOFF FAIL by the checks below.

Checks
------

==================== ========= ====================================================================
Check                Verdict   Figure or cause
==================== ========= ====================================================================
lock, size, design   pass
structure            FAIL      60 lockup latches not listed under ``[[allow]]``; listed since
                               (commit 7c38975), and ``--only structure`` passes 7 of 7
equiv, rtl           pass      netlist against the synthesized netlist and against the RTL,
                               with ``scan_en`` held at 0
bench, coverage      pass      20 of 20 runs; 100% of lines and branches
lvs                  pass      metal and vias traced to the cells' pins
gatesim              FAIL      0 of 24: from a random start reg_ack was high at time zero, before
                               the resets first assert; with the bench judging from the first reset
                               on, 23 of 24 pass, the shift run on the final netlist still failing
                               on reg_ack following the shifting state; with the bench of commit
                               f7c5476, ``--only gatesim`` passes 24 of 24 and ``--only bench`` 20 of 20
placement, grid      pass
crossings            FAIL      no ``[[crossing]]`` entries at the top; with them (commit b62b1f9)
                               ``--only crossings`` passes 14 of 14
power                pass      each partition counts with the 8.405 mW of its own run
ir                   pass      static drop 0.32% on VDD, 0.39% on VSS, at the 720 feed points
                               of each rail (limit 2.0%)
macros               pass
mutants              pass      as in the bench runs (29 of 30, 20 of 20)
parasitics,          pass
electrical, corners
slack                FAIL      90 of 96: shift-mode hold at every corner (below); func, capture
                               and bist meet setup (+3.9 ps at SS) and hold (+3.9 ps at FF)
drc                  FAIL      2 markers of V0.M1.AUX.3 (V0 not as wide as M1 across it) at
                               (280.56, 191.83) and (158.62, 178.33) on 267 of 1,334 windows;
                               708,069 markers in 19 rules that stock blocks break too, not
                               judged. The top routes signals on M1; the partition starts at M2
sdc, constrained,    --        not ended when this record was written
exceptions, clocks,
levels, record
==================== ========= ====================================================================

Shift-mode hold
---------------

::

   fail hold/shift/SS: -0.8559 ns (at least 0), ctx7_in_data[359] to u_partition7/ctx_in_data[359]; 1996 of 50710 endpoints miss
   fail output_hold/shift/SS: -0.46415 ns (at least 0), u_register_bridge.read_level[0]$_DFF_PP0_/QN to reg_rdata[0]; 831 of 3957 endpoints miss
   fail hold/shift/FF: -0.44223 ns (at least 0), ctx7_delayed_data[221] to u_partition7/ctx_delayed_data[221]; 4162 of 50710 endpoints miss
   fail output_hold/shift/FF: -0.25208 ns (at least 0), u_register_bridge.read_level[20]$_DFF_PP0_/QN to reg_rdata[20]; 831 of 3957 endpoints miss

The clock tree was built for ``clk`` and ``reg_clk``. In shift each group mux passes its ``scan_clk<g>``, which enters on the west edge and reaches the muxes along wires that no tree balances: partition 7's clock arrives far later than the reference of its context ports, and the register domain's flops (through their own mux) about 390 ps before the top's flops (flat timing). The ports' hold in shift, and the register port's crossings into the core, which carry no data while shifting, are what fail; the chains themselves hold at every group boundary (``make shift-hold``: +48.8 to +50.7 ps into the lockup latches at FF). The next layout needs the scan clocks balanced to the muxes as ``clk`` is, or constraints with written reasons for the paths that carry nothing in shift.

What was decided
----------------

- The structure, crossings and bench faults were mended in the configuration and the bench, each seen to pass with ``--only``; a second whole run waits for the shift clocks' balance.
- The shift-mode hold stands in ``signoff/pending`` with its figures.
