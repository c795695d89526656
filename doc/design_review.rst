=========================
Bittern-EAP design review
=========================

The plan was reviewed before any design work by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Findings 1 to 12 come from the first review and findings 13 to 16 from a second review of the revised plan. Findings 17 to 20 came up in later work on the contract, the protocol models and the first synthesis, and findings 21 to 25 in the layout of the top. Each fix below is in the Bittern-EAP specification and the Bittern-EAP interface, and no requirement was eased. Run names are those of the testbench (Bittern-EAP specification, Verification). The last column gives each finding's state at release 1.1, as its release runs judged it: the whole sign-off run of each level with the release bars (the partition at commit c1cc853, the top at commit a73cba9) and the project's own checks on the same layouts (run records, "Top sign-off runs", release 1.1). Findings 24 and 25 also give their state on the layouts of commit 3b4eaf4, on which the top's sign-off has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 27 14 14

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State at release 1.1
   * - 1
     - Lookup port 0 serves partitions 0 and 1 at half a request each. When both ask in one cycle (one cycle in four with independent bits), one of them waits. The port has no spare cycle, so the backlog is a random walk with no drift (about 18 deep after 1,000 cycles), waits soon pass any slack, and late results never stop. A credit held back for a few cycles leaves the same backlog.
     - serious
     - The sustained load is defined collision-free, with engines granting a credit every cycle, and random full-rate traffic is a contention case in which late results are expected. A lookup request too old to be on time is dropped at the queue head and counted (counter/meter requests, see 14). The slot is read as late as the merge allows.
     - ``workload`` (6000 results per kilocycle, 0 late), ``contention``, ``credit_stall``
     - closed: bench at both levels in the release runs
   * - 2
     - With one generation bit the tag repeats every 256 cycles. A result that an engine returns about 270 cycles late arrives while its slot belongs to the context 256 cycles younger, whose generation bit is the same, and is merged into it with no late bit.
     - serious
     - Three generation bits (10-bit tag in the partition, 13-bit at the engine ports), the age window of 8 to 106, the queue-head age drop, a 20-cycle bound on every request's wait, and a longest tolerated engine delay of 1,000 cycles in the interface.
     - ``slow_engines``, both protocol models
     - closed: bench in the release runs; the protocol models pass (``make model``, outside those runs)
   * - 3
     - At the spine's busiest cut about 2,400 wires meet M4 and M6 tracks for only about 1,700 in a 65 um spine.
     - serious
     - The spine is sized from a track budget at 70% use of M4 and M6. With the crossbars at mid-spine the recount gives about 2,590 wires and a spine of 102 um, and the die, derived with the partition as synthesized, is about 579 x 227 um. Config read data is OR-reduced along the spine.
     - global-route overflow of the top's first placement
     - closed: 0 overflow and 0 router markers in the top layout of release 1.1
   * - 4
     - With VDD and VSS alternating on one 50 um grid, each rail has half the bumps, which about doubles the top's drop against its share. The kit's macro view also charges 1.345 pJ per clock edge, about 5.4 mW per macro with free-running clocks.
     - serious
     - IR sources cover each bump's pad instead of one point, the macro clocks are gated by their enables, and the limits are 0.4% in the partition and 2.0% at the top at measured power. The separate offset bump grids first chosen here broke the bump pitch and were replaced (see 15).
     - signoff's ir check at both levels in ``func`` and ``shift``
     - closed: sign-off IR at both levels in the release runs; shift IR in its own checks
   * - 5
     - The block leaves reset a cycle before an engine, and its initial credit pulse reaches the engine while it is still in reset and is lost, so the engine runs a credit short until the next reset.
     - serious
     - Both sides start from 8 credits and send no initial pulses. Every link stays idle for 16 cycles after release, and engines must leave reset within that window.
     - ``core_reset`` (engine model released up to 15 cycles late, then full load)
     - closed: bench in the release runs
   * - 6
     - The core side has raised its acknowledge for a read and ``rst_n`` asserts. Its registers clear, the reg side still sees one high cycle and acknowledges with read data 0.
     - serious
     - The clk side of the handshake is reset only by ``reg_rst_n``. The core acknowledges only an access it has carried out, and an access in flight waits for the core to leave reset.
     - ``reset_phases``
     - closed: bench in the release runs
   * - 7
     - A register write starts partition 3's BIST at full load. March C- overwrites parked results, which leave without a late bit, and returns arriving during the march make a good macro fail.
     - serious
     - BIST runs only while ``mbist_mode`` is high, the wrappers block functional writes in ``bist`` mode, every requested result is then marked late, and a core reset is needed to return to ``func``.
     - ``config_change`` (start in ``func`` ignored), ``bist``, ``bist_fault``
     - closed: bench in the release runs; BIST on the final netlists in its own checks
   * - 8
     - A 65 x 130 um outline at 52% after synthesis holds 3,551 um2 of cells. Scan flops add about 320 um2 and the tree, hold buffers and repair 8 to 24% more, so the routed partition reads 61 to 68%.
     - serious
     - Utilization is defined on the routed partition, and the outline (core 58.914 x 117.990 um) is sized from the scan-inserted netlist and the port buffers with 10% for repair. The first placement reads 49.8%.
     - utilization script on the routed partition
     - open: the routed partition reads 53.61% (52% asked), ``make shares`` and ``make check-floorplan-final`` on the layout of release 1.1
   * - 9
     - Signoff wants a buffer between every top port and what it meets, so the 9,272 context ports, about 1,700 other ports and the spine repeaters add about 14,000 cells to the top's 18,000.
     - serious
     - The 18,000 cells are logic only, and port buffers and repeaters are counted apart. The logic estimate itself was low (see 19).
     - cell counts by kind in the runs table
     - closed: runs table
   * - 10
     - With a three-stage key extractor, the path from ``ctx_in`` to lookup port 3 for partition 0 takes 9 cycles, one past the limit.
     - minor
     - The extractor has two stages and the queue entry is the top's first register after the spine register. The specification counts both latencies register by register (7 cycles each).
     - latency assertions in every run
     - closed: bench in the release runs
   * - 11
     - The kit's SRAM model is single-port and ORs each write into the old word, so March C- fails on a good macro and a reused slot merges old and new data. A read and a write of one word in one cycle were undefined.
     - minor
     - The project writes its own 1R1W model from the Liberty pins, with plain overwrite and old data on a same-word read, and a return written in its slot's merge cycle counts as late.
     - ``bist``, ``bist_fault``, ``merge_cycle`` (return at t0+103)
     - closed: bench in the release runs
   * - 12
     - After a short core reset the stage keeps returning about 110 contexts sent before it, and each disagrees with the cleared tracker, so the alignment counter reads about 110 after every reset and hides a real error.
     - minor
     - The alignment check is off for the first 110 cycles after the partition leaves reset, and those contexts pass with status bit 3 and the late bits of what they asked for.
     - ``core_reset``
     - closed: bench in the release runs
   * - 13
     - With each queue above its partition and its arbiter elsewhere, partition 0's queue head must reach the arbiter and the grant must come back before the head moves. Even with the arbiter at mid-spine that round trip is about 570 um, 3 cycles at 250 um per cycle, and the request path grows from 7 to about 10 cycles, past the fixed 8.
     - serious
     - Queues, arbiters and return buffers are grouped at mid-spine, so a head is granted in the cycle it is present.
     - latency assertions in every run
     - closed: bench in the release runs
   * - 14
     - Partitions 0 to 3 send a burst of 8 counter/meter accesses to port 0 in a lightly loaded pipe. The port sends one per cycle, so the last ones wait past ``MAX_WAIT``, and dropping them means those packets are never counted or metered.
     - serious
     - A counter/meter request is not dropped for ``MAX_WAIT``. It moves to its port's stale queue of 8 entries and is sent when the port is otherwise idle, and only its late result is discarded in the partition. It is dropped and counted only when the stale queue is full or its wait exceeds 20 cycles (see 2).
     - ``merge_cycle`` (counter/meter bursts), ``credit_stall``, messages model
     - closed: bench in the release runs; messages model
   * - 15
     - Two separate 50 um bump grids for VDD and VSS, offset by 25 um, put neighbouring bumps 35 um apart, which breaks the 50 um bump pitch.
     - serious
     - One 50 um grid with VDD and VSS alternating, 60 sites and 30 bumps per rail on about 579 x 227 um, 2.0 um M8 and M9 straps in VDD and VSS pairs every 6.25 um with a pair under every bump row and column, and IR sources as 16 um pads on the straps under each bump. The limits stay 0.4% and 2.0% at measured power. An early estimate of the top gave 1.08% on VDD and 1.10% on VSS.
     - signoff's ir check at both levels, open until sign-off measures it
     - closed: sign-off IR at both levels in the release runs
   * - 16
     - The top leaves reset a cycle after the partitions, so its count lags theirs by one. If the top judged waits from the partition's tag, every request would look a cycle younger than it is. After a short credit stall at full load the queues settle at their depth, every request is sent one cycle too old, and every result is late for as long as the load lasts.
     - serious
     - The top stamps each queue entry with its own count and judges waits only from its stamps. The partition judges returns only with its own count.
     - ``tests/reset_skew_tb.sv`` (partitions 0 and 1 leave reset one cycle before the top, then full load with no late result), which passes
     - closed: reset-skew test in CI
   * - 17
     - The field ranges of the first contract counted 16-bit units. A 48-byte context has only 3 lookup fields of 16 bytes and 6 counter/meter fields of 8 bytes, so most field values pointed past the context.
     - serious
     - ``LOOKUP_CTRL.field`` is [9:8] with values 0 to 2 and ``COUNTER_CTRL.field`` is [10:8] with values 0 to 5. The remaining values select no field.
     - random fields in every run, overlapping fields in ``config_change``, values that select no field in ``merge_cycle``
     - closed: bench in the release runs
   * - 18
     - The tracker model's counterexample: a duplicate return arrives one cycle after the first copy. With the returned bit set by the data write, the duplicate is judged before the bit is set and both copies are written.
     - serious
     - The tracker sets the returned bit at the end of the judge cycle, and the RTL does so.
     - ``model/tracker.m``, duplicate returns in ``slow_engines``
     - closed: tracker model; bench in the release runs
   * - 19
     - Plain synthesis of the top gives 59,180 cells, far over the plan's 18,000 and above the 54,000 that the sign-off size check allows. The contract's depths and pipeline need about 21,000 flops, and each loaded-on-enable register had a hold multiplexer.
     - serious
     - Synthesis puts a clock gate on every enable register of 32 bits or more, which gives 46,623 cells with 467 clock gates. The gates are opened by ``scan_en`` in shift mode.
     - the sign-off size check
     - closed: size check in the top's release run
   * - 20
     - The first RTL had asynchronous resets, and the kit's scan flops have none, so 1,346 flops could not be scanned.
     - serious
     - Every register resets synchronously, apart from the synchronizers and the register port's acknowledge and read data registers.
     - the scan-chain count of the floorplan check (3,337 scan flops of 3,339 registers in the partition)
     - closed: scan rules of ``make check-floorplan-final`` on the layout of release 1.1
   * - 21
     - The top's own flops hang on group 0's clock mux, which stands at the west end of the spine. In the first clock tree trial that one mux drove all 20,882 top flops along 580 um, the top's flops arrived about 300 ps after the partitions' registers, and setup missed by 682 ps.
     - serious
     - Test control has a fifth mux for the top's flops, which selects ``scan_clk0`` in shift like group 0's, so they still shift with group 0; the layout holds it at mid-spine under the clock entry. The Clocks and Clocking and scan sections of the specification say so.
     - the top's clock tree stage and its slack
     - closed: top slack in the top's release run
   * - 22
     - The partition's port budgets were measured on one top placement. The next placement, timed against the partition's abstract rather than its budgets, let the top's share of six port groups grow past the budgets by up to 163 ps, since the abstract showed room inside the partition that the budgets do not promise.
     - serious
     - New budgets from the top with its long wires planned, raised with a margin where the room measured inside the partition allows (lookup returns 735, counter/meter returns 500, lookup requests 690, counter/meter requests 600, context inputs 640, context outputs 550 ps), and the partition closed against them and signed off. The top's layout times the partitions by a budget view at the slow corner, in which each budgeted port's setup or clock-to-output comes from its budget (Bittern-EAP specification, Partition port budgets), so that it closes against the budgets and not against the partition's present room. ``rst_n`` runs on a line of repeaters (398 to 475 ps to the farthest pin, 686 before). On the first top built with the budget view all 11 groups were within budget at global route, with 40 to 225 ps to spare.
     - ``make check-budgets``, and the flat timing across both levels
     - closed: ``make check-budgets`` and ``make flat-timing`` on the layout of release 1.1
   * - 23
     - While shifting, the engine and context inputs are timed from ``scan_clk0``'s edge with a hold budget of 0 ns. ``scan_clk0`` reached the top's flops about 430 ps late over buffered wire, so their hold checks asked for delay cells on those inputs, which the functional modes then paid for in setup (-7.7 ps at the slow corner in the second whole sign-off run).
     - serious
     - ``scan_clk0`` runs on a planned trunk of repeaters to the core mux, and the delay cells before the group 0 and register muxes are sized from the tree's measured arrivals (Bittern-EAP specification, Long wires). On the rebuilt top the inputs then hold +12.0 ps (SS) and -3.2 ps on 4 endpoints (FF) in shift before any repair. A constraint that had the tester change these inputs 1.25 ns after the edge was reviewed and withdrawn: the specification's port limits hold every input's minimum delay at 0 ns in shift too (sign-off's sdc check failed it).
     - the shift-mode slack of the whole sign-off run
     - closed: shift-mode slack of the top in the top's release run
   * - 24
     - After detailed routing, partitions 0 to 2 reached their registers up to 48 ps after the top's flops at the fast corner, while global route's estimate had shown 15 ps. The context inputs' hold checks then missed by up to 47.4 ps, and the ECO's delay cells for some 6,000 of them did not fit in the strip of port buffers.
     - serious
     - The partition takes 45 ps of that skew on its context inputs (hold budget: an input may change 45 ps before its registers' mean arrival), where it has room for the delay cells; the context inputs' budget came back to 640 ps. Its context outputs have no hold budget: each changes no sooner than about 165 ps after the partition's clock pin at FF, which holds the top's context output ports. The cause stays. On the final layout of the flow of commit ca3cf69 the partitions' registers reach their clock 1 to 51 ps after the top's at FF and 15 to 55 ps at SS, the two end groups latest: their trunks to the group muxes are 117 and 131 um of wire, and sign-off's extraction gives the clock layers 1.4 to 1.9 times the resistance of the platform's values that the tree builder balances on. Evening out the routed tree changed nothing, a tree with buffers every 40 um overflowed, and a tree built on the fitted values balanced the partitions among themselves at SS but not across the corners (runs, top layout). Budgets of 15 to 25 ps need a tree that keeps every partition within about 15 ps of the top's registers at FF.
     - the fast-corner hold of the whole sign-off run; the partition's sign-off
     - open: fast-corner hold met in both release runs; on the layout of commit 3b4eaf4 the 45 ps context input budget keeps the partition's utilization at 53.31%, while the hold-buffer shares are within the bound (partition 7.84%, chip 5.97%; ``make shares``)
   * - 25
     - The engine-response inputs missed setup at the slow corner (-3.9 ps) and held too little at the fast one (+3.0 ps) on the routed top, although their capturing registers lie within 16 ps of the registers' mean clock arrival at both corners. A port's delay counts from the reference register's late arrival while the capturing register takes its early one, and a port path gets no reconvergence credit, so the 5% derates alone take about 50 ps of the engines' 350 ps at the slow corner and 28 ps of hold at the fast one; the delay cells that hold asks for then cost 2.2 to 2.5 times as much at the slow corner. The layout's repair and ECO, timed with both corners loaded in one session, count the budgets from another register than sign-off's sessions of one corner, and misjudged the window by up to 18 ps.
     - serious
     - A port ECO stage on the routed top (Bittern-EAP specification, Port paths after routing) times each mode and corner in a session of its own, as sign-off does, and swaps, takes out or adds delay cells on the port paths until setup holds +15 ps and hold +9 ps in every session; it also times slew in sign-off's timer and puts repeaters on the nets near the limit. The trim stage no longer takes out port buffers. The port ECO keeps each cell's delay by corner and side (a cell's delay on a hold path at SS had stood for its setup-path delay there, and hid the swaps that setup needed), and swaps two cells of a path, one down the ladder and one up, where one step is too coarse. The partition's 45 ps context input hold budget (24) stays: trials with 15 to 25 ps brought its shares within the specification, but the top's tree then spread to 75 to 92 ps and left the engine inputs no window.
     - ``make top-corners``; the slack and electrical checks of the top's sign-off
     - closed: top slack and electrical checks in the top's release run of release 1.1; on the layout of commit 3b4eaf4, whose port ECO keeps delays by corner and side, ``make top-corners`` reads +10.6 ps setup (SS) and +5.4 ps shift hold (FF), within the closing margins of +10 and +5 ps; the top's sign-off on that layout has not run
