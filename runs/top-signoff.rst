Top sign-off runs
=================

Fourth whole run: the port ECO's layout, on commit e630631
----------------------------------------------------------

The layout of the flow of commit 2c25e70 (``make final-top``: the earlier stages of b787ec9's layout, rebuilt bit for bit, then the port ECO in four rounds with sessions in OpenROAD's timer on the layout tool's extraction, and the final stage) with the partition of commit 0acccd5: ``signoff run signoff/bittern_eap.toml -j 12 --record``, started at 08:10 on commit e630631's files. When this was written, at 09:40, every check but the four constraint audits and the three that wait on them had ended; the audits, started at 08:36, ran at about half the speed of the third run's beside other work on the machine (layout trials, flat timing and CI), so the run was not expected to end within the session.

- 23 checks passed: lock, size, design, structure, bench, coverage, placement, equiv, crossings, rtl, grid, macros, parasitics, electrical (25 of 25: the slew and the two port buffers of the third run are mended), corners, power, gatesim (24 of 24), lvs, ir, mutants, routing and drc.
- slack: open, 95 of 96 items. Setup +17.9 ps at SS in func, capture and bist (+169.6 ps in shift); hold +3.6 ps at FF in func and capture, +11.7 ps at TT, and -0.28 ps at FF in shift on one endpoint, a path of the register bridge (``captured_addr[15]`` to ``access_addr[15]``), which both clocks reach through different muxes while shifting.

Worst slack by session (ns; setup, then hold): func SS +0.0179 / +0.0138, func FF +0.1731 / +0.0036; shift SS +0.1696 / +0.0138, TT +0.4231 / +0.0117, FF +0.5559 / -0.0003; capture SS +0.0179 / +0.0138, TT +0.1200 / +0.0117, FF +0.1731 / +0.0036; bist TT +0.1200 / +0.0117.

What it decided: the ECO's sessions had timed that path at +10.6 ps, on the layout tool's extraction, which has no coupling capacitance; in OpenROAD's timer on OpenROAD's own extraction it reads -0.28 ps, as sign-off does. The port ECO and ``make top-corners`` now extract with OpenROAD's extractor (commit ca3cf69), and ``make top-corners`` on this layout reads exactly the run's figures (+17.9, +3.6 and -0.3 ps).

Third whole run: ended in 2 hours 8 minutes, on commit e46771c
----------------------------------------------------------------

The layout of commit b787ec9 (``make final-top``, L16 in ``top-layout.rst``: long wires planned, 82,589 cells without fill and taps, 200 MB routed DEF) with the partition and abstract of commit 0acccd5 and its passing sign-off run: ``signoff run signoff/bittern_eap.toml -j 12 --record``, started at 05:15 on commit e46771c's files, on signoff 1.6d, with ``patience = 6``. It ended after 7,674 s (2 h 8 min): **SIGNOFF FAIL**, 27 checks passed, electrical failed, slack open (pending row), and the record written.

With ``-j 12`` the command's pool held all ten timing sessions at once, so the four constraint audits (one for each mode) ran side by side from 05:31, each in one thread and about 2.4 GB; with ``-j 8`` at most three had run together, since the other sessions took the pool's threads. Each audit searched from every one of the 11,053 ports twice, before and after the exceptions: about 60 minutes a pass at 2.4 to 4 ports a second. Every other check had ended by 40 minutes.

====================== ============ ============================================================
Check                  Ended at (s) Verdict, figure
====================== ============ ============================================================
lock, size, design     0 to 49      pass
structure, placement   50, 64       pass (60 listed lockup latches; taps)
bench, coverage, equiv 78 to 126    pass (20 of 20; 100% / 100%; 6 of 6)
crossings, rtl         156, 293     pass (14 of 14; 6 of 6)
grid, macros           416, 723     pass
gatesim                941          pass, 24 of 24
parasitics, corners    959, 967     pass
electrical             965          FAIL: one pin over the slew limit (``load_slew130227/A``, 329.4 ps against 320) in each mode at SS; two input ports with no buffer (``counter0_req_credit``, ``lookup0_req_credit``)
slack                  968          open: setup -5.6 ps at SS in func, capture and bist (8 endpoints, ``lookup1_rsp_data[114]``); hold -3.0 ps at FF in shift (5 endpoints, ``lookup0_rsp_data[21]``); 92 of 96 items pass
power, lvs             982, 1,009   pass (94.1 mW)
ir                     1,563        pass
mutants                1,826        pass (96.7% / 100%)
routing, drc           2,412, 2,414 pass (267 of 1,334 windows; no judged marker)
exceptions, clocks     7,646        pass (3 of 3; 29 of 29)
constrained, sdc       7,647, 7,662 pass (33 of 33; 43 of 43)
levels, goals          7,662        pass
record                 7,662        19 figures written to ``runs/signoff.csv``
====================== ============ ============================================================

What it decided:

- The 'tool:' rows for sdc, constrained, exceptions, clocks, levels and record are removed: each of these checks ended and passed within the run, which now ends well inside the 5-hour target.
- Both electrical faults come from the layout flow. The trim stage had taken out the two ports' buffers after hold repair made them delay cells; it now leaves port buffers alone. The slew is one that the layout tool's timer reads at 210 ps where OpenROAD's timer, as sign-off, reads 329 ps; the port ECO now times slew in OpenROAD's timer (``top-layout.rst``).
- The slack misses are those of ``make top-corners`` on the same layout (-3.9 ps setup, -3.2 ps shift hold), 1.7 ps worse in setup and 0.2 ps better in hold in sign-off's own extraction. The port ECO stage now closes them (``top-layout.rst``).
- The exceptions check notes that the multicycle paths of the functional constraints to and from the scan ports need the project's proof or assertion: the chain trace of ``make scan-shift-top`` is that proof.

Second whole run: all but the constraint audits, on commit 2ec7c2f
------------------------------------------------------------------

Commit 2ec7c2f's layout (``make final-top``: signals from M2, scan_clk0's delay cells, the ECO's shift round; ``top-layout.rst``), with the partition and abstract of commit 37c51b2 and its passing sign-off run: ``signoff run signoff/bittern_eap.toml -j 6 --record``, started at 18:20 on commit 2ec7c2f's files. After two hours every check but five had ended. The constraint audits then ran one mode at a time (the command admits one audit session at once in the machine's memory), the first, func, at about two ports a second over the top's 11,053 ports, so the four would have needed about six hours more, past the end of the working session that stops every run. The run was stopped at 20:36, before sdc, constrained, exceptions, clocks, levels and the record could end; ``--record`` wrote nothing. This stands in ``signoff/pending`` as a 'tool:' row.

==================== ========= ====================================================================
Check                Verdict   Figure or cause
==================== ========= ====================================================================
lock, size, design   pass
structure            pass      7 of 7; the 60 listed lockup latches
bench, coverage      pass      20 of 20 runs; 100% of lines and branches
equiv, rtl           pass      with ``scan_en`` held at 0
placement, grid      pass
gatesim              pass      24 of 24
mutants              pass      29 of 30 (96.7%) over all modules, 20 of 20 in control logic
power                pass      each partition with the 8.405 mW of its own run
lvs                  pass      metal and vias traced to the cells' pins
drc                  FAIL      no marker in a judged rule (267 of 1,334 windows; 707,114 markers in
                               17 rules that stock blocks break too, not judged); it failed only on
                               the stale pending row of the M1 markers, removed since
macros               pass
ir                   pass      static drop 0.32% on VDD, 0.35% on VSS (limit 2.0%)
crossings            pass      14 of 14
parasitics,          pass
electrical, corners
slack                FAIL      92 of 96 (below): setup at SS in func, capture and bist, and hold
                               at SS in shift; every other mode and corner meets both
sdc, constrained,    --        not ended: stopped with the run (the audits had done 925 of func's
exceptions, clocks,            ports in 8 minutes); signoff's own early run on the final layout
levels, record                 stands in for the first three (below)
==================== ========= ====================================================================

Slack::

   fail setup/func/SS: -0.007706 ns (at least 0), lookup2_rsp_tag[0] to u_return_crossbar.u_lookup_switch.input_tag[26]$_DFF_P_/D; 40 of 50722 endpoints miss, by 0.1367 ns in all
   fail hold/shift/SS: -0.007613 ns (at least 0), ctx0_in_data[178] to u_partition0/ctx_in_data[178]; 28 of 50710 endpoints miss, by 0.06631 ns in all
   fail setup/capture/SS: -0.007706 ns (at least 0), lookup2_rsp_tag[0] to u_return_crossbar.u_lookup_switch.input_tag[26]$_DFF_P_/D; 40 of 50719 endpoints miss
   fail setup/bist/SS: -0.007706 ns (at least 0), lookup2_rsp_tag[0] to u_return_crossbar.u_lookup_switch.input_tag[26]$_DFF_P_/D; 40 of 50722 endpoints miss

Worst slack by session (ns; setup, then hold): func SS -0.0077 / +0.0281, func FF +0.1681 / +0.0088; shift SS +0.1318 / -0.0076, TT +0.4053 / +0.0034, FF +0.5533 / +0.0014; capture SS -0.0077 / +0.0281, TT +0.1097 / +0.0190, FF +0.1681 / +0.0088; bist TT +0.1097 / +0.0190.

The shift-mode misses of the first run (856 ps at partition 7's context ports, 464 ps at ``reg_rdata``, the register bridge's crossings) are gone. What is left are 7.7 ps of setup on 40 engine-response inputs and 7.6 ps of hold on 28 context inputs of partitions 0 and 1, both at the slow corner only, where the layout's own ECO had read +9.3 ps and +6.7 ps. On ``lookup2_rsp_tag[0]`` the two differ in the register that the port budget counts from: the ECO, with both corners loaded, took one whose late arrival is 540 ps; sign-off, one corner a session, one at 563 ps. The shift round's delay cells on that input (HB3 and HB4 after the input buffer), which its shift-mode hold asked for, used up the rest.

Stand-in for the audits: ``signoff run signoff/bittern_eap.toml --early build/top/12_final.def -j 3`` on the same layout (ideal clocks, no parasitics, bus bits that the SDC names alike traced together), 35 minutes: SIGNOFF PARTIAL with lock, placement (taps of all 126,111 cells), exceptions 3 of 3, constrained 33 of 33 and sdc 43 of 43 passed. It notes that the multicycle paths of the functional constraints from the scan inputs and to the scan outputs (ten core cycles) need the project's proof or assertion. For the scan inputs the chain trace of the scan shift test now checks that each meets nothing but its chain's first SI pin (both final netlists pass; a copy with a gate on one scan input fails); the scan outputs' have none yet.

What was decided
~~~~~~~~~~~~~~~~

- Both last misses are small and at the slow corner only. ECO rounds timed at the slow corner alone mended them but broke shift-mode hold at the fast and typical corners on the same inputs (``top-layout.rst``, trial not adopted): the engine-response inputs sit between func setup at SS and shift hold at FF because of ``scan_clk0``'s long way to the core mux. The next layout shortens that way first.
- A whole top run does not end within one working session on this machine: pending row, 'tool:'.

First whole run: commit ba2226d
-------------------------------

Commit ba2226d's layout (``make final-top``), with the partition's abstract of commit 37c51b2 and its passing sign-off run in ``build/signoff/eap_partition``: ``signoff run signoff/bittern_eap.toml -j 3 --record``, started at 14:10 on that commit's files. When this record was written, after two and a half hours, the constraint audits (sdc, constrained, exceptions), clocks, levels and the record had not yet ended (DRC ended at 3 hours); the verdict is already SIGNOFF FAIL by the checks below.

Checks
~~~~~~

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
~~~~~~~~~~~~~~~

::

   fail hold/shift/SS: -0.8559 ns (at least 0), ctx7_in_data[359] to u_partition7/ctx_in_data[359]; 1996 of 50710 endpoints miss
   fail output_hold/shift/SS: -0.46415 ns (at least 0), u_register_bridge.read_level[0]$_DFF_PP0_/QN to reg_rdata[0]; 831 of 3957 endpoints miss
   fail hold/shift/FF: -0.44223 ns (at least 0), ctx7_delayed_data[221] to u_partition7/ctx_delayed_data[221]; 4162 of 50710 endpoints miss
   fail output_hold/shift/FF: -0.25208 ns (at least 0), u_register_bridge.read_level[20]$_DFF_PP0_/QN to reg_rdata[20]; 831 of 3957 endpoints miss

The clock tree was built for ``clk`` and ``reg_clk``. In shift each group mux passes its ``scan_clk<g>``, which enters on the west edge and reaches the muxes along wires that no tree balances: partition 7's clock arrives far later than the reference of its context ports, and the register domain's flops (through their own mux) about 390 ps before the top's flops (flat timing). The ports' hold in shift, and the register port's crossings into the core, which carry no data while shifting, are what fail; the chains themselves hold at every group boundary (``make shift-hold``: +48.8 to +50.7 ps into the lockup latches at FF). The next layout needs the scan clocks balanced to the muxes as ``clk`` is, or constraints with written reasons for the paths that carry nothing in shift.

What was decided
~~~~~~~~~~~~~~~~

- The structure, crossings and bench faults were mended in the configuration and the bench, each seen to pass with ``--only``; a second whole run waits for the shift clocks' balance.
- The shift-mode hold stands in ``signoff/pending`` with its figures.

Constraint audits on the routed database of the new top (trial build L12)
-------------------------------------------------------------------------

``signoff run signoff/bittern_eap.toml --only sdc,constrained,exceptions --out build/signoff-audit-L12 -j 8`` on the routed database of a trial build of commit e233d94's flow (the detailed route of L12, 180 MB DEF, no fill, 35,598 router markers left, which the audits do not judge), with the partition of commit 0acccd5. Started 02:12, ended 04:24 (131 min): **SIGNOFF PARTIAL**, sdc, constrained and exceptions open.

- The command let three audit sessions into its memory allowance at once: func, capture and shift started together at 02:24 (against one at a time on commit 2ec7c2f's 320 MB DEF), and bist followed at 03:24 when a slot freed.
- Each was stopped by its time-out at 60 minutes ("openroad had not finished after 60 minutes (patience = 3 triples every time-out)"), its report file still growing at the context ports of partition 7, the last group that it walks.
- Memory in use stayed under 17 GB of 47.

So the smaller database lets the audits run side by side, but each audit needs more than an hour on the top's 11,053 ports. ``signoff/bittern_eap.toml`` now sets ``patience = 6``. With three audits at a time, the four modes take two rounds of the longest audit, on top of the other checks (about two hours on commit 2ec7c2f). A whole run of the new top is still to be made and timed.

Flat timing: the port budgets' reference register
-------------------------------------------------

``make flat-timing`` on the layouts of the fourth whole run (commit e630631's top, 0acccd5's partition), each level extracted by ``flow/top/extract_spef.tcl``, first with the files of commit 8c89492 and then of commit 936ef24 (8 sessions, 3 at a time, 3 threads each, about 4.5 minutes a session).

Before (8c89492): -4.3 ps of setup at SS in func, capture and bist (17 engine-response inputs) and -11.0 ps of shift hold at FF (278 engine-response inputs). The paths across the two levels met. The top's mode files count every port budget from the register nearest the registers' mean clock arrival (the sign-off command's ``at_mean_arrival``). In the top's sign-off each partition is a timing view with no register, so the mean is the top's own registers'; over the flat netlist it took in every partition's registers as well. The sessions printed the two means, and a diagnostic session printed each level's:

=============== ========== ========== ============================
Registers       FF (ps)    SS (ps)    against the top's mean, FF
=============== ========== ========== ============================
top (20,950)    278.1      498.5      --
partition 0     323.6      550.1      +45.5
partition 1     315.4      542.9      +37.3
partition 2     296.1      534.6      +18.0
partition 3     283.3      520.0      +5.2
partition 4     296.1      534.5      +18.0
partition 5     283.0      519.4      +4.9
partition 6     329.3      553.9      +51.2
partition 7     317.8      537.8      +39.7
all (47,702)    293.5      519.9      +15.4
=============== ========== ========== ============================

The flat session now names the reference register itself, nearest the mean of the top's registers, and the top's mode files take it where the session defines it (``flat_port_reference``); elsewhere they still call ``at_mean_arrival``. A clock that reaches no register of the top (``scan_clk3``) counts from its edge at the port, as in the top's sign-off. Top synthesis with the new mode file gave a netlist identical to the old one.

After (936ef24), on the same layouts:

======= ====== ====== ========== ============ =====================================================================
Mode    Corner Check  Worst ps   Failing      Worst path
======= ====== ====== ========== ============ =====================================================================
func    SS     setup  +17.9      0            ``lookup*_rsp_data`` into the return crossbar (as the whole run read)
func    FF     hold   +1.8       0            ``ctx6_in_data[104]`` into partition 6, across the levels
shift   SS     setup  +86.1      0            ``rst_n`` into partition 0
shift   FF     hold   -0.3       1            the register bridge's ``captured_addr[15]`` to ``access_addr[15]``
======= ====== ====== ========== ============ =====================================================================

capture and bist equal func. The flat run now reads what the whole sign-off run of that layout read (+17.9 ps setup, -0.28 ps shift hold on the same path); the one miss is the top's own, which the port ECO of commit ca3cf69 mends (``make top-corners``: +7.3 ps shift hold at FF on its layout). The worst path across the levels is a context input of partition 6 at +1.8 ps: that partition's registers reach their clock 51 ps after the top's at the fast corner, and its 45 ps context hold budget covers all but that.

make signoff from a clean checkout
----------------------------------

``make signoff`` in a fresh clone of commit b0cef13 with an empty build folder, started at 10:38 (``SIGNOFF_CORES`` 12).

- Partition layout: 41 s. Top layout: 82 minutes (detailed route 14, the port ECO's six rounds most of the rest). The top's detailed route, ECO and final stages came out byte for byte as the flow of commit ca3cf69 had built them (``cmp`` of their DEF files and of the final netlist), so every figure of that layout (``make top-corners``: +14.0 ps setup, +9.1 and +7.3 ps hold) applies.
- Partition sign-off: **SIGNOFF PASS**, 28 checks, 15.5 minutes; setup +10.2 ps (SS), hold +8.4 ps (FF), the recorded figures unchanged.
- Top sign-off: its slack check passed every item but failed on the pending row ``bittern_eap:slack``, under which nothing failed any more ("nothing fails under the pending row bittern_eap:slack: remove the row"), so the run could only end in SIGNOFF FAIL. It was stopped at 12:40, 23 minutes in, with 18 checks passed (lvs and gatesim among them) and slack failed on that row alone.

The row was removed (commit 0ce6d12, which changes nothing else), the clone was moved to that commit, and ``make signoff`` started again at 12:41 on the same build folder: the layout steps found every stage up to date by content (9 s and 2 s), the partition's sign-off passed again (SIGNOFF PASS, 28 checks, 12 minutes), and the top's whole run started at 12:54.

=================== ======== ===================================================================================
Check               Ended    Result
=================== ======== ===================================================================================
lock to rtl         4 min    pass (lock, size, structure, design, placement, bench 20 of 20, coverage, equiv, crossings 14 of 14, rtl)
grid                16 min   pass
parasitics          16 min   pass
electrical          16 min   pass, 25 of 25
corners             16 min   pass, 17 of 17
slack               16 min   pass, 96 of 96
power, macros       19 min   pass
gatesim             25 min   pass, 24 of 24
ir                  30 min   pass
mutants             47 min   pass
routing             49 min   pass
drc                 54 min   pass (786,933 markers in 17 rules that stock blocks break too, not judged)
=================== ======== ===================================================================================

Worst slack in the slack check's timing reports (ps):

======= ====== ====== ====== ====== ====== ======
Mode    SS set SS hld TT set TT hld FF set FF hld
======= ====== ====== ====== ====== ====== ======
func    +14.0  +13.8  +118.2 +11.7  +171.9 +9.1
shift   +158.6 +13.8  +407.7 +11.7  +545.1 +5.7
capture +14.0  +13.8  +118.2 +11.7  +171.9 +9.1
bist    +14.0  +13.8  +118.2 +11.7  +171.9 +9.1
======= ====== ====== ====== ====== ====== ======

The shift hold figure at FF is ``lookup1_rsp_valid`` into the return crossbar (+5.7 ps, within the +5 ps closing margin).

The four constraint audits (func, shift, capture, bist) started together at 13:10 to 13:17, one session each. At 15:19 they had walked 6,579 to 7,549 of the 11,053 ports after applying the mode files, at 50 to 180 ports a minute depending on the port group, where the third run's audits (layout before the port ECO) had walked all of them in about an hour; the fourth run, on the previous port ECO layout, had also been slow. The cause is not yet found. They ended at about 15:58, and the run with them:

::

   PASS  clocks       29 of 29 items passed, 11141 s
   PASS  constrained  33 of 33 items passed, 11144 s
   PASS  sdc          43 of 43 items passed, 11171 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS bittern_eap: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The step took 11,186 s (3 h 6 min), within the 5 h target; the exceptions and lvs checks passed as well. Figures recorded: setup +14.0 ps, hold +5.7 ps, cell area 13,485.2 um2, 94.2 mW, IR 0.354% (limit 2%), mutants 29 of 30 and 20 of 20, coverage 100% and 100%, 218,890 timed endpoints. The project's own checks of the run then started and had not ended at the stop.

Own checks run apart on the same layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While the top's run went on, the project's checks ran on the layouts of that build: the flat ones on the exports of the two sign-off runs (copied out, each level extracted by ``flow/top/extract_spef.tcl``), the others in the development build, whose top and partition stages are byte for byte the same.

============================ ================ ==================================================================
Check (commit of its files)  Result           Figures
============================ ================ ==================================================================
flat timing (a493426)        pass             setup +14.0 ps (SS), hold +5.4 ps (FF), shift hold +6.4 ps (FF), shift setup +83.9 ps (SS); capture and bist equal func
shift hold (a493426)         pass             +49.2 to +57.0 ps into the lockup latches, 120 of 120 timed
scan shift, top (b0cef13)    pass             144 chains of 166 to 475 flops
four-state reset (a493426)   pass             52 of 52 judged outputs
BIST, top (a493426)          pass             24 of 24; each planted fault flags its own macro
shares (a493426)             fail             partition 9.49% and 53.55%; top 4.62% (84,702 cells); chip 7.67%; no SLVT
views (b0cef13)              pass             read back; the top's Liberty within 3.64 ps of a timing run (tolerance 5 ps)
shift IR, top (a493426)      pass             0.142% top, 0.193% with the partition (worst rail, 1.25x)
bumps (a493426)              pass             60 bumps at 50 um, checkerboard, 1,440 feed points
floorplan, routed partition  fail             utilization 53.5% (band 44% to 52%); outline, macros, halos, pins, layers, scan pass
============================ ================ ==================================================================

The make signoff run's own flat timing step would have run the files of commit 0ce6d12, which count the port budgets from every register's mean.

Release 1.0: make signoff with the release bars (commit 5ce2dbf)
------------------------------------------------------------------

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 5ce2dbf with an empty build folder, started at 16:46 on 2026-12-21. Both levels' figures had been recorded by the runs of commit 0ce6d12's ``make signoff`` (``runs/signoff.csv``), and the release bars compare each run with them. From this commit on, ``make signoff`` runs the partition's sign-off run and the own checks that need only the partition beside the top's layout, and the own checks that need the top beside the top's sign-off run (``scripts/signoff.sh``). Beside the layouts, CI ran once in another clone (19.5 minutes) and two partition trials ran with 4 threads (``runs/top-layout.rst``); beside the top's sign-off run, only its own checks.

- Partition layout from synthesis: 42 s. Top layout: 100 minutes (82 alone in the earlier run). The top's detailed route and final layout, and the partition's final layout, came out byte for byte as in 0ce6d12's run (``cmp`` of the DEF files and the final netlists), so its recorded figures stand for this layout.
- Partition sign-off with the release bars: **SIGNOFF PASS eap_partition**, 29 checks (record: 20 of 20 figures within 2%), 24 min 34 s with 8 cores beside the top's layout.
- Top sign-off with the release bars: **SIGNOFF PASS bittern_eap**, 30 checks (record: 21 of 21 figures within 2%), 3 h 8 min (11,308 s) with 12 cores. LVS ended after 22 minutes (3 h 4 min in the earlier run). The four constraint audits ran side by side from 18:49 and set the run's length: their walk over the ports before the mode files are applied had ended by about 20:10, and the walk after them went at about 85 to 150 ports a minute, until about 21:36. Setup +14.0 ps (SS), hold +5.7 ps (FF, shift), IR 0.354% at 94.2 mW, cell area 13,485.2 um2, mutants 96.7% and 100%, coverage 100% and 100%, 218,890 timed endpoints; the slack check's timing reports are byte for byte those of the earlier run.
- ``make signoff`` ended at 21:37, after 4 h 51 min: 23 of 25 steps passed, the two that fail being the open item of ``signoff/pending``.

Own checks of the run (``build/make-signoff/*.log``):

============================ ======== ==================================================================
Check                        Result   Figures
============================ ======== ==================================================================
scan shift, partition        pass     20 chains of 166 to 167 flops; the trace finds each scan port on its chain's first or last flop alone
reset, partition             pass     15 of 15 judged outputs known once their rule holds
BIST, partition              pass     3 of 3 macros pass; a stuck bit planted in each flags its own macro
shift IR, partition          pass     0.051% VDD, 0.055% VSS at 1.25x
floorplan, routed partition  fail     utilization 53.5% (band 44% to 52%); 20 chains of 166 to 167 flops, every other rule passes
scan shift, top              pass     144 chains of 166 to 475 flops, 4 shift clocks, 0 failed
scan shift self-test         pass     each broken copy fails on its own fault
reset, top                   pass     52 of 52 judged outputs; self-test fails on each stuck control flop
BIST, top                    pass     24 of 24; each planted stuck bit flags its own macro
shift IR, top                pass     0.142% top, 0.193% with the partition (worst rail, 1.25x); self-test fails
budgets                      pass     11 of 11 groups, 40 to 145 ps to spare; ``rst_n`` 389.7 ps of 500; self-test fails
bumps                        pass     self-test fails on each broken rule
flat timing                  pass     setup +14.0 ps (SS), hold +5.4 ps (FF, ``ctx6_in_data[265]`` into partition 6), shift hold +6.4 ps (FF), shift setup +83.9 ps (SS); capture and bist equal func; 260 to 324 s a session
shift hold                   pass     +49.2 to +57.0 ps into the lockup latches, 120 of 120 timed
shares                       fail     partition 9.49% hold buffers, 53.55% utilization; top 4.62% (84,702 cells); chip 7.67%; no SLVT
timing self-tests            pass     flat timing, its copies, shift hold and shares each fail on a broken input
============================ ======== ==================================================================

The own checks took 80 minutes beside the top's run; 19 of 21 passed. The two that fail are the open item of ``signoff/pending`` (the partition's context hold budget).

Release 1.1: the repaired RTL with the release bars (commit c4db9f2, not ended)
-------------------------------------------------------------------------------

The top of commit 0675044 (``runs/top-layout.rst``) with the partition of 4c0f8c7. Before the whole run, ``--only`` runs with ``--record`` renewed the figures that had moved: synthesized cells 47,512, cell area 13,770 um2, wire length 1.431e6 um, and power 129.81 mW, taken after the partition's release run, since the top counts each partition with its own run's power (13.01 mW, each register file at 1.5 mW). A first power record before the partition's whole run read 25.7 mW, each partition by its Liberty alone, and was not kept. The configuration's ``[power] macro_mw`` for the register files was refused at the top ("must be a macro of the layout") and withdrawn.

``signoff run signoff/bittern_eap.toml -j 12 --release`` from 00:04 on 2026-12-23, the project's own checks beside it until 01:36, CI in another clone from 00:56 to 01:10. Stopped with the session at 03:50, after 3 h 45 min, with the four constraint audits at 6,420 (func) and 6,053 (shift) of about 11,050 ports in their walk after the mode files, at 45 to 135 ports a minute:

============ ====== ===========================================================
Check        Result Figures
============ ====== ===========================================================
lock, size   pass   47,512 cells
structure    pass   60 listed latches
design       pass
coverage     pass   lines and branches 100%
bench        pass   20 of 20 (the repairs' tests in ``credit_stall`` and ``bist``)
placement    pass
equiv, rtl   pass
crossings    pass   14 of 14
grid, macros pass
parasitics   pass
electrical   pass   25 of 25
corners      pass   17 of 17
slack        pass   96 of 96: setup +7.2 ps (SS, func), hold +9.3 ps (FF, func), +3.5 ps (FF, shift)
lvs          pass   metal and vias traced to the cells' pins
gatesim      pass   24 of 24
power        pass   129.8 mW, each partition at 13.01 mW
ir           pass   0.48% VDD, 0.53% VSS (at most 2.0%)
mutants      pass   29 of 30 (96.7%), control 20 of 20; the survivor of ``runs/mutants.rst``
drc          pass   0 judged markers
============ ====== ===========================================================

Not reported when stopped: clocks, sdc, constrained, exceptions, levels, goals and record. That run therefore signed nothing off; the whole run of commit a73cba9 below did.

Own checks beside the run (``build/rel11``): scan shift of 144 chains (167 to 477 flops) and its self-test, four-state reset (52 of 52 outputs), BIST on the final netlists (24 of 24), shift IR (0.140% top, 0.189% with the partition), budgets (11 of 11 groups, 40 to 180 ps to spare; ``rst_n`` 408.5 ps of 500), bumps, flat timing (setup +7.2 ps SS, hold +9.3 ps FF, shift hold +4.1 ps FF, worst path across the levels +9.8 ps), shift hold (+40.2 to +57.9 ps, 120 of 120) and every self-test pass. Shares fail: partition 9.15% hold buffers and 53.61% utilization, top 6.99%, chip 8.34% (``signoff/pending``).

CI in a clean clone of commit 38fd495 with an empty HOME: 9 passed, 0 failed, in 14 min 22 s, with coverage at both levels.

Release 1.1: the whole run again (commit a73cba9)
-------------------------------------------------

The same layouts as the run of commit c4db9f2: commits after it change only records, documents and the views makefile, which the run does not read. The development build's top stages up to the shift ECO had been rewritten by the leaked thread count of ``make views`` (commit 9e2c006 mends it); they were built again at the flow's 6 threads in a scratch copy of the build, and the trim stage's content stamp, which holds the hash of the shift ECO's database, came out unchanged, so the trim, port ECO and final stages stand as built and were not run again.

``signoff run signoff/bittern_eap.toml -j 12 --release`` from 04:01 on 2026-12-23, with the partition's release run of commit c1cc853 in ``build/signoff/eap_partition`` for the top's power. Beside it only the scratch rebuild of the top's route and ECO stages (6 threads, ``nice``, 04:01 to 04:58), ``make views`` (two minutes), and ``make model`` (5 minutes). The four constraint audits ran side by side from 04:20; their walk before the mode files ended at about 06:25 (60 to 150 ports a minute), and the walk after them ended at about 08:42 (60 to 110 ports a minute).

============ ====== ===========================================================
Check        Result Figures
============ ====== ===========================================================
lock, size   pass   47,512 cells
structure    pass   60 listed latches
design       pass
coverage     pass   lines 670 of 670, branches 227 of 227
bench        pass   20 of 20 (the repairs' tests in ``credit_stall`` and ``bist``)
placement    pass
equiv, rtl   pass
crossings    pass   14 of 14
grid, macros pass
parasitics   pass
electrical   pass   25 of 25
corners      pass   17 of 17
slack        pass   96 of 96: setup +7.2 ps (SS, func, ``lookup1_rsp_data[118]``), hold +9.3 ps (FF, func), +3.5 ps (FF, shift, ``lookup1_rsp_data[122]``)
lvs          pass   7 of 7
gatesim      pass   24 of 24
power        pass   129.8 mW, each partition at 13.01 mW
ir           pass   0.480% VDD, 0.534% VSS (at most 2.0%)
mutants      pass   29 of 30 (96.7%), control 20 of 20; the survivor of ``runs/mutants.rst``
drc          pass   0 judged markers
routing      pass   0 opens of 101,190 signal nets, 0 shorts
exceptions   pass   3 of 3; 26 exceptions, each with its reason
clocks       pass   29 of 29
constrained  pass   33 of 33
sdc          pass   43 of 43, 16,917 s
levels       pass   1 of 1
goals        pass   3 of 3
record       pass   21 of 21 figures within their tolerance
============ ====== ===========================================================

**SIGNOFF PASS bittern_eap**: 30 passed; not applicable: frozen, antenna, rebuilt, faults. The run took 16,917 s (4 h 42 min), within the 5 h target. The top is signed off at release 1.1 with the release bars, on the layout whose figures ``runs/signoff.csv`` holds (setup +7.19 ps, hold +3.5 ps, 129.81 mW).

Own checks: those beside the run of commit c4db9f2 stand for this layout (above). ``make views`` at commit d39281c rebuilt the hand-off views of both levels from the same final databases: every view read back, each Liberty view within 3.36 ps (top) and 1.70 ps (partition) of a timing run against the 5 ps tolerance, and ``make views-selftest`` passes. ``make model``: both protocol models pass.


CI in a clean clone of commit 498cc2a with an empty HOME: 9 passed, 0 failed, in 13 min 58 s, with coverage at both levels. A first try that also emptied the environment failed 7 steps on the missing ``FLOW_HOME`` and was not a run of CI as it is called.

Release 1.1 laid out again: the record of the new top (commit 3b4eaf4's layout)
-------------------------------------------------------------------------------

The top of commit 3b4eaf4 (``top-layout.rst``) with the partition of 2b581df and its passing release run. ``signoff run signoff/bittern_eap.toml --only placement,routing,power,slack -j 6 --record --out build/signoff/top_record``, 16:56 to 17:20 on 2026-12-23, beside the own checks: placement, power, slack (96 of 96) and routing passed; **SIGNOFF PARTIAL**, 8 figures written to ``runs/signoff.csv`` (commit 1ef8f16): cell area 13,187.6 um2, wire length 1.449e6 um, 130.06 mW, setup +10.6 ps and hold +4.3 ps. The checks that were not run keep release 1.1's figures (timed endpoints, exceptions, synthesized cells), whose RTL and constraints are unchanged.

Sign-off's sessions on this layout, worst of each (ps):

=========== ============ ============ ============================================================
Mode        Setup, SS    Hold, FF     Worst path
=========== ============ ============ ============================================================
func        +10.6        +9.9         ``counter0_rsp_data[23]`` into the return crossbar (setup)
shift       +164.2       +4.3         ``counter0_rsp_data[37]`` into the return crossbar (hold)
=========== ============ ============ ============================================================

capture and bist equal func. Every path meets its constraint; setup holds the +10 ps closing margin, and shift hold at FF misses the +5 ps margin by 0.7 ps on four counter/meter returns (+4.3 to +4.6 ps), where ``make top-corners`` reads +5.4 ps. The port ECO's sixth and last round had left 12 endpoints under its 9 ps hold target, and its edits were not timed again. The top's whole sign-off run on this layout, with or without the release bars, has not run.


The layout of 3b4eaf4 under the release bars, and the margin ECO's layout (commit 8939ba0)
------------------------------------------------------------------------------------------

A whole run with the release bars on the layout of 3b4eaf4 (commit 8afd915, ``-j 11``, from 00:32 on 2026-12-24) failed its electrical check, 21 of 25: the slew at ``load_slew121344/A`` read 386.4 ps at SS in each mode against the kit's 320 ps, on a 37 fF net driven by a BUFx2. Its other checks up to gatesim passed (slack 96 of 96, LVS, corners, power). It was stopped at 20 minutes, since that layout could no longer pass; the margin ECO (``top-layout.rst``) puts a repeater on that net and closes the shift hold margin.

Record of the margin ECO's layout. ``signoff run signoff/bittern_eap.toml --only placement,routing,power,slack,electrical -j 3 --record --out build/signoff/top_record``, 02:19 to 02:52 on 2026-12-24, beside the release run below. A first try at ``-j 4`` was stopped by the machine's memory (the kernel ended its process when both runs extracted at once); the second ran with its processes marked to go first. Placement, power, electrical (25 of 25), slack (96 of 96) and routing passed; **SIGNOFF PARTIAL**, 8 figures written to ``runs/signoff.csv`` (commit a8c3a11): cell area 13,188.5 um2, wire length 1.449e6 um, 130.06 mW, setup +12.27 ps, hold +8.60 ps.

Sign-off's sessions on this layout, worst of each (ps):

=========== ============ ============ ============================================================
Mode        Setup, SS    Hold, FF     Worst path
=========== ============ ============ ============================================================
func        +12.27       +9.95        ``counter0_rsp_data[43]`` into the return crossbar (setup)
shift       +164.2       +8.60        ``counter0_rsp_data[26]`` into the return crossbar (hold)
=========== ============ ============ ============================================================

capture and bist equal func. Every mode holds the closing margins (+10 ps setup, +5 ps hold), and ``make top-corners`` reads the same figures.

Own checks on this layout, at commits 8939ba0 and a8c3a11, 2026-12-24, beside the release run below:

- ``make scan-shift-top``: 144 chains of 167 to 477 flops, 4 shift clocks, 0 failed; ``make reset-sim-top``: 52 of 52 judged outputs pass; ``make bist-gates-top``: 24 macros pass and each planted fault flags its own macro; ``make check-budgets``: 11 of 11 groups, 50 to 205 ps to spare.
- ``make flat-timing shift-hold STA_TOP_SIGNOFF=build/signoff/top_record`` (the record run's export): setup +12.3 ps (SS), hold +9.9 ps (FF) outside shift and +5.1 ps in shift (``u_partition1`` into ``lookup_spine_key[167]``); hold into and out of the lockup latches +59.9 to +67.6 ps at FF. Both pass.
- ``make shift-ir-top``: 24.67 mW in shift (10.59 mW of cells, 14.08 mW of partitions), drop at 1.25x 0.119% (VDD) and 0.124% (VSS) at the top, 0.168% and 0.170% with the partition's; limits 2.5% and 3%. Pass.
- ``make views``: every view read back; each Liberty view within 3.21 ps of a timing run at the top and 1.42 ps at the partition (tolerance 5 ps). ``make integration-notes`` rewrote the timing and scan tables for this layout.
- ``make views-selftest``: every broken copy fails on its fault. CI in a clean clone of commit ab6835d with an empty HOME: 10 passed, 0 failed, in 15 min 16 s.

Release run on the margin ECO's layout. ``signoff run signoff/bittern_eap.toml -j 10 --release`` in a worktree of commit 8939ba0 with a copy of the build folder, 01:36 to 06:05 on 2026-12-24: **SIGNOFF PASS bittern_eap**, 30 passed; not applicable: frozen, antenna, rebuilt, faults. 16,171 s (4 h 30 min), within the 5 h target; the four constraint audits set the length (sdc 43 of 43 at 16,171 s, constrained 33 of 33, exceptions 3 of 3, clocks 29 of 29). Electrical 25 of 25, slack 96 of 96 (+12.27 ps setup, +8.60 ps hold), IR 0.480% (VDD) and 0.534% (VSS) at 130.06 mW, LVS, DRC, routing, gatesim 24 of 24, coverage 100% / 100%, mutants 96.7% / 100%, and record 21 of 21: every figure within its tolerance of ``runs/signoff.csv`` as it stood at 8939ba0 (the record of 3b4eaf4's layout; the record run above renewed it on this layout while the run went on, and the run's own figures equal that record's: setup 0.012265 ns, hold 0.008595 ns, cell area 13,189 um2, 130.06 mW). Timed endpoints, which the record run did not write, read 219,660 against the recorded 218,890.
