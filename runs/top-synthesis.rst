Top synthesis: hold multiplexers against clock gates
====================================================

The top was synthesized at SS with RVT and LVT cells and the partition as a black box. The sign-off size check allows 1.5 times the specification's 36,000 cells, that is 54,000 logic cells.

Plain synthesis
---------------

On the RTL of commit aa930a5 the top came to 59,180 cells with 20,995 registers and 10,447 um2. The registers follow from the contract's depths and pipeline: per partition a lookup and a counter/meter queue of 4 entries with 128-bit keys and stamps, 8-entry return buffers at each engine port, two stages of 214 bits per partition on the return path, and the spine registers. The plan's estimate of 18,000 cells did not count them. About 8,200 hold multiplexers of the queue and buffer entries and 10,700 inverters (the kit's flops have only an inverted output) make up much of the logic. Cuts that change nothing in the contract saved about 450 cells.

Clock gating
------------

The queue and buffer entries load rarely, so their enables were made clock gates. Trial runs in a scratch folder on the same RTL:

================ ========= ============ ===========
Least bits/gate  Cells     Clock gates  Area (um2)
================ ========= ============ ===========
none             59,180    0            10,447
8                47,861    1,658        9,128
32               46,623    467          8,811
================ ========= ============ ===========

Decision: clock gates on enable registers of 32 bits or more. Fewer, wider gates keep the tree simple and save as much. In layout every synthesized gate's test enable is driven by ``scan_en``, so the gated flops shift.

Commit 6d29d62, ``make top-synth`` with the flow variant of the constraints (test pins free): 47,090 cells, 21,029 registers, 467 gates over 12,795 bits. The estimate misses 1,000 ps by 14 ps on a port register to its pin, before port buffers; placement closes it.
