==========================
Bittern-EAP specification
==========================

Bittern-EAP is the engine access point of one switch pipe. Each of the pipe's eight match-action stages hands it a 384-bit packet context every cycle. The block extracts a 128-bit lookup key and a 32-bit counter/meter index from the context, sends the two requests through crossbars to the pipe's four lookup engines and two counter/meter engines, parks the results in slots as they come back in any order, and writes them into the same context exactly 112 cycles after it arrived. The stage keeps the context in its own pipeline during those cycles and returns it on ``ctx<p>_delayed`` for the merge. The block therefore stores results and not contexts (a 112-deep copy of the contexts would need 43 kbit per stage).

What is seen at the ports and in the registers is given in the Bittern-EAP interface. This document explains how the block is built and derives its sizes and margins.

Levels
======

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Macros
     - Planned cells
     - First synthesis
   * - top
     - ``bittern_eap``
     - 1
     - none of its own
     - 18,000 of logic, plus port buffers and spine repeaters
     - 46,623 with 467 clock gates
   * - partition
     - ``eap_partition``
     - ``u_partition0`` to ``u_partition7``
     - 3 x ``fakeregfile_128x64``
     - 24,000
     - 14,528 with 3,339 registers

The partition is hardened once and placed eight times, all in R0. Partition p serves stage p and belongs to shift group p/2. All 24 SRAMs sit inside partitions.

The key extractor is built with ``OFFSETS`` = 48, so every key byte can pick any context byte. The first synthesis at the slow corner gave 14,169 partition cells at ``OFFSETS`` = 48 and 11,780 at ``OFFSETS`` = 24. Both are far under the 24,000 estimate, and 48 is the top of the accepted range and comes nearest to it, so 48 is built. Throughput does not depend on it. After the registers were moved to a synchronous reset (see Resets) the partition synthesized to 14,528 cells, 3,339 of them registers. The top's figure is explained in Sizes and margins. All synthesis and layout figures in this document come from the first pass through the flow and will move as the design closes.

Clocks, resets and modes
========================

Clocks
------

``clk`` (1.0 GHz) runs the partitions, both crossbars, the config bus, BIST and capture. ``reg_clk`` (100 MHz, asynchronous) runs only the front end of the register bridge. In shift mode the four shift clocks replace ``clk``, one per group, 2.5 ns apart.

.. list-table::
   :header-rows: 1

   * - Group
     - Logic
     - Shift clock
     - Mux position
   * - 0
     - partitions 0 and 1, the top's own flops, the register domain
     - ``scan_clk0``
     - spine above partitions 0 and 1
   * - 1
     - partitions 2 and 3
     - ``scan_clk1``
     - spine above partitions 2 and 3
   * - 2
     - partitions 4 and 5
     - ``scan_clk2``
     - spine above partitions 4 and 5
   * - 3
     - partitions 6 and 7
     - ``scan_clk3``
     - spine above partitions 6 and 7

Each group mux is a ``clock_mux`` wrapper built from kit gates. It selects the group's shift clock while ``test_mode`` and ``scan_en`` are both high and ``clk`` otherwise. The top's own flops have a fifth mux of their own, ``u_core_clock_mux``, which selects ``scan_clk0`` in shift like group 0's, so they shift on ``scan_clk0`` with partitions 0 and 1. It stands at mid-spine under the clock entry, so that the tree of the top's flops spreads from the middle of the spine rather than from its west end (design review, finding 21). The register domain has its own mux between ``reg_clk`` and ``scan_clk0``. A partition has one clock port, which carries its group's mux output in every mode.

The macro clocks are gated by the read and write enables, and both enables are forced off while ``scan_en`` is high, because in shift they come from flops that are shifting. The macros therefore see no clock edge in shift mode. In ``func`` a lookup macro pair is clocked for a read only for a context whose lookup was issued and whose result was written, and a counter/meter macro likewise, and a macro is clocked for a write only for an accepted return or by BIST.

Resets
------

The behaviour at the ports is given in the Bittern-EAP interface, Resets. The mechanism behind it is as follows.

Both resets are asserted asynchronously and released through two-flop synchronizers (``reset_sync`` wrappers). ``rst_n`` has one synchronizer in the top and one in each partition. ``reg_rst_n`` has one on ``reg_clk`` and one on ``clk``. The kit's scan flops have no asynchronous reset, so every register resets synchronously from its local synchronizer. The only exceptions are the synchronizers themselves and the register port's acknowledge and read data registers, which clear as soon as ``reg_rst_n`` asserts so that ``reg_ack`` falls at once. The clocks must run while a reset is asserted. Because the synchronizer output falls as soon as the reset asserts and rises only two edges after release, even a short pulse resets the logic at least once, and every engine output is zero from the first ``clk`` edge after ``rst_n`` asserts.

A core reset (``rst_n`` alone) clears the partitions, the crossbars, every counter and every configuration register on ``clk``. Requests and returns in flight are lost. The partition starts its cycle count from zero, so its slots start empty, and for the 110 cycles in which the stage still returns contexts sent before the reset, the merger passes them unchecked with status bit 3. The top starts a 16-cycle link count (``link_timer``), and k below is the cycle at whose end the top's synchronizer first samples ``rst_n`` high. Arbiters grant from cycle k+14, so the first request and the first credit pulse reach the engine pins in cycle k+16. The engines see the same ``rst_n`` and must be out of reset by cycle k+15. Both sides start from 8 credits in each direction and send no initial pulses, because a pulse sent to a partner still in reset would be lost for good.

A register reset (``reg_rst_n`` alone) clears the handshake state of the register bridge on both clocks. On the register side, ``reg_ack`` and ``reg_rdata`` come from registers that the register reset clears. The clk side of the handshake (the synchronized request and the pending, issued and done flags) is reset by ``reg_rst_n`` through its own synchronizer on ``clk``, not by ``rst_n``. A core reset therefore leaves a waiting access waiting and a completed access acknowledged, and done is raised only by a config bus access that has completed. After a core reset the bridge starts a waiting access when the link count opens the config bus in cycle k+16. A register reset in the middle of an access leaves the config bus master (on ``rst_n``) to finish any access it has already started, so the access is carried out once or not at all, and it is not acknowledged. The core keeps running.

While ``test_mode`` is 1 both synchronizers are bypassed, so the tester drives the resets directly.

Modes
-----

``test_mode`` and ``scan_en`` are static (Bittern-EAP interface, Modes). ``mbist_mode`` may change while traffic runs. Each partition passes it through two registers, and the return judgement, the merge read and the BIST take the second register's value. The slot store's write port follows that value one cycle later, together with the judgement whose write it carries, so a return judged under one mode is written under the same mode. In ``func`` and ``capture`` every group runs on ``clk``. In ``shift`` each group runs on its own shift clock, every flop takes its scan input, and the macro clocks are stopped. In ``bist`` the BIST controllers own the macros, the SRAM wrappers block functional writes, and the merger marks every requested result late because the partition cannot stall its traffic.

Partition
=========

A context enters on the south edge. The key extractor picks 20 bytes out of it (16 key bytes and 4 index bytes), each through its own 6-bit offset register. The request issuer tags the lookup and counter/meter requests with the context's slot and sends them north. Returns come in on the north edge, the slot tracker judges them, and good ones are written into the slot store. When the stage returns the context on ``ctx_delayed``, the merger has already read the slot, writes the results into the context and sends it out south.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
     - Planned cells at 48 offsets
   * - key extractor
     - ``key_extractor``
     - 20 byte selectors over ``OFFSETS`` context bytes, two pipeline stages
     - 10,000
   * - request issuer
     - ``request_issuer``
     - lookup and counter/meter requests with tag {generation, slot}
     - 1,500
   * - slot store
     - ``slot_store``
     - three ``sram_128x64_1r1w`` wrappers (lookup data low and high, counter/meter data), each macro clock gated by its enable
     - 1,000
   * - slot tracker
     - ``slot_tracker``
     - requested and returned bits per slot and kind, late and stray returns
     - 3,000
   * - result merger
     - ``result_merger``
     - slot read, results into the context, status bits
     - 4,500
   * - memory BIST
     - ``mbist_controller``
     - March C- on the three macros in parallel
     - 800
   * - registers
     - ``partition_registers``
     - config bus target, counters, reset synchronizer
     - 1,500

The planned figures add up to 22,300 cells. The first synthesis gave 14,169 in all at 48 offsets. The key extractor is much smaller than its planned 10,000 cells, since halving its offsets to 24 saved only about 2,400 cells.

Slots and ages
--------------

Slots are counted in time. A 10-bit count advances every cycle from the partition's reset. The slot of a context is the count's low 7 bits in its cycle t0 on ``ctx_in`` and its generation the high 3 bits, so every cycle owns a slot whether its context is valid or not. The 10-bit tag is the count itself. A slot is reused 128 cycles after its issue, and at most 112 contexts are in flight, so the merge read at t0+109 always comes before the reuse.

The tracker judges each return by its age, the partition's count in cycle P+4 minus the tag, modulo 1024. The return register is read in cycle P+5, so the tracker subtracts the tag from the count of the cycle before. An age of 8 to 106 is in range. A return is late when its age is outside that range and stray when its context issued no request of that kind or a result of that kind is already written. Late and stray returns are counted and never written. The upper bound follows from the cycle plan below (a return in cycle t0+102 reaches the partition in t0+106). The partition judges only with its own count, so the alignment of the top's count does not matter to it.

The tracker sets the slot's returned bit at the end of the judge cycle (P+5), not with the data write in P+6. A duplicate that arrives one cycle after the first copy is judged in P+6 and must already see the bit, or both copies are written (the tracker model found this case).

The age of a return is the engine delay plus the request's wait in the top plus 11 (7 cycles to the port and 4 from the port to the partition). From a true age of 1,024 + 8 = 1,032 the count has wrapped past the window start, and the return would be written into a newer context of the same slot. A request that has waited more than 20 cycles is never sent (see Request crossbar), so the age stays at most 1,031 for an engine delay of up to 1,031 - 20 - 11 = 1,000 cycles. That is the longest tolerated engine delay of the Bittern-EAP interface, Late and stray returns.

The kit's SRAM view has no usable model (the shipped one is single-port and ORs its writes), so the project writes its own model from the Liberty pins. A write overwrites, and a read of the word being written in the same cycle returns the old data. A return whose write falls in the cycle of its slot's merge read is therefore late, and the tracker counts it so.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Edge
     - Pins
   * - context in
     - ``ctx_in_valid``, ``ctx_in_data[383:0]``
     - south
     - 385
   * - context from the stage
     - ``ctx_delayed_valid``, ``ctx_delayed_data[383:0]``
     - south
     - 385
   * - merged context
     - ``ctx_out_valid``, ``ctx_out_data[383:0]``, ``ctx_out_status[3:0]``
     - south
     - 389
   * - lookup request
     - ``lookup_req_valid``, ``lookup_req_port[1:0]``, ``lookup_req_tag[9:0]``, ``lookup_req_key[127:0]``
     - north
     - 141
   * - counter/meter request
     - ``counter_req_valid``, ``counter_req_port``, ``counter_req_tag[9:0]``, ``counter_req_index[31:0]``
     - north
     - 44
   * - lookup return
     - ``lookup_rsp_valid``, ``lookup_rsp_tag[9:0]``, ``lookup_rsp_data[127:0]``
     - north
     - 139
   * - counter/meter return
     - ``counter_rsp_valid``, ``counter_rsp_tag[9:0]``, ``counter_rsp_data[63:0]``
     - north
     - 75
   * - config bus
     - ``cfg_req``, ``cfg_write``, ``cfg_addr[9:0]``, ``cfg_wdata[31:0]``, ``cfg_ack``, ``cfg_rdata[31:0]``
     - north
     - 77
   * - clock, reset and test
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``, ``mbist_mode``, ``mbist_start``, ``mbist_done``, ``mbist_fail``
     - north
     - 48

That makes 1,159 pins on the south edge and 524 on the north edge. Every port is registered inside the partition. The partition issues at most one request of each kind and accepts at most one return of each kind per cycle, and nothing in it can stall.

Top
===

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - request crossbar
     - ``request_crossbar``
     - at mid-spine, a lookup and a counter/meter queue per partition, per engine port a round-robin arbiter, a credit counter and a counter/meter stale queue
   * - return crossbar
     - ``return_crossbar``
     - at mid-spine, per engine port a return buffer of 8 entries, per partition and kind a round-robin grant over the ports
   * - spine pipeline
     - inside the two crossbars
     - registers so that no cycle carries more than about 250 um of wire, with the same latency for every partition and port
   * - register bridge
     - ``register_bridge``
     - four-phase handshake on ``reg_clk``, crossing into ``clk``, config bus master, address map
   * - test control
     - ``test_control``
     - clock muxes, lockup latches, scan wiring, BIST start, done and fail

Request crossbar
----------------

Each request enters its partition's queue (4 entries) at mid-spine, stamped with the top's own cycle count. The queue entry follows the top's spine register by one cycle. Each engine port has a round-robin arbiter over the eight queue heads that name it and grants in the same cycle that a head is present, while the port holds a request credit. A head's wait is the top's count minus its stamp. A head that is not granted in the cycle in which its wait reaches ``MAX_WAIT`` is dropped (lookup) or moves to the stale queue (counter/meter) at the end of that cycle. A dropped lookup is counted, because its result can no longer be on time. One counter/meter head moves to a port's stale queue (8 entries) per cycle, chosen by a second round-robin arbiter, and the others stay at their heads until they move. The port serves its stale queue only in a cycle in which it has a credit and no other request, and a stale send leaves the round-robin order unchanged, because the arbiter moves on only after a grant. The engine then still counts or meters the packet. Only the result is lost, because it normally comes back late and is dropped in the partition. A queue, partition queue or stale queue, takes a request in a cycle in which its head leaves. Otherwise a request that finds its queue full, or a stale request that finds the stale queue full, is dropped and counted apart. The full-drop counters therefore count only refused requests.

A counter/meter request whose wait since it entered its partition's queue exceeds 20 cycles is dropped and counted in ``COUNTER_STALE_DROPS<j>``, wherever it is. The stale queue keeps each entry's stamp, and an entry that passes the bound inside the queue is dropped when it reaches the head, so it is never sent. The bound keeps the tag from aliasing (see Slots and ages). The messages model showed that it is needed. Without it, a stale request held for 100 cycles and then delayed 930 cycles by its engine returns with an age of 1,041, which reads as 17 modulo 1,024, inside the window, and its result is written into a newer context of the same slot.

The top judges waits only by its stamps and never compares its count with a partition's tag. The top's and the partitions' synchronizers can release a cycle apart, and a count that lags by one would make every request look a cycle younger than it is (see the design review, finding 16).

Queues and arbiters sit together at mid-spine because arbitration needs the head and the grant in the same cycle. A queue above its partition with a remote arbiter would cost a round trip of about 510 um (about 255 um each way for partition 0 even with the arbiter at mid-spine), that is 3 cycles at 250 um per cycle, and the request path would grow from 7 to about 10 cycles, past the limit of 8.

Return crossbar
---------------

Each engine port has an input register within about 50 um of its pins and a return buffer of 8 entries at mid-spine. A return is routed by tag bits [12:10]. Each partition has a lookup grant and a counter/meter grant, round-robin over the port buffers whose head is for it, so a partition takes at most one return of each kind per cycle. A port buffer pulses ``*_rsp_credit`` once for each entry it frees. At balanced load every port returns to its own partitions only, so no return waits. A return waits only when several ports return to one partition in the same cycle, which happens only after a port mapping was changed while requests were in flight. Each cycle of waiting delays the slot write by one cycle, so a return on its port by t0+102 is on time only if it does not wait.

Register bridge
---------------

The reg side registers ``reg_req`` on ``reg_clk`` and passes it to ``clk`` through a two-flop synchronizer. The clk side carries the access out on the config bus, holds the read data and raises a done flag, which returns to ``reg_clk`` through another two-flop synchronizer. The read data is stable by then, so it needs no synchronizer of its own. ``reg_ack`` and ``reg_rdata`` are driven from registers on ``reg_clk`` that the register reset clears. The two crossings and the config bus access set the access time given in the Bittern-EAP interface, Register port, which depends on the phase of ``clk`` against ``reg_clk``. The config bus is pipelined along the spine on ``clk``. ``reg_addr[15:12]`` selects the partition or the top, and each partition drives zeros on ``cfg_rdata`` unless it acknowledges, so the read data is OR-reduced along the spine.

The handshake state on the clk side is reset by ``reg_rst_n`` through its own synchronizer on ``clk`` (see Resets). The access engine that drives the config bus is reset by ``rst_n``, and a completion that arrives after a register reset has cleared the handshake is not taken.

Cycle plan
==========

Both fixed latencies are counted register by register for the farthest mapping, partition 0 to lookup port 3, which is about 475 um east (partition 0's pins at x = 34 um, mid-spine at 290 um, port 3 at 509 um, see Top floorplan). No cycle may carry more than about 250 um of wire. Cycle t0 is the context's cycle on ``ctx_in``.

Request path
------------

.. list-table::
   :header-rows: 1

   * - Register, loaded at the end of the cycle before
     - The value is in cycle
     - Place
     - Wire in that cycle
   * - ``ctx_in`` port register
     - t0+1
     - partition south band
     - to the extractor
   * - extractor first stage
     - t0+2
     - partition
     - to the north band
   * - request output register (extractor second stage)
     - t0+3
     - partition north band
     - partition 0 pins to the spine register, about 130 um east and up
   * - top spine register
     - t0+4
     - spine, about halfway to mid-spine
     - about 130 um to the queues
   * - queue entry, stamped with the top's count
     - t0+5
     - mid-spine
     - head to the arbiter, grant in this cycle
   * - arbiter output register
     - t0+6
     - mid-spine
     - about 170 um east and up to the port register
   * - port output register, within about 50 um of the pin
     - t0+7
     - under port 3
     - the last 50 um, within the 350 ps that the engine leaves

The request is on its engine port in cycle t0+7 for every partition and port. That is one cycle inside the limit of 8. The horizontal distance is about 256 um to mid-spine plus 219 um to port 3, about 475 um in all, spread over four wire cycles.

Return path
-----------

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle
     - Place
   * - return on the engine port
     - P
     - north edge, port 3
   * - input register near the pins
     - P+1
     - within about 50 um of port 3
   * - return buffer, granted in this cycle by the partition's round-robin
     - P+2
     - mid-spine, about 170 um west of the input register
   * - per-partition output register
     - P+3
     - mid-spine
   * - spine register, on the partition pins
     - P+4
     - about 130 um west of mid-spine, wire on to partition 0's pins
   * - partition return register, age and stray judged
     - P+5
     - partition north band
   * - slot store write pins, written at the end of the cycle
     - P+6
     - beside the macros
   * - readable for the merge
     - P+7
     -

A return is readable 7 cycles after it is on its port, again one inside the limit of 8.

Merge
-----

The slot is read in cycle t0+109, the read data is registered at the end of t0+110 together with ``ctx_delayed``, which the stage presents in cycle t0+110, the merge multiplexer works in t0+111 and the merged context is on ``ctx_out`` in t0+112. The stage's offset is thus 112 minus the merge cycle and the output register, 110, and the read comes one cycle before it because the macro's read data needs a cycle.

The 112-cycle budget
--------------------

With a 92-cycle engine round trip and no waiting:

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - context on ``ctx_in``
     - t0
   * - request on the engine port
     - t0+7
   * - return on the engine port (92 cycles)
     - t0+99
   * - written to the slot store (P+6)
     - t0+105
   * - readable (P+7), that is 7 + 92 + 7 = 106
     - t0+106
   * - merge read
     - t0+109
   * - ``ctx_delayed`` and the registered read data
     - t0+110
   * - ``ctx_out``
     - t0+112

The 3 cycles between t0+106 and t0+109 are the slack for waiting in the request crossbar, and they give the reset value of ``MAX_WAIT`` (3). A return on its port by t0+102 that does not wait in the return crossbar is readable at t0+109 and is on time. A return at t0+103 is written in the cycle of the merge read and is late, and so is a return at t0+102 that waits one cycle.

Credits and depths
------------------

A credit granted in cycle G puts the request on the port in G+2. The engine can pulse the credit back in G+3 at the earliest, the near-pin input register holds it in G+4 and the counter at mid-spine can use it for a grant in G+5. With one cycle inside the engine to free its entry, the request credit loop is about 6 cycles.

A return buffer entry freed in cycle P+2 sends its credit through the credit register (P+3) and the port output register to the pin in P+4. The engine can send a return in P+5, which is in the buffer from P+7. The return credit loop is therefore 5 cycles, or about 6 with one engine cycle.

Eight credits in each direction cover either loop at one transfer per cycle with two to spare, and the return buffer has 8 entries because the engine can never hold more return credits than that. A head leaves by the end of the cycle in which its wait reaches ``MAX_WAIT`` = 3, a queue takes a request in a cycle in which its head leaves, and one partition adds at most one request of a kind per cycle, so a queue holds at most 4 entries (waits 0 to 3) at the reset value, unless several counter/meter heads wait to move to one stale queue. A larger ``MAX_WAIT`` can fill the queue, and the extra requests are then dropped and counted.

Floorplan
=========

Top floorplan
-------------

The die was derived from the partition as first synthesized and is frozen with the RTL at 575.856 x 225.990 um (130,137.7 um2, the specification's goal of at most 130,140 um2). The eight partitions (60.75 x 119.34 um each, see Partition floorplan) stand in one row along the south edge with channels of 11.97 um, and partition p starts at x = 3.024 + 72.72p. Below the row, a strip of 12 rows (3.24 um) holds a buffer for each of the 9,272 context ports, because a top port may not meet a partition pin directly, and the top's context ports line up with the partition pins above them. The spine fills the north part of the die, 102 um tall (see Spine track budget), so the height is 119.34 + 3.24 + 102 um plus the core margins. The top routes on M1 to M7 and uses only M7 over the partitions.

.. list-table::
   :header-rows: 1

   * - Object
     - Position along the north edge (x, um)
   * - lookup port i, above partitions 2i and 2i+1
     - about 70, 216, 363, 509
   * - counter/meter port 0, above partitions 1 and 2
     - about 143
   * - counter/meter port 1, above partitions 5 and 6
     - about 435
   * - ``clk`` and ``rst_n``, queues, arbiters and return buffers
     - about 290 (mid-spine)

The register bridge and test control sit at the west end of the spine, with the ``reg_``, ``scan_``, ``mbist_`` and ``test_mode`` pins on the west edge. Each engine port's registers sit within about 50 um of its pins. The mid-spine block holds the queues and output registers of partitions 0 to 3 and the arbiters and return buffers of lookup ports 0 and 1 and counter/meter port 0 in its west half, and the rest in its east half.

Spine track budget
------------------

The spine's long wires run east-west on M4 (pitch 0.048 um, 20.8 tracks per um) and M6 (pitch 0.064 um, 15.6 tracks per um), 36.5 tracks per um together. At 70% use after power straps that is 25.5 wires per um of spine height.

The bus widths are 185 for a partition's requests (lookup 1+2+10+128 and counter/meter 1+1+10+32), 214 for a partition's returns (1+10+128 and 1+10+64), 142 and 46 for a lookup and a counter/meter port's requests (1+13+128 and 1+13+32), and 142 and 78 for their returns (1+13+128 and 1+13+64). With the crossbars at mid-spine, a partition's buses run only between the partition and the middle, and a port's buses only between the port and the middle. The busiest cuts are the two edges of the mid-spine block, over partitions 3 and 4, where everything of one half enters or leaves the block. At the west edge:

.. list-table::
   :header-rows: 1

   * - Buses crossing
     - Wires
   * - requests of partitions 0 to 3, 4 x 185
     - 740
   * - returns to partitions 0 to 3, 4 x 214
     - 856
   * - requests to lookup ports 0 and 1 and counter/meter port 0, 142 + 142 + 46
     - 330
   * - returns from the same ports, 142 + 142 + 78
     - 362
   * - credits, one each way per port
     - 6
   * - config bus, 43 out, 5 selects, 33 back
     - 81
   * - scan in and out of chains 40 to 99 (120), of the top's chains that reach the block (up to 88), and about 10 test and BIST wires
     - up to 218
   * - total
     - about 2,590

The cut through the middle of the block, between partitions 3 and 4, carries the eight queue heads to the other half's arbiters (8 x 185 = 1,480), the six port buffer heads to the other half's partition grants (4 x 142 + 2 x 78 = 724), config and scan, about 2,450 in all.

At 25.5 wires per um, 2,590 wires need 102 um of spine, and the die height is set to give the spine exactly that (the plan's estimate was 2,400 wires and 95 um). The first global route of the top shows whether 70% use holds at the busiest cut, and otherwise the die grows by the few microns needed.

Partition floorplan
-------------------

The outline was first derived from the netlist (cells, port buffers and a 10% repair margin at 52% of the core, 1:2 tall) and is frozen with the RTL: the die is 60.75 x 119.34 um (7,249.9 um2, the specification's goal of at most 7,250 um2) and the core 58.59 x 117.18 um, 1,085 sites by 434 rows. The floorplan takes the frozen outline, not the one that each new synthesis would give; the netlist closed against the budgets of Partition port budgets asks for 52.0% of that core. The three macros (8.36 x 33.6 um each, 100.8 um stacked) stand in one column on the east edge in R0, so their pins, all on M4 along the macro's west side, face into the logic. Each macro has its read data at the bottom of its pin edge and its write data, addresses and write mask above, which matches the flow from the returns in the north to the merger in the south. The south band holds the port registers of the three context groups and the merger, the key extractor sits above it, and the north band holds the request issuer, the return registers, the slot tracker and the config registers. The context pins are on the south edge on M3 and M5, about 51 nm apart on average (1,159 pins over 59 um). The crossbar, config, clock and test pins are on the north edge. The partition routes on M1 to M6.

Utilization is cells (without fill and taps) plus macros over the core area of the routed partition, and it must be 52%. Scan flops, port buffers, the clock tree, hold buffers and repair add area after synthesis, so the outline is sized from the scan-inserted netlist. In the first pass that netlist had 2,387.5 um2 of cells, and the 1,682 port buffers add 122.6 um2. With 10% added for repair and the three macros (3 x 8.36 x 33.6 = 842.7 um2), 52% needs

   ((2,387.5 + 122.6) x 1.1 + 842.7) / 0.52 = 6,930 um2,

and the core at a height of twice its width, rounded to rows and sites, is 58.914 x 117.990 um (6,951 um2). The utilization script checks the routed partition.

The first placement of this outline gave the following figures at the slow corner, with 5% OCV and the clock uncertainties.

.. list-table::
   :header-rows: 1

   * - Quantity
     - After placement
   * - utilization
     - 49.8%
   * - worst setup slack
     - +132.8 ps
   * - worst hold slack
     - +15.9 ps
   * - scan chains
     - 20, of 166 to 167 flops
   * - logic cells
     - 11,281
   * - scan flops
     - 3,337
   * - synchronizer flops
     - 2
   * - clock gates
     - 6
   * - buffers
     - 1,077
   * - port buffers
     - 1,671
   * - taps
     - 1,115

Utilization is below 52% at this stage because the clock tree, hold buffers and repair are still to come.

Partition port budgets
----------------------

The partition's north ports are registered on both sides, so each budget is the top's share of one cycle on the path between a top register and a partition register. We measure that share on the top after global route (``make budgets-top``), at the slow corner with route-wire parasitics and 5% OCV, with ideal clocks, because the top's flops are balanced against the partitions' registers. For a partition output the top's share is the wire and buffers from the pin to the top register plus that register's setup. For a partition input it is the top register's clock-to-output plus the wire and buffers to the pin. We take the worst of the eight partitions. ``make check-budgets`` holds that worst share, with the top's 30 ps of uncertainty added and rounded up to 5 ps, to the budget; the partition's own 30 ps of uncertainty covers its side, so the two shares and both uncertainties fit in the cycle.

The budgets were set from the top with its long wires planned (Long wires), raised with a margin where the room inside the partition allows, and the partition was closed against them. The table gives the top's worst share on the top of commit b787ec9 (global route, ``make check-budgets``), and the partition's worst setup slack from each group's ports at the slow corner, on its routed layout of commit 0acccd5. Both figures are taken again on each routed layout, and the run records give them.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Worst top share (ps)
     - Farthest partition
     - Budget outside (ps)
     - Partition slack (ps)
   * - ``lookup_rsp_*``
     - in
     - 563.8
     - 0
     - 735
     - +17.7
   * - ``counter_rsp_*``
     - in
     - 330.4
     - 7
     - 500
     - +178.9
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 495.6
     - 6
     - 640
     - +120.0
   * - ``mbist_start``
     - in
     - 470.9
     - 0
     - 635
     - +135.8
   * - ``lookup_req_*``
     - out
     - 535.7
     - 7
     - 690
     - +29.6
   * - ``counter_req_*``
     - out
     - 443.9
     - 7
     - 600
     - +84.5
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 393.0
     - 5
     - 530
     - +104.4
   * - ``mbist_done``, ``mbist_fail``
     - out
     - 466.4
     - 7
     - 590
     - +120.7
   * - ``rst_n``
     - in
     - 389.7 (to the farthest partition's pin)
     - 7
     - 500 of the one-cycle bound
     - +477.0 (func and capture)
   * - ``ctx_in_*``, ``ctx_delayed_*``
     - in
     - 450 + 44.9 (strip buffer)
     - 0
     - 640
     - +7.0
   * - ``ctx_out_*``
     - out
     - 450 + 55.6 (strip buffer)
     - 1
     - 550
     - +82.6

The top's share spreads over the partitions with their distance from the mid-spine crossbars, and one budget for all eight copies is set by the farthest. The lookup return is the tightest: it leaves the partition 265 ps, less 30 ps of uncertainty, from its pin to its first register. Hold budgets are 0 ns on the north ports. On the context inputs the partition takes 45 ps of the top's clock skew at the fast corner: an input may change 45 ps before its registers' mean arrival. The context outputs have a hold budget of 0 ns: they reach nothing but the top's context output ports, and each changes no sooner than about 165 ps after the partition's clock pin at the fast corner (its tree and its registers' clock-to-output), which holds those ports against the top's registers with room to spare. On the first routed top with these budgets, partitions 0 to 2 reached their registers up to 48 ps after the top's flops at the fast corner, and the delay cells that their context inputs then needed did not fit in the strip; inside the partition there is room for them. With them the context inputs' budget came back from 690 to 640 ps.

The top's layout closes against the budgets, not against the room that the partition happens to have: at the slow corner it times the partitions by a budget view, their real view with each budgeted port's setup or clock-to-output set from its budget (``scripts/budget_view.py``). With I the partition's insertion delay in its view (its minimum clock-tree path, 161.1 ps at the slow corner) and the top's flops balanced to the partitions' registers, a north input's setup becomes 1000 - I - B and a north output's clock-to-output (1000 + I - B) / 1.05, net of the top's 5% late derate on the arc, so that the top's share and its 30 ps of uncertainty fit in the budget B; the context ports, whose budget counts 450 ps outside the top and no uncertainty, take 970 in place of 1000. Hold at the fast corner, the sign-off command and flat timing take the real views.

``rst_n`` is asynchronous, and its whole way from the block's pin to the partition's registers is bounded to one core cycle of wire and buffers (``set_max_delay -ignore_clock_latency``), counted from the clock's source edge rather than from the registers' mean arrival. In test modes it bypasses the synchronizer and reaches every register's reset logic directly, which is the long part inside the partition. The top takes up to 500 ps of the cycle to the farthest partition (389.7 ps measured after the top's global route, on the line of repeaters of Long wires), and the partition keeps the rest.

Long wires
==========

The top's longest signal wires run along the spine between the partitions' north pins, the engine ports and the crossbars at mid-spine, and from the west-edge pins to the partitions. A register or a port buffer cannot drive a few hundred microns of wire in time at the slow corner, and the slew at the far end would break the Liberty limit, so each of these wires is cut by repeaters. This section chooses the layers, the repeater and its spacing for each class of long wire from the kit's own figures. ``make long-wires`` writes its tables from the technology LEF, the platform's wire values and extraction rules and the slow-corner Liberty of the kit's buffers, and leaves the full figures in ``build/long_wires``.

Wire values
-----------

M4 and M6 run east-west, M5 and M7 north-south. The platform gives each layer's resistance and capacitance per micron, which the layout's timing uses after global routing, and after detailed routing the extraction rules take over. Before global routing the flow estimates every signal wire with one value whatever its layer (the last row), and every clock wire with M5's. The extraction rules agree with the platform on resistance within 11%. For a wire in a dense bus, with neighbours at minimum spacing on both sides and the layers below and above filled, they give more capacitance than the platform does, so the product of the two, which sets the delay of a repeated wire, comes out higher by the amount in the last column. The tables below use the platform's values. Each class is also held to its window on the rules' dense-bus values, since that case bounds what extraction will give for a full bus. Coupling is counted at its quiet value, and a neighbour switching the opposite way would add to it.

.. include:: long_wires.rst
   :start-after: .. begin wire values
   :end-before: .. end wire values

Repeaters
---------

The candidates are BUFx4, BUFx6f, BUFx8 and BUFx12f in RVT and LVT, read from their slow-corner tables (0.63 V, 100 C). A straight line through a buffer's delay against load, at an input slew of 40 ps and averaged over rising and falling outputs, gives its drive resistance Rd (the slope) and its intrinsic delay t0 (the value at no load). The classic optimum spacing is then sqrt(2 Rd (Cin + t0/Rd) / (r c)), where t0/Rd stands for the buffer's own output capacitance, r and c are the wire's values per micron and Cin is the buffer's input capacitance.

.. include:: long_wires.rst
   :start-after: .. begin buffers
   :end-before: .. end buffers

The classic formula overlooks that a longer segment also slows the next buffer through its input slew, so the spacing we use comes from a direct search. For each spacing, in steps of 1 um, the script follows a long chain of equal stages to its steady state. One stage is a buffer that drives its wire segment and the next buffer's input. The buffer's delay and output slew come from its tables with the whole segment as load, the wire adds its Elmore delay 0.5 r c L\ :sup:`2` + r L Cin, and the slew at the next input is the output slew widened by ln 9 times that Elmore delay. Rising and falling edges are followed apart, and the slower one counts. The spacing with the least delay per millimetre is kept, as long as the slew at every repeater input stays within the Liberty's 320 ps and the load within the buffer's own limit. The sign-off limits set no tighter slew. The search gives spacings 10% to 30% shorter than the classic formula, with input slews far below the limit. Taking the whole segment as the buffer's load is a little pessimistic, because the wire's resistance shields part of its capacitance.

In the table below each entry is the best spacing in microns and the delay in picoseconds per millimetre at that spacing. The flow's estimate makes every wire slower than it will be on any of the four layers once routed, so timing before global routing looks worse than the routed wires will be.

.. include:: long_wires.rst
   :start-after: .. begin spacing
   :end-before: .. end spacing

Classes
-------

Each class takes the smallest RVT buffer, or if none will do the smallest LVT one, whose longest run takes at most half of the class's window on the platform's values and fits the whole window on the rules' values. The other half is left for the register at the far end (its clock-to-output or its setup, and its clock's offset from the mean arrival), the port buffer and the detours of placement. The windows of the partition buses are their port budgets (Partition port budgets), which count from the top's register to the partition pin or back. Their longest run goes from mid-spine to the farthest partition's pins and down the whole height of the spine to the pins at its south edge. The count of repeaters takes every wire of a class at the spacing shown, with 50 um down on average for the buses.

.. include:: long_wires.rst
   :start-after: .. begin classes
   :end-before: .. end classes

The choices follow from the windows and the wire counts:

- The lookup returns are the widest input bus at the busiest cut, so their 556 wires take M6, the faster of the two horizontal layers; there BUFx4 is enough for their window.
- The counter/meter returns take M6 as well. Their window is 235 ps shorter than the lookup returns' over the same distance, which BUFx6f meets.
- The lookup requests are the widest output bus at the busiest cut. M6 has no room left for them, so they run on M4 and make up for the slower layer with BUFx6f at a shorter spacing.
- The counter/meter requests take M6 too; on it BUFx6f keeps them within half of their window. The counter/meter returns now have the shortest window of the spine buses (500 ps).
- The engine port buses have a whole cycle from the port registers to mid-spine and run at most 270 um, so the smallest buffer on M4 does. From each pin to its register, within about 50 um, the port buffer drives the wire alone inside the 350 ps that the engines leave.
- ``rst_n`` is one net from the middle of the north edge. It comes down the spine on M7 and runs each way on M6, with a short branch to each partition's pin. It is bounded to one core cycle from the block's pin to the partition's registers, and the partition needs about 376 ps of it in capture mode (design review, finding 22), so the top could take up to 624 ps and its share is 500 ps. The routed top took 686 ps to partition 7, about three times what a repeated trunk with BUFx6f needs.
- ``test_mode``, ``scan_en`` and ``mbist_mode`` are static in every timed mode and change only between modes, so their window is the partitions' 4 ns budget for mode pins, and the smallest buffer does with a wide margin. Each runs from the west edge along M4 to partition 7 with a branch to each partition. The tree from ``scan_en`` to the top's own flops is left to the layout's repair.
- ``mbist_start`` is synchronized at mid-spine. From its pin to the synchronizer it has the one-cycle bound of the constraints, and from the synchronizer to the farthest partition its port budget, within half of which BUFx6f keeps it.

The top's shares on the routed top are well above these figures (design review, finding 22). The lookup requests, for example, took 710 ps against the 278 ps that their repeated wire needs, so most of each share is spent outside the wire itself.

Tracks
------

The horizontal runs share M4 and M6 under the spine track budget. The table counts every wire at the busiest cut, the west edge of the mid-spine block, by the layer that it takes. The config bus runs on M6 except for its five select wires, which keeps each layer within its 70%. Both layers then sit just under 70%, so a bus can move from one layer to the other only in exchange for another. Each vertical run takes the layer above its horizontal one, M5 for a class on M4 and M7 for a class on M6, so that every turn is a single via. Over each partition about 400 wires come down to its pins across its 60 um, which is far below what M5 or M7 holds there.

.. include:: long_wires.rst
   :start-after: .. begin tracks
   :end-before: .. end tracks

Shift clock trunks
------------------

The shift clocks run from their west-edge pins to the group muxes in the spine above each pair of partitions, and ``scan_clk0`` also to the top's own mux at mid-spine (Clocking and scan). No tree balances these wires. Their repeaters keep the slew at every input within the clock tree's 45 ps target at the slow corner, which sets a spacing somewhat shorter than the delay optimum. Each entry below is that spacing in microns and the delay in picoseconds per millimetre.

.. include:: long_wires.rst
   :start-after: .. begin clock spacing
   :end-before: .. end clock spacing

The RVT buffer with the least delay at that slew is chosen, and each trunk runs across on M6 and down on M7. The flow estimates clock wires with M5's values, which overstate the delay of these trunks by about a quarter.

.. include:: long_wires.rst
   :start-after: .. begin trunks
   :end-before: .. end trunks

The trunks of group 0 and group 3 differ by about 240 ps, and ``scan_clk0`` reaches the top's mux about 100 ps after group 0's. The shift-mode balance must take up these differences.

All these figures are for the slow corner without the 5% derate. They leave out hold at the fast corner, and the lower-layer tracks that each repeater's via stack takes around it.

In the layout flow
------------------

The top's placement stage applies this plan after its first global placement, which weights nets by timing but buffers nothing. Every signal net whose pins then span 50 um or more, and which has no more loads than the fanout limit of 32, keeps to the layers of its class from there on: the estimates price it on those layers, repair buffers it on them, and the global and detailed routers route it there. A net that meets a partition pin takes that pin's class: lookup and counter/meter returns, counter/meter requests and the config bus on M6 and M7, lookup requests and the BIST wires on M4 and M5. A net that meets an engine or scan port through the port's buffer runs on M4 and M5. The rest of the long nets, most of them inside the crossbars between mid-spine and the registers that face each partition, run on M4 to M7. The buffers that repair puts on these nets take over their layers. A net of more loads than the fanout limit becomes a tree, so it keeps the full signal range, and so do the short nets.

``rst_n`` runs on a line of eight BUFx8 RVT repeaters along the spine's south edge, one above each partition's pin, one partition pitch (72.7 um) apart. The port's buffer drives the two at mid-spine and the top's own reset loads, and each repeater drives its partition's pin and the next one outwards, all on M6 and M7. The repeaters stand closer together than the BUFx6f spacing in the table above, because each must also tap its partition's pin. Repair leaves the line as it is.

The placer's own buffering is turned off: in two rounds it left chains of buffers a few microns apart on the long wires. Repair buffers once, on the planned layers. The router's buffering against crosstalk is off too, since no limit of this specification asks for it.

Port paths after routing
------------------------

The engines leave 350 ps of the cycle inside the top, and a port's delay counts from the reference register's late clock arrival while the capturing register takes its early one, with no reconvergence credit on a port path: the 5% derates take about 50 ps of setup at the slow corner and 28 ps of hold at the fast one. The delay cells that the fast corner's hold asks for on the engine-response inputs cost 2.2 to 2.5 times as much at the slow corner, so these paths have a narrow window between the two. From the clock tree on, each stage reads the constraints on its own wires once the tree stands: the clock tree stage on the placement estimate, global route again on the routed and evened tree, and the ECO stages on extraction, so that repair counts the budgets from the register that those wires put nearest the mean, as sign-off chooses it on its extraction. A session that loads both corners counts the budgets from another register than sign-off's sessions of one corner, so the routed top closes its port paths in a port ECO stage of its own: each mode and corner is timed in a session of its own (setup at SS; hold at SS, TT and FF, in ``func`` and in ``shift``), and on the paths short of the setup target the cells that hold repair put there are swapped for smaller delay cells or taken out, and on those short of the hold target one of those cells is swapped for a larger one, or where none will do a delay cell is put before the endpoint, until every session holds +15 ps of setup and +9 ps of hold, 5 and 4 ps over the closing margins. These sessions read the kit's Liberty files. ``make top-corners`` and the flat timing read the kit's sequential Liberty without the clock gates' condition on their clock arc, as sign-off reads it: with the kit's files OpenROAD's timer passes no edge through a gate that ``scan_en`` holds open, so in ``shift`` the registers behind the gates go untimed and the budgets count from another register, and the port ECO's view of the engine returns' shift hold reads up to a few picoseconds more than sign-off's. Each round also times slew in OpenROAD's timer, which sign-off uses, and puts a repeater halfway along each net with a pin over 90% of the kit's 320 ps limit: on a 173 um net the layout tool's timer read 210 ps where sign-off read 329 ps. Port buffers stay at their ports. A swap's cost taken from its master's median is a few picoseconds off the cell's own, and the ladder's steps are 5 to 10 ps at FF, so the rounds leave some engine returns under the hold target. One margin ECO round follows them: on the Liberty copies, each endpoint still under either target in any mode (setup at SS, hold at FF) is timed with each delay cell or buffer of its path that drives only the next pin swapped in turn for each other delay cell and buffer of the same rows, in either threshold voltage, with the extracted wires kept. For each endpoint it makes the swap that meets both targets in every session and leaves the most slack on the side that was not short, and it puts a repeater on each net with a pin over 95% of the slew limit. The swapped cells alone move in legalisation, and only their nets are routed again.

Clocking and scan
=================

``clk`` enters at the middle of the north edge and is balanced to the five muxes: the four group muxes, each in the spine above its two partitions, and the top's own mux at mid-spine. Each group mux drives its two partitions and the lockup latches on its clock; the top's mux drives the tree of the top's own flops, which spreads from the middle of the spine both ways. The tree builder balances the top's flops against the partitions' insertion delay, which the partitions' timing views give.

Each partition has 20 scan segments of at most 250 flops, stitched by location in the partition flow. The first placement has 3,337 scan flops in 20 segments of 166 to 167 flops, so a chain through two partitions holds at most 334. The top joins segment c of partition 2g+1 to segment c of partition 2g+2 (g = 0 to 2) through a lockup latch in the spine above that boundary, giving the 144 chains of the Bittern-EAP interface, Test and BIST. The top's own flops form chains 100 to 143 inside group 0, at most 44 x 500 = 22,000 flops. They are stitched by location in strips from west to east, and within a strip the flops behind one clock gate follow each other, so that few links join flops whose clocks the tree balances apart, and those links need few delay cells for hold while shifting.

Every register is a scan flop except the synchronizers and the register port's acknowledge and read data registers. The clock gates that synthesis puts on wide enable registers (see Sizes and margins) are opened by ``scan_en`` in shift mode, so every flop behind them shifts.

The lockup latch is transparent while the launching group's clock is low. One shift from group g to group g+1, with clocks high for 5 ns:

1. At 0 ns group g rises. Its last flop launches the new bit, and the latch closes, still holding the old bit.
2. At 2.5 ns group g+1 rises and its first flop captures the old bit from the latch, which is the correct shift.
3. At 5 ns group g falls, the latch reopens and passes the new bit, which group g+1 captures at 12.5 ns.

Without the latch, group g+1 would capture at 2.5 ns the bit that group g launched at 0 ns, and a bit would be lost. STA with separate staggered clocks sees that as an ordinary 2.5 ns path and does not flag it, so the scan shift simulation on the final netlists runs with the stagger and catches it. The latch needs the shift clocks' high phase to last longer than the 2.5 ns stagger.

Hold in shift across each group boundary is a fast-corner risk. The latch closes on group g's rising edge at the spine while the last flop of partition 2g+1 launches on the same edge at the end of the partition's tree, so the hold margin into the latch is the flop's clock-to-output and wire delay minus how much later the clock edge reaches the latch than the flop. STA checks hold into each latch and from it into the next group at the fast corner. Any hold buffers go on the scan wire between the segment and the latch, which no functional path uses, so they cost no functional setup.

Memory BIST
===========

Each partition's ``mbist_controller`` runs March C- over all 128 words of its three macros in parallel, with a solid and a checkerboard background. It starts only while ``mbist_mode`` is high, on ``mbist_start`` or a register write, and the SRAM wrappers block functional writes in ``bist`` mode. March C- has six elements over the 128 words. A read-write element reads and writes one word in one cycle, which relies on the macro returning the old word on a read of the word being written, so every element takes one cycle per word and a background takes 6 x 128 = 768 cycles. The last reads are compared two cycles later, from the slot store's read data register, so a full run of both backgrounds takes 2 x 768 + 2 = 1,538 cycles. The top ANDs the partitions' done bits into ``mbist_done`` and ORs their fail bits into ``mbist_fail`` in two registered steps: a register per group in the spine above its two partitions, then the output register beside the top's clock mux at mid-spine. With one step, the gates between the eight partitions and one register spread along the whole spine, and the path from partition 7 missed setup by 32 ps after the top's global route. The slot store holds test patterns afterwards, so a core reset is needed before ``func``.

Power
=====

Partition grid
--------------

M1 and M2 rails follow the cell rows. M5 straps run north-south and M6 straps east-west, and the M6 straps are the partition's power pins. The macros block M1 to M4 only, so the M5 straps cross them and drop onto the macros' M4 rails.

Top grid and bumps
------------------

M7 straps run north-south over the whole die and meet the partitions' M6 pin straps. They are 0.544 um wide, one per rail every 5.4 um. An M8 (east-west) and M9 (north-south) mesh carries power from the bumps.

The bumps stand on one 50 um grid with VDD and VSS alternating in both directions. Two separate 50 um grids offset by 25 um would put each bump 35 um (25 x 1.41) from its neighbours of the other rail, which breaks the 50 um pitch. On the 575.9 x 226.0 um die the single grid has 60 sites (12 columns by 5 rows), so each rail has 30 bumps, half of what two grids would give. The pads are 16 um across. The M8 and M9 straps are 2.0 um wide and run in VDD and VSS pairs repeated every 6.25 um, eight pairs to the bump pitch, so a pair lies under every bump row (M8) and every bump column (M9) and each bump connects to its own rail's strap. The mesh is wider and denser than two grids would need, to make up for the longer path to a bump. The IR analysis feeds each bump as a pad-sized area on the strap under it, not as one point.

IR budget
---------

Static IR drop per rail is at most 3% at 1.25 times the measured power, in ``func`` and in ``shift``. It is shared out as 0.5% in the partition and 2.5% at the top, which add to 3%. Drop is linear in current, so at the measured power the limits are 0.4% and 2.0%. Each macro counts 1.5 mW at full load and 0.1 mW in shift. The kit's macro view also charges 1.345 pJ per edge on each macro clock pin, so the macro clocks are gated by their enables, and where that energy is counted on top of the 1.5 mW the IR figure is conservative. An early estimate of the top's static drop, with 35 mW assumed per partition and not part of sign-off, gave 1.08% on VDD and 1.10% on VSS against the top's 2.0%. The top's drop stays open until sign-off measures it at both levels with measured power.

Sizes and margins
=================

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
     - Margin
   * - request latency
     - cycle plan, partition 0 to lookup port 3
     - 7 cycles
     - 1 cycle to the limit of 8
   * - return latency
     - cycle plan, port to readable slot
     - 7 cycles
     - 1 cycle to the limit of 8
   * - wait slack and ``MAX_WAIT``
     - 109 - (7 + 92 + 7)
     - 3 cycles
     - none at a 92-cycle engine
   * - request and return credits
     - loops of about 6 cycles at one transfer per cycle
     - 8
     - 2 transfers
   * - queue depth
     - waits 0 to ``MAX_WAIT``
     - 4
     - none at the reset value
   * - return buffer
     - as deep as the credits
     - 8
     - none needed
   * - longest tolerated engine delay
     - the 10-bit tag aliases at true age 1,024 + 8, age = delay + wait + 11, wait at most 20
     - 1,000 cycles
     - none at the 20-cycle wait bound
   * - spine height
     - about 2,590 wires / 25.5 per um
     - 102 um
     - none against 70% use
   * - partition outline
     - (scan-inserted cells + port buffers) x 1.1 + 842.7 um2 at 52%
     - core 58.914 x 117.990 um
     - 10% for repair, 49.8% after placement
   * - top die
     - eight partitions, channels under 12 um, strip and spine
     - 575.856 x 225.990 um, frozen with the RTL
     - a few um at each end
   * - scan chains
     - partition segments of 166 to 167, two per chain, and the top's 44 chains
     - at most 334 through partitions, about 480 in the top
     - about 20 flops per top chain to the 500 limit
   * - IR drop
     - 0.4% + 2.0% at measured power, x 1.25
     - 3%
     - open until measured, early top estimate 1.10%

The plan's 18,000-cell estimate for the top was low. The contract's depths and the spine pipeline give the top about 21,000 flops, most of them in the queues (whose entries carry 128-bit keys and stamps), the return buffers and the two register stages per partition on the return path. Plain synthesis gave 59,180 cells, above the 54,000 that the sign-off size check allows (1.5 times the top's configured ceiling of 36,000). Most queue and buffer entries are loaded only when a request or return enters them, and each such register had a hold multiplexer. Synthesis therefore puts a clock gate on every enable register of 32 bits or more, which replaces those multiplexers and gives 46,623 cells with 467 clock gates. The gating is part of the design, for area and for power, and in shift mode every such gate is opened by ``scan_en``. The 44 top chains hold up to 22,000 flops, about 480 each at 21,000.

Protocol model
==============

The protocol of tags, generations, credits, stale requests and late returns was model-checked in Murphi before its RTL was written. There are two models at the smallest size at which requests collide, and both check ownership, data, order and deadlock. ``make model`` runs them outside CI on 4 threads. A broken copy of each, with one rule changed, must fail with its named error, and every one does.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time on 4 threads
     - Result
   * - ``model/messages.m``
     - 1,594,096
     - 24.2 million
     - about 3 minutes
     - No error found
   * - ``model/tracker.m``
     - 2,255,611
     - 126.3 million
     - about 3 minutes
     - No error found

The messages model has two partitions sharing one engine port, with 4 slots, 8 tag values, 2 request credits and 1 return credit, and one rule per clock cycle. It models the messages between the partitions, the request and return crossbars and the engine, through reset and the idle window, and treats a message that a state does not expect as an error. It checks that a result is written only into its own context and before its merge read, that no on-time result is dropped, that credits are conserved in both directions, and that the block can always drain to idle. To stay small it models one port at a time, fixes ``MAX_WAIT`` at its scaled reset value, and gives the queue and the stale queue one entry each. It has no reset skew, no configuration changes and no BIST.

The tracker model runs one partition's slot tracker and merger cycle by cycle, with 6 slots and 12 tag values. It holds the return register, judge, slot store write and merge read stages, the tracker tables and the slot store, and has no stalls or bypasses. Each cycle takes an arbitrary context and an arbitrary return, and the merged data and late bits are checked against a reference that accepts returns in arrival order. It takes at most one return per cycle in all, where the partition takes one of each kind. It tries three sample late ages (too young, written in the merge read cycle, and the previous generation of a slot in the window), since every other late age takes the same path. It does not check the late bits in the unchecked window after reset, has no enables or BIST, and covers the alignment check only in part.

The models forced these decisions:

- The engines are reset with ``rst_n`` and must leave reset inside the 16-cycle idle window.
- In the model an engine frees a request credit when it returns the result, so the credits bound what it holds.
- A credit pulse takes one cycle on its wire in each direction.
- The 20-cycle bound on a counter/meter request's wait is needed, as the counterexample in Request crossbar shows, and at the models' scale it is sufficient.
- The tracker sets the returned bit at the end of the judge cycle (see Slots and ages). With the bit set by the data write, a duplicate one cycle after the first copy was written twice.

The two counterexamples are covered by the testbench. ``slow_engines`` sends duplicate returns, and every run fails a counter/meter request that reaches its engine more than 7 + 20 cycles after its context, while ``credit_stall`` and ``merge_cycle`` fill the stale queues.

RTL freeze
==========

The RTL is frozen at commit 0675044: the files under ``rtl/`` as that commit has them. The freeze was renewed there from commit 976596a for the release 1.1 repairs (request queues that dropped or moved a head past ``MAX_WAIT`` a cycle late and refused a push as their head left, and a result lost at entry to ``bist`` mode). Coverage counts from it (100% of lines and of branches at both levels, with no exclusion). A later change to the RTL needs a reason from a report, a review finding or a failing test, and is recorded with it.

The routed outline that the 52% target gives at the freeze, from the final databases of commit ba2226d:

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Cells and macros
     - Utilization
   * - ``eap_partition``
     - 60.75 x 119.34
     - 58.59 x 117.18 (6,865.6 um2)
     - 2,712.8 um2 of cells (without fill and taps), 842.7 um2 of macros
     - 51.8% (sign-off's own count: 52.3%)
   * - ``bittern_eap``
     - 575.86 x 225.99
     - 129,826.7 um2
     - 16,494.7 um2 of top cells (without fill and taps), eight partitions of 7,249.9 um2 each at a 72.72 um step, a spine of 102 um
     - 57.4% with the partitions counted whole

The partition's outline follows from its netlist at the freeze and is smaller than that of the first pass (core 58.914 x 117.990 um, Partition floorplan). The top's core is set by the row of eight partitions and the spine's track budget, not by a utilization target; its own cells fill 23% of the core outside the partitions.

Verification
============

The self-checking testbench is written from this specification and the interface against a reference model, and checks every context at ``ctx_out``. Each of the two fixed latencies has an assertion (7 cycles each), active in every run.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - Checked
   * - ``workload``
     - collision-free sustained full load (lookups from partition 2i on even and 2i+1 on odd cycles, counter/meter accesses from partition 4j+m on cycles equal to m modulo 4), 92-cycle engines granting a credit every cycle
     - ``FIGURE results_per_kilocycle`` 6000 and ``FIGURE late_results`` 0, the activity for power
   * - ``contention``
     - random traffic at the same average rate
     - late results and drop counters against the model
   * - ``slow_engines``
     - engine delays past 256 cycles and up to the 1,000-cycle limit, with duplicate and stray returns
     - late and stray returns never written, a duplicate never written twice, counters
   * - ``credit_stall``
     - engines hold back credits for some cycles at full load
     - the backlog clears through age drops, late bits against the model
   * - ``core_reset``
     - ``rst_n`` alone in mid-traffic, engine model released up to 15 cycles late, then full load, and a context and a register access in the first accepted cycle
     - status bit 3 and late bits in the unchecked window, alignment counter, no credit lost, every partition's control, offset and ``MBIST_CTRL`` registers at their reset values after the reset though configured before it
   * - ``reg_reset``
     - ``reg_rst_n`` alone in mid-traffic and in mid-access, and an access at the first accepted edge
     - no acknowledge, core traffic unaffected
   * - ``reset_phases``
     - ``rst_n`` asserted at every phase of a register read and write
     - never acknowledged from reset data, completes from cycle k+16
   * - ``config_change``
     - writes to enables, ports, offsets, fields and ``MAX_WAIT`` in mid-traffic, and a BIST start by register in ``func``
     - the outcome of the Bittern-EAP interface, Configuration changes, BIST start ignored
   * - ``bist``
     - ``bist`` mode with good macro models, start by pin and by register
     - done, no fail, every requested result late, core reset back to ``func``
   * - ``bist_fault``
     - a faulty macro model
     - the fail bit of that macro
   * - ``merge_cycle``
     - returns at t0+102 and t0+103, and bursts of 8 counter/meter accesses from partitions 0 to 3 on port 0
     - on time and late respectively, and every counter/meter request reaches the engine
   * - ``shift``
     - the mode pins and the staggered shift clocks, then a core reset and traffic in ``func``
     - the block returns to normal operation
   * - ``reset_skew``
     - a core reset after which partitions 0 and 1 leave reset one cycle before the top, then full load
     - no late result

The ``reset_skew`` run is built by ``tests/reset_skew_tb.sv``, which forces the synchronizer outputs of partitions 0 and 1 high one cycle early on every release. It passes.

The project's own scripts cover what sign-off does not measure:

.. list-table::
   :header-rows: 1

   * - Script
     - Checks
   * - scan shift
     - a pattern through every chain on the final netlists with the stagger
   * - four-state reset
     - no control output unknown after reset
   * - flat timing
     - setup and hold across the hierarchy with both levels' parasitics, the top's port budgets counted from the top's own registers
   * - BIST on netlists
     - a BIST pass on each macro on the final netlists
   * - IR in shift
     - 0.4% and 2.0% at the measured shift power
   * - SLVT share
     - at most 25% of cells
   * - hold-buffer share
     - under 8% of cell area
   * - utilization
     - 52% on the routed partition
   * - skew
     - skew between the top's flops and the partition flops they exchange data with
   * - floorplan rules
     - utilization, keep-outs, pin sides, macro orientation, chains and routing layers of the placed design

Flat timing reads both levels' final netlists, each level extracted as sign-off extracts it, and the top's mode files. The top's port budgets count from the mean clock arrival of the top's own registers, as in the top's sign-off, where each partition is a timing view with no register; the partitions' registers stand behind their own port budgets, which the budget check holds. Over the flat netlist the sign-off command's ``at_mean_arrival`` would take every partition's registers into the mean (at the fast corner the partitions' registers reach 5 to 51 ps after the top's on the layout of commit e630631, and the mean moved by 15 ps), so the flat session names the reference register itself, the one nearest the mean of the top's registers, and prints it. A clock that reaches no register of the top (``scan_clk3``) counts from its edge at the port, as in the top's sign-off.
