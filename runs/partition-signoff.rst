Partition sign-off
==================

Release run on a new machine
----------------------------

The build folder was empty on 2026-12-23 (a new machine). ``make all`` at commit 4ab894b rebuilt the partition from synthesis (8 threads, about a minute with its abstract), then ``signoff run signoff/eap_partition.toml -j 8 --release`` ran beside the top's layout, 18:48 to 19:06: **SIGNOFF PASS eap_partition**, 29 checks passed, record among them (20 of 20 figures within 2%); frozen, antenna, rebuilt, levels and faults do not apply. Every recorded figure repeats as in the run below: setup +12.5 ps (SS), hold +11.2 ps (FF), cell area 2,817.1 um2, 13,941 synthesized cells, 29,672 timed endpoints, 13.00 mW. The own checks on the rebuilt partition (``make scan-shift-partition reset-sim-partition bist-gates-partition shift-ir-partition check-floorplan-final``) gave the same results: the first four pass, the floorplan rules fail on utilization alone (53.3%).

::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS eap_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1 laid out again: no context output hold budget
----------------------------------------------------------

The partition of commit 2b581df (its context outputs without a hold budget; ``top-layout.rst``), ``make final-partition abstract-partition`` (8 threads). ``signoff run signoff/eap_partition.toml -j 8 --record`` on that commit's files: **SIGNOFF PASS**, 28 checks, record written (commit 310d227). Then ``signoff run signoff/eap_partition.toml -j 8 --release``, started on the files of commit 310d227 (about 13 minutes, on 2026-12-23): **SIGNOFF PASS eap_partition**, 29 checks passed, record among them (20 of 20 figures within 2%); frozen, antenna, rebuilt, levels and faults do not apply. During that run commit 51c35e2 changed the partition's functional constraints in a comment alone; the partition rebuilt from 51c35e2's files came out byte for byte the same (equal DEF, LEF and Liberty hashes).

Figures: setup +12.5 ps (SS), hold +11.2 ps (FF) (release 1.0: +10.2 and +8.4 ps; release 1.1: +9.5 and +9.1 ps), cell area 2,817.1 um2, 13,941 synthesized cells, 29,672 timed endpoints, 13.00 mW with each register file at 1.5 mW, static IR 0.251%, coverage 100% and 100%, mutants 100% and 100%. Own checks on this layout (run one by one): scan shift, four-state reset, BIST on the final netlist and shift IR pass; the floorplan rules on the routed partition fail on utilization alone, 53.3% against the band of 44% to 52% (``signoff/pending``).

::

   PASS  slack        81 of 81 items passed, 292 s
   PASS  ir           2 of 2 items passed, 665 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS eap_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1: the repaired RTL with the release bars
---------------------------------------------------

The partition of commit 4c0f8c7 (``mbist_mode`` through two registers; its RTL is that of the frozen commit 0675044), ``make final-partition abstract-partition`` from synthesis (8 threads, 36 s). Its figures were recorded first by ``--only`` runs with ``--record``: power, whose register files now count 1.5 mW each at full load (13.01 mW; 8.55 mW before), and wire length (160,126 um, 2.1% over the earlier record). At commit c1cc853, ``signoff run signoff/eap_partition.toml -j 14 --release`` from 23:41 to 23:52 on 2026-12-22: **SIGNOFF PASS eap_partition**, 29 checks passed, record among them (20 of 20 figures within 2%); frozen, antenna, rebuilt, levels and faults do not apply.

============================== ================================ ===============================
Figure                         Release 1.1                      Release 1.0
============================== ================================ ===============================
setup (SS)                     +9.5 ps                          +10.2 ps
hold (FF)                      +9.1 ps                          +8.4 ps
power (TT, workload)           13.01 mW                         8.55 mW
IR drop, VDD / VSS             0.251% / 0.241% (at most 0.4%)   0.268% (VDD)
synthesized cells              13,941                           14,006
cell area                      2,837.9 um2                      2,833.7 um2
timed endpoints                29,672                           29,644
coverage, lines / branches     100% (354) / 100% (140)          100% / 100%
mutants, all / control         100% / 100%                      100% / 100%
gate-level runs                24 of 24                         24 of 24
============================== ================================ ===============================

The bench now holds the tests of the repairs (the request queue's expiry and fullness, a return judged just before ``mbist_mode`` rises) and the reference model samples ``mbist_mode`` two cycles late, as the partition does. The partition's own checks on this layout: scan shift (20 chains of 167 to 168 flops), four-state reset (15 of 15 outputs), BIST on the final netlist and shift IR pass; the floorplan rules on the routed partition fail on utilization alone, 53.6% against the band of 44% to 52% (``signoff/pending``).

Release 1.0: the release run
----------------------------

Commit 5ce2dbf, in the release run of ``make signoff`` (``SIGNOFF_FLAGS=--release``, a fresh clone with an empty build folder; ``runs/top-signoff.rst``): ``make final-partition abstract-partition`` from synthesis (8 threads, 42 s), then ``signoff run signoff/eap_partition.toml -j 8 --release`` beside the top's layout (24 min 34 s): **SIGNOFF PASS eap_partition**, 29 checks passed, record among them (20 of 20 figures within 2% of those recorded by commit 0ce6d12's run); frozen, antenna, rebuilt, levels and faults do not apply. The layout is byte for byte that of 0ce6d12's run, and every figure repeats: setup +10.2 ps (SS), hold +8.4 ps (FF), cell area 2,833.7 um2, 8.55 mW, IR 0.268%, mutants 100% and 100%, coverage 100% and 100%, 29,644 timed endpoints.

With a hold budget on the context ports
---------------------------------------

Commit 0acccd5, ``make final-partition abstract-partition`` (8 threads, 44 s), then ``signoff run signoff/eap_partition.toml -j 4 --record`` (40 min 15 s): **SIGNOFF PASS eap_partition**, 28 checks passed; frozen, antenna, rebuilt, levels, faults and record do not apply.

What changed from the run below: the context ports take a hold budget of 45 ps (an input may change 45 ps before the registers' mean arrival, an output holds until 45 ps after it), and the context inputs' budget is 640 ps (was 690). The partition pays for the budget with delay cells on its context paths inside: cell area +4.7%, setup slack +35.2 -> +10.2 ps.

============================== ==================== ====================
Figure (sign-off)              a2617da              0acccd5
============================== ==================== ====================
setup slack, worst (SS)        +35.2 ps             +10.2 ps
hold slack, worst (FF)         +4.3 ps              +8.4 ps
cell area                      2,707.2 um2          2,833.7 um2
power                          8.48 mW              8.55 mW
synthesized cells              14,090               14,006
wire length                    155,597 um           156,895 um
============================== ==================== ====================

Check times (seconds from the start, as printed): lvs 69, rtl 418, crossings 440, routing and macros 497, equiv 545, power 653, coverage 693, slack and parasitics 903, bench 958, ir 977, exceptions, clocks and constrained 1,860, sdc 1,865, drc 1,873, gatesim 2,250, mutants 2,410.

Re-closed against the new port budgets
--------------------------------------

Commit a2617da, ``make final-partition abstract-partition`` (8 threads, about one minute for the layout and ten seconds for the three timing views), then ``signoff run signoff/eap_partition.toml -j 4 --record`` (36 min 40 s): **SIGNOFF PASS eap_partition**, 28 checks passed; frozen, antenna, rebuilt, levels, faults and record do not apply (record wrote 18 figures to ``runs/signoff.csv``).

What changed: the port budgets of the Bittern-EAP specification, Partition port budgets (context inputs 495 -> 690 ps, context outputs 500 -> 550, lookup returns 645 -> 735, counter/meter returns 470 -> 500, lookup requests 610 -> 690, counter/meter requests 410 -> 600); the outline frozen at RTL freeze (60.75 x 119.34 um; the new synthesis, 14,090 cells, would have grown it to 60.80 x 119.61 um); global placement density 0.58.

============================== ==================== ====================
Figure (sign-off)              976596a              a2617da
============================== ==================== ====================
setup slack, worst (SS)        +97.8 ps             +35.2 ps
hold slack, worst (FF)         +7.7 ps              +4.3 ps
cell area                      2,712.8 um2          2,707.2 um2
die area                       7,249.9 um2          7,249.9 um2
power                          8.41 mW              8.48 mW
synthesized cells              13,942               14,090
wire length                    153,844 um           155,597 um
============================== ==================== ====================

Check times (seconds from the start, as printed): lvs 67, routing 204, crossings 301, rtl 379, macros 750, bench 775, power 842, slack 849, coverage 875, ir 1,062, exceptions, clocks and constrained 1,554, sdc 1,558, drc 1,690, gatesim 2,155, mutants 2,196.

Earlier run
-----------

Commit 976596a, ``make final-partition abstract-partition`` (8 threads), then ``signoff run signoff/eap_partition.toml -j 3 --record`` (43 minutes): **SIGNOFF PASS eap_partition**, 27 checks passed; frozen, antenna, rebuilt, levels, goals and faults do not apply. The figures went to ``runs/signoff.csv``.

What changed since the earlier layout
-------------------------------------

- rst_n has a budget of its own: the top takes up to 500 ps of its one-cycle bound to the partition's pin (``set_input_delay -clock clk -max 500``), counted from the clock's source edge. Without it the path through the synchronizer's test bypass to every register took about 740 ps inside the partition, the partition's timing view asked the top for 538 ps of setup at the pin, and the top's path to partition 0 missed by 30 ps. The new view asks for 212 ps.
- The rows along the south pin edge (the context pins, about 19 a micron on M3 and M5) are held at half density in global placement. The rebuilt netlist otherwise left 3 gcells over capacity there after global route (15 before repair).

Stages
------

Slack in ps, slow corner with 5% OCV and 30/8 ps uncertainty, from the flow's own reports (``build/partition/reports/N.rpt``).

=================== ============= ============= ============= =========== ========
Stage               SS setup      SS hold       FF hold       Overflow    Util.
=================== ============= ============= ============= =========== ========
placement (ideal)   +118.7        +15.8         --            --          50.0%
clock tree, repair  +72.8         +17.9         +10.0         --          51.6%
global route        +67.1         +28.5         +12.4         0           51.8%
ECO, extracted      +100.0        +25.2         +9.0          --          51.8%
=================== ============= ============= ============= =========== ========

Die 60.75 x 119.34 um, core 58.59 x 117.18 um. Detailed routing, the ECO and the final database have no router marker. The ECO found nothing to repair.

Sign-off figures
----------------

From the run's report (``build/signoff/eap_partition/report.json``):

- Slack, worst over the four modes: setup +97.8 ps (SS), hold +7.7 ps (FF); func, capture and bist alike, shift setup +124.1 ps.
- Clocks: mean register arrival 208.3 ps (SS), 113.5 ps (FF); skew 8.4 ps; registers on port paths within 4.6 ps of the mean; clock slew 30.3 ps.
- Cells: 13,942 at synthesis (13,920 logic), 18,279 placed; cell area 2,712.8 um2 plus 842.7 um2 of macros; utilization 52.3% by sign-off's count and 51.8% by the flow's (cell and macro area over the core); the difference between the two counts was not looked into.
- Power 8.41 mW on the workload (clock 1.71, sequential 4.32, macros 1.56, leakage 0.39); static IR drop 0.206% (1.44 mV) against 0.4%.
- Coverage 100% of lines and 100% of branches, with no exclusion; mutants 30/30 and 20/20.
- Gate-level runs 24 of 24 (synthesized and final netlists, random starts included).
- DRC: 0 judged; 17,797 markers in 11 rules that stock blocks break too, not judged. LVS: metal and vias traced to the cells' pins (the kit has no LVS deck).

Excerpt
-------

::

   PASS  slack        81 of 81 items passed, 1161 s
   PASS  clocks       20 of 20 items passed, 1974 s
   PASS  ir           2 of 2 items passed, 1116 s
   PASS  coverage     3 of 3 items passed, 1140 s
   PASS  gatesim      24 of 24 items passed, 2456 s
   PASS  mutants      2 of 2 items passed, 2560 s
   SIGNOFF PASS eap_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The first whole run (the partition of commit da95aec, before the rst_n budget, 37 minutes) ended SIGNOFF FAIL (coverage, mutants and record failed, gatesim open), and each was mended before this run: coverage and record failed only because their pending rows had nothing left to hold; gatesim was open because the gate-level runs from a random start failed, where reg_ack rose at the first reg_clk edge because the bench asserted both resets at time zero and a simulation clears asynchronous flops only on an edge (the bench now asserts them 100 ps later); and the mutation check, whose run without mutants failed the directed test while the bench was being changed under it.

.. image:: pictures/eap_partition.png
   :width: 200
