=========================
Bittern-EAP interface
=========================

Bittern-EAP (``bittern_eap``) takes a 384-bit packet context from each of the eight stages of a switch pipe, sends a lookup and a counter/meter request for it to the pipe's engines, and writes the results into the same context exactly 112 cycles after it arrived. This document gives everything that is seen at the ports and in the registers. The specification explains how the block is built.

Conventions
===========

Every port except the register port, the resets, the scan pins and ``mbist_start`` is sampled on the rising edge of ``clk``. We number cycles of ``clk``: a value is *in cycle t* when it is on the port during cycle t and is sampled at the edge that ends it. An output that comes from a register loaded at the end of cycle t-1 is in cycle t.

Every data output is zero in a cycle in which its valid (or, for the register port, its acknowledge) is low. Multi-bit fields are little-endian: context byte n is ``ctx_data[8n+7:8n]``, key byte b is ``key[8b+7:8b]``.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``clk``
     - Core clock, 1.0 GHz.
   * - ``rst_n``
     - Core reset, active low. Asserted asynchronously, released through a two-flop synchronizer in the top and in each partition.
   * - ``reg_clk``
     - Register port clock, 100 MHz, asynchronous to ``clk``.
   * - ``reg_rst_n``
     - Register port reset, active low, asserted asynchronously and released through a two-flop synchronizer on ``reg_clk`` and one on ``clk``.
   * - ``scan_clk0`` to ``scan_clk3``
     - Shift clocks, 100 MHz with a 50% duty cycle, rising edges at 0, 2.5, 5.0 and 7.5 ns. Used only in shift mode.

If ``rst_n`` is sampled high for the first time at the edge that ends cycle k, the first context accepted on ``ctx<p>_in`` is the one in cycle k+2. A context in cycle k+1 or earlier is ignored, and no context leaves on ``ctx<p>_out`` before cycle k+2. Each partition and the top have their own synchronizer, so when ``rst_n`` rises close to a clock edge one of them can count k one cycle later than another. Nothing in the block depends on them agreeing: the top judges a request's wait by its own count, and a partition judges a return's age by its own. The engine links stay idle until cycle k+16 (see Engine ports).

Modes
=====

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - 0
     - ``clk``, ``reg_clk``
   * - ``shift``
     - 1
     - 1
     - 0
     - ``scan_clk0`` to ``scan_clk3``
   * - ``capture``
     - 1
     - 0
     - 0
     - ``clk`` (launch and capture at 1.0 GHz), ``reg_clk``
   * - ``bist``
     - 0
     - 0
     - 1
     - ``clk``, ``reg_clk``

``test_mode`` and ``scan_en`` are static. ``mbist_mode`` may change while traffic runs (see Test and BIST). While ``test_mode`` is 1 both reset synchronizers are bypassed, so ``rst_n`` and ``reg_rst_n`` act directly.

Context ports
=============

Partition p (0 to 7) has three context groups on the south edge. All are valid-only, one transfer per cycle, with no backpressure.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``ctx<p>_in_valid``, ``ctx<p>_in_data[383:0]``
     - in
     - Context from stage p.
   * - ``ctx<p>_delayed_valid``, ``ctx<p>_delayed_data[383:0]``
     - in
     - The same context returned by the stage exactly 110 cycles after it was on ``ctx<p>_in``.
   * - ``ctx<p>_out_valid``, ``ctx<p>_out_data[383:0]``, ``ctx<p>_out_status[3:0]``
     - out
     - The merged context, exactly 112 cycles after it was on ``ctx<p>_in``.

Context bit 0 asks for a lookup and bit 1 for a counter/meter access. A request is issued when the context is valid, its bit is set and the kind's enable register bit is set in the cycle the context is on ``ctx<p>_in``.

Key extraction
--------------

The 128-bit lookup key is key bytes 0 to 15 and the 32-bit counter/meter index is key bytes 16 to 19. Key byte b is the context byte ``start(b) + offset(b)``, where offset(b) is its 6-bit register field and ``start(b) = floor(b * (48 - OFFSETS) / 19)``. With ``OFFSETS`` = 48 every start is 0. An offset of ``OFFSETS`` or more gives a zero byte. The specification gives the ``OFFSETS`` value that is built.

Merge and status
----------------

The lookup result (128 bits) replaces the 16-byte field f (context bytes 16f to 16f+15, f = 0 to 2) chosen by ``LOOKUP_CTRL.field``, and the counter/meter result (64 bits) replaces the 8-byte field g (bytes 8g to 8g+7, g = 0 to 5) chosen by ``COUNTER_CTRL.field``. A lookup field value of 3, or a counter/meter field value of 6 or 7, selects no field: the result is not written into the context, and its late bit still reports it. Where the two fields overlap, the counter/meter result wins. The field registers are read when the context is merged.

A result is *on time* when the engine returned it on its port no later than cycle t0+102, where t0 is the context's cycle on ``ctx<p>_in``, less one cycle for each cycle it waited in the return crossbar (see Latencies and Return crossbar). A result that was asked for and is not back on time leaves its field unchanged and sets its late bit.

.. list-table::
   :header-rows: 1

   * - ``ctx<p>_out_status`` bit
     - Meaning
   * - 0
     - Lookup late: a lookup was issued for this context and no result was written in time.
   * - 1
     - Counter/meter late, likewise.
   * - 2
     - Alignment error: ``ctx<p>_delayed_valid`` disagrees with the valid on ``ctx<p>_in`` 110 cycles before. The context passes unchanged, with bits 0 and 1 clear.
   * - 3
     - Unchecked: the context came back within the first 110 cycles after the partition left reset (see Resets).

``ctx<p>_out_valid`` is ``ctx<p>_delayed_valid`` two cycles later, except that it is 0 while the partition is in reset. When ``ctx<p>_delayed_valid`` is 1 but no context was issued 110 cycles before, the context leaves with status bit 2 set and its data unchanged. When it is 0 although a context was issued, nothing leaves, and the error is counted.

In ``bist`` mode no result is written to the slot store, every result that was asked for is reported late, and every field is left unchanged.

Engine ports
============

Four lookup ports (i = 0 to 3) and two counter/meter ports (j = 0, 1) sit on the north edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``lookup<i>_req_valid``, ``lookup<i>_req_tag[12:0]``, ``lookup<i>_req_key[127:0]``
     - out
     - Lookup request.
   * - ``lookup<i>_req_credit``
     - in
     - One pulse returns one request credit.
   * - ``lookup<i>_rsp_valid``, ``lookup<i>_rsp_tag[12:0]``, ``lookup<i>_rsp_data[127:0]``
     - in
     - Lookup result.
   * - ``lookup<i>_rsp_credit``
     - out
     - One pulse grants the engine one return credit.
   * - ``counter<j>_req_valid``, ``counter<j>_req_tag[12:0]``, ``counter<j>_req_index[31:0]``
     - out
     - Counter/meter request.
   * - ``counter<j>_req_credit``
     - in
     - One pulse returns one request credit.
   * - ``counter<j>_rsp_valid``, ``counter<j>_rsp_tag[12:0]``, ``counter<j>_rsp_data[63:0]``
     - in
     - Counter/meter result.
   * - ``counter<j>_rsp_credit``
     - out
     - One pulse grants the engine one return credit.

The tag is {partition[2:0], generation[2:0], slot[6:0]}. Its low 10 bits are the partition's count in the cycle in which the context is on ``ctx<p>_in``. The partition's count is 0 in cycle k+2 and advances by one every cycle. The engine returns each request's result once, with the request's tag, in any order.

Credits
-------

Each side starts from the agreed depth of 8 credits and sends no initial pulses. The block sends a request only while it holds a request credit, and the engine sends a return only while it holds a return credit. The block pulses ``*_rsp_credit`` once for each entry freed in its return buffer for that port. A credit pulse counts in the cycle it is sampled.

After reset (``rst_n`` first sampled high at the end of cycle k) the block sends no request and no credit pulse before cycle k+16, and accepts request credits and returns from cycle k+2. Lookups of contexts in cycles k+2 to k+5 therefore reach ``MAX_WAIT`` at its reset value ungranted and are dropped. Every engine output is zero from the first ``clk`` edge after ``rst_n`` asserts. Engines must leave reset by cycle k+15, must not send before they leave reset, and must restart from 8 credits in both directions.

Latencies
---------

Without contention, a request for a context on ``ctx<p>_in`` in cycle t0 is on its engine port in cycle t0+7, for every partition and port. A return on its engine port in cycle P is written to the slot store in cycle P+6 and can be read for the merge from cycle P+7. The slot is read for the merge in cycle t0+109, so the result is on time when P is at most t0+102 and it does not wait in the return crossbar. A return that is written in the cycle of its slot's merge read (P = t0+103) is late. With an engine round trip of 92 cycles, a request may wait up to 3 cycles in the request crossbar and still be on time.

Request crossbar
----------------

Each partition has one lookup queue and one counter/meter queue of 4 entries in the top. A queue takes a request in a cycle in which its head leaves. Otherwise a request that finds its queue full is dropped and counted. Each engine port serves the queue heads that name it, round-robin over the partitions, one request per cycle while it holds a credit. Round-robin means that after each grant the partitions above the one granted come first, in rising order, then those from 0 up to it. The return crossbar serves ports the same way. Several partitions may name one port; their order is round-robin and otherwise free.

A request's wait is counted in the top's own cycles from its entry into the queue. A head that is not granted in the cycle in which its wait reaches ``MAX_WAIT`` is dropped (lookup) or moves to the stale queue (counter/meter) at the end of that cycle. A dropped lookup is counted, because its result can no longer be on time. A counter/meter request is not dropped for ``MAX_WAIT``. It moves to its port's stale queue (8 entries), at most one request per port and cycle (see Requests that meet), and is sent when the port has a credit and no other request to send, so the packet is still counted or metered. A stale send leaves the round-robin order unchanged. The result of a stale request comes back late and is dropped in the partition. A full stale queue takes a move in a cycle in which its head is sent or dropped. In any other cycle a request that finds it full is dropped and counted apart, and so is a counter/meter request whose wait since it entered its partition's queue exceeds 20 cycles, wherever it is. The 20-cycle bound keeps its result from returning so late that its tag aliases a newer context. A request that passes the bound inside the stale queue is dropped when it reaches the queue's head, so it is never sent, though it is counted only then.

Return crossbar
---------------

Each engine port has a return buffer of 8 entries. A return that an engine sends without a credit into a full buffer is lost. A return on its port in cycle P enters the buffer in cycle P+2 and can leave it in that cycle. An entry that leaves in cycle F is pulsed on ``*_rsp_credit`` in cycle F+2. After a reset no entry leaves before cycle k+14. Returns are routed by tag bits [12:10]. Each partition takes one lookup and one counter/meter return per cycle. Where several ports hold a return for one partition, they are served round-robin and the others wait. Each cycle of waiting delays the write by one cycle. A partition whose lookup port changed while requests were in flight can therefore see returns from two ports.

Late and stray returns
----------------------

In the partition a return's age is its partition's count in the cycle it reaches the partition (P+4) minus its tag's 10 low bits, modulo 1024. A return is *late* when its age is outside 8 to 106. It is *stray* when its age is in range but its context did not issue a request of that kind, or a result of that kind was already written for it. Late and stray returns are dropped and counted, and never written. A return whose age reaches 1,024 + 8 aliases a newer context of the same slot. The age is the engine delay plus the request's wait in the top plus 11, and the wait is at most 20 cycles, so the longest tolerated engine delay is 1,000 cycles.

Register port
=============

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``reg_req``
     - in
     - Request, four-phase, on ``reg_clk``.
   * - ``reg_write``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``
     - in
     - Held stable from ``reg_req`` rising until ``reg_ack`` rises.
   * - ``reg_ack``
     - out
     - Acknowledge.
   * - ``reg_rdata[31:0]``
     - out
     - Read data, valid while ``reg_ack`` is high.

The requester raises ``reg_req``, the block carries out the access and raises ``reg_ack``, the requester lowers ``reg_req`` and the block lowers ``reg_ack``. A new request may start once ``reg_ack`` is low. ``reg_ack`` rises at the fourth or fifth rising edge of ``reg_clk`` after ``reg_req`` rises, depending on the phase of ``clk``. ``reg_ack`` falls at the fourth rising edge of ``reg_clk`` after ``reg_req`` falls.

``reg_addr[15:12]`` selects partition 0 to 7 or the top (8). Other values and unlisted addresses read 0, ignore writes, and are acknowledged. ``reg_addr[11:0]`` is the word address in the target. Bits 11 and 10 are ignored in a partition. For the top, an address with bit 11 or 10 set is unlisted. Bits not listed in a register read 0 and ignore writes.

Partition registers
-------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Description
   * - 0x000
     - ``LOOKUP_CTRL``
     - [0] enable, [2:1] port, [9:8] field
     - 0
     - Lookup enable, engine port and result field.
   * - 0x001
     - ``COUNTER_CTRL``
     - [0] enable, [1] port, [10:8] field
     - 0
     - Counter/meter enable, engine port and result field.
   * - 0x002 to 0x005
     - ``KEY_OFFSET0`` to ``3``
     - [5:0], [13:8], [21:16], [29:24]
     - 0
     - Offsets of key bytes 4n to 4n+3.
   * - 0x006
     - ``INDEX_OFFSET``
     - as above
     - 0
     - Offsets of key bytes 16 to 19 (index bytes 0 to 3).
   * - 0x008
     - ``MBIST_CTRL``
     - write [0] start; read [0] running, [1] done, [2] fail, [6:4] fail per macro, [10:8] done per macro
     - 0
     - BIST start and result. Macro 0 is lookup data low, 1 lookup data high, 2 counter/meter data.
   * - 0x010
     - ``LATE_RETURNS``
     - [15:0]
     - 0
     - Late returns dropped.
   * - 0x011
     - ``STRAY_RETURNS``
     - [15:0]
     - 0
     - Stray returns dropped.
   * - 0x012
     - ``ALIGN_ERRORS``
     - [15:0]
     - 0
     - Alignment errors.
   * - 0x013
     - ``LOOKUP_LATE``
     - [15:0]
     - 0
     - Contexts that left with status bit 0.
   * - 0x014
     - ``COUNTER_LATE``
     - [15:0]
     - 0
     - Contexts that left with status bit 1.

Counters saturate at 0xFFFF, and any write clears one; a write wins over an event in the same cycle. A read or a clearing write takes effect in one ``clk`` cycle between ``reg_req`` rising and ``reg_ack`` rising. Writes to read-only fields are ignored. ``ALIGN_ERRORS`` counts both kinds of disagreement. In ``bist`` mode returns are neither written nor counted.

Top registers
-------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Description
   * - 0x8000
     - ``MAX_WAIT``
     - [3:0]
     - 3
     - Longest wait in the request crossbar, in cycles.
   * - 0x8010 + i
     - ``LOOKUP_AGE_DROPS<i>``
     - [15:0]
     - 0
     - Lookup requests for port i dropped for age.
   * - 0x8014 + i
     - ``LOOKUP_FULL_DROPS<i>``
     - [15:0]
     - 0
     - Lookup requests for port i refused by their full queue.
   * - 0x8018 + j
     - ``COUNTER_STALE<j>``
     - [15:0]
     - 0
     - Counter/meter requests for port j moved to the stale queue.
   * - 0x801A + j
     - ``COUNTER_STALE_DROPS<j>``
     - [15:0]
     - 0
     - Counter/meter requests for port j dropped after leaving the fresh path: the stale queue was full, or the request had waited more than 20 cycles.
   * - 0x801C + j
     - ``COUNTER_FULL_DROPS<j>``
     - [15:0]
     - 0
     - Counter/meter requests for port j refused by their full queue.

The top's counters behave as the partitions' do: they saturate at 0xFFFF, and any write clears one.

Configuration changes
---------------------

A write to a request-side field (enables, ports, offsets) applies to every context on ``ctx<p>_in`` after ``reg_ack`` rises, and to none before ``reg_req`` rises. A write to ``MAX_WAIT`` applies to every request in the top's queues from one ``clk`` cycle between ``reg_req`` rising and ``reg_ack`` rising, so a request queued before the write may be sent or dropped under either value. A write to a field register applies to every context leaving ``ctx<p>_out`` after ``reg_ack`` rises, and to none before ``reg_req`` rises. Between the two either setting may apply. Requests already issued keep the port they were sent to.

Resets
======

``rst_n`` alone resets the whole core: partitions, crossbars, counters and registers on ``clk``. Requests and returns in flight are lost, and their results are reported late only if the partition still holds the context, which it does not after a reset. The register port's own state is kept: an access that was waiting is carried out after the core leaves reset, and an access whose acknowledge was already raised completes normally. The core never acknowledges an access that it has not carried out, and never from its reset state.

``reg_rst_n`` alone resets the register port's state on both clocks. ``reg_ack`` is low while it is asserted. An access in flight when it asserts is carried out once or not at all, and is not acknowledged. The core keeps running.

For the first 110 cycles after a partition leaves reset (cycles k+2 to k+111), contexts on ``ctx<p>_delayed`` were sent before the reset. They pass with their data unchanged, status bit 3 set, status bits 0 and 1 set for each kind that the context asks for and whose enable is set in the cycle it is on ``ctx<p>_delayed``, and no alignment check.

.. list-table::
   :header-rows: 1

   * - Port
     - First transfer accepted after its reset
   * - ``ctx<p>_in``
     - cycle k+2
   * - ``ctx<p>_delayed``
     - cycle k+2 (unchecked until k+111)
   * - engine returns and request credits
     - cycle k+2
   * - engine requests and return credits (outputs)
     - cycle k+16
   * - register port after ``rst_n``
     - an access waits and completes from cycle k+16 in the core
   * - register port after ``reg_rst_n``
     - a ``reg_req`` that is high at the second ``reg_clk`` edge after ``reg_rst_n`` is first sampled high

Test and BIST
=============

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``test_mode``, ``scan_en``
     - in
     - Mode pins.
   * - ``scan_in[143:0]``, ``scan_out[143:0]``
     - in, out
     - Scan chains.
   * - ``mbist_mode``
     - in
     - BIST mode.
   * - ``mbist_start``
     - in
     - Starts BIST in every partition on a rising edge while ``mbist_mode`` is 1.
   * - ``mbist_done``
     - out
     - Every partition has finished.
   * - ``mbist_fail``
     - out
     - Any macro has failed. Valid while ``mbist_done`` is 1.

Scan chains 0 to 19 run through segment c of partition 0, chains 20 to 39 through segment c of partition 1 and then of partition 2, with a lockup latch between them, chains 40 to 59 likewise through partitions 3 and 4, 60 to 79 through partitions 5 and 6, and 80 to 99 through partition 7. Chains 100 to 143 run through the top's own flops. No chain has more than 500 flops. Each partition shifts on its group's clock (partitions 2g and 2g+1 on ``scan_clk<g>``), and the top on ``scan_clk0``. While ``test_mode`` is 1 the outputs other than ``scan_out`` follow whatever the chains hold, ``reg_ack`` included, and carry no protocol. ``scan_in`` is taken and ``scan_out`` is strobed only while shifting, on the shift clocks; in every other mode ``scan_out`` follows the last register of its chain and is not read. Shifting leaves every register in an arbitrary state, the register port's handshake too, so both ``rst_n`` and ``reg_rst_n`` are asserted before ``func``.

BIST runs March C- over all 128 words of the three macros of every partition in parallel, once with a solid and once with a checkerboard background. It starts on a rising edge of ``mbist_start`` or on a write of 1 to ``MBIST_CTRL`` bit 0, in either case only while ``mbist_mode`` is 1 and the partition's BIST is not running. A full run takes 1,538 cycles. When ``mbist_start`` is first high in cycle C (raised just after the edge that starts C), ``mbist_done`` is first high in cycle C+1544 (synchronizer, start register, run, the partition's output register and the top's two status registers), and every partition is done at once. A ``mbist_start`` that is already high when the core leaves reset counts as a rising edge in cycle k+2, so ``mbist_done`` is first high in cycle k+1546. A start in ``func`` mode is ignored. ``done`` stays set until the next start or a core reset, and ``fail`` is sticky likewise. The slot store holds test patterns afterwards, so a core reset is needed before returning to ``func``. Leaving ``bist`` mode without a BIST run needs no reset: results that came back while ``mbist_mode`` was 1 were not written, so their contexts leave late.

``mbist_mode`` may change while traffic runs. When the pin first has its new value in cycle m, the change applies in simulation from cycle m+2. Its path is timed as a ten-cycle multicycle path (Bittern-EAP integration notes, Timing exceptions), so in silicon the change applies in each partition from one cycle between m+2 and m+11. From that cycle the new value applies to the judgement of a return in cycle P+5 (P being its cycle on its engine port) and to the merge read in cycle t0+109. Within that window either outcome may occur for a return or a merge, and each result that was asked for is written into its field or reported late, never neither.

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A return written in the cycle of its slot's merge read
     - Late: not written, counted in ``LATE_RETURNS``, the context gets its late bit.
   * - Lookup and counter/meter fields overlap
     - The counter/meter result wins on the overlapping bytes.
   * - Several partitions on one engine port
     - Round-robin; the order of simultaneous requests is free.
   * - Several counter/meter heads due to move to one port's stale queue in one cycle
     - One moves per cycle, in an order that is free. The others stay at their queue heads until they move, so those queues can fill.
   * - Two returns for one partition and kind in one cycle
     - One is written, the other waits one cycle in the return crossbar.
   * - A duplicate return
     - The first is written, the second is stray.
   * - Register access while ``rst_n`` is asserted
     - Waits, and is carried out after the core leaves reset.
   * - A register write in flight when ``rst_n`` asserts
     - The access is acknowledged. Whether it was carried out before the reset, which then clears it, or after the reset is free.
   * - Register access while ``reg_rst_n`` is asserted
     - Not accepted, not acknowledged.
   * - Register access just after either reset
     - As in the Resets table.
   * - Configuration change under traffic
     - As in Configuration changes.
   * - BIST start outside ``bist`` mode
     - Ignored, by pin and by register; traffic is unaffected.
