Runs
====

Each row is one run of the flow, named by the commit it ran on and the make target or sign-off call. Slack is at the slow corner with 5% OCV and the specification's uncertainties, in ps; hold is at the corner named. Area is cell area without fill and taps, plus macros. The records beside this file give the reports' lines and what each run decided.

.. list-table::
   :header-rows: 1

   * - Commit, run
     - Level, stage
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - aa930a5, ``make synth-partition``
     - partition, synthesis
     - +7 (estimate)
     - --
     - --
     - --
     - --
     - 2,981.7
     - 14,716 (3,341 registers)
   * - aa930a5, ``make offsets-partition OFFSETS=24``
     - partition, synthesis
     - +13 (estimate)
     - --
     - --
     - --
     - --
     - 2,557.8
     - 11,403 (3,161 registers)
   * - b88e4d2, ``make place-partition``
     - partition, placement
     - +117.0
     - 0
     - +16.2 (SS)
     - --
     - --
     - 3,478.4
     - 17,648: logic 11,513, scan flops 3,339, flops 2, clock gates 6, buffers 1,182, port buffers 1,673, macros 3; taps 1,112
   * - b88e4d2, ``make final-partition``
     - partition, clock tree
     - +118.2
     - 0
     - +10.1 (FF)
     - --
     - --
     - --
     - --
   * - b88e4d2, ``make final-partition``
     - partition, global route
     - +119.3
     - 0
     - +10.4 (FF)
     - 0
     - --
     - --
     - --
   * - b88e4d2, ``make final-partition``
     - partition, ECO and final (extracted)
     - +138.1
     - 0
     - +11.3 (FF)
     - 0
     - 0 router markers
     - 3,594.1
     - 18,781: logic 8,146, inverters 3,200, scan flops 3,339, flops 2, clock gates 6, clock buffers 100, hold buffers 1,305, buffers 1,007, port buffers 1,673, macros 3; taps 1,112
   * - b88e4d2, ``signoff --only slack,clocks,electrical,placement,routing``
     - partition, sign-off groups
     - +151.6
     - 0
     - +9.4 (FF)
     - --
     - 0
     - --
     - --
   * - 3e8a2a2, ``signoff --only drc,lvs`` and ``--only power,ir``
     - partition, sign-off groups
     - --
     - --
     - --
     - --
     - 0 judged (10,145 markers in stock rules)
     - --
     - IR 0.738% VDD, 0.773% VSS at 8.48 mW
   * - 4b85927, ``make synth-partition``
     - partition, synthesis with the budgets from the top
     - --
     - --
     - --
     - --
     - --
     - 2,943.7
     - 14,176
   * - 4b85927, ``make place-partition``
     - partition, placement
     - +184.1
     - 0
     - +15.9 (SS)
     - --
     - --
     - 3,439.3
     - logic 10,948, scan flops 3,339, flops 2, clock gates 6, buffers 1,181, port buffers 1,672, macros 3; taps 1,100
   * - 4b85927, ``make final-partition``
     - partition, final (extracted), denser grid
     - +101.4
     - 0
     - +9.2 (FF)
     - 0
     - 0 router markers
     - 3,567.1
     - logic 7,924, inverters 3,024, scan flops 3,339, flops 2, clock gates 6, clock buffers 198, hold buffers 1,327, buffers 1,181, port buffers 1,672, macros 3; taps 1,100
   * - 4b85927, ``signoff --only routing,slack``
     - partition, sign-off groups
     - +105.4
     - 0
     - +7.4 (FF)
     - --
     - 0
     - --
     - --
   * - 8d8d15b, ``signoff --only power,ir``
     - partition, power and IR (layout of 4b85927)
     - --
     - --
     - --
     - --
     - --
     - --
     - 8.38 mW; IR 0.234% VDD, 0.242% VSS
   * - 6d29d62, ``make top-synth``
     - top, synthesis
     - -14 (estimate)
     - --
     - --
     - --
     - --
     - 8,803.6
     - 47,090 (21,029 registers, 467 clock gates)
   * - 6d29d62, ``make place-top``
     - top, placement
     - +39.3
     - 0
     - +18.9 (SS)
     - --
     - --
     - --
     - 103,628 with taps: logic 25,540, scan flops 20,874, flops 95, latches 60, clock gates 467, strip buffers 9,272, port buffers 1,731, repair buffers 33,008, other 95; taps 12,486
   * - 6d29d62, ``make place-top``
     - top, global route
     - +62.5
     - 0
     - +19.1 (SS), +4.7 shift (FF)
     - 0 (final table)
     - --
     - --
     - as placement
   * - 4b85927, ``make place-top``
     - top, placement on the denser partition grid
     - +56.9
     - 0
     - +19.1 (SS), +4.7 shift (FF)
     - --
     - --
     - --
     - logic 25,540, scan flops 20,874, flops 95, latches 60, clock gates 467, strip buffers 9,272, port buffers 1,731, repair buffers 39,419, other 93; taps 12,465
   * - 4b85927, ``make place-top``
     - top, global route
     - +44.4
     - 0
     - +19.1 (SS), +4.7 shift (FF)
     - 0 (final table)
     - --
     - --
     - as placement

   * - 37c51b2, ``make final-partition``
     - partition, placement
     - +118.7
     - 0
     - +15.8 (SS)
     - --
     - --
     - 2,591.0 + 842.7 macros
     - 18,279 with taps and port buffers
   * - 37c51b2, ``make final-partition``
     - partition, global route
     - +67.1
     - 0
     - +28.5 (SS), +12.4 (FF)
     - 0
     - --
     - 2,712.8 + 842.7 macros
     - --
   * - 37c51b2, ``make final-partition``
     - partition, ECO and final (extracted)
     - +100.0
     - 0
     - +25.2 (SS), +9.0 (FF)
     - --
     - 0 router markers
     - 2,712.8 + 842.7 macros; utilization 51.8%
     - --
   * - 976596a, ``signoff run signoff/eap_partition.toml``
     - partition, whole sign-off: SIGNOFF PASS
     - +97.8 (all modes)
     - 0
     - +7.7 (FF)
     - --
     - 0 judged
     - 2,712.8 + 842.7 macros; utilization 52.3%
     - 13,942 synthesized; 8.41 mW; IR 0.206%

   * - ba2226d, ``make final-top``
     - top, placement
     - +54.1
     - 0
     - +19.0 (SS)
     - --
     - --
     - --
     - logic 25,708, scan flops 20,882, flops 95, latches 60, clock gates 467, strip buffers 9,272, port buffers 1,731, repair buffers 33,656; taps 12,458
   * - ba2226d, ``make final-top``
     - top, clock tree and repair
     - +0.8
     - 0
     - +15.3 (SS), +0.2 (FF)
     - --
     - --
     - --
     - repair and clock buffers 45,588
   * - ba2226d, ``make final-top``
     - top, global route
     - +8.7
     - 0
     - +32.8 (SS), +10.1 (FF)
     - 0
     - --
     - --
     - --
   * - ba2226d, ``make final-top``
     - top, ECO and final (extracted)
     - +7.1
     - 0
     - +27.6 (SS), +7.7 (FF)
     - --
     - 0 router markers
     - 16,494.7 top cells + 8 partitions
     - 123,498 without fill and taps: hold buffers 12,705, clock buffers 1,633
   * - ba2226d, ``make check-budgets``
     - top, partition port budgets
     - 10 of 11 groups over budget, by 25 to 260 ps
     - --
     - --
     - --
     - --
     - --
     - --

   * - ba2226d, ``signoff run signoff/bittern_eap.toml``
     - top, first whole sign-off: SIGNOFF FAIL
     - +3.9 (func, capture, bist)
     - --
     - +3.9 (FF); shift -855.9 (SS), -442.2 (FF)
     - --
     - not ended
     - --
     - IR 0.32% VDD, 0.39% VSS; fails: slack (shift hold), gatesim, crossings, structure

   * - 2ec7c2f, ``make final-top``
     - top, global route (signals from M2, scan_clk0 delay cells)
     - +8.4
     - 0
     - +30.9 (SS), +7.6 (FF)
     - --
     - --
     - --
     - --
   * - 2ec7c2f, ``make final-top``
     - top, ECO in func, then in shift, and final (extracted)
     - +9.3 (func); shift +113.8
     - 0
     - +27.7 (SS), +6.2 (FF); shift +6.7 (SS), +6.1 (FF)
     - --
     - 0 router markers
     - hold buffers 1,057.5 um2 (6.35%)
     - shift round: 1,915 endpoints, 1,923 delay cells
   * - 2ec7c2f, ``make check-budgets``
     - top, partition port budgets
     - 9 of 11 groups over budget, by 65 to 245 ps
     - --
     - --
     - --
     - --
     - --
     - --
   * - 2ec7c2f, ``signoff run signoff/bittern_eap.toml -j 6 --record``
     - top, second whole sign-off: stopped after 2 h 16 min, audits not ended
     - -7.7 (func, capture, bist)
     - -136.7 (40 endpoints)
     - shift -7.6 (SS), +3.4 (TT), +1.4 (FF); func +8.8 (FF)
     - --
     - no judged marker
     - --
     - IR 0.32% VDD, 0.35% VSS; 20 checks pass; slack fails; drc fails on a stale pending row
   * - 2ec7c2f's routed top, slow-corner ECO trial, ``signoff run ... --only slack`` (partial)
     - top, ECO rounds at the slow corner alone (not adopted)
     - +2.4 (func)
     - 0
     - func +5.9 (FF); shift -12.0 (FF), -2.1 (TT)
     - --
     - 0 router markers
     - --
     - engine-response inputs caught between func setup (SS) and shift hold (FF)
   * - a2617da, ``signoff run signoff/eap_partition.toml -j 4 --record``
     - partition, whole sign-off at the new budgets and the frozen outline
     - +35.2
     - 0
     - +4.3 (FF)
     - --
     - no judged marker
     - 3,549.9
     - SIGNOFF PASS, 28 checks, 36 min 40 s
   * - 0acccd5, ``make final-partition``, then ``signoff run signoff/eap_partition.toml -j 4 --record``
     - partition, whole sign-off with the 45 ps context hold budget
     - +10.2
     - 0
     - +8.4 (FF)
     - 0
     - no judged marker
     - 3,676.4
     - SIGNOFF PASS, 28 checks, 40 min 15 s; hold buffers 9.49%, utilization 53.55% (``make shares``)
   * - d4481c9, ``make final-top`` (trial build L14)
     - top, global route (long wires planned, budget view at SS)
     - +0.4
     - 0
     - +19.3 (SS), +1.6 (FF)
     - 0
     - --
     - --
     - repair, clock and hold buffers 23,947
   * - d4481c9, ``make final-top`` (trial build L14)
     - top, detailed route, ECO, shift round, trim round, final (extracted)
     - -21.9 in the layout's budget view (context outputs)
     - --
     - +13.8 (SS), -1.2 (FF) in the layout's view
     - --
     - 0 router markers
     - 13,331.1 (top cells)
     - 82,589 cells without fill and taps; 267,135 fill and decap cells; DEF 200 MB
   * - d4481c9, ``make top-corners`` on L14
     - top, each mode at each corner in a session of its own, real partition views
     - -3.9 (func, capture, bist SS)
     - --
     - +3.0 (FF); shift +13.8 (SS), +5.9 (FF)
     - --
     - --
     - --
     - margins asked +10 / +5 ps: not met; before the trim round -9.0 / +4.7
   * - d4481c9, ``make check-budgets`` on L14
     - top, partition port budgets
     - 11 of 11 within budget
     - --
     - --
     - --
     - --
     - --
     - 40 to 140 ps to spare; rst_n 389.7 ps
   * - b787ec9, ``make final-top`` (trial build L16)
     - top, the same flow with the shift constraints of b787ec9
     - as L14
     - --
     - shift +13.8 (SS), +6.1 (FF) in the layout's view
     - 0
     - 0 router markers
     - 13,331.1 (top cells)
     - 462 delay cells trimmed; 11 of 11 budgets held
   * - b787ec9, ``make top-corners`` on L16
     - top, each mode at each corner in a session of its own, real partition views
     - -3.9 (func, capture, bist SS)
     - --
     - +3.0 (func FF); shift +12.0 (SS), +2.3 (TT), -3.2 (FF, 4 endpoints)
     - --
     - --
     - --
     - own checks on L16: scan shift 144 chains pass, reset pass, BIST 24 of 24, shift IR 0.142% / 0.193%, shares fail (partition hold 9.49%, utilization 53.55%)
   * - e233d94's flow, routed L12, ``signoff run ... --only sdc,constrained,exceptions -j 8``
     - top, the constraint audits alone (180 MB DEF)
     - --
     - --
     - --
     - --
     - --
     - --
     - three audits side by side; each stopped by the 60-minute time-out; 131 min in all
   * - e46771c, ``signoff run signoff/bittern_eap.toml -j 12 --record``
     - top, whole sign-off run (layout of b787ec9)
     - -5.6 (func, capture, bist SS)
     - -0.028 ns in all
     - -3.0 (shift FF, 5 endpoints)
     - --
     - 0 judged markers
     - 13,331.1 (top cells)
     - SIGNOFF FAIL in 2 h 8 min: 27 passed, electrical failed (one slew, two port buffers), slack open; every constraint audit passed
   * - 2c25e70's flow, ``make final-top`` (port ECO, four rounds)
     - top, port ECO on b787ec9's routed top
     - +17.9 (func, capture, bist SS)
     - 0
     - +3.6 (func FF); shift -0.3 (FF, 1 endpoint)
     - 0
     - 0 router markers
     - 13,369.2 (top cells)
     - figures of ``make top-corners`` of ca3cf69 (sign-off's extractor and timer), equal to the whole run's
   * - e630631, ``signoff run signoff/bittern_eap.toml -j 12 --record``
     - top, whole sign-off run (port ECO layout)
     - +17.9 (func, capture, bist SS)
     - 0
     - -0.28 (shift FF, 1 endpoint)
     - --
     - 0 judged markers
     - --
     - not ended at the record: 23 checks passed, electrical 25 of 25, slack open; the audits ran slowly beside other work
   * - 2c25e70's flow, own checks on the port ECO layout
     - top, project scripts
     - --
     - --
     - --
     - --
     - --
     - --
     - scan shift 144 chains pass, reset pass, BIST 24 of 24, shift IR 0.142% / 0.193%, budgets 11 of 11, shares fail (partition 9.49%, 53.55%)
   * - 8c89492 and 936ef24, ``make flat-timing``
     - both levels flat, layouts of e630631 and 0acccd5
     - +17.9 (func, capture, bist SS)
     - --
     - +1.8 (func FF); shift -0.3 (FF, 1 endpoint)
     - --
     - --
     - --
     - 936ef24 counts the top's port budgets from the top's registers: the flat run reads what that layout's whole sign-off run read (8c89492: -4.3 setup, -11.0 shift hold)
   * - ca3cf69's flow, trials to detailed route (``TOP_BUILD`` of their own)
     - top, the clock tree on fitted wire values
     - --
     - --
     - --
     - 0
     - 0 router markers
     - --
     - partitions' registers against the top's at FF: +0.5 to +47.5 ps as built, +6.8 to +42.0 and +25.6 to +57.8 in the trials; not adopted (``top-layout.rst``)
   * - b0cef13, partition with 0 ps context output hold budget (trial copy of its mode file)
     - partition, ``make final-partition``
     - --
     - --
     - --
     - --
     - --
     - 2,813.3 (cells)
     - hold buffers 8.05%, utilization 53.25%; not adopted
   * - b0cef13, ``make signoff`` (clean checkout, ``signoff run ... -j 12 --record``)
     - both levels, layout and whole sign-off
     - partition +10.2 (SS)
     - 0
     - partition +8.4 (FF)
     - 0
     - 0 judged markers (partition)
     - 2,833.7 (partition cells)
     - top layout 82 min, byte for byte the flow of ca3cf69's; partition SIGNOFF PASS (28 checks); the top's run stopped after its slack check failed only on the stale pending row
   * - 0ce6d12, ``make signoff`` (same build, stages up to date by content)
     - both levels, whole sign-off
     - top +14.0 (func, capture, bist SS)
     - 0
     - top +9.1 (func FF), +5.7 (shift FF)
     - --
     - 0 judged markers
     - 13,485.2 (top cells)
     - partition SIGNOFF PASS again (12 min); top **SIGNOFF PASS** (29 checks) in 3 h 6 min, slack 96 of 96, IR 0.354%, mutants 96.7% / 100%, coverage 100% / 100%; own checks not ended at the stop
   * - a493426, own checks apart on 0ce6d12's layouts
     - both levels, project scripts
     - +14.0 flat (SS)
     - --
     - +5.4 flat (FF); shift +6.4
     - --
     - --
     - --
     - flat timing and shift hold pass; reset, BIST and shift IR (0.142% / 0.193%) on the top pass; shares fail (partition 9.49%, 53.55%); scan shift passes (b0cef13)
   * - 5ce2dbf, partition with useful skew at its context registers (trial, 4 threads)
     - partition, clock tree
     - +0.7
     - 0
     - +10.0 (FF)
     - 2 at global route
     - --
     - 2,810.3
     - hold buffers 183.2 um2 against 183.0 without (2,355 cells against 2,068), 73 more clock buffers; not adopted
   * - 5ce2dbf, ``make signoff SIGNOFF_FLAGS=--release`` (release run, clean checkout)
     - both levels, whole sign-off and project scripts
     - top +14.0 (SS); partition +10.2 (SS); flat +14.0
     - 0
     - top +9.1 (func FF), +5.7 (shift FF); partition +8.4 (FF); flat +5.4
     - 0
     - 0 judged markers
     - 13,485.2 (top cells); 2,833.7 (partition)
     - partition **SIGNOFF PASS** (29 checks, 24.6 min) and top **SIGNOFF PASS** (30 checks, 3 h 8 min), both with the release bars, record within 2%; own checks 19 of 21 pass (shares and the floorplan rules on the routed partition fail); ``make signoff`` 4 h 51 min
   * - 4c0f8c7, ``make final-top`` (first build of the repaired RTL, 6 threads)
     - top, global route
     - -64.1
     - -4,918.8
     - +10.0 (FF)
     - 0
     - --
     - --
     - stopped by the flow's judgement: 231 paths from the top's count through the queues' wait comparison; mended by 0675044
   * - 4c0f8c7 (partition) and 0675044 (top), ``make final-partition abstract-partition``, ``make final-top``
     - both levels, layout to GDS
     - top +0.1 at global route; partition +6.6 (flow view)
     - 0
     - top +1.9 (FF) at global route; partition +9.5 (FF)
     - 0
     - 0 router markers at both levels
     - 2,837.9 (partition cells)
     - partition 36 s from synthesis; top 80 min, six port ECO rounds
   * - 0675044, ``make top-corners``
     - top, each mode at each corner
     - +7.2 (func, capture, bist SS)
     - 0
     - +9.3 (func FF), +4.1 (shift FF)
     - --
     - --
     - --
     - meets every constraint; misses the closing margins (+10 / +5) at the engine returns of lookup port 1
   * - c1cc853, ``signoff run signoff/eap_partition.toml -j 14 --release``
     - partition, whole sign-off, release bars
     - +9.5 (SS)
     - 0
     - +9.1 (FF)
     - --
     - 0 judged markers
     - 2,837.9 (cells)
     - **SIGNOFF PASS** (29 checks, 11 min), record 20 of 20; 13.01 mW with the register files at 1.5 mW each, IR 0.251%; own checks: scan shift, reset, BIST, shift IR (0.049%) pass; floorplan rules fail on utilization (53.6%)
   * - c4db9f2, ``signoff run signoff/bittern_eap.toml -j 12 --release`` (not ended)
     - top, whole sign-off, release bars
     - +7.2 (func SS)
     - 0
     - +9.3 (func FF), +3.5 (shift FF)
     - --
     - 0 judged markers
     - 13,770 (cells)
     - 23 checks passed, IR 0.48% / 0.53% at 129.8 mW; stopped with the session after 3 h 45 min in its constraint audits; own checks beside it pass except shares (partition 9.15%, chip 8.34%)
   * - a73cba9, ``signoff run signoff/bittern_eap.toml -j 12 --release``
     - top, whole sign-off, release bars
     - +7.2 (func SS)
     - 0
     - +9.3 (func FF), +3.5 (shift FF)
     - --
     - 0 judged markers
     - 13,770 (cells)
     - **SIGNOFF PASS** (30 checks, 4 h 42 min), record 21 of 21; IR 0.480% / 0.534% at 129.8 mW; sdc 43 of 43, constrained 33 of 33, exceptions 3 of 3, clocks 29 of 29; same layout as the run of c4db9f2
   * - d39281c, ``make -j2 views``, ``make views-selftest``
     - both levels, hand-off views
     - --
     - --
     - --
     - --
     - --
     - --
     - every view read back; each Liberty view within 3.36 ps (top) and 1.70 ps (partition) of a timing run (tolerance 5 ps); self-test passes
   * - cc1cc3d, ``make top-groute TOP_BUILD=build/top_g1`` (trial, release 1.1's partition)
     - top, global route
     - +2.0
     - 0
     - +10.0 (FF)
     - 0
     - --
     - --
     - gate-ordered scan chains: 6,656 hold buffers at global route (13,504 on release 1.1's layout), 1,188 of them on links between two clock gates
   * - 2b581df (partition), ``make final-partition abstract-partition``
     - partition, layout to GDS
     - +11.3 (flow view)
     - 0
     - +11.1 (FF)
     - --
     - 0 router markers
     - 2,817.1 (cells)
     - no context output hold budget: hold buffers 7.84%, utilization 53.31%
   * - 2b581df, ``signoff run signoff/eap_partition.toml -j 8 --record``; 310d227, the same with ``--release``
     - partition, whole sign-off
     - +12.5 (SS)
     - 0
     - +11.2 (FF)
     - --
     - 0 judged markers
     - 2,817.1 (cells)
     - **SIGNOFF PASS** both (28 checks with the record written, commit 310d227; 29 checks with the release bars, record 20 of 20); 13.00 mW, IR 0.251%
   * - 2b581df, ``make final-top`` (first build on that partition)
     - top, global route
     - -21.5
     - -51.5
     - +1.1 (FF)
     - 0
     - --
     - --
     - stopped by the flow's judgement: port budgets counted from a register 36 ps before the routed mean; mended by b3aba83 (-14.7 / +10.0, passed)
   * - b3aba83 to 3b4eaf4, ``make final-top`` (port ECO run again at af6b179, 46b6213 and 3b4eaf4)
     - top, layout to GDS
     - -14.7 at global route
     - -24.7
     - +10.0 (FF) at global route
     - 0
     - 0 router markers
     - 13,187.6 (top cells)
     - port ECO six rounds (430, 97, 71, 52, 34, 33 edits), each routed clean; 79,617 cells; the first port ECO run at af6b179's parent stopped at 3,255 markers
   * - 3b4eaf4, ``make top-corners``, ``make shares``
     - top, each mode at each corner
     - +10.6 (func, capture, bist SS)
     - 0
     - +9.9 (func FF), +5.4 (shift FF)
     - --
     - --
     - --
     - within the closing margins everywhere; hold buffers chip 5.97%, top 2.78%, partition 7.84%; partition utilization 53.31% (over)
   * - 3b4eaf4, ``signoff run signoff/bittern_eap.toml --only placement,routing,power,slack -j 6 --record``
     - top, partial sign-off
     - +10.6 (func SS)
     - 0
     - +9.9 (func FF), +4.3 (shift FF)
     - --
     - --
     - 13,187.6 (cells)
     - **SIGNOFF PARTIAL**, 4 checks passed, 8 figures recorded (commit 1ef8f16); shift hold 0.7 ps under the +5 ps closing margin on four counter/meter returns
   * - 3b4eaf4, ``make -j2 views``, ``make views-selftest``
     - both levels, hand-off views
     - --
     - --
     - --
     - --
     - --
     - --
     - every view read back; each Liberty view within 3.21 ps (top) and 1.42 ps (partition) of a timing run; self-test passes
   * - 4ab894b, ``make all`` on a new machine; ``signoff run signoff/eap_partition.toml -j 8 --release``
     - partition, whole sign-off
     - +12.5 (SS)
     - 0
     - +11.2 (FF)
     - --
     - 0 judged markers
     - 2,817.1 (cells)
     - **SIGNOFF PASS**, 29 checks, record 20 of 20; every recorded figure repeats
   * - eaafbd2, ``make final-top`` (port ECO timed on the Liberty copies, eight rounds; trial)
     - top, port ECO
     - +12.4 (func SS)
     - 0
     - +3.5 (shift FF)
     - --
     - 0 router markers
     - --
     - view after the last round's edits; the rounds traded setup and hold on the counter/meter returns (worst shift hold 0.5 to 4.5 ps from round 2)
   * - 46d7a98, ``make final-top`` (three settling rounds on that output; trial), ``make top-corners``
     - top, each mode at each corner
     - +10.2 (func SS)
     - 0
     - +9.6 (func FF), +4.3 (shift FF)
     - --
     - 0 router markers
     - --
     - judged on the Liberty copies, as sign-off times; shift hold 0.7 ps under the margin
   * - 516c631, ``make final-top`` (settling rounds with a 13 ps setup target; trial)
     - top, port ECO
     - +7.5 (func SS)
     - 0
     - +4.3 (shift FF)
     - --
     - 0 router markers
     - --
     - view after the last round's edits; setup under the margin; not adopted, the flow went back to 3b4eaf4's (93393cc)
   * - 93393cc, ``make final-top`` (3b4eaf4's layout rebuilt on a new machine), ``make top-corners``, ``make shares``
     - top, each mode at each corner
     - +10.6 (func, capture, bist SS)
     - 0
     - +9.9 (func FF), +4.3 (shift FF)
     - --
     - 0 router markers
     - 13,187.6 (top cells)
     - port ECO rounds as at 3b4eaf4 (430 to 33 edits); judged on the Liberty copies, shift hold 0.7 ps under the margin, as sign-off read; shares as at 3b4eaf4
   * - 8afd915, ``signoff run signoff/bittern_eap.toml -j 11 --release`` (stopped at 20 min)
     - top, whole sign-off
     - --
     - --
     - --
     - --
     - --
     - --
     - electrical 21 of 25: 386.4 ps of slew at ``load_slew121344/A`` (SS) against 320 ps; the layout of 3b4eaf4 could not pass
   * - 8939ba0, ``make top-margin``, ``make final-top``, ``make top-corners``, ``make shares``
     - top, margin ECO
     - +12.3 (func, capture, bist SS)
     - 0
     - +9.9 (func FF), +8.6 (shift FF)
     - --
     - 0 router markers
     - 13,188.5 (top cells)
     - 29 swaps timed before they were made, one slew repeater; within the closing margins in every mode and corner; hold buffers top 2.79%, chip 5.98%
   * - a8c3a11, ``signoff run signoff/bittern_eap.toml --only placement,routing,power,slack,electrical -j 3 --record``
     - top, record
     - +12.27 (SS)
     - 0
     - +8.60 (shift FF)
     - --
     - --
     - 13,188.5 (cells)
     - SIGNOFF PARTIAL, 5 passed (electrical 25 of 25, slack 96 of 96); 8 figures written
   * - a8c3a11, ``make flat-timing shift-hold STA_TOP_SIGNOFF=build/signoff/top_record``
     - chip, flat
     - +12.3 (SS)
     - 0
     - +9.9 (func FF), +5.1 (shift FF)
     - --
     - --
     - --
     - both pass; shift hold into the lockup latches +59.9 to +67.6 ps
   * - 8939ba0, ``signoff run signoff/bittern_eap.toml -j 10 --release``
     - top, whole sign-off
     - +12.27 (SS)
     - 0
     - +8.60 (shift FF)
     - --
     - 0 judged markers
     - 13,189 (cells)
     - **SIGNOFF PASS**, 30 checks, record 21 of 21, 4 h 30 min; IR 0.480% / 0.534% at 130.06 mW

Records
-------

- Partition synthesis and the choice of OFFSETS (``partition-synthesis.rst``)
- Partition layout (``partition-layout.rst``)
- Partition sign-off (``partition-signoff.rst``)
- Top synthesis: hold multiplexers against clock gates (``top-synthesis.rst``)
- Top placement and global route (``top-placement.rst``)
- Top early sign-off (``top-early-signoff.rst``)
- Top clock tree, first trial (``top-clock-tree-trial.rst``)
- Top layout: clock tree, routing, ECO and GDS; the rebuild with signals from M2 and scan_clk0 balanced; the slow-corner ECO trial; the rebuild with the long wires planned, the repeater lines and the budget view; the port ECO; the trials of smaller partition hold budgets; the partitions' clock after routing and the tree trials on fitted wire values; where the partition's area goes, a useful-skew trial at its context registers, release 1.1 laid out again, sign-off's clock gates with the port ECO on a true view, and the margin ECO (``top-layout.rst``)
- Top sign-off runs: the first whole run, the second, stopped before its constraint audits ended, the audits alone on the new top, the third, which ended in 2 h 8 min, the fourth on the port ECO's layout, the runs of ``make signoff``, flat timing against the top's registers, the release run of release 1.0, the release runs of release 1.1, the record of the top laid out again, and the runs on the margin ECO's layout (``top-signoff.rst``)
- Mutation check (``mutants.rst``)
- Protocol models (``protocol-models.rst``)
