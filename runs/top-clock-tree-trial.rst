Top clock tree, first trial
===========================

Commit d609234, ``make top-cts`` on the globally routed top (slow corner only, about 5 minutes). The stage is outside CI and outside ``place-top``.

The tree builder put 1,635 buffers on ``clk`` for 20,950 sinks, at depths of 9 to 15. Its own report gave latencies of 533 to 760 ps and 227 ps of skew. The timer's skew report gave 314 ps of setup skew (a top flop at 850 ps against ``u_partition0/clk`` at 514 ps) and -289 ps of hold skew, and the registers' mean arrival, from which the port budgets count, at 832 ps. The register clock got 8 buffers, 172 ps of latency and 0.6 ps of skew.

After repair the setup slack was -682.5 ps (TNS -375,676 ps, about 1,400 endpoints), and hold was met at +4.6 ps only with 17,582 hold buffers. Global routing then put 14% of the die over capacity, up to 1,238% in the context buffer strip.

Diagnosis
---------

1. The top's own flops hang on group 0's clock mux, which stands at the west end above partitions 0 and 1. That one mux drives all 20,882 top flops along the 580 um spine, so the top's flops arrive far later than the partitions' registers, and the four groups are not balanced against each other. The top's flops need their own clock point at mid-spine: a fifth mux at the clock entry in the middle of the north edge, selecting ``scan_clk0`` in shift like group 0, so that they still shift with group 0. That is an RTL change in test control, and the specification has to say it.
2. The reset's ``set_max_delay 1000 -ignore_clock_latency`` does not move with the 832 ps mean arrival that the port delays count from, which gives -682 ps into the partitions' ``rst_n``. The reset's bound needs a constraint decision once the tree is balanced.
3. Hold repair of the context ports crowds the strip; with a balanced tree the context ports' hold needs far fewer buffers.

Decision: the top's clock tree is not carried further in this pass. The fifth mux and a rebuilt tree are the next work.
