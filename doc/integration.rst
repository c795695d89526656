==============================
Bittern-EAP integration notes
==============================

Each switch pipe has one Bittern-EAP. Its eight context groups on the south edge connect to the pipe's eight stages, its four lookup and two counter/meter ports on the north edge connect to the pipe's engines, and the register port and the test pins are on the west edge. The port contract is the Bittern-EAP interface, and these notes explain what the stages, the engines, the register master and the tester must do to meet it, and why.

Every table of figures below is written by ``make integration-notes`` from the routed top, its scan chain trace, its bump list and its constraints, and the figures of the layout name the build that they were measured on. The views themselves and how to load them are described under Hand-off views.

Clocks
======

The block has six clock ports. ``clk`` runs the partitions, both crossbars, the config bus and BIST, and ``reg_clk`` runs the front end of the register bridge. In shift mode the four shift clocks take their place, one for each group of two partitions, a quarter of the shift period apart so that the groups shift at different times and the package's shift current is spread. The shift clocks have a 50% duty cycle, and the lockup latches between the groups need each of them to stay high for longer than the 2.5 ns stagger.

.. include:: integration_timing.rst
   :start-after: .. begin clocks
   :end-before: .. end clocks

``clk`` enters at the middle of the north edge and is balanced to the five clock muxes in the spine, and the top's own registers are balanced against the partitions' registers. The shift clocks come from the west edge on trunks without a common tree, so each group's clock reaches its registers at its own time.

Insertion delay and skew
------------------------

The insertion delay below is the time from a clock's edge at its port to the clock pins of the registers. For the partitions' registers it is the arrival at the partition's clock pin plus the partition's own tree, which the partition's timing view gives as its clock tree path. Each figure lies midway between the early and the late arrival, as the port budgets take it. The port registers are those that a data port reaches or that reach one, and the skew at the ports is their spread.

.. include:: integration_timing.rst
   :start-after: .. begin source
   :end-before: .. end source

.. include:: integration_timing.rst
   :start-after: .. begin insertion
   :end-before: .. end insertion

The port budgets of each clock count from the mean arrival at the top's own registers (the constraints take the register nearest that mean), so a chip that balances its clock tree against the block should aim at that mean. The top's timing view carries the insertion delay of ``clk`` and ``reg_clk`` as a clock tree path, so the chip's tree builder sees it without further help. ``scan_clk1`` to ``scan_clk3`` reach no register of the top, and their budgets count from the edge at the port.

Resets
======

``rst_n`` resets the core and ``reg_rst_n`` the register port. Both are asserted asynchronously and released through two-flop synchronizers. ``clk`` must run while ``rst_n`` is asserted, and ``reg_clk`` while ``reg_rst_n`` is asserted, because the registers reset synchronously behind their synchronizers. Any pulse on either reset is enough, since the synchronizer stretches it to at least two clock edges. The two resets need no order between them, because each does what the Bittern-EAP interface, Resets, states when it is asserted alone.

The top and each partition have their own ``rst_n`` synchronizer. They leave reset in the same cycle only when ``rst_n`` rises clear of a ``clk`` edge at every synchronizer. A release close to an edge can let one of them leave a cycle later. The block works either way (its waits and ages are each judged with one level's count), but a stage or a testbench that counts cycles from the release should allow for that cycle. In these notes k is the cycle at the end of which the level concerned first samples ``rst_n`` high.

.. list-table::
   :header-rows: 1

   * - Port
     - First transfer accepted after its reset
   * - ``ctx<p>_in``
     - cycle k+2
   * - ``ctx<p>_delayed``
     - cycle k+2, unchecked and passed with status bit 3 until cycle k+111
   * - Engine returns and request credits
     - cycle k+2
   * - Engine requests and return credits (outputs)
     - cycle k+16
   * - Register port after ``rst_n``
     - an access waits, and completes from cycle k+16 in the core
   * - Register port after ``reg_rst_n``
     - a ``reg_req`` that is high at the second ``reg_clk`` edge after ``reg_rst_n`` is first sampled high

A core reset clears every configuration register, including the enables, so no request is issued until the register master has set ``LOOKUP_CTRL`` and ``COUNTER_CTRL`` again.

Modes
=====

``test_mode`` and ``scan_en`` are static and should change only while ``clk`` and the shift clocks are stopped low, because the group clock muxes are built from plain gates and would pass a glitch. The clocks that a mode does not use are held low. ``mbist_mode`` may change while ``clk`` runs and traffic flows, and the Bittern-EAP interface, Test and BIST, gives the cycle from which a change applies.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_mode``
     - Running clocks
     - Held low
   * - ``func``
     - 0
     - 0
     - 0
     - ``clk``, ``reg_clk``
     - ``scan_clk0`` to ``scan_clk3``
   * - ``shift``
     - 1
     - 1
     - 0
     - ``scan_clk0`` to ``scan_clk3``
     - ``clk``, ``reg_clk``
   * - ``capture``
     - 1
     - 0
     - 0
     - ``clk`` (launch and capture pulses at 1.0 GHz), ``reg_clk``
     - ``scan_clk0`` to ``scan_clk3``
   * - ``bist``
     - 0
     - 0
     - 1
     - ``clk``, ``reg_clk``
     - ``scan_clk0`` to ``scan_clk3``

While ``test_mode`` is 1 both reset synchronizers are bypassed, so the tester holds ``rst_n`` and ``reg_rst_n`` high in shift and capture unless it tests them. The macro clocks stop while ``scan_en`` is high, because their enables are forced off, so the macros see no clock edge in shift. Every clock gate on the top's wide registers is opened by ``scan_en``.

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

Engine delay and ``MAX_WAIT``
-----------------------------

Without contention a request is on its engine port in cycle t0+7, and a result is on time when it is back on its port by t0+102 and does not wait in the return crossbar. Returns wait there only when several ports return to one partition, which happens only after a port mapping was changed with requests in flight. With an engine round trip of D cycles and a wait of w cycles in the request crossbar, the condition is D + w at most 95. The top sends a lookup request only while its wait is at most ``MAX_WAIT`` and drops it at the end of the cycle in which its wait reaches ``MAX_WAIT`` ungranted, so ``MAX_WAIT`` should be 95 - D.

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

A queue holds 4 entries, so a ``MAX_WAIT`` above 3 helps only when requests do not arrive every cycle. A request that finds its queue full is dropped and counted, unless the queue's head leaves in that cycle.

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

Port budgets
============

Each port group has a budget outside the block, which the constraints give as its input or output delay, counted from its clock's mean arrival at the top's registers (Insertion delay and skew). The table gives the budget and the worst slack inside the block at each corner, with the port of the worst setup path at the slow corner. A positive slack is margin that the chip may spend on its side. A negative one means that in this build the block takes that much more than its share of the cycle. The figures come from the same timing sessions as the insertion delays. The capture and bist modes read the functional constraints with other mode pins, so they have the same budgets, and they are not timed here.

The resets and ``mbist_start`` have no budget of their own. Each is bounded to one core cycle of wire and buffers from the clock's edge, which the table lists as the one-cycle bound, and their recovery checks at the synchronizers are listed apart. In shift mode the engine and context inputs count from ``scan_clk0``, while the partitions of each group check them on that group's clock.

.. include:: integration_timing.rst
   :start-after: .. begin budgets
   :end-before: .. end budgets

Timing exceptions
=================

Every exception of the top's constraints is listed below with the modes where it applies, the reason that the constraints give for it, and where it is proven. The ``flow`` variant is the functional file as synthesis and layout read it, with the mode pins free, and the timing views were written from it (Hand-off views, Loading the views). A timing view holds none of these exceptions, so the chip's constraints must set them on the block's ports themselves. The sign-off configuration of the top gives each listed crossing with its written reason.

.. include:: integration_exceptions.rst
   :start-after: .. begin exceptions
   :end-before: .. end exceptions

Scan chains
===========

Each partition has 20 scan segments. Chains 0 to 19 run through partition 0 and chains 80 to 99 through partition 7. Chains 20 to 79 each run through one segment of partition 2g+1, a lockup latch in the spine and the same segment of partition 2g+2, so they cross from group g to group g+1. Chains 100 to 143 run through the top's own flops on ``scan_clk0``. Each chain's ``scan_in`` is timed to the clock of its first flop and its ``scan_out`` to the clock of its last, with 4 ns outside the block each way. Every kit scan flop inverts, since it has only an inverted output, so a chain with an odd count of inversions delivers each bit inverted at ``scan_out``, as the list marks. The group clocks and their stagger are given under Clocks, and the tester's windows under Tester timing in shift.

.. include:: integration_scan.rst
   :start-after: .. begin source
   :end-before: .. end source

.. include:: integration_scan.rst
   :start-after: .. begin chains
   :end-before: .. end chains

A full load or unload takes as many shift cycles as the longest chain in the list, and never more than 500.

Memory BIST
===========

BIST runs with ``mbist_mode`` at 1, ``test_mode`` and ``scan_en`` at 0, ``clk`` running and the core out of reset. A rising edge on ``mbist_start``, or a write of 1 to ``MBIST_CTRL`` bit 0 of a partition, starts it. A full run of March C- with both backgrounds takes 1,538 cycles. ``mbist_done`` rises when every partition has finished, and ``mbist_fail`` is valid from then. ``MBIST_CTRL`` shows which macro failed. The slot store then holds test patterns, so ``mbist_mode`` returns to 0 with a core reset before functional traffic.

Bumps and IR drop
=================

Power comes in through bumps on one 50 um grid across the whole die, with ``VDD`` and ``VSS`` alternating in both directions. The M8 and M9 mesh below them runs in ``VDD`` and ``VSS`` pairs, so a strap pair lies under every bump row and column and each bump connects to its own rail.

.. include:: integration_power.rst
   :start-after: .. begin source
   :end-before: .. end source

The map shows each bump's rail by the centre's x and y in the die, from the south-west corner, with the north row first.

.. include:: integration_power.rst
   :start-after: .. begin bumps
   :end-before: .. end bumps

The IR analysis feeds each bump over the area of its pad, at points on the M9 straps of its own rail under it, not at one point.

.. include:: integration_power.rst
   :start-after: .. begin feed points
   :end-before: .. end feed points

Static IR drop per rail must stay within 3% of the supply at 1.25 times the measured power, in ``func`` and in ``shift``, from the bumps down to the cells. Drops in the two levels add, so the 3% is shared between the partition and the top, and sign-off holds each level to its share at the measured power. The measured drops are in the README's table of targets.

.. include:: integration_power.rst
   :start-after: .. begin shares
   :end-before: .. end shares

The 3% counts from the bumps. The package and the board are outside it, so the chip must hold the supply at the bumps to the nominal voltage with a budget of its own.

What integration provides
=========================

Resets and the engines
----------------------

The engines are reset by the same ``rst_n`` as the block and must leave reset by cycle k+15 of the top. The block sends no request and no credit pulse before cycle k+16, and its arbiters grant from k+14 so that the first request is on the pins in k+16. Neither side sends initial credit pulses. Both restart from 8 credits in each direction, because a pulse sent to a partner still in reset would be lost for good and the link would run a credit short until the next reset. An engine must not send before it has left reset.

Shifting leaves every register in an arbitrary state, the register port's handshake included, so the chip asserts both resets after shifting and before ``func``, with the clocks running as Resets describes.

Tester timing in shift
----------------------

The tester supplies the four shift clocks at 100 MHz, rising at 0, 2.5, 5.0 and 7.5 ns in each 10 ns period. It changes each ``scan_in`` within 4 ns after the edge of that chain's clock and strobes each ``scan_out`` from 6 ns after the edge of its clock until the clock's next edge. While shifting, the engine and context inputs keep their functional budgets against ``scan_clk0``: the tester drives and strobes every functional pin on that clock's timing set, as the shift constraints time them. The register port's inputs may change within 5 ns after ``scan_clk0`` rises.

The constraints count these times from each clock's mean arrival at the top's registers, which is later than the edge at the port by the insertion delay (Insertion delay and skew), and from the port edge for ``scan_clk1`` to ``scan_clk3``. The table turns them into windows in ns after the rising edge of ``scan_clk0`` at its port. An input changed in its window is taken at the end of that shift cycle. An output is strobed in the window after the edge that launched it, so a window past 10 ns falls into the next shift cycle (13.5 ns is 3.5 ns into it). The column for every corner holds the windows that suit all three. The last column widens each window by the worst slack of the layout, which is how far the tester can stray from the constraints in this build.

.. include:: integration_timing.rst
   :start-after: .. begin tester
   :end-before: .. end tester

Hand-off views
==============

``make views`` writes the views of both levels from their final layouts into ``build/views/bittern_eap`` and ``build/views/eap_partition``, reads every view back, and compares each Liberty view with a timing run of the routed level. Each view is written in a session that loads one corner's libraries only. ``make -j2 views`` runs two sessions side by side (about 2 GB each at the top) and took under a minute and a half. The partition's LEF and Liberty views are copies of the abstract that the top was built with.

Files
-----

The files of each level are named after it (``bittern_eap`` or ``eap_partition``, written LEVEL below).

.. list-table::
   :header-rows: 1

   * - File in ``build/views/LEVEL``
     - Contents
     - Use
   * - ``LEVEL.gds``
     - The final GDS. The top's holds the partitions' layouts. The register file's cell is empty, because the kit has no layout of it.
     - Layout merge, DRC and LVS at the chip level
   * - ``LEVEL.lef``
     - Outline, signal pins, ``VDD`` and ``VSS`` pins, and obstructions over every layer in use
     - Placement and routing at the next level, read after the kit's technology LEF
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - Timing view of one corner (library ``LEVEL_SS`` and so on, cell ``LEVEL``)
     - Timing at the next level
   * - ``LEVEL.v``
     - Gate netlist without fill, decap and tap cells
     - Timing, simulation and equivalence at the chip level
   * - ``LEVEL.lvs.v``
     - Netlist of every placed cell, with the supply connections
     - LVS against ``LEVEL.gds``
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - Extracted wires of ``LEVEL.v``, with coupling capacitances
     - Timing of ``LEVEL.v`` at that corner
   * - ``constraints/LEVEL.func.sdc``, ``.shift.sdc``, ``.capture.sdc``, ``.bist.sdc``
     - The sign-off constraints of each mode, as in the repository
     - Timing of ``LEVEL.v`` in that mode

SS is the kit's slow corner (0.63 V, 100 C), TT its typical one (0.70 V, 25 C) and FF its fast one (0.77 V, 0 C). Setup is signed off at SS and hold at FF. The SPEF files come from the platform's extraction rules. ASAP7 has one set of RC rules, so the three files hold the same extraction, and they differ only in the last digit of a few resistances.

Loading the views
-----------------

To time the top with its own wires, read the kit's cell libraries of one corner (RVT and LVT, and the RVT flops), ``eap_partition_<corner>.lib`` and ``bittern_eap.v``, link ``bittern_eap``, and read ``bittern_eap_<corner>.spef``. For flat timing, read ``eap_partition.v`` and the kit's register file view in place of ``eap_partition_<corner>.lib``, and read ``eap_partition_<corner>.spef`` once for each of ``u_partition0`` to ``u_partition7`` with ``read_spef -path``. The mode files are read from ``build/views/LEVEL``, because the capture and bist files (and the partition's shift file) source the functional one as ``constraints/LEVEL.func.sdc``. The functional file sources the sign-off command's SDC procedures (``/opt/signoff/sdc.tcl``), which count the port budgets from the registers' mean clock arrival. Set ``clock_tree_built`` to 1 before reading it, or the budgets count from the clock port, and propagate the clocks.

A chip that places the top uses ``bittern_eap.lef``, ``bittern_eap_<corner>.lib`` and ``bittern_eap.gds``. The chip's constraints must add what a timing view cannot hold. The views were written from the flow's variant of the functional constraints, in which ``test_mode``, ``scan_en`` and ``mbist_mode`` are free and the shift clocks are held low, and without the driving cells. Their arcs are setup and hold margins against one clock edge and clock-to-output delays, so the chip sets the multicycle paths of the scan ports and mode pins itself, and the one-cycle bounds on the resets and ``mbist_start`` and on the crossings between ``reg_clk`` and ``clk``. A view has no hold arc where the block's constraints have none, as on ``rst_n``. Recovery and removal checks on the reset pins are held in the setup and hold arcs. The clock-to-output delays come without the 5% OCV derate, which the chip's timer adds, while the setup and hold arcs already hold it. The top's arcs through the partitions rest on the partitions' timing views and on the register file's typical-only view, so they are estimates in the same way as the top's own timing.

Read-back
---------

Every view is read back by the tools, and any fault stops ``make views``.

.. list-table::
   :header-rows: 1

   * - View
     - Read by
     - Must
   * - GDS
     - KLayout
     - have ``LEVEL`` as its only top cell, keep its shapes inside the LEF outline, leave no cell empty but the register file, and hold the partition (at the top)
   * - LVS netlist and LEF
     - the place-and-route tool
     - link against the LEF of the kit's cells and of the register file or the partitions, with the LEF view's pins equal to the netlist's ports
   * - Liberty, three corners
     - the timer
     - read without a warning, with the LEF view's signal pins
   * - Integration netlist and SPEF, each corner
     - the timer
     - link from Liberty alone (a fill or tap cell has no timing view and stops the link), and take the SPEF with no unknown net and every driver annotated but those of nets without loads (68 at the top and none in the partition on the layout of release 1.1)
   * - Constraints, four modes
     - the timer
     - read on the integration netlist without a warning

Liberty comparison
------------------

For each level and corner a timing session reads the integration netlist, that corner's libraries and its SPEF, with the constraints that the views were written from, less the maximum delays and the exceptions that name an end, which a view cannot hold. Every input gets a 40 ps transition, every output a 4 fF load, and clock reconvergence pessimism removal is off so that each port's worst path is its longest one (its shortest one for hold). For every port, edge and clock the session reports the worst late and early path. From these paths the comparison takes the setup and hold margins of each input (the data delay from the port to the register, less the capture clock's latency, plus the register's setup or hold time) and the clock-to-output delay of each output, counted from the clock port's edge. Recovery and removal count as setup and hold. It interpolates each view's tables at 40 ps and at the pin's own capacitance plus 4 fF, and multiplies its clock-to-output delays by 1.05 (late) and 0.95 (early) as the next level's timer would. Every arc of the view must meet its path, and every path its arc.

The tolerance is 5 ps. The largest differences are about two thirds of that (3.21 ps), so a view from another corner fails at once (the SS view against the FF run is off by up to 1.1 ns) while table interpolation passes.

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Arcs
     - Setup
     - Hold
     - Late delay
     - Early delay
   * - Top, SS
     - 44,188
     - +3.18 ps
     - +0.02 ps
     - -1.05 ps
     - +1.85 ps
   * - Top, TT
     - 44,188
     - +3.20 ps
     - +0.02 ps
     - -1.09 ps
     - +0.72 ps
   * - Top, FF
     - 44,188
     - +3.21 ps
     - +0.01 ps
     - -1.00 ps
     - +0.56 ps
   * - Partition, SS
     - 6,694
     - +1.39 ps
     - -0.01 ps
     - -0.64 ps
     - +0.34 ps
   * - Partition, TT
     - 6,694
     - +1.40 ps
     - +0.01 ps
     - -0.38 ps
     - +0.23 ps
   * - Partition, FF
     - 6,694
     - +1.42 ps
     - -0.02 ps
     - -0.41 ps
     - +0.19 ps

Each figure is the largest difference of its kind (the timing run less the view), as ``make views`` printed it on the layouts of commit 3b4eaf4. The top's largest is the setup arc of ``scan_in[95]``, and the partition's the setup arc of ``scan_en``, which reaches several thousand registers.

``make views-selftest`` shows that the checks fail. The comparison must fail on the top's SS view with the setup arc of ``lookup0_rsp_valid`` moved by 10 ps, and on no other arc, and it must fail on a partition view with a line that is not Liberty and on a timing run cut short. The read-back must fail on a SPEF without one net, on an integration netlist with a fill cell, on a LEF view without one pin, and on a GDS checked against an outline of half its height.
