==============================
Bittern-EAP integration notes
==============================

Each switch pipe has one Bittern-EAP. Its eight context groups on the south edge connect to the pipe's eight stages, its four lookup and two counter/meter ports on the north edge connect to the pipe's engines, and the register port and the test pins are on the west edge. The port contract is the Bittern-EAP interface, and these notes explain what the stages, the engines, the register master and the tester must do to meet it, and why.

Clocks and resets
=================

``clk`` must run while ``rst_n`` is asserted, and ``reg_clk`` while ``reg_rst_n`` is asserted, because the registers reset synchronously behind their two-flop synchronizers. Any pulse on either reset is enough, since the synchronizer stretches it to at least two clock edges.

The top and each partition have their own ``rst_n`` synchronizer. They leave reset in the same cycle only when ``rst_n`` rises clear of a ``clk`` edge at every synchronizer. A release close to an edge can let one of them leave a cycle later. The block works either way (its waits and ages are each judged with one level's count), but a stage or a testbench that counts cycles from the release should allow for that cycle. In the notes below, k is the cycle at the end of which the level concerned first samples ``rst_n`` high.

A core reset clears every configuration register, including the enables, so no request is issued until the register master has set ``LOOKUP_CTRL`` and ``COUNTER_CTRL`` again.

Context ports
=============

The context ports are sampled and driven on ``clk`` with 450 ps outside the block in each direction, which leaves 550 ps inside for the strip buffer, the partition pin and the port register. All three groups are valid-only, one context per cycle, with no backpressure.

The stage must present each context on ``ctx<p>_delayed`` exactly 110 cycles after it was on ``ctx<p>_in``, with the same valid. The figure comes from the merge. The partition reads the context's slot in cycle t0+109, registers the read data together with ``ctx_delayed`` at the end of t0+110, merges in t0+111 and drives ``ctx_out`` in t0+112. A stage whose own pipeline is shorter adds registers to make up the 110 cycles, and one that is longer cannot use the block. A valid that differs from the one issued 110 cycles before is reported as an alignment error (Bittern-EAP interface, Merge and status).

After a core reset the first context accepted is the one in cycle k+2, so the first checked context returns in cycle k+112. The stage need not drain its pipeline. Contexts that it returns in cycles k+2 to k+111 pass unchanged with status bit 3.

Engine ports
============

Timing and credits
------------------

The engine ports are registered within about 50 um of their pins and leave 650 ps outside the block in each direction, so the engine side must register them at its pins as well. An engine returns each request's result once, with the request's 13-bit tag unchanged, in any order.

Both directions run on credits with an agreed depth of 8. The request credit loop is about 6 cycles (a grant in cycle G puts the request on the port in G+2, and a credit pulsed back in G+3 can be used for a grant in G+5, with a cycle inside the engine). The return credit loop is about the same (a buffer entry freed in cycle P+2 reaches the pin as a credit pulse in P+4, and the next return can be in the buffer from P+7). Eight credits therefore sustain one transfer per cycle with two to spare, provided the engine pulses a request credit within a cycle or two of taking a request. An engine that holds credits longer lowers the throughput and builds a backlog at full load, which the block clears by dropping lookups that can no longer be on time.

Reset window
------------

The engines are reset by the same ``rst_n`` and must leave reset by cycle k+15 of the top. The block sends no request and no credit pulse before cycle k+16, and its arbiters grant from k+14 so that the first request is on the pins in k+16. Neither side sends initial credit pulses. Both restart from 8 credits in each direction, because a pulse sent to a partner still in reset would be lost for good and the link would run a credit short until the next reset.

Engine delay and ``MAX_WAIT``
-----------------------------

Without contention a request is on its engine port in cycle t0+7, and a result is on time when it is back on its port by t0+102 and does not wait in the return crossbar. Returns wait there only when several ports return to one partition, which happens only after a port mapping was changed with requests in flight. With an engine round trip of D cycles and a wait of w cycles in the request crossbar, the condition is D + w at most 95. The top drops a lookup request whose wait exceeds ``MAX_WAIT``, so ``MAX_WAIT`` should be 95 - D.

.. list-table::
   :header-rows: 1

   * - Engine round trip D (cycles)
     - ``MAX_WAIT``
   * - 92 (the design point)
     - 3 (the reset value)
   * - 88
     - 7
   * - 80 or less
     - 15 (the largest value)
   * - more than 95
     - no result can be on time

A queue holds 4 entries, so a ``MAX_WAIT`` above 3 helps only when requests do not arrive every cycle. Requests that find their queue full are dropped and counted.

Longest tolerated delay
-----------------------

The partition judges a return by its age, its count at the return's arrival (cycle P+4) minus the 10-bit tag. For a request that waited w cycles and an engine delay of D cycles the age is D + w + 11. Ages up to 106 are on time and ages from 107 to 1,031 are rejected as late. From 1,024 + 8 = 1,032 the 10-bit count has wrapped past the window start, and the return could be written into a newer context of the same slot.

A lookup request waits at most ``MAX_WAIT`` (at most 15) cycles. A counter/meter request that moved to the stale queue can wait longer, but one whose wait since it entered its queue exceeds 20 cycles is dropped and counted in ``COUNTER_STALE_DROPS<j>``, so w is at most 20 for every request that is sent. The age then stays at most 1,031 for D up to 1,031 - 20 - 11 = 1,000 cycles, which is the longest tolerated engine delay of the Bittern-EAP interface, Late and stray returns. A dropped counter/meter request is never sent, so its packet is not counted or metered. At a sustained full load with few idle cycles on a port, ``COUNTER_STALE_DROPS<j>`` shows how many packets were lost that way.

Port mapping
------------

Each partition's lookup and counter/meter ports are chosen by its registers. The sustained full load runs every engine port at one request per cycle only with this balanced mapping, and the ports are placed above the partitions that use them.

.. list-table::
   :header-rows: 1

   * - Partitions
     - Lookup port
     - ``LOOKUP_CTRL`` bits [2:0]
     - Counter/meter port
     - ``COUNTER_CTRL`` bits [1:0]
   * - 0, 1
     - 0
     - 0b001
     - 0
     - 0b01
   * - 2, 3
     - 1
     - 0b011
     - 0
     - 0b01
   * - 4, 5
     - 2
     - 0b101
     - 1
     - 0b11
   * - 6, 7
     - 3
     - 0b111
     - 1
     - 0b11

The result fields are set as the stage's context layout needs. ``LOOKUP_CTRL`` bits [9:8] pick one of the three 16-byte fields of the 48-byte context and ``COUNTER_CTRL`` bits [10:8] one of its six 8-byte fields. At full load the stage sets context bit 0 on half its contexts and bit 1 on a quarter, and the traffic must follow the collision-free pattern of the Bittern-EAP specification, Verification (``workload``) to reach 6,000 results per 1,000 cycles with none late. Random traffic at the same rate collides and leaves late results.

Register port
=============

The register port is a four-phase handshake on ``reg_clk`` with 5 ns outside the block in each direction. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, waits for ``reg_ack``, takes ``reg_rdata`` while ``reg_ack`` is high, lowers ``reg_req`` and waits for ``reg_ack`` to fall before the next access. An access takes a few ``reg_clk`` cycles, as given in the Bittern-EAP interface, Register port. The master should still time out an access, because no access is acknowledged while ``reg_rst_n`` is asserted, and an access made during a core reset waits until cycle k+16. After ``reg_rst_n`` is released, the master can start an access two ``reg_clk`` edges later (Bittern-EAP interface, Resets).

``reg_addr[15:12]`` selects partition 0 to 7 or the top (8), so partition p's ``LOOKUP_CTRL`` is at p x 0x1000 (0x3000 for partition 3) and the top's ``MAX_WAIT`` at 0x8000. The register map and the order of a configuration write against the traffic are in the Bittern-EAP interface, Register port and Configuration changes. A bring-up sets ``MAX_WAIT`` for the engines' round trip, then each partition's ``LOOKUP_CTRL`` and ``COUNTER_CTRL``, and the counters can be read and cleared (any write) while traffic runs. A clear wins over an event in the same cycle, so that event is not counted.

Test
====

Shift
-----

The tester supplies four shift clocks at 100 MHz, rising at 0, 2.5, 5.0 and 7.5 ns in each 10 ns period, so that the groups shift at different times and the package's shift current is spread. The shift clocks have a 50% duty cycle (5 ns high), and the lockup latches between groups need each shift clock to stay high for longer than the 2.5 ns stagger.

Each chain's ``scan_in`` is sampled by the clock of its first flop and its ``scan_out`` is driven by the clock of its last flop, with 4 ns outside the block each way.

.. list-table::
   :header-rows: 1

   * - Chains
     - Path
     - ``scan_in`` timed to
     - ``scan_out`` timed to
   * - 0 to 19
     - partition 0
     - ``scan_clk0``
     - ``scan_clk0``
   * - 20 to 39
     - partitions 1 and 2
     - ``scan_clk0``
     - ``scan_clk1``
   * - 40 to 59
     - partitions 3 and 4
     - ``scan_clk1``
     - ``scan_clk2``
   * - 60 to 79
     - partitions 5 and 6
     - ``scan_clk2``
     - ``scan_clk3``
   * - 80 to 99
     - partition 7
     - ``scan_clk3``
     - ``scan_clk3``
   * - 100 to 143
     - the top's own flops
     - ``scan_clk0``
     - ``scan_clk0``

The tester changes each ``scan_in`` within 4 ns after a rising edge of its clock, and strobes each ``scan_out`` from 6 ns after a rising edge of its clock until that clock's next rising edge. For chains 60 to 99 that window is 3.5 to 7.5 ns into the following period. No chain is longer than 500 flops, so a full load or unload takes at most 500 shift cycles. In the first placement a partition's segments hold 166 to 167 flops, so chains 20 to 79 hold at most 334, and the top's chains about 480. The final lengths come from the scan-inserted netlists.

Mode changes
------------

The mode pins are static. ``test_mode`` and ``scan_en`` should change only while ``clk`` and the shift clocks are stopped low, because the group clock muxes are built from plain gates and would pass a glitch. While ``test_mode`` is 1 both reset synchronizers are bypassed, so the tester holds ``rst_n`` and ``reg_rst_n`` high in shift and capture unless it tests them. Capture takes its launch and capture pulses on ``clk`` at 1.0 GHz with ``scan_en`` low. The macro clocks stop while ``scan_en`` is high, because their enables are forced off, so the macros see no clock edge in shift. Every clock gate on the top's wide registers is opened by ``scan_en``.

Memory BIST
-----------

BIST runs with ``mbist_mode`` at 1, ``test_mode`` and ``scan_en`` at 0, ``clk`` running and the core out of reset. A rising edge on ``mbist_start``, or a write of 1 to ``MBIST_CTRL`` bit 0 of a partition, starts it. A full run of March C- with both backgrounds takes 1,538 cycles. ``mbist_done`` rises when every partition has finished, and ``mbist_fail`` is valid from then. ``MBIST_CTRL`` shows which macro failed. The slot store then holds test patterns, so ``mbist_mode`` returns to 0 with a core reset before functional traffic.
