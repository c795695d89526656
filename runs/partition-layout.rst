Partition layout: placement, clock tree, routing and GDS
=======================================================

Commit b88e4d2, ``make final-partition`` (8 threads). Each stage saves its database in the partition's build folder and is redone only when the content of its inputs changes.

Outline
-------

The outline is sized from the scan-inserted netlist (2,387.5 um2 of cells) plus the port buffers (1,682 BUFx2, 122.6 um2) plus 10% for repair, plus the three macros (842.7 um2), at 52%. The core is 59.02 x 118.26 um and the die 61.18 x 120.42 um, 1:2 tall. The three register files stand in one R0 column on the east edge, each on a row where its M4 pins meet the M4 tracks (y = 8.64, 45.36 and 82.08 um). In the first routed trial the macros sat on row boundaries off those tracks, and the router could not reach 420 of their pins; moving them cost 16 ps of placed slack (+132.8 to +117.0 ps).

Stages
------

Slack in ps, slow corner with 5% OCV and 30/8 ps uncertainty, scan chains in; the fast corner from the clock tree on.

=================== ============= ============= ============= =========== ========
Stage               SS setup      SS hold       FF hold       Overflow    Util.
=================== ============= ============= ============= =========== ========
placement (ideal)   +117.0        +16.2         --            --          49.8%
clock tree, raw     +90.3         -31.0         -23.4         --          50.3%
clock tree, repair  +118.2        +17.6         +10.1         --          51.3%
global route        +119.3        +24.5         +10.4         0           51.5%
ECO, extracted      +138.1        +25.0         +11.3         --          51.5%
=================== ============= ============= ============= =========== ========

Detailed routing went from 2,508 violations to 0 in six passes, and the final database has no router marker. Wire: 152,570 um on M2 to M6. The ECO stage found nothing to repair in this run, so its repair path has not yet been exercised on a real violation.

Cells of the final database
---------------------------

=================== ======= =========
Kind                Cells   um2
=================== ======= =========
logic               8,146   1,038.5
inverters           3,200   147.4
scan flops          3,339   1,217.4
synchronizer flops  2       0.8
clock gates         6       1.6
clock buffers       100     29.7
hold buffers        1,305   103.5
other buffers       1,007   92.4
port buffers        1,673   120.2
taps                1,112   32.4
macros              3       842.7
=================== ======= =========

No SLVT cell is used; LVT is 1.5% of cells. Hold buffers are 3.8% of cell area (6.9% of cells). Every input has a least delay of 0 from the mean clock arrival, so each needs its own hold delay inside the partition, and hold repair uses the kit's delay cells.

Clock tree
----------

Mean insertion 203.1 ps at SS (198.0 to 206.6), 110.0 ps at FF. The 1,648 registers on port paths lie within 3.9 ps (SS) and 5.7 ps (FF) of the mean, against 30 ps allowed. The tree ends at the six macro clock gates about 134 ps after the root, and one buffer behind each gate brings the macro clock pins to 217 to 221 ps, close to the flops.

Sign-off groups on the routed partition
---------------------------------------

``signoff run signoff/eap_partition.toml --only slack,clocks,electrical,placement,routing`` on the final DEF: SIGNOFF PARTIAL with every item passing (placement 4/4, routing 6/6, electrical 25/25, slack 81/81, clocks 20/20). Worst setup +151.6 ps at SS, worst hold +9.4 ps at FF in every mode; the flow read fast hold 1.9 ps better than sign-off. The routed netlist is proved equivalent to the RTL. DRC, LVS, IR, power and the logic checks had not run at this point.

Static IR drop and the denser grid
----------------------------------

Commit 3e8a2a2, ``signoff --only power,ir`` on the committed bench: 8.48 mW (clock 1.79, sequential 4.31, macros 1.56, leakage 0.39), and a static drop of 0.738% on VDD (5.17 mV) and 0.773% on VSS (5.41 mV) against the 0.4% limit. Every worst point sat at a clock leaf buffer (about 37 uA each) that drew through the M1 and M2 rails to an M5 strap up to 5.4 um away, or on a dead-end rail beside the macro halo. Denser M5 straps alone gave 0.62%, denser M6 alone 0.55%, and M5 at 4.8 um with M6 unchanged 0.41%.

Commit 4b85927 puts the M5 straps at most 4.8 um apart with the outer pairs at the row ends, halves the M6 pitch to 5.4 um and keeps two cuts per rail via level (three overflowed M3 in global route). The same drop computation on the new layout, with the earlier run's power per instance, gives 0.30% on VDD and 0.29% on VSS. Commit 8d8d15b, whose bench finds the macros under their netlist names too, lets sign-off measure it: ``signoff --only power,ir`` gives 8.38 mW and a static drop of 0.234% on VDD and 0.242% on VSS, within the 0.4% limit. The new layout routes with no marker, at 51.8% utilization, with sign-off slack of +105.4 ps (setup, SS) and +7.4 ps (hold, FF). Re-synthesis with the port budgets from the top moved the macros' pins off the M5 tracks by a few nanometres, and the macros now move 6 nm west to keep them on.

.. image:: pictures/eap_partition.png
   :width: 200
