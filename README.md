# Bittern-EAP

Bittern-EAP is the engine access point of one switch pipe. Each of the pipe's eight match-action stages hands it a 384-bit packet context every cycle. The block extracts a lookup key and a counter/meter index from the context, sends tagged requests through crossbars to four lookup and two counter/meter engines, parks the results in slot memories as they come back in any order, and writes them into the same context exactly 112 cycles after it arrived. It is built in ASAP7 for 1.0 GHz at the slow corner: eight identical hardened partitions (`eap_partition`, three 128x64 register files each) in one row, and a top (`bittern_eap`) with the request and return crossbars in the spine above them.

![The routed top, signal layers M2 to M7: the eight partitions in the south row, the spine above them with the crossbars at mid-spine, the context strip along the south edge (the layout that make signoff rebuilt at commit 0ce6d12, flow of ca3cf69)](runs/pictures/bittern_eap.png)

**Status: not signed off as a whole; both levels SIGNOFF PASS.** `make signoff` ran from a clean checkout this time, started at 10:38: both levels rebuilt to GDS (the top's detailed route, ECO and final layout byte for byte those of the flow of commit ca3cf69), and the partition passed its whole sign-off run (SIGNOFF PASS, 28 checks). The top's whole run then failed its slack check only on the pending row that had stood for the last shift hold miss, under which nothing failed any more; the run was stopped, the row removed (commit 0ce6d12), and `make signoff` started again on the same build, whose layout stages were up to date by content. In that run the partition passed again, and the top's whole sign-off run ended in **SIGNOFF PASS** (29 checks, 3 h 6 min): slack in every mode and corner (96 of 96 items) within the closing margins, electrical, corners, DRC, LVS, IR, gate-level simulation, mutants and the four constraint audits among them. The audits walked the port ECO layout's ports far more slowly than the third run's on the layout before it, which set the run's length; the project's own checks of that run had not ended at the stop. On the same layout, run apart: flat timing passes in every mode at both corners since its port budgets count from the top's own registers (commit 0738070), shift hold at every group boundary passes, scan shift of all 144 chains passes, and the hand-off views read back within 3.64 ps. The partition's hold buffers (9.49%) and utilization (53.55%) stay over the specification's bounds. The RTL is frozen at commit 976596a. Figures below come from the commits and runs named in the last column; `runs/` has the records.

## Targets against results

| Target | Limit | Result | Commit, run |
|---|---|---|---|
| Results per 1,000 cycles, sustained load | 6000 | 6000 | 976596a, bench `+test=workload` |
| Late results, sustained load | 0 | 0 | 976596a, bench `+test=workload` |
| Request and return latency, no contention | 8 cycles each | 7 and 7 (asserted in the bench) | 976596a, bench |
| Partition whole sign-off | SIGNOFF PASS | SIGNOFF PASS (28 checks, 12 min), in both runs of `make signoff` (b0cef13, 0ce6d12) | 0ce6d12, `make signoff` (`signoff run ... -j 12 --record`) |
| Partition setup / hold (sign-off, all modes) | 0 ps | +10.2 ps (SS) / +8.4 ps (FF) | 0ce6d12, same run |
| Partition outline (goal) | 7,250 um2 | 7,249.9 um2, frozen at RTL freeze | 0ce6d12, same run |
| Partition utilization | 52% | 53.55% (cells and macros over the core; 54.0% in sign-off's count with taps); 52.0% at placement | layout of 0ce6d12's `make signoff`, `make shares` of a493426 |
| Partition static IR drop at measured power | 0.4% | 0.268% at 8.55 mW | 0ce6d12, partition sign-off run of `make signoff` |
| Top static IR drop at measured power | 2.0% | 0.354% at 94.2 mW | 0ce6d12, top sign-off run of `make signoff` |
| Top whole sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks); the first run of `make signoff` (b0cef13) failed slack only on the stale pending row | 0ce6d12, `make signoff` (`signoff run ... -j 12 --record`) |
| Top slew, capacitance, port buffers (sign-off's electrical check) | within limits | 25 of 25 | 0ce6d12, same run |
| Top setup / hold, sign-off's sessions (each mode at each corner, real partition views) | 0 ps; closing margins +10 ps setup, +5 ps hold | +14.0 ps setup (SS, func, capture, bist); hold +9.1 ps (FF, func, capture, bist), +5.7 ps (FF, shift); slack 96 of 96 items | 0ce6d12, same run (timing reports of its slack check) |
| Top router markers | 0 | 0 (every port ECO round checked) | 0ce6d12, `make signoff` (top layout) |
| Top outline (goal) | 130,140 um2 | 130,137.7 um2, frozen at RTL freeze | b787ec9, `make final-top` |
| Top cells without fill and taps | (spine repair kept to what is left) | 84,702 (123,498 at 2ec7c2f) | layout of 0ce6d12's `make signoff`, `make shares` of a493426 |
| Top whole sign-off run's time | 5 h | 3 h 6 min (the four constraint audits side by side set it); 2 h 8 min on the layout before the port ECO | 0ce6d12's `make signoff`; e46771c |
| Partition port budgets held by the top | every group | 11 of 11, 40 to 140 ps to spare | flow of 2c25e70, `make check-budgets` |
| `rst_n` to the farthest partition pin | 500 ps (the top's share of one cycle) | 389.7 ps (686 ps at 2ec7c2f) | flow of 2c25e70, `make check-budgets` |
| Static IR drop in shift at 1.25x (random fill, 0.1 mW a macro) | 0.5% partition, 2.5% top, 3% in all | 0.055% / 0.142% / 0.193% (worst rail) | layout of 0ce6d12's `make signoff`, `make shift-ir-top` of a493426 |
| SLVT share of cells | 25% at most | 0% at both levels | flow of 2c25e70 and 0acccd5, `make shares` |
| Hold buffers, share of cell area | under 8% | partition 9.49% (over), top 4.62%, chip 7.67% | layout of 0ce6d12's `make signoff`, `make shares` of a493426 |
| Scan chains, simulated with the staggered clocks | 500 flops at most, every chain shifts | top 144 chains of 166-475 flops, all pass (trace: each scan input and output on its chain's first and last flop alone) | layout of 0ce6d12's `make signoff` (built bit for bit by ca3cf69's flow), `make scan-shift-top` of b0cef13 |
| No control output unknown after reset (four-state) | none | none (52 top outputs judged) | layout of 0ce6d12's `make signoff`, `make reset-sim-top` of a493426 |
| BIST on the final netlists | every macro passes, a faulty one fails | 24 of 24 pass; each planted fault flags its own macro | layout of 0ce6d12's `make signoff`, `make bist-gates-top` of a493426; sign-off's gatesim 24 of 24 at both levels in 0ce6d12's run |
| Coverage, lines / branches | 90% / 90% | 100% / 100% at both levels, no exclusion | 0ce6d12, both sign-off runs of `make signoff` |
| Mutants caught, all / control | 85% / 70% | top 96.7% / 100%, partition 100% / 100% | 0ce6d12, both sign-off runs of `make signoff` |
| Synthesized cells, partition / top | 72,000 / 54,000 | 14,006 / 47,258 | 0ce6d12, both sign-off runs of `make signoff` |
| Flat timing across both levels | met | met in every mode at both corners: setup +14.0 ps (SS), hold +5.4 ps (FF, a context input of partition 6), shift hold +6.4 ps (FF), shift setup +83.9 ps (SS); paths across the levels +81.7 ps setup | layouts of 0ce6d12's `make signoff`, `make flat-timing` of a493426 |
| Hold in shift across group boundaries (FF, flat) | met | +49.2 to +57.0 ps into the lockup latches, all 120 timed | layouts of 0ce6d12's `make signoff`, `make shift-hold` of a493426 |

## What is closed and what is open

Closed: the specification (`doc/`, with the long-wire plan, the port budgets and the port paths after routing), the interface contract, the design review (findings 1 to 25; 22, the budgets, closed this way), the protocol models, the RTL (frozen), the self-checking testbench with 100% line and branch coverage, constraints for all four modes at both levels, the partition's whole sign-off and the top's (SIGNOFF PASS at both levels in `make signoff`, commit 0ce6d12), the top's layout to GDS with its long wires planned and every partition port budget held, the top's setup and hold in every mode and corner as sign-off judges them (96 of 96 slack items, within the closing margins), its electrical check, flat timing across both levels and shift hold at every group boundary, scan shift, four-state reset and BIST on the final netlists, the hand-off views and their read-back (`make views`), the integration notes and their generated tables (regenerated on this layout), the proof of the scan ports' multicycle paths (the chain trace), and CI.

Open (each stands in `signoff/pending` or in `runs/` with its figure):
- The top's constraint audits on the port ECO layout walk its ports far more slowly than on the layout before it, so the top's whole run took 3 h 6 min (2 h 8 min before), within the 5 h target; `make signoff` as a whole then takes about 5 h 45 min (layouts 84 min, the partition's run 12 min, the top's 3 h 6 min, the own checks about an hour), inside the six and a half hours aimed at but with little room. Why the port ECO's layout slows the audits is not yet found.
- The project's own checks of that `make signoff` run had not ended at the stop; those above were run apart on the same layout. `make check-budgets` was last run on the previous port ECO layout (commit e630631's); the bump check passes on this one.
- The partition pays for its 45 ps context hold budget with delay cells: hold buffers 9.49% of its cell area (under 8% asked) and 53.55% utilization (52% asked), so `make shares` and the floorplan rules held to the routed partition (`make check-floorplan-final`: utilization 53.5% over the 44% to 52% band, every other rule passes) fail; the chip as a whole stands at 7.67%. The budget stands in for how late the partitions' registers reach their clock against the top's (1 to 51 ps at the fast corner); smaller budgets, and three clock tree trials on wire values fitted to sign-off's extraction, did not bring both within the bounds (`runs/top-layout.rst`).
- One mutant over all modules survives at the top; `runs/mutants.rst` says why no output shows it.

## Test command

    make ci

This is what `.ci/run` calls. It runs the bench and the mutation check at both levels, the reset-skew test, the partition through global placement with its equivalence check and early sign-off, the floorplan and scan rules with their self-test, and the top's synthesis and early sign-off. It ends with a line `N passed, N failed`.

`make` builds both levels to GDS. `make signoff` rebuilds them from a clean checkout, runs the sign-off command on the partition and then on the top, and the project's own checks with their self-tests; it ends with `N passed, N failed` (outside CI). It ran from a clean checkout this session (commits b0cef13 and 0ce6d12, `runs/top-signoff.rst`): SIGNOFF PASS at both levels; its own checks had not ended at the stop. The partition's layout takes about a minute and its sign-off run 12 to 16 minutes; the top's layout 82 minutes (detailed routing 14, the port ECO's six rounds most of the rest); the top's sign-off run 2 h 8 min with 12 cores (the default of `make signoff`) on the layout before the port ECO, and 3 h 6 min on the port ECO's layout, where its constraint audits run slowly. `make top-corners` times the routed top as sign-off does, extracted by OpenROAD's extractor and timed in OpenROAD's timer, each mode at each corner in a session of its own, and judges it against the closing margins (+10 ps setup, +5 ps hold). Other targets: `make final-partition`, `make abstract-partition`, `make final-top`, `make top-corners`, `make views` (the hand-off views with their read-back and Liberty comparison), `make integration-notes` (the generated tables of the integration notes), `make long-wires` (the specification's long-wire tables), the own checks by name (`scan-shift-top`, `reset-sim-top`, `bist-gates-top`, `shift-ir-top`, `check-budgets`, each with a `-selftest`), `make model` (protocol models, outside CI; needs the `rumur` package), `make picture-partition`, `make top-pictures TOP_PICTURE_STAGE=12_final`.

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
