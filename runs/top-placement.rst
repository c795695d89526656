Top placement and global route
==============================

Commit 6d29d62, ``make place-top`` (4 threads, 2 min 36 s through global route), with the abstract of the routed partition (commit b88e4d2): its LEF and a Liberty view for each corner, each written in a session with one corner loaded.

Floorplan
---------

The die is 578.18 x 226.80 um. The eight partitions stand in one R0 row at a step of 73.008 um, which leaves channels of 11.8 um. The spine above them is 102.06 um, from the specification's track budget. A strip of 14 rows under the partitions holds the 9,272 context-port buffers, each at most 0.43 um from the partition pin above it. Lookup port i sits above partitions 2i and 2i+1, the counter/meter ports above the channels between partitions 1 and 2 and between 5 and 6, ``clk`` and ``rst_n`` at the middle of the north edge, and the register, scan and BIST pins on the west edge. The bumps form one 50 um checkerboard of 12 x 5 sites, 30 for each rail.

An earlier run on a stand-in of the planned 70 x 140 um partition gave a die of 649.6 x 246.2 um and a setup slack of -136 ps after global route, on a return-crossbar read pointer whose select fans out along the spine. With the real abstract and repair after global route that path has +74.3 ps.

Timing
------

Slow corner, ideal clocks, 5% OCV and 30/8 ps uncertainty, ps:

=========================== =========== ========= =========
Stage, mode                 Setup WNS   TNS       Hold WNS
=========================== =========== ========= =========
placement, func             +39.3       0         +18.9
placement, shift            +79.6       0         +18.9
placement, shift, FF        +503.0      0         +4.6
global route, func          +62.5       0         +19.1
global route, shift         +56.3       0         +19.1
global route, shift, FF     +448.1      0         +4.7
=========================== =========== ========= =========

Before the repair after global route, one path missed by 24.8 ps: the synchronized ``mbist_start`` to partition 7's pin. Sizing closed it.

Global route
------------

The final congestion table shows no overflow on any layer; the last rip-up pass reported 2 overflowing gcell edges. The tightest spot, at (206, 123) um in the middle of the spine, is at 118% of what detailed routing can fill, and 2.4% of the die is above 100%. Usage: M2 17.5%, M3 14.5%, M4 27.8%, M5 10.0%, M6 24.1%, M7 3.6%. The logic gathers over partitions 2 to 5, where the queues and arbiters sit at mid-spine.

Cells
-----

=================== =======
Kind                Cells
=================== =======
logic               25,540
scan flops          20,874
flops (not scan)    95
lockup latches      60
clock gates         467
strip buffers       9,272
port buffers        1,731
repair buffers      33,008
scan-enable buffers 40
other               55
taps                12,486
=================== =======

The 95 plain flops are the 45 with asynchronous resets (synchronizers and the register port's acknowledge and read data) and 50 on the register clock's mux. The 33,008 repair buffers come mostly from timing-driven global placement along the spine; turning off its netlist changes saved only 881. They are the largest item to work on.

Scan: 44 chains of 474 to 475 flops on ``scan_in``/``scan_out[143:100]``, all on group 0's clock. All 21,341 scan enables (20,874 flops, 467 gates) reach ``scan_en`` through buffers only.

Re-placement on the denser partition grid
-----------------------------------------

Commit 4b85927, ``make place-top`` (6 threads, 2 min 16 s), on the abstract of the partition with the denser grid (60.80 x 119.61 um, 22 M6 straps per rail at 5.4 um). The die is 575.91 x 226.26 um, the partition step 72.72 um (channels of 11.9 um), and every partition M6 strap meets the top's M7 straps (11 vias each, ``check_power_grid`` clean). The bump check passes on the new die.

=========================== =========== ========= =========
Stage, mode                 Setup WNS   TNS       Hold WNS
=========================== =========== ========= =========
placement, func             +56.9       0         +19.1
placement, shift, FF        +509.1      0         +4.7
global route, func          +44.4       0         +19.1
global route, shift         +43.5       0         +19.1
global route, shift, FF     +464.5      0         +4.7
=========================== =========== ========= =========

Overflow after the main route is 0 on every layer; the tightest spot is at 116%. Repair buffers rose to 39,419. The worst setup path is ``rst_n`` into partition 7.

The top's share of the partitions' port paths, measured again (``make budgets-top``), now exceeds the partitions' budgets in six groups: lookup requests by 103 ps (partition 7), counter/meter requests by 143 ps, config outputs by 163 ps, BIST outputs by 49 ps, lookup returns by 52 ps (partition 0) and ``mbist_start`` by 72 ps. The top still closes, because the new partition leaves room inside its pins and the top's repair and sizing use it: partition 7's ``lookup_req_key[1]`` leaves its pin 168 ps after the clock, where the budget allows 390, and the top path behind it is thirteen small buffers with +88.7 ps to spare. Nothing yet holds the top to the budgets, since it is timed against the partition's abstract and not against its budgets. That is open: the top must be timed with the partitions' pins at their budgets before the two levels can be signed off apart.

.. image:: pictures/bittern_eap.png
   :width: 600
