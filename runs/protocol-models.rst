Protocol models
===============

Commit c168409, ``make model`` (rumur, 4 threads each, outside CI).

========== ============ ============= ======== ===============
Model      States       Rules fired   Time     Result
========== ============ ============= ======== ===============
messages   1,594,096    24.2 M        ~3 min   No error found
tracker    2,255,611    126.3 M       ~3 min   No error found
========== ============ ============= ======== ===============

Most of the messages model's time is its check that every state can drain to idle, which runs on one thread after the search. ``make model-break`` runs copies that each break one rule, and each fails with the expected error:

- return window up to the merge age: "result written at or after its merge read";
- one return-credit pulse at reset release: "return credits conserved";
- no bound on the stale queue's wait: "ownership: result written into a newer owner's slot";
- tracker window up to the merge age: "data: merged result is not this context's".

What the models found
---------------------

A stale counter/meter request could come back so late that its tag aliases a newer context of the same slot. Scaled to the full design: 100 cycles in the stale queue plus a 930-cycle engine give an age of 1,041, which reads as 17, inside the window, so the old result would be written as the newer context's. The interface now drops a counter/meter request whose wait exceeds 20 cycles, and the model passes with the scaled bound.

A return held one cycle in the return crossbar after arriving on its port at t0+102 reaches the partition at age 107 and is late. The interface's on-time rule now subtracts such waits.

A copy that set the returned bit with the data write, one cycle after the judgement, accepted a duplicate return arriving one cycle after the first and wrote it twice. The tracker sets the bit at the end of the judge cycle.

What they leave out
-------------------

The messages model covers one engine port at a time (lookup or counter/meter), ``MAX_WAIT`` at its scaled reset value, queue and stale depth 1, one shared count (no reset skew), and no configuration changes or BIST. The tracker model takes at most one return per cycle, samples three late ages, and does not check the late bits of the unchecked window, enables or BIST; the alignment check is only partly covered.
