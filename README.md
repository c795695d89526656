# Bittern-EAP

Bittern-EAP is the engine access point of one switch pipe. Each of the pipe's eight match-action stages hands it a 384-bit packet context every cycle. The block extracts a lookup key and a counter/meter index from the context, sends tagged requests through crossbars to four lookup and two counter/meter engines, parks the results in slot memories as they come back in any order, and writes them into the same context exactly 112 cycles after it arrived. It is built in ASAP7 for 1.0 GHz at the slow corner: eight identical hardened partitions (`eap_partition`, three 128x64 register files each) in one row, and a top (`bittern_eap`) with the request and return crossbars in the spine above them.

![The routed top, signal layers M2 to M7: the eight partitions in the south row, the spine above them with the crossbars at mid-spine, the context strip along the south edge (the layout of release 1.0, which the release run at commit 5ce2dbf rebuilt byte for byte as the make signoff of commit 0ce6d12 had; picture made from that one)](runs/pictures/bittern_eap.png)

**Release 1.0 (commit 5ce2dbf): not signed off as a whole.** Both levels pass their whole sign-off runs with the release bars (SIGNOFF PASS at `eap_partition` and at `bittern_eap`), but two of the project's own checks fail on the partition: its hold buffers take 9.49% of its cell area (under 8% asked) and its routed utilization is 53.55% (52% +- 0.5 asked), the price of its 45 ps context hold budget (`signoff/pending`). The release run is one `make signoff SIGNOFF_FLAGS=--release` in a fresh clone of commit 5ce2dbf with an empty build folder, started at 16:46 on 2026-12-21: both levels rebuilt to GDS (byte for byte the layouts of the earlier `make signoff` of commit 0ce6d12, whose figures were recorded), the partition's sign-off run and own checks beside the top's layout, the top's own checks beside its sign-off run. The top's whole run with the release bars ended in **SIGNOFF PASS** (30 checks, 3 h 8 min; record 21 of 21 within 2% of the recorded figures): slack in every mode and corner (96 of 96 items) within the closing margins, electrical, corners, DRC, LVS, IR, gate-level simulation, mutants and the four constraint audits among them. Of the 21 own checks, 19 pass: scan shift of every chain, four-state reset and BIST on the final netlists, shift IR, budgets, bumps, flat timing, shift hold and every self-test; shares and the floorplan rules on the routed partition fail. `make signoff` took 4 h 51 min and ended with 23 of 25 steps passed. The RTL is frozen at commit 976596a. Every figure below comes from the release run unless its last column names another; `runs/` has the records.

## Targets against results

| Target | Limit | Result | Commit, run |
|---|---|---|---|
| Results per 1,000 cycles, sustained load | 6000 | 6000 | 5ce2dbf, release run (sign-off bench, `+test=workload`) |
| Late results, sustained load | 0 | 0 | 5ce2dbf, release run (sign-off bench) |
| Request and return latency, no contention | 8 cycles each | 7 and 7 (asserted in the bench) | 5ce2dbf, release run (sign-off bench) |
| Partition whole sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS (29 checks, record 20 of 20 within 2% of the recorded figures) | 5ce2dbf, release run (`signoff run signoff/eap_partition.toml -j 8 --release`, 24.6 min) |
| Partition setup / hold (sign-off, all modes) | 0 ps | +10.2 ps (SS) / +8.4 ps (FF) | 5ce2dbf, release run |
| Partition outline (goal) | 7,250 um2 | 7,249.9 um2, frozen at RTL freeze | 5ce2dbf, release run |
| Partition utilization | 52% +- 0.5 | 53.55% (cells and macros over the core; 54.0% in sign-off's count with taps); 50.0% at placement | 5ce2dbf, release run (`make shares`) |
| Partition static IR drop at measured power | 0.4% | 0.268% at 8.55 mW | 5ce2dbf, release run |
| Top static IR drop at measured power | 2.0% | 0.354% at 94.2 mW | 5ce2dbf, release run |
| Top whole sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS (30 checks; record 21 of 21 within 2% of the recorded figures) | 5ce2dbf, release run (`signoff run signoff/bittern_eap.toml -j 12 --release`) |
| Top slew, capacitance, port buffers (sign-off's electrical check) | within limits | 25 of 25 | 5ce2dbf, release run |
| Top setup / hold, sign-off's sessions (each mode at each corner, real partition views) | 0 ps; closing margins +10 ps setup, +5 ps hold | +14.0 ps setup (SS, func, capture, bist); hold +9.1 ps (FF, func, capture, bist), +5.7 ps (FF, shift); slack 96 of 96 items | 5ce2dbf, release run (timing reports of its slack check) |
| Top whole sign-off run's time | 5 h | 3 h 8 min (11,308 s; the four constraint audits set it, with only the own checks beside it) | 5ce2dbf, release run |
| Top router markers | 0 | 0 (every port ECO round checked) | 5ce2dbf, release run (top layout) |
| Top outline (goal) | 130,140 um2 | 130,137.7 um2, frozen at RTL freeze | 5ce2dbf, release run |
| Top cells without fill and taps | (spine repair kept to what is left) | 84,702 (123,498 at 2ec7c2f) | 5ce2dbf, release run (`make shares`) |
| Partition port budgets held by the top | every group | 11 of 11, 40 to 145 ps to spare | 5ce2dbf, release run (`make check-budgets`) |
| `rst_n` to the farthest partition pin | 500 ps (the top's share of one cycle) | 389.7 ps (686 ps at 2ec7c2f) | 5ce2dbf, release run (`make check-budgets`) |
| Static IR drop in shift at 1.25x (random fill, 0.1 mW a macro) | 0.5% partition, 2.5% top, 3% in all | 0.055% / 0.142% / 0.193% (worst rail) | 5ce2dbf, release run (`make shift-ir-top`) |
| SLVT share of cells | 25% at most | 0% at both levels | 5ce2dbf, release run (`make shares`) |
| Hold buffers, share of cell area | under 8% | partition 9.49% (over), top 4.62%, chip 7.67% | 5ce2dbf, release run (`make shares`) |
| Scan chains, simulated with the staggered clocks | 500 flops at most, every chain shifts | top 144 chains of 166-475 flops, all pass; partition 20 of 166-167 (trace: each scan input and output on its chain's first and last flop alone) | 5ce2dbf, release run (`make scan-shift-top`, `scan-shift-partition`) |
| No control output unknown after reset (four-state) | none | none (52 top outputs, 15 partition outputs judged) | 5ce2dbf, release run (`make reset-sim-top`, `reset-sim-partition`) |
| BIST on the final netlists | every macro passes, a faulty one fails | 24 of 24 pass; each planted fault flags its own macro; sign-off's gatesim 24 of 24 at both levels | 5ce2dbf, release run (`make bist-gates-top`, sign-off gatesim) |
| Coverage, lines / branches | 90% / 90% | 100% / 100% at both levels, no exclusion | 5ce2dbf, release run (both sign-off runs) |
| Mutants caught, all / control | 85% / 70% | top 96.7% / 100%, partition 100% / 100% | 5ce2dbf, release run (both sign-off runs) |
| Synthesized cells, partition / top | 72,000 / 54,000 | 14,006 / 47,258 | 5ce2dbf, release run (both sign-off runs) |
| Flat timing across both levels | met | met in every mode at both corners: setup +14.0 ps (SS), hold +5.4 ps (FF, a context input of partition 6), shift hold +6.4 ps (FF), shift setup +83.9 ps (SS); paths across the levels +81.7 ps setup | 5ce2dbf, release run (`make flat-timing`) |
| Hold in shift across group boundaries (FF, flat) | met | +49.2 to +57.0 ps into the lockup latches, all 120 timed | 5ce2dbf, release run (`make shift-hold`) |
| `make signoff` from a clean checkout | about 6.5 h | 4 h 51 min (16:46 to 21:37), 23 of 25 steps passed; the two that fail are the open item below | 5ce2dbf, release run |

## What is closed and what is open

Closed: the specification (`doc/`, with the long-wire plan, the port budgets and the port paths after routing), the interface contract, the design review (findings 1 to 25 with their state at this release; 8 and 24 stay open), the protocol models, the RTL (frozen), the self-checking testbench with 100% line and branch coverage, constraints for all four modes at both levels, the whole sign-off of both levels with the release bars in one `make signoff` from a clean checkout, the top's layout to GDS with its long wires planned and every partition port budget held, the top's setup and hold in every mode and corner within the closing margins, flat timing across both levels and shift hold at every group boundary, scan shift, four-state reset and BIST on the final netlists, shift-mode IR, the bump plan, the port budgets, the hand-off views and their read-back (`make views`), the integration notes and their generated tables, the proof of the scan ports' multicycle paths (the chain trace), and CI.

Open (each stands in `signoff/pending` with its figure):
- The partition pays for its 45 ps context hold budget with delay cells: hold buffers 9.49% of its cell area (under 8% asked) and 53.55% utilization (52% asked), so `make shares` and the floorplan rules held to the routed partition (`make check-floorplan-final`: utilization 53.5% over the 44% to 52% band, every other rule passes) fail; the chip as a whole stands at 7.67%. The budget stands in for how late the partitions' registers reach their clock against the top's (1 to 51 ps at the fast corner). Smaller budgets, three clock tree trials on wire values fitted to sign-off's extraction, and useful skew at the partition's context registers did not bring both within the bounds (`runs/top-layout.rst`). The next step is a top tree whose branches to the four group muxes are alike in wire and cells, so that they track across the corners.
- One mutant over all modules survives at the top; `runs/mutants.rst` says why no output shows it.

## Test command

    make ci

This is what `.ci/run` calls. At both levels it runs the sign-off command's lock, design, bench, coverage and mutants checks (`signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants`). It then runs the reset-skew test, the partition through global placement with its equivalence check and early sign-off, the floorplan and scan rules with their self-test, and the top's synthesis and early sign-off. It ends with a line `N passed, N failed`.

`make` builds both levels to GDS. `make signoff` rebuilds them from a clean checkout, runs the sign-off command on the partition and on the top, and the project's own checks with their self-tests; it ends with a summary of every step and `N passed, N failed` (outside CI). The partition's sign-off run and the own checks that need only the partition run beside the top's layout, and those that need the top beside the top's sign-off run, one sign-off run at a time; `SIGNOFF_FLAGS` is `--record` by default and `--release` for a release run. In the release run the partition's layout took 42 s and its sign-off run 24.6 minutes (8 cores, beside the top's layout), the top's layout 100 minutes (82 alone; the port ECO's six rounds most of it), the top's sign-off run 3 h 8 min with 12 cores, where the four constraint audits set the length, and the own checks beside it about 80 minutes. `make top-corners` times the routed top as sign-off does, extracted by OpenROAD's extractor and timed in OpenROAD's timer, each mode at each corner in a session of its own, and judges it against the closing margins (+10 ps setup, +5 ps hold). Other targets: `make final-partition`, `make abstract-partition`, `make final-top`, `make top-corners`, `make views` (the hand-off views with their read-back and Liberty comparison), `make integration-notes` (the generated tables of the integration notes), `make long-wires` (the specification's long-wire tables), the own checks by name (`scan-shift-top`, `reset-sim-top`, `bist-gates-top`, `shift-ir-top`, `check-budgets`, each with a `-selftest`), `make model` (protocol models, outside CI; needs the `rumur` package), `make picture-partition`, `make top-pictures TOP_PICTURE_STAGE=12_final`.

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
