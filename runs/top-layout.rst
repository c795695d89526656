Top layout: clock tree, routing, ECO and GDS
============================================

Commit ba2226d, ``make final-top`` (6 threads), on the partition and abstract of commit 37c51b2 (each corner's view written in a session of its own). From floorplan to GDS the top took six minutes: placement 20 s, clock tree 55 s, global route 45 s, detailed route about three minutes, the ECO 20 s and the final database 17 s.

Stages
------

Slack in ps at the slow (SS) and fast (FF) corners, 5% OCV, 30/8 ps uncertainty; both corners are loaded from the clock tree on, each with its own partition view.

===================== ========== ========== ========== ========== ==========
Stage                 SS setup   SS hold    FF setup   FF hold    Overflow
===================== ========== ========== ========== ========== ==========
placement (ideal)     +54.1      +19.0      --         --         --
clock tree, repair    +0.8       +15.3      +158.9     +0.2       --
global route, repair  +8.7       +32.8      +169.4     +10.1      0
ECO, extracted        +7.1       +27.6      +168.9     +7.7       --
final, extracted      +7.1       +27.6      +168.9     +7.7       --
===================== ========== ========== ========== ========== ==========

Detailed routing, the ECO and the final database have no router marker and no wiring fault. The final database has 8 partitions and, without fill and taps, 123,498 cells of 16,494.7 um2: logic 25,708, scan flops 20,882, flops 95, lockup latches 60, clock gates 467, strip buffers 9,272, port buffers 1,731, clock buffers 1,633, hold buffers 12,705 (810.9 um2, 4.9% of the top's cell area) and about 50,800 other buffers, mostly repeaters along the spine; 12,458 taps.

Clock tree
----------

The tree runs from ``clk`` at the middle of the north edge to the five muxes. Each partition's registers lie about 210 ps (SS) behind its clock pin (its view's insertion delay), and the builder balances the top's flops against them.

============================ =============================== ============================
Point (SS)                   after the tree                  after global route
============================ =============================== ============================
partitions' clock pins       348 to 368 ps                   366 to 372 ps
top's flops (20,890)         529 to 575 ps, mean 556         542 to 612 ps, mean 580
============================ =============================== ============================

At FF the pins lie at 183 to 211 ps and the top's flops at 292 to 333 ps (mean 312) after the tree.

What the trials found and what changed
--------------------------------------

1. The fifth clock mux (review finding 21): the top's flops now hang on a mux of their own at mid-spine. The first tree on it put the partitions' pins at 369 to 381 ps and the top's flops at 579 ps mean, balanced.
2. The layout's SDC mode leaves ``test_mode`` and ``scan_en`` free, and the clock muxes' select arcs then put those pins' data arrivals onto the clock nets. The registers' mean arrival, from which every port budget counts, was taken from that mix (1.27 ns where the tree gave 0.55 ns), and the tree report read the same. The select arcs are disabled in that mode only.
3. ``rst_n``'s one-cycle bound: with its delay counted from the registers' mean arrival, the bound took the tree's latency too; it now counts from the clock's source edge. The partition's view asked for 538 ps of setup at its ``rst_n`` pin until the partition got a 500 ps budget for the top's share (212 ps after).
4. BIST status: one register gathering all eight partitions' done and fail bits put its gates along the whole spine, and partition 7's path missed by 32 ps after global route. The status is now registered per group first (RTL change; ``mbist_done`` one cycle later).
5. After global route the long clock nets from the root to the group muxes went to lower layers than the tree's estimate, and the partitions' registers arrived 35 to 80 ps after the top's flops: fast-corner hold TNS of -60,000 ps, thousands of hold cells in the context strip and 298 gcells of overflow. Those 23 trunk nets are now kept on M5 to M7, and the tree is evened out on the routed wires.
6. A weak delay cell before a long wire to a partition pin read 728 ps of slew: slew and capacitance are repaired again after hold repair.
7. The tree's non-default rule on one short gated-clock net overfilled a gcell with one free track, the last overflow: the tree is built without the rule.
8. Detailed routing left five shorts and spacings on M2 and M4 in the pin fields of partitions 2 and 5 after 64 iterations, and the ECO's rerouting two. The first ten microns of the spine over the partitions' pins are held at 40% density in global placement; with that, routing ends clean in three minutes. The ECO now also routes again any net that a remaining marker names.

Port budgets
------------

``make check-budgets`` on the global-routed top (ideal clocks, as the budgets are defined): the top's share of each partition port group against the partition's committed budget, in ps.

============= ========== ==========
Group         Top share  Budget
============= ========== ==========
lookup_req    710        610
counter_req   670        410
cfg_out       685        530
mbist_out     355        590
lookup_rsp    765        645
counter_rsp   555        470
cfg_in        740        640
mbist_in      715        635
rst_n         736        500
ctx_in        590        495
ctx_out       525        500
============= ========== ==========

Ten of eleven groups are over their budget: the top is timed against the partitions' views, which show room inside the partition that the budgets do not promise (review finding 22, open).

.. image:: pictures/bittern_eap.png
   :width: 600

Rebuild: signals from M2, and scan_clk0 balanced while shifting
----------------------------------------------------------------

Commits 6d0a122 and 2ec7c2f, ``make final-top`` (6 threads), on the same partition and abstract. The first whole sign-off run had found two V0.M1.AUX.3 markers where top signals ran on M1, and shift-mode hold misses (``top-signoff.rst``). A look at the first rebuild in shift mode, on extracted wires, showed why the misses go beyond the context ports: while shifting, ``scan_clk0`` reaches the group 0 mux at the west end and the register mux beside it over short wires, and the core mux at mid-spine over 350 um, whereas ``clk`` reaches all five muxes from the north middle.

=============================== ================== ====================== ======================
Mux output, SS, extracted       func (``clk``)     shift, first rebuild   shift, final
=============================== ================== ====================== ======================
core mux (top's flops)          140 ps             450 ps                 488 ps
group 0 mux (partitions 0, 1)   263 ps             205 ps, no cells       687 ps, 5 cells
register mux (bridge)           78 ps, ``reg_clk`` 729 ps, 7 cells        721 ps, 7 cells
=============================== ================== ====================== ======================

Measured by a scratch timing session on the first rebuild's ECO database (func and shift) and on the final database (shift), with the sign-off extraction rules; arrivals from each clock's source edge.

In func the group muxes' outputs lie about 115 ps after the core mux's, so that the partitions' registers, 210 ps behind their pins, meet the top's flops. In shift the group 0 mux came 245 ps before the core mux: partitions 0 and 1 launched 360 ps early into the top's flops and ports. The register bridge's registers lay 640 ps (SS) before scan_clk0's mean before any cell was added. With the cells, the group 0 mux lies 199 ps after the core mux (84 ps past the func figure) and the register mux 233 ps after it; the shift ECO round repairs what remains.

What changed:

1. All top stages route signals on M2 to M7, as the partition does.
2. The clock tree stage puts five delay cells (HB4xp67, about 75 ps at SS and 38 ps at FF each) before the group 0 mux's ``scan_clk0`` input and seven before the register mux's. The ``clk`` and ``reg_clk`` paths are untouched.
3. The ECO stage runs a second time (``11_shift``) on the shift constraints, since every other stage reads the flow's variant of the functional file, which holds the shift clocks low.

===================== ========== ========== ========== ==========
Stage                 SS setup   SS hold    FF setup   FF hold
===================== ========== ========== ========== ==========
global route, repair  +8.4       +30.9      +171.8     +7.6
ECO (func), extracted +32.9      +27.7      +173.5     +6.2
ECO (shift), before   +114.9     -318.2     +546.3     -141.9
ECO (shift), after    +113.8     +6.7       +545.7     +6.1
final (func)          +9.3       +27.7      +173.5     +6.2
===================== ========== ========== ========== ==========

The shift round found 1,915 endpoints under hold at the slow corner and put in 1,923 delay cells in three rounds. Its delay cells cost func setup 23.6 ps, which stays positive. Routing, both ECO rounds and the final database have no router marker and no wiring fault. ``make shares`` on this layout: hold buffers 6.35% of the top's cell area (16,154 cells, 1,057.5 um2), 5.77% over the chip (limit 8%); no SLVT cell.

Port budgets on this layout (``make check-budgets``): 2 of 11 groups within budget (mbist_out 295 ps against 590, ctx_out 500 against 500); the others are over by 65 to 245 ps, as before (review finding 22, open).

Trial: ECO rounds at the slow corner alone (not adopted)
--------------------------------------------------------

On commit 2ec7c2f's routed top (before the final stage), two more ECO rounds, each with only the slow corner loaded and one sign-off mode's constraints, so that the port budgets count from the register that sign-off's slow sessions take: func for setup, then shift for hold, margins of 3 ps. The trial's stage script is not kept in the flow. Then ``signoff run signoff/bittern_eap.toml --only slack`` on that layout (partial, the sessions below had ended when this was written).

================================ ================ ================ ================
Round or session (ps)            SS setup         SS hold          FF hold
================================ ================ ================ ================
func round, before / after       -15.1 / +3.4     +27.7 / +26.5    --
shift round, before / after      --               -17.7 / +3.6     --
sign-off, func                   +2.4             +28.1            +5.9
sign-off, shift                  --               --               -12.0 (TT -2.1)
================================ ================ ================ ================

The func round mended setup at the slow corner by resizing 178 cells, 170 of them down, among them the delay cells that the shift round had put on the engine-response inputs; sign-off's fast and typical shift sessions then missed hold on those same inputs (``lookup3_rsp_data[74]`` -12.0 ps at FF). The engine-response inputs are caught between func setup at the slow corner and shift hold at the fast one: in shift, ``scan_clk0`` reaches the core mux over about 430 ps of buffered wire (SS) from the west edge, and a port's reference register and its capturing register see that path with early and late derates and no common-path credit, so shift hold asks for delay that func setup cannot give. Not adopted; the next layout shortens ``scan_clk0``'s way to the core mux (a trunk on the upper layers, as ``clk`` has) before any such round.

Trials: a ``scan_clk0`` trunk (not adopted)
-------------------------------------------

Four BUFx12f spaced evenly on the straight line from the ``scan_clk0`` port to the core mux, placed in the clock tree stage, their nets added to the clock trunks that global route keeps on M5 to M7. Builds on commit 7f1772b's flow with those changes only (scripts not kept in the flow), 6 threads each.

- Without delay cells before the group 0 and register muxes: in shift the core mux's output came at 306 ps (SS), 144 ps sooner than with the repaired data net; the group 0 mux's at 180 ps and the register bridge's registers at 180 ps, against the core's flops at 712 to 715 ps. In func the group 0 mux lies 130 ps after the core mux. Sized from these arrivals: three delay cells before the group 0 mux (+256 ps wanted) and six before the register mux (+533 ps wanted).
- With those cells: the shift round started from -457.9 ps (SS) and -206.9 ps (FF) on 421 endpoints at SS (1,915 before), put in 725 delay cells (1,923 before) and ended at +13.6 and +6.2 ps of hold; func setup after the func round was +0.1 ps and after the shift round -10.1 ps at SS in the layout's own view (2 endpoints), against +9.3 ps on commit 2ec7c2f. With a func setup margin of 25 ps the func round still ended at +0.1 ps: the worst func paths, engine-response inputs such as ``lookup0_rsp_data[122]``, already carry delay cells from the func hold repair at the fast corner, and their window (650 ps of the cycle outside, hold at 0 ps) is what limits both.
- A first trunk build with the cells cut by estimate (1 and 5) left the shift round at -54.9 ps (SS) with 33 endpoints it could not mend and func setup at -301.9 ps; without any cells, -135.3 ps and -390.9 ps.

The trunk shortens ``scan_clk0``'s way as intended, and with cells sized from measured arrivals the shift round closes, but the func side ends worse than on commit 2ec7c2f. The engine-response inputs' window is the next thing to study: their hold cells, the reference register of the port budgets (which differs between the layout's two-corner sessions and sign-off's one-corner ones), and the input buffer's place.

Rebuild: long wires planned, repeater lines, budgets (this session's trials)
----------------------------------------------------------------------------

Trial builds of the top from floorplan to GDS, 6 threads each, each on the flow of the commit named (``make final-top TOP_BUILD=build/top_LN``), with the judgement at global route and, once routed, the layout's own extracted view. Repair buffers are the report's ``repair_buffers`` (repair, clock and hold buffers together).

=========== ====================================================== ============ ============ ============= ==========================================
Trial       Change (cumulative)                                    Placement    Clock tree   Global route  Outcome
=========== ====================================================== ============ ============ ============= ==========================================
2ec7c2f     the layout of the second sign-off run                  33,866       46,919       65,874        routed; 1.8 million fill cells
L1          long nets (50 um or more) on M4-M7                     32,528       --           68,939        the placer's own buffering: chains of
                                                                                                           BUFx3 a few um apart
L2          placer's buffering off; ``rst_n`` repeater line        26,926       37,134       69,230        groute repair put 22,689 buffers on
                                                                                                           21,359 nets "into or over blocks"
L4          crosstalk buffering off; classes of long wires         12,844       24,449       32,316        detailed route 28 min (370,583 first
                                                                                                           markers, 0 at the end); shift ECO did
                                                                                                           not converge (fixed balance cells)
L5, L6      ``scan_clk0`` trunk; balance cells sized from the      12,844       23,448       29,917        new partition budgets and outline
            tree; ECO setup margin 12 ps                                                                   (rebuilt on each)
L7          partition with the new budgets                         8,083        19,926       27,355        check-budgets 10 of 11 at global route;
                                                                                                           routed FF hold -47.4 ps on the context
                                                                                                           inputs; the ECO's delay cells did not
                                                                                                           fit in the strip
L8          clock tree with buffers every 40 um                    --           22,028       32,549        overflow 54,684, setup -218 ps: not
                                                                                                           adopted
L9          partition with a 45 ps hold budget on context ports    12,894       20,677       26,021        check-budgets 10 of 11 (counter/meter
                                                                                                           returns 555 against 500 ps)
=========== ====================================================== ============ ============ ============= ==========================================

What the trials showed:

- Timing-driven global placement buffered in two rounds on the platform's one signal wire value, and left chains of BUFx3 with 0.9 fF between them on the spine buses. With the long nets' layers set after a first placement that buffers nothing, repair buffers once on the planned layers.
- The router's own repair buffers against crosstalk. No limit of the specification and no sign-off check asks for it; at global route it put one buffer on each of 21,359 nets "into or over blocks" (22,689 buffers). Turned off (``tools/layout.tcl``).
- The fixed counts of balance cells before the group 0 and register muxes (5 and 7, sized on the layout of 2ec7c2f) left the next layout's shift hold at -247.8 ps (SS). Sized from the tree's arrivals, the stage now asks for 2 and 4 or 5 cells.
- ``rst_n``'s share to the farthest partition fell from 686 ps (2ec7c2f) to 398 to 475 ps on the line of eight BUFx8 repeaters.
- After detailed routing, partitions 0 and 1 reached their clock pins 44 ps after partitions 3 to 5 at the fast corner and 50 ps at the slow one (their trunk runs 80 um from a BUFx5 to the group 0 mux), where global route's estimate had shown 15 ps. The context inputs then missed hold by up to 47.4 ps at FF, and the strip had no room for the delay cells. Evening out the routed tree (``repair_clock_tree``) changed nothing; a tree with buffers every 40 um overflowed. The partition now takes 45 ps of that skew on its context ports (hold budget), where it has room.
- Reading a mode's constraints after extraction (as sign-off does) changed the register from which the port budgets count, and the ECO's view of the context inputs' hold with it: the ECO of 2ec7c2f had started from +2.5 ps of FF hold on the earlier choice.
- The budget view (commit e233d94, then with the insertion from the view's min clock-tree path and the output arcs net of the 5% derate) drove the top to the budgets: ``make check-budgets`` passes all 11 groups from the first build with it, where the same flow without it had passed 10 (context outputs, then counter/meter returns over, by 55 to 60 ps).
- With the budget view the detailed router rested at about 35,000 markers with three seeds, nearly all on M4, M6 and V4 in the band of the spine over the partitions' pins; holding that band at 30% density over 14 um (40% over 10 um before) routed clean in 15 minutes, as did giving the nets at partition pins the full signal range.

Final trial (L14): the flow of commit d4481c9
---------------------------------------------

``make final-top`` (6 threads) on the partition of commit 0acccd5. Global route: no overflow, setup +0.4 ps (SS), hold +1.6 ps (FF); detailed route 15 min, 0 markers; the ECO, the shift round and the trim round (462 delay cells taken back) end with 0 markers and 0 wiring faults. The shift balance asked for 1 and 4 delay cells (103 and 298 ps wanted).

========================================== ======================= =======================
Figure                                     2ec7c2f                 d4481c9 (L14)
========================================== ======================= =======================
cells without fill and taps                123,498                 82,589
repair, clock and hold buffers             67,799                  24,165
delay cells (HB*)                          about 15,600            9,186
fill and decap cells                       1,802,856               267,135
components in the DEF                      1,941,433               362,190
routed DEF / GDS / database                320 / 354 / 676 MB      200 / 272 / 301 MB
DEF: components / nets sections            167 / 126 MB            32 / 141 MB
``rst_n`` to the farthest partition pin    686 ps                  390 ps
========================================== ======================= =======================

Timing of each mode at each corner in a session of its own, on extracted wires, by the partitions' real views (``make top-corners``, as sign-off times them), before and after the trim round:

==================== =============== =============== ===============
Mode, corner (ps)    before trim     after trim      margin asked
==================== =============== =============== ===============
func SS setup        -9.0            -3.9            +10
func FF hold         +4.7            +3.0            +5
func TT hold         +11.2           +9.7            +5
shift SS hold        +13.8           +13.8           +5
shift FF hold        +5.9            +5.9            +5
==================== =============== =============== ===============

capture and bist equal func; every other mode and corner holds the margins on this build. The misses are all on the engine-response inputs (``counter0_rsp_data[61]`` and 111 more): their capturing registers in the return crossbar sit 74 ps before the registers' mean arrival at the slow corner and 33 ps after it at the fast one, so the 650 ps of the cycle outside leaves no window for the delay cells that hold asks for. The cause is the clock tree's balance across corners, as for the partitions' pins (finding 24).

``make check-budgets`` on this layout (global route, ideal clocks): 11 of 11 groups within budget; worst shares lookup requests 570 ps (budget 690), counter/meter requests 475 (600), config out 425 (530), BIST out 500 (590), lookup returns 595 (735), counter/meter returns 365 (500), config in 530 (640), BIST start 505 (635), ``rst_n`` 389.7 (500), context inputs 495 (640), context outputs 510 (550). Its self-test passed.

Rebuild with the shift constraints of b787ec9 (L16)
---------------------------------------------------

``make final-top`` (6 threads) on commit b787ec9: the same flow with the engine and context inputs timed from ``scan_clk0``'s edge in shift again (the early sign-off run of CI had failed the constraint of 0a6d8bf against the port limits). Placement, route and trim came out as on L14 (0 router markers, 462 delay cells trimmed, 11 of 11 budgets held); the shift round started from -259.1 ps (SS) and -165.4 ps (FF), nearly all on the scan inputs, and ended at +13.8 and +6.1 ps in the layout's two-corner view.

=============================== =============== ===============
``make top-corners`` (ps)       L14 (d4481c9)   L16 (b787ec9)
=============================== =============== ===============
func SS setup                   -3.9            -3.9
func FF hold                    +3.0            +3.0
shift SS hold                   +13.8           +12.0
shift TT hold                   +11.2           +2.3
shift FF hold                   +5.9            -3.2 (4 endpoints)
=============================== =============== ===============

The shift round's two-corner view read +6.1 ps at FF where the one-corner session reads -3.2 ps: with both corners loaded the reference register of the port budgets is chosen for both at once, as the second whole sign-off run had shown for func. The ECO still times its rounds with both corners loaded; timing them one corner a session, as sign-off does, is the next change.

Port ECO one corner a session (11_ports), on the routed top of b787ec9
----------------------------------------------------------------------

Where the window of the engine-response inputs goes. A probe timed the routed top of b787ec9 at SS and at FF, each corner in a session of its own on extracted wires, and read every top register's clock arrival midway between early and late: 20,890 registers, 480.9 to 520.4 ps (mean 499.2) at SS and 260.0 to 290.4 ps (mean 277.5) at FF. The capturing registers of the worst paths lie 16 ps before the mean at SS (``input_tag[24]``) and 4 ps before it at FF (``input_data[21]``), not 74 and 33 ps as the reports' arrivals suggested. The rest is the 5% derates: a port's delay counts from the reference register's late arrival, the capturing register's clock takes its early one, and a port path gets no reconvergence credit, so setup at SS pays about 50 ps (5% of 500 ps twice) and hold at FF about 28 ps. The engines' 350 ps then leave about 230 ps of data delay at SS for the input buffer and the delay cells that hold at FF asks for, and the delay cells cost 2.2 (HB1) to 2.5 (HB2 to HB4) times at SS what they give at FF: a window, but a narrow one, which the repair's session with both corners loaded does not see right (it read -22.0 ps of setup at SS where the sessions of one corner read -3.9).

The new stage times the routed top in one session for each of func setup at SS and func and shift hold at SS, TT and FF (each about 20 s), lists every endpoint under a window with the cells of its worst path, and lets ``scripts/port_eco.py`` choose the edits: on paths short of setup, the cells that hold repair put there are swapped for smaller delay cells or taken out while every hold session keeps its target; before each endpoint short of hold, one delay cell, the one that costs least at SS. An edit session reroutes the touched nets (about a minute, 0 markers each round), and rounds repeat until nothing is left.

``make top-corners`` (ps) on the routed top of b787ec9, from its trim stage:

=================== ============ ==================== ==================== ==========
Mode, corner        before       ECO targets 12 / 7   ECO targets 15 / 9   margin
=================== ============ ==================== ==================== ==========
func SS setup       -3.9         +12.2                +12.2                +10
func FF hold        +3.0         +5.2                 +7.2                 +5
shift TT hold       +2.3         +14.0                +14.0                +5
shift FF hold       -3.2         +6.8                 +8.8                 +5
=================== ============ ==================== ==================== ==========

capture and bist equal func; every other mode and corner holds the margins. With targets 12 / 7 the stage took three rounds (173, 50 and 2 edits; about five minutes); with 15 / 9, four rounds (397, 53, 6 and no edits; four minutes). Setup stops at +12.2 ps on an internal path of the request crossbar (``counter_arbiter_index[30]``), which has no hold cell to take. The final stage's fill took 1.8 ps of hold from the ECO's last view, and sign-off's own extraction read 1.7 ps less setup than ``make top-corners`` on b787ec9's layout (-5.6 against -3.9 ps), so the stage aims at +15 and +9 ps.

The whole sign-off run on b787ec9's layout also showed that the trim stage had taken out the buffers of two input ports (``counter0_req_credit``, ``lookup0_req_credit``) after hold repair had made them delay cells: its electrical check failed on them. The trim stage now leaves port buffers in place, and the port ECO only touches cells that hold repair or itself put in.

Slew in sign-off's timer. Sign-off's electrical check failed on one pin of b787ec9's layout: 329 ps at ``load_slew130227/A``, the end of a 173 um net driven by a BUFx3, against the 320 ps limit. The layout tool's timer, on sign-off's own SPEF, reads 210 ps there; OpenROAD's timer, on the same SPEF and DEF, reads 329 ps, as sign-off does (the two agree on short nets: 308 ps both at ``stage_wdata[55]``). Each round of the port ECO now times slew in OpenROAD's timer too (``flow/top/slew_facts.tcl``, about a minute) and puts a repeater halfway along each net with a cell pin over 90% of the limit: 7, 6, 3 and 4 nets in the four rounds on b787ec9's routed top (new nets come near the bound as the rounds reroute their neighbours).

Sessions in sign-off's timer. On that build the whole sign-off run's timer read one shift-mode hold path of the register bridge (``captured_addr[15]`` to ``access_addr[15]``, ``signoff run --only slack,electrical``) at -0.3 ps where the ECO's own sessions had read more than +7.6 ps, and it listed 7,973 endpoints under 40 ps of shift hold at FF against the layout tool's 22,204. The ECO now writes the layout tool's extraction once a round and times every session again in OpenROAD's timer on the stage's DEF and that SPEF (about a minute and a half a session, which reproduced sign-off's -0.32 ps on that path), and ``make top-corners`` judges there too.

Final state (flow of commit 2c25e70, stages 11_ports and 12_final on the routed top of b787ec9, whose stages up to the trim ECO the flow rebuilt bit for bit in a fresh folder (equal DEF hashes); four rounds of 522, 109, 34 and 23 edits, 25 minutes; ``signoff run --only slack,electrical`` on the build before these sessions: electrical 25 of 25, setup +17.1 ps):

=================== =========================== =============================
Mode, corner        ``make top-corners`` (ps)   margin asked
=================== =========================== =============================
func SS setup       +13.3                       +10
func SS hold        +13.9                       +5
func TT hold        +14.1                       +5
func FF hold        +8.6                        +5
shift SS hold       +20.0                       +5
shift TT hold       +17.1                       +5
shift FF hold       +4.0 (FAIL)                 +5
=================== =========================== =============================

capture and bist equal func. The shift miss of the margin is an engine-response input (``lookup1_rsp_data[5]``); the fourth round's edits were the last and no session timed them, so the stage now runs up to six rounds. The number of hold edits from round to round also moves with the reference register: each round's rerouting moves clock wires by a picosecond or two, and the register nearest the registers' mean, from which every port budget counts, changes with them, so that port paths near the target cross it either way.

Trials not adopted: the partition's context hold budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To bring the partition's hold-buffer share under 8% and its utilization back to 52% +- 0.5 (``make shares`` fails at 9.49% and 53.55% with the 45 ps budget), the partition was rebuilt from its clock tree with smaller context hold budgets (``make final-partition`` with a trial copy of its functional SDC), and the top on two of them:

========================== ========== =========== ============= ======================================================================
Partition trial            Hold share Utilization Tree (SS, ps) Top
========================== ========== =========== ============= ======================================================================
45 ps (commit 0acccd5)     9.49%      53.55%      225.6-230.7   as built (b787ec9)
25 ps                      7.21%      52.61%      225.6-230.7   --
23 ps                      7.67%      52.91%      253.2-261.4   --
22 ps                      7.78%      52.72%      238.4-241.6   --
20 ps                      6.76%      52.45%      253.2-261.4   clk spread 75 ps after global route; -23.6 ps setup on engine inputs
15 ps                      --         --          --            detailed route stopped on one gcell of overflow
20 ps, tree without timing 7.00%      52.46%      219.3-231.2   clk spread 92 ps after global route; 315 endpoints left short of setup
25 ps, tree without timing 7.34%      52.72%      219.3-231.2   --
15 ps, tree without timing 6.52%      52.32%      219.3-231.2   --
========================== ========== =========== ============= ======================================================================

The partition's tree builder, which weighs timing, gave trees 28 ps apart in latency for budgets 2 ps apart, and the shares moved by up to 0.3% between neighbouring budgets. Built without timing, the tree stayed the same from 20 to 25 ps. On both partitions of 20 ps, the top's tree spread to 75 and 92 ps at global route (32 ps on b787ec9's) and evening it out changed nothing on clk, even with rounds judged by skew alone; the engine-response inputs then had no window left. The partition therefore keeps its 45 ps budget for now and the shares stay open.

Port ECO in sign-off's extractor and timer (flow of commit ca3cf69)
-------------------------------------------------------------------

The same routed top of b787ec9 from its trim stage, through the port ECO with OpenROAD's extraction (``extract_spef.tcl``, about two minutes a round) and OpenROAD's timer for every session, six rounds at most, then the final stage (``make final-top`` stages 11_ports and 12_final in a trial folder, 62 minutes beside other work on the machine). Rounds of 1,106, 245, 343, 108, 404 and 14 edits; each routed with 0 router markers and 0 wiring faults. The first round's sessions read what the whole run of e630631 had found on the previous layout's kind: the layout tool's extraction had left every port path a few picoseconds optimistic in hold (563 endpoints under the +9 ps target at FF in func, 430 in shift).

``make top-corners`` of ca3cf69 (sign-off's extractor and timer) on this layout:

=================== ================ ==========
Mode, corner        ps               margin
=================== ================ ==========
func SS setup       +14.0            +10
func SS hold        +13.8            +5
func TT hold        +11.7            +5
func FF hold        +9.1             +5
shift SS setup      +158.6           +10
shift SS hold       +18.2            +5
shift TT hold       +15.7            +5
shift FF hold       +7.3             +5
=================== ================ ==========

capture and bist equal func; every mode and corner is within the margins. On the previous layout the same judgement read exactly what the whole sign-off run read (+17.9, +3.6 and -0.3 ps), so this layout is the next whole run's.

The partitions' clock after routing, and the context hold budget (trials, not adopted)
--------------------------------------------------------------------------------------

The partition's 45 ps context hold budget (review finding 24) stands in for how late the partitions' registers reach their clock against the top's own registers at the fast corner, and it is what holds the partition's hold-buffer share (9.49%) and utilization (53.55%) over the specification's bounds. On the routed top of the flow of commit ca3cf69 (the layout that ``make signoff`` rebuilds), a diagnostic session in OpenROAD's timer (OpenROAD's extraction, one corner a session, late arrivals) walked the clock from ``clk`` to each partition's pin. With the partition's own insertion from its pin to its registers' mean (93 ps at FF, 164 ps at SS), each partition's registers against the top's registers' mean:

========== ============== ============== ==============================================================
Partition  FF (ps)        SS (ps)        Way from the root buffer (FF arrivals)
========== ============== ============== ==============================================================
0          +35.6 (+45.5)  +41.2 (+51.6)  BUFx10 at x = 187 um, 117 um of wire (36 ps) to the group 0 mux
1          +30.4 (+37.3)  +37.2 (+44.4)  as partition 0
2          +15.2 (+18.0)  +36.8 (+36.1)  BUFx6f, 19 ps of wire; a BUFx3 after the mux
3          +3.3 (+5.2)    +22.1 (+21.5)  as partition 2
4          +12.3 (+18.0)  +29.9 (+36.0)  BUFx10 beside the group 2 mux; a BUFx3 after it
5          +0.5 (+4.9)    +15.2 (+20.9)  as partition 4
6          +47.5 (+51.2)  +54.0 (+55.4)  131 um of wire (42 ps) to a BUFx2 before the group 3 mux
7          +38.3 (+39.7)  +42.1 (+39.3)  as partition 6
========== ============== ============== ==============================================================

The first figures are at detailed route, those in brackets on the final layout. Each AO22x2 mux takes 34 to 37 ps at FF and 70 to 75 ps at SS behind the slow edges of these wires. At the clock tree stage, on the layout's estimates, the same tree had the partitions' pins within 9 ps of each other at SS and 25 ps at FF.

Sign-off's extraction gives the wires more resistance than the platform's layer values that every estimate of the layout uses. A least-squares fit over the 18,738 routed nets longer than 20 um of that layout, extracted resistance and capacitance against the platform's values by layer: M4 1.39 and 1.11, M5 1.40 and 1.02, M6 1.88 and 1.26, M7 1.46 and 1.17. The clock trunks, kept on M5 to M7, run mostly on M6, whose wire delay is thus about 2.4 times the estimate.

Trials, each from synthesis to detailed route in a folder of its own with the partition of commit 0acccd5, measured as above at detailed route:

=================================================================== ================ ================ ============================
Trial                                                               FF, spread (ps)  SS, spread (ps)  Other
=================================================================== ================ ================ ============================
flow of ca3cf69 (as built)                                          +0.5 to +47.5    +15.2 to +54.0   --
every estimate on the fitted layer values                           --               --               top flops' spread 70.5 ps at global route (22 before); setup -28.2 ps at SS; stopped there
clock wires set to the fitted M6 values (``set_wire_rc -clock``),    +6.8 to +42.0    +18.1 to +69.3   the tree builder gave the same tree as without them
  no evening of the tree at global route
fitted layer values for the tree builder alone, no evening          +25.6 to +57.8   +57.4 to +72.9   0 router markers
=================================================================== ================ ================ ============================

Fed the fitted values, the tree builder balanced the partitions within 15.5 ps of each other at SS, but all of them about 64 ps after the top's registers, and at FF they spread over 32 ps, group 0 latest: the west branch is mostly wire, whose delay does not scale with the corner, the middle ones mostly cells. The tree builder does not read ``set_wire_rc -clock``. None of the trials brings every partition within about 15 ps of the top's registers at FF, which a context hold budget of 15 to 20 ps would need.

The partition was also rebuilt with the context outputs' hold budget at 0 ps and the inputs' at 45 ps, since on the final layout no partition reaches its registers before the top's at either corner: hold buffers 8.05% of cell area and utilization 53.25%, still over both bounds. With 20 ps on both (its tree built with timing, as the flow builds it), 7.27% and 52.80%. The 45 ps budget therefore stays, and the shares stay open. What the trials point to for the next layout: branches to the four group muxes that are alike in wire and cells, so that they track across corners, with balance cells at the muxes sized from the routed tree's extraction at both corners.

Where the partition's area goes, and useful skew at its context registers (trial, not adopted)
-------------------------------------------------------------------------------------------------

The partition of ``make signoff`` (commit 5ce2dbf, 8 threads), stage by stage from its reports (cells without fill and taps; the core is 6,865.6 um2 and the macros take 842.7 um2, so 52.5% utilization leaves 2,761.7 um2 for cells):

============= ============== =========== ==========================
Stage         Cell area, um2 Utilization Hold buffers (hold*), um2
============= ============== =========== ==========================
scan swap     2,360.1        46.6%       --
placement     2,592.9        50.0%       --
clock tree    2,801.1        53.1%       183.0 (2,068 cells)
global route  2,822.9        53.4%       210.1 (2,513 cells)
ECO, final    2,833.7        53.5%       223.9 (2,752 cells)
============= ============== =========== ==========================

The share check also counts the port buffers that hold repair resized to delay cells, 269 um2 in all (9.49%). Traced from each input port through its buffers and delay cells, the context inputs carry 2.6 (``ctx_in_data``) and 2.5 (``ctx_delayed_data``) delay cells a port, the engine returns 0.9 to 1.3: the context ports' 45 ps budget with the 8 ps hold uncertainty and the 10 ps repair margin asks about 63 ps of delay at FF of each. The 3,095 inverters behind the scan flops, whose only output is QN, take 145.7 um2. The same partition built with 4 threads had the same cells and area at the clock tree stage.

Trial, with the flow of commit 5ce2dbf and 4 threads: a latency of -40 ps on the clock pins of the 779 registers that the context inputs reach, built into the tree by the tree builder's latency-as-skew option, so that these registers are clocked early and the context inputs need less delay. The tree clocked them up to 31 ps before the registers' mean at SS and 18.5 ps at FF. At the clock tree stage the hold buffers took 183.2 um2 against 183.0 um2 without it (2,355 cells against 2,068), and the tree 73 more buffers: the paths from those registers into the rest of the partition took the delay that their inputs were spared. Global route then overflowed on 2 edges. The trial was not taken further; the budget's cause lies in the top's tree.

Release 1.1: the layout of the repaired RTL (commits 4c0f8c7 and 0675044)
--------------------------------------------------------------------------

The partition RTL of commit 4c0f8c7 (``mbist_mode`` through two registers) is that of 0675044, whose change is in the top's request queues alone. ``make final-partition abstract-partition`` (8 threads) took 36 s from synthesis: 13,944 synthesized cells (14,006 before), and in the flow's final view +6.6 ps setup (SS) and +9.5 ps hold (FF), 2,837.9 um2 of cells (2,833.7 before) and 53.6% utilization.

The top's first build, on commit 4c0f8c7, stopped at its global route judgement: -64.1 ps of setup at SS, TNS -4,918.8 ps. All 231 failing paths in the register view of that database started at the top's count ``u_request_crossbar.time_now``: a head's last cycle within ``MAX_WAIT`` came from the wait comparison in the same cycle, and it then drove the queue's pop and push, the queues' clock gates, the stale queues' entries and the drop counters. Commit 0675044 registers that flag one cycle ahead, as the queue already did for the first one. The same flow (6 threads) then built the top to GDS in 80 minutes, from 21:41 to 23:01 on 2026-12-22, the port ECO's six rounds about an hour of it:

================================= ============================================================
Stage                             Result
================================= ============================================================
synthesis                         47,520 cells (47,258 before), 21,133 registers
global route                      no overflow; setup +0.1 ps (SS), hold +1.9 ps (FF)
detailed route                    0 markers
port ECO                          six rounds of 245, 28, 21, 34, 11 and 14 edits; the last
                                  view read +0.9 ps setup at SS, with 124 endpoints under
                                  the 15 ps target, all engine returns of lookup port 1
final                             0 router markers, 0 wiring faults
================================= ============================================================

``make top-corners`` on the final layout (9 minutes, each mode at each corner in a session of its own, OpenROAD's extraction and timer):

========== ================ ================ =================================================
Mode       Setup, SS (ps)   Hold, FF (ps)    Worst path
========== ================ ================ =================================================
func       +7.2             +9.3             ``lookup1_rsp_data[118]`` into the return crossbar's input register (setup)
capture    +7.2             +9.3             as func
bist       +7.2             +9.3             as func
shift      +207.7           +4.1             ``lookup1_rsp_data[122]`` into the return crossbar's input register (hold)
========== ================ ================ =================================================

Every path meets its constraint, but the engine returns of lookup port 1 miss the closing margins by 2.8 ps of setup and 0.9 ps of hold (+10 and +5 ps; release 1.0 had +14.0 and +5.7 ps). They are the port budget's own class: the window of these inputs is narrow at both ends, and the port ECO's last rounds traded setup and hold on them without gaining either. No further round was run.
