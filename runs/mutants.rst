Mutation check
==============

``signoff run signoff/NAME.toml --only bench,mutants`` draws 30 mutants over all modules and 20 more in control logic, and counts one as caught when a bench run fails or hangs. The bars are 85% and 70%.

First run
---------

On the bench of commit a04fe81 (12 runs), the top caught 21 of 30 over all modules (70%, failing) and 17 of 20 in control logic; the partition caught 28 of 30 and 20 of 20. The survivors and what they showed was missing from the bench:

=============================================================== ==========================================================
Survivor                                                        Missing check
=============================================================== ==========================================================
return arbiter grant inverted, counter switch, partition 1      two ports returning to one partition in the same cycle
register decode address bit stuck, ``COUNTER_CTRL``             one-bit address neighbours of every register
macro write clock enable without ``~scan_en``                   no macro clock edge in shift
macro read clock gate enable stuck at 1 (partition run)         macro reads only for written results
BIST done logic                                                 exact BIST latency per partition
return buffer full compare                                      a return sent past the credit into a full buffer
shift clock select stuck at 0                                   each group moving on its own scan clock
merger byte selects in three partitions                         every result field in every partition
``ALIGN_ERRORS`` bit 15 (control)                               counter saturation
stale queue full (control)                                      a full stale queue with exact counter deltas
lookup queue full (control)                                     full lookup queues with exact counter deltas
``mbist_mode`` in the counter accept (partition run)            bist mode left without a BIST run
=============================================================== ==========================================================

Better tests
------------

The macro model now counts its read and write clock edges per instance, and the bench holds every macro to the reads and writes the specification allows, and to none in shift. A register sweep reads and writes every one-bit neighbour of every mapped address. A field sweep writes every byte of every partition with each kind of result. The BIST run checks the pin-to-done latency and each partition's run length. A directed run plans returns into collisions after a remap, saturates the alignment counters, fills a stale queue, the lookup queues and a return buffer with exact counter deltas. An RTL-only second bench stops ``clk`` in shift mode and shows each group's partitions moving on their own scan clock; the netlist runs leave it out, since netlists shift scan chains there.

Result
------

Commit 57aae1f (bench), ``--only bench,mutants``:

========== ================ ================ ==============================
Level      All modules      Control logic    Bench time (12 runs)
========== ================ ================ ==============================
top        29 of 30 (97%)   20 of 20         33.3 s of the 40 s allowed
partition  30 of 30         20 of 20         (same runs)
========== ================ ================ ==============================

One survivor remains: address bit 6 stuck at 1 in the ``COUNTER_CTRL`` item of the register read decode. That comparison only feeds the select of the decode's default branch, and for the two addresses it affects (0x001 and 0x041) the default branch matches nothing, so no output changes. The proof did not settle within its time, so it stays a listed survivor.

Weak points: the stale-queue counts assume expired heads move at one per cycle and port, which the interface does not state; the collision sessions assume the round-robin pointer moves on every grant; the run time leaves 6.7 s of margin.

Faults from outside the draw
----------------------------

A wrong reset value of ``COUNTER_CTRL.field`` (``counter_field`` reset to 1 instead of 0 in ``partition_registers``) passed every bench run on the bench of commit 74cfe5d. The ``core_reset`` run configured all partitions, reset the core and configured them again, and read back only ``MAX_WAIT`` in between, so a reset value that the next configuration overwrites reached no checked output. With ``COUNTER_CTRL.enable`` at 0 after reset no counter/meter result is merged, so the register read is the only output that shows it.

Since commit a248f57 the ``core_reset`` run reads ``LOOKUP_CTRL``, ``COUNTER_CTRL``, the five offset words and ``MBIST_CTRL`` of every partition after the reset and expects 0 in each defined bit (Bittern-EAP interface, Partition registers). ``signoff run --only design,bench`` on a copy with the fault: the run fails at both levels (``partition 0 COUNTER_CTRL after core reset in mid-traffic (0001) reads 00000100``); on the RTL as it is, all 12 runs pass. The CI run of a248f57 draws the same mutants as before: top 29 of 30 and 20 of 20, partition 30 of 30 and 20 of 20, coverage 100% of lines and branches at both levels. The 12 runs took 24.4 s together, each run one after another on this machine.

On the netlists, after ``make all`` at cd182c1 rebuilt both levels (the margin ECO made the same 29 swaps and one repeater as on the layout of 8939ba0): ``signoff run signoff/eap_partition.toml --only gatesim -j 4`` passed 24 of 24 in 933 s, and ``signoff run signoff/bittern_eap.toml --only gatesim -j 10`` passed 24 of 24 in 753 s. The ``core_reset`` run ended in cycle 22,453 with 0 errors from each of the four starts on the synthesized and the final netlists at both levels.

Weak point: the event counters' reset values are not read right after a reset, because returns may count as soon as the core leaves reset; they are checked only at the end of each run against the model's counts, within the model's tolerance where it allows one.
