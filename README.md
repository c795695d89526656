# Bittern-EAP

Bittern-EAP is the engine access point of one switch pipe. Each of the pipe's eight match-action stages hands it a 384-bit packet context every cycle. The block extracts a lookup key and a counter/meter index from the context, sends tagged requests through crossbars to four lookup and two counter/meter engines, parks the results in slot memories as they come back in any order, and writes them into the same context exactly 112 cycles after it arrived. It is built in ASAP7 for 1.0 GHz at the slow corner: eight identical hardened partitions (`eap_partition`, three 128x64 register files each) in one row, and a top (`bittern_eap`) with the request and return crossbars in the spine above them.

![The routed top, signal layers M2 to M7: the eight partitions in the south row, the spine above them with the crossbars at mid-spine, the context strip along the south edge (the layout of commit 8939ba0)](runs/pictures/bittern_eap.png)

**Release 1.1, laid out again: both levels signed off with the release bars on their current layouts, the partition's of commit 2b581df and the top's of commit 8939ba0.** The RTL is frozen at commit 0675044 with the release 1.1 repairs: the request queues drop or move a head that is not granted in the cycle in which its wait reaches `MAX_WAIT` at the end of that cycle and take a push in a cycle in which their head leaves, and each partition samples `mbist_mode` through two registers. On these layouts every figure that release 1.0 met is met again or better: hold buffers are 7.84% of the partition's cell area, 2.79% of the top's and 5.98% of the chip's (release 1.0: 9.49%, 4.62%, 7.67%), the partition's utilization is 53.31% (53.55%), and the top holds the closing margins in sign-off's sessions and in `make top-corners` (+12.3 ps setup at SS, +9.9 ps hold at FF, +8.6 ps in shift). The flow reaches them through the top's scan chains, which keep each clock gate's flops together, the partition's context outputs without a hold budget, port budgets counted from the register that each stage's own wires put nearest the mean, a port ECO that keeps cell delays by corner and side, and a margin ECO after it that times each swap in sign-off's extractor and timer before making it (`runs/top-layout.rst`). Top whole sign-off with the release bars: **SIGNOFF PASS** (30 checks, record 21 of 21; sdc 43 of 43, constrained 33 of 33, exceptions 3 of 3, clocks 29 of 29, electrical 25 of 25, slack 96 of 96, LVS, DRC, gatesim 24 of 24, coverage 100% / 100%, mutants 96.7% / 100%). Open: the partition's utilization (53.31% against 52% +- 0.5) and one surviving top mutant. Every figure below comes from the runs of 2026-12-23 and 2026-12-24 on these layouts unless its last column names another; `runs/` has the records.

## Targets against results

| Target | Limit | Result | Commit, run |
|---|---|---|---|
| Results per 1,000 cycles, sustained load | 6000 | 6000 | a73cba9, top release run (sign-off bench, `+test=workload`) |
| Late results, sustained load | 0 | 0 | a73cba9, top release run (sign-off bench) |
| Request and return latency, no contention | 8 cycles each | 7 and 7 (asserted in the bench) | a73cba9, top release run (sign-off bench) |
| A queue head past `MAX_WAIT`, a full queue whose head leaves, a return judged as `mbist_mode` rises (release 1.1 repairs) | as the interface gives | bench tests in `credit_stall` and `bist` pass; each failed on release 1.0's RTL | a73cba9, top release run (sign-off bench) |
| Partition registers after a core reset in mid-traffic | reset values (interface, Partition registers) | every partition's control, offset and `MBIST_CTRL` words read 0 in `core_reset`; all 12 runs pass, and a copy with `COUNTER_CTRL.field` reset to 1 fails that run at both levels. On the synthesized and final netlists of both levels (sign-off's gatesim) it passes from all four starts | a248f57, `signoff run --only design,bench` at both levels and CI; cd182c1, `signoff run --only gatesim` at both levels after `make all` |
| Partition whole sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS (29 checks, record 20 of 20 within 2% of the figures that its record run wrote) | 310d227, partition release run (`signoff run signoff/eap_partition.toml -j 8 --release`, 13 min; layout of 2b581df, rebuilt byte for byte from 51c35e2); again at 4ab894b on a new machine after `make all` (18 min, every recorded figure the same) |
| Partition setup / hold (sign-off, all modes) | 0 ps | +12.5 ps (SS) / +11.2 ps (FF) | 310d227, partition release run |
| Partition outline (goal) | 7,250 um2 | 7,249.9 um2, frozen at RTL freeze | 310d227, partition release run |
| Partition utilization | 52% +- 0.5 | 53.31% (cells and macros over the core; 53.55% at release 1.0) | 8939ba0, `make shares` |
| Partition static IR drop at measured power, each register file at 1.5 mW | 0.4% | 0.251% at 13.00 mW | 310d227, partition release run |
| Top static IR drop at measured power, each partition at its own run's 13.01 mW | 2.0% | 0.480% (VDD), 0.534% (VSS) at 130.06 mW | 8939ba0, top release run |
| Top whole sign-off, release bars | SIGNOFF PASS | **SIGNOFF PASS** (30 checks, record 21 of 21; sdc 43 of 43, constrained 33 of 33, exceptions 3 of 3, clocks 29 of 29, electrical 25 of 25, slack 96 of 96, LVS, DRC, gatesim 24 of 24, coverage 100% / 100%, mutants 96.7% / 100%) | 8939ba0, top release run (`signoff run signoff/bittern_eap.toml -j 10 --release`, layout of 8939ba0) |
| Top slew, capacitance, port buffers (sign-off's electrical check) | within limits | 25 of 25 (a repeater from the margin ECO took the one slew over the limit, 386 ps, off the layout of 3b4eaf4) | a8c3a11, top record run; 8939ba0, top release run |
| Top setup / hold, sign-off's sessions (each mode at each corner, real partition views) | 0 ps; closing margins +10 ps setup, +5 ps hold | +12.3 ps setup (SS, func, capture, bist); hold +9.9 ps (FF, func, capture, bist), +8.6 ps (FF, shift); slack 96 of 96 items | a8c3a11, top record run (`signoff run signoff/bittern_eap.toml --only placement,routing,power,slack,electrical --record`); the same in the release run |
| Top setup / hold, `make top-corners` | closing margins +10 ps setup, +5 ps hold | +12.3 ps setup (SS, func, capture, bist), +9.9 ps hold (FF, func, capture, bist), +8.6 ps hold (FF, shift); judged on the Liberty copies, as sign-off reads them | 8939ba0, `make top-corners` |
| Top whole sign-off run's time | 5 h | 4 h 30 min (16,171 s) with 10 cores, where the four constraint audits set its length | 8939ba0, top release run |
| Top router markers | 0 | 0 (every port ECO round and the margin ECO checked) | 8939ba0, layout |
| Top outline (goal) | 130,140 um2 | 130,137.7 um2, frozen at RTL freeze | a8c3a11, top record run |
| Top cells without fill and taps | (spine repair kept to what is left) | 79,618 (84,702 at release 1.0, 88,572 on release 1.1's first layout) | 8939ba0, `make shares` |
| Partition port budgets held by the top | every group | 11 of 11, 50 to 205 ps to spare | 8939ba0, `make check-budgets` |
| `rst_n` to the farthest partition pin | 500 ps (the top's share of one cycle) | 408.4 ps | 8939ba0, `make check-budgets` |
| Static IR drop in shift at 1.25x (random fill, 0.1 mW a macro) | 0.5% partition, 2.5% top, 3% in all | partition 0.046%, top 0.119% (VDD) / 0.124% (VSS), in all 0.168% / 0.170% | 8939ba0, `make shift-ir-partition`, `make shift-ir-top` |
| SLVT share of cells | 25% at most | 0% at both levels | 8939ba0, `make shares` |
| Hold buffers, share of cell area | under 8% | partition 7.84%, top 2.79%, chip 5.98% (release 1.0: 9.49%, 4.62%, 7.67%) | 8939ba0, `make shares` |
| Scan chains, simulated with the staggered clocks | 500 flops at most, every chain shifts | top 144 chains of 167-477 flops, all pass; partition 20 of 167-168 (trace: each scan input and output on its chain's first and last flop alone) | 8939ba0, `make scan-shift-top`; 3b4eaf4, `scan-shift-partition` |
| No control output unknown after reset (four-state) | none | none (52 top outputs, 15 partition outputs judged) | 8939ba0, `make reset-sim-top`; 3b4eaf4, `reset-sim-partition` |
| BIST on the final netlists | every macro passes, a faulty one fails | 24 of 24 pass; each planted fault flags its own macro | 8939ba0, `make bist-gates-top`; 3b4eaf4, `bist-gates-partition`; sign-off's gatesim 24 of 24 in both levels' release runs |
| Coverage, lines / branches | 90% / 90% | partition 100% / 100%; top 100% / 100% (both no exclusion) | 310d227 and a73cba9, partition and top release runs (the RTL is unchanged between them) |
| Mutants caught, all / control | 85% / 70% | partition 100% / 100%; top 96.7% / 100% | 310d227 and a73cba9, partition and top release runs; the same at a248f57 in CI |
| Synthesized cells, partition / top | 72,000 / 54,000 | 13,941 / 47,512 | 310d227 and a73cba9, partition and top release runs |
| Flat timing across both levels | met | met: setup +12.3 ps (SS), hold +9.9 ps (FF), shift hold +5.1 ps (FF) | a8c3a11, `make flat-timing` on the record run's export |
| Hold in shift across group boundaries (FF, flat) | met | +59.9 to +67.6 ps into the lockup latches | a8c3a11, `make shift-hold` |
| Hand-off views: Liberty against a timing run of the routed level, each corner | within 5 ps | top within 3.21 ps, partition within 1.42 ps; every view read back | 8939ba0, `make views` on these layouts |
| `make signoff` from a clean checkout | about 6.5 h | not run for release 1.1 (its steps were run one by one, above); 4 h 51 min at release 1.0 | 5ce2dbf, release run of release 1.0 |

## What is closed and what is open

Closed: the specification (`doc/`, with the long-wire plan, the port budgets and the port paths after routing), the interface contract with the cases that it had left open, the design review (findings 1 to 25), the protocol models, the RTL (frozen at 0675044), the self-checking testbench with 100% line and branch coverage and the tests of the release 1.1 repairs, constraints for all four modes at both levels, the partition's whole sign-off with the release bars on its current layout, the top's whole sign-off with the release bars on its current layout, the top's layout to GDS with its long wires planned and every partition port budget held, the top's setup and hold in every mode and corner within the closing margins in sign-off's sessions and by `make top-corners`, the hold-buffer shares at every level, scan shift, four-state reset and BIST on the final netlists, flat timing and the hold across the group boundaries, functional and shift IR, the bump plan, the port budgets, the integration notes and their generated tables (regenerated on these layouts), the hand-off views of both levels (rebuilt on these layouts by `make views`: each Liberty view within 3.21 ps of a timing run at the top and 1.42 ps at the partition, every view read back, and `make views-selftest` passes), the proof of the scan ports' multicycle paths (the chain trace), and CI with coverage at both levels.

The port ECO's settling stage (`make top-settle`), which the layout no longer uses, runs at commit 516c631; `scripts/port_eco.py` keeps its options for it.

Open:
- The partition's utilization: 53.31% against 52% +- 0.5, from the delay cells of its 45 ps context input hold budget, so `make shares` and the floorplan rules held to the routed partition (`make check-floorplan-final`: 53.3% over the band of 44% to 52%, every other rule passes) fail (`signoff/pending`). The budget stands in for how late the partitions' registers reach their clock against the top's at the fast corner; the next step is a top tree whose branches to the four group muxes are alike in wire and cells.
- One mutant over all modules survives at the top; `runs/mutants.rst` says why no output shows it.

## Test command

    make ci

This is what `.ci/run` calls. At both levels it runs the sign-off command's lock, design, bench, coverage and mutants checks (`signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants`). It then runs the reset-skew test, the self-test of the Liberty copies that the top's timing judgements read (`make ungate-liberty-selftest`), the partition through global placement with its equivalence check and early sign-off, the floorplan and scan rules with their self-test, and the top's synthesis and early sign-off. It ends with a line `N passed, N failed`.

`make` builds both levels to GDS. `make signoff` rebuilds them from a clean checkout, runs the sign-off command on the partition and on the top, and the project's own checks with their self-tests; it ends with a summary of every step and `N passed, N failed` (outside CI). The partition's sign-off run and the own checks that need only the partition run beside the top's layout, and those that need the top beside the top's sign-off run, one sign-off run at a time; `SIGNOFF_FLAGS` is `--record` by default and `--release` for a release run. For release 1.1 its steps were run one by one (`runs/top-signoff.rst`). In the release run of release 1.0 the partition's layout took 42 s and its sign-off run 24.6 minutes (8 cores, beside the top's layout), the top's layout 100 minutes (82 alone; the port ECO's six rounds most of it), the top's sign-off run 3 h 8 min with 12 cores, where the four constraint audits set the length, and the own checks beside it about 80 minutes. `make top-corners` times the routed top as sign-off does, extracted by OpenROAD's extractor and timed in OpenROAD's timer, each mode at each corner in a session of its own, and judges it against the closing margins (+10 ps setup, +5 ps hold). Other targets: `make final-partition`, `make abstract-partition`, `make final-top`, `make top-corners`, `make views` (the hand-off views with their read-back and Liberty comparison), `make integration-notes` (the generated tables of the integration notes), `make long-wires` (the specification's long-wire tables), the own checks by name (`scan-shift-top`, `reset-sim-top`, `bist-gates-top`, `shift-ir-top`, `check-budgets`, each with a `-selftest`), `make model` (protocol models, outside CI; needs the `rumur` package), `make picture-partition`, `make top-pictures TOP_PICTURE_STAGE=12_final`.

## Tools

The sign-off command `signoff` is required; only its SIGNOFF PASS counts as signed off. The flow also needs the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, which holds their versions and command lines, OpenROAD and KLayout for pictures and the ASAP7 platform under `$FLOW_HOME`, Verilator, and rumur for the protocol models.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/`, `models/` | RTL, one module per file; the project's register-file model |
| `tb/`, `tests/` | testbench and reference model; the reset-skew test |
| `model/` | Murphi models of the protocol and the slot tracker |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | layout stages of both levels; checks |
| `tools/` | tool command lines, synthesis script, notes |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `runs/` | run table, run records, layout pictures |
