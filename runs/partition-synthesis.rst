Partition synthesis and the choice of OFFSETS
=============================================

The partition was synthesized at the slow corner (SS, 0.63 V, 100 C) with RVT and LVT cells, registers kept by name and polarity, against the flow variant of its functional constraints. ``OFFSETS`` sets how many context bytes each key byte can choose from, and the specification asks for the value in 24 to 48 that comes nearest 24,000 cells.

First synthesis
---------------

The first synthesis ran on the RTL before it was committed. It gave 14,169 cells at ``OFFSETS`` = 48 and 11,780 at 24, both far below the plan's 24,000. The key extractor is much smaller than the plan's 10,000 cells: 24 offsets save only about 2,400 cells. Because 48 is the top of the accepted range, it comes nearest, and ``OFFSETS`` stays 48.

The same run showed that 1,346 of the 3,344 flops had asynchronous resets (``DFFASRHQNx1``), which have no scan twin in the kit::

    registers                         3,344
    plain flops DFFHQNx1              1,998
    async-reset flops DFFASRHQNx1     1,346   (tracker 444, merger 390, registers 261, ...)

Every register but the synchronizers was then moved to a synchronous reset from the partition's own synchronizer, the return ports were registered without an enable from the port, and ``mbist_done`` and ``mbist_fail`` were given their own registers.

On the committed RTL
--------------------

Commit aa930a5 (RTL), run by ``make synth-partition`` and ``make offsets-partition OFFSETS=24``:

======== ======= ========= ========== ================================
OFFSETS  Cells   Registers Area (um2) Estimate at 1,000 ps
======== ======= ========= ========== ================================
48       14,716  3,341     2,981.7    met with 7 ps to spare
24       11,403  3,161     2,557.8    met with 13 ps to spare
======== ======= ========= ========== ================================

Two of the 3,341 registers are the reset synchronizer's asynchronous flops; the rest have scan twins. The latest path at synthesis is the reset synchronizer's fan-out to about 1,120 synchronous resets, which layout buffers.

Decision: ``OFFSETS`` = 48. The partition's synthesized size is 14,716 cells, against a sign-off ceiling of 72,000 (1.5 times the specification's 48,000 setting).
