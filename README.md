# Bittern-EAP

Bittern-EAP is the engine access point of one switch pipe. Each of the pipe's eight match-action stages hands it a 384-bit packet context every cycle. The block extracts a lookup key and a counter/meter index from the context, sends tagged requests through crossbars to four lookup and two counter/meter engines, parks the results in slot memories as they come back in any order, and writes them into the same context exactly 112 cycles after it arrived. It is built in ASAP7 for 1.0 GHz at the slow corner: eight identical hardened partitions (`eap_partition`, three 128x64 register files each) in one row, and a top (`bittern_eap`) with the request and return crossbars in the spine above them.

![Placement density of the final top: the eight partitions in the south row, the crossbars gathered at mid-spine, the pin fields over the partitions kept sparser](runs/pictures/bittern_eap.png)

**Status: not signed off.** The partition passes the whole sign-off run (SIGNOFF PASS, commit 976596a). The top is routed to GDS with signals from M2, `scan_clk0` balanced to its muxes and an ECO round in shift mode (commit 2ec7c2f). Its second whole sign-off run passed every check that ended except slack, which misses by 7.7 ps of setup (func, capture, bist) and 7.6 ps of hold (shift), both at the slow corner only, and DRC, which found no marker in its judged rules and failed only on a stale pending row (removed since). The constraint audits (sdc, constrained, exceptions) and the checks that wait on them (clocks, levels, record) did not end: they run one mode at a time, about 95 minutes each on the top, so a whole top run takes longer than a working session, which stops every run (a 'tool:' row in `signoff/pending`; the command's own early run on the final layout stands in, and passed). The RTL is frozen at commit 976596a. Figures below come from the commits and runs named in the last column; `runs/` has the records.

## Targets against results

| Target | Limit | Result | Commit, run |
|---|---|---|---|
| Results per 1,000 cycles, sustained load | 6000 | 6000 | 976596a, bench `+test=workload` |
| Late results, sustained load | 0 | 0 | 976596a, bench `+test=workload` |
| Request and return latency, no contention | 8 cycles each | 7 and 7 (asserted in the bench) | 976596a, bench |
| Partition whole sign-off | SIGNOFF PASS | SIGNOFF PASS (27 checks) | 976596a, `signoff run signoff/eap_partition.toml` |
| Partition routed setup / hold (sign-off, all modes) | 0 ps | +97.8 ps (SS) / +7.7 ps (FF) | 976596a, same run |
| Partition routed utilization | 52% | 51.8% (sign-off's count 52.3%) | 37c51b2, `make final-partition` |
| Partition static IR drop at measured power | 0.4% | 0.206% at 8.41 mW | 976596a, partition sign-off run |
| Top whole sign-off | SIGNOFF PASS | not ended (tool): 20 checks pass; slack fails (below); drc fails on a stale pending row alone, no judged marker; sdc, constrained, exceptions, clocks, levels and record did not end within the session | 2ec7c2f, `signoff run signoff/bittern_eap.toml -j 6 --record` |
| Top setup / hold (sign-off, func, capture, bist) | 0 ps | -7.7 ps (SS, 40 engine-response inputs) / +8.8 ps (FF) | 2ec7c2f, top sign-off run |
| Top hold in shift (sign-off) | 0 ps | -7.6 ps (SS, 28 context inputs of partitions 0 and 1), +3.4 ps (TT), +1.4 ps (FF) | 2ec7c2f, top sign-off run |
| Top routed setup / hold (layout, extracted) | 0 ps | func +9.3 ps (SS) / +6.2 ps (FF); shift +113.8 / +6.1 ps | 2ec7c2f, `make final-top` |
| Top router markers | 0 | 0 | 2ec7c2f, `make final-top` |
| Top static IR drop at measured power | 2.0% | 0.32% VDD, 0.35% VSS | 2ec7c2f, top sign-off run |
| Static IR drop in shift at 1.25x (random fill, 0.1 mW a macro) | 0.5% partition, 2.5% top, 3% in all | 0.039% / 0.108% / 0.147% (VDD) | 2ec7c2f, `make shift-ir-top` |
| Hold in shift across group boundaries (FF, flat) | met | +57.6, +59.8, +57.1 ps into the latches; over 2,390 ps out of them | 2ec7c2f, `make shift-hold` |
| Flat timing across both levels | met | fails: setup -9.5 ps (func, bist), -35.0 ps (shift, capture: rst_n); hold met in every mode (+8.8 ps and more) | 2ec7c2f, `make flat-timing` |
| SLVT share of cells | 25% at most | 0% at both levels | 2ec7c2f, `make shares` |
| Hold buffers, share of cell area | under 8% | 5.32% partition, 6.35% top, 5.77% chip | 2ec7c2f, `make shares` |
| Scan chains, simulated with the staggered clocks | 500 flops at most, every chain shifts | partition 20 segments of 166-167; top 144 chains of 166-475, all pass | 2ec7c2f `make scan-shift-top`; partition alone at ba2226d |
| No control output unknown after reset (four-state) | none | none at either level (52 top outputs judged) | 2ec7c2f `make reset-sim-top`; partition at ba2226d |
| BIST on the final netlists | every macro passes, a faulty one fails | 24 of 24 pass; each planted fault flags its own macro | 2ec7c2f, `make bist-gates-top` |
| Coverage, lines / branches | 90% / 90% | 100% / 100% at both levels, no exclusion | 2ec7c2f and 976596a, sign-off runs |
| Mutants caught, all / control | 85% / 70% | top 96.7% / 100%, partition 100% / 100% | 2ec7c2f and 976596a, sign-off runs |
| Synthesized cells, partition / top | 72,000 / 54,000 | 13,942 / 47,117 | 976596a, sign-off runs |
| Partition port budgets held by the top | every group | 2 of 11 groups (9 over by 65 to 245 ps) | 2ec7c2f, `make check-budgets` |

## What is closed and what is open

Closed: the specification (`doc/`), the interface contract, the design review (twenty-one of its twenty-two findings), the protocol models, the RTL (frozen), the self-checking testbench with 100% line and branch coverage, constraints for all four modes at both levels, both layouts to GDS (the top's slack 7.7 ps short in sign-off, at the slow corner only), the partition's whole sign-off (SIGNOFF PASS), the project's own checks marked met in the table, and CI.

Open (each stands in `signoff/pending` or in `runs/` with its figure):
- The top's slack in sign-off: setup -7.7 ps at the slow corner on 40 engine-response inputs (func, capture, bist) and hold -7.6 ps at the slow corner on 28 context inputs of partitions 0 and 1 (shift). The layout's ECO, with both corners loaded, counts port budgets from a register 22 ps earlier than sign-off's one-corner sessions. ECO rounds at the slow corner alone mended both and broke shift hold at FF on the same inputs (-12.0 ps): in shift, `scan_clk0` reaches the core mux over about 430 ps of buffered wire from the west edge, and the derates on that path set func setup against shift hold on the engine-response inputs. A trunk for `scan_clk0` on the upper layers, with the muxes' delay cells sized from measured arrivals, made the shift round close with 725 delay cells instead of 1,923, but func setup then ended at -10.1 ps in the layout's own view (not adopted). Next: the engine-response inputs' window (650 ps of the cycle outside; hold cells from the func hold repair at FF; the port budgets' reference register, which differs between the layout's two-corner sessions and sign-off's), then the trunk again (`runs/top-layout.rst`, `runs/top-signoff.rst`).
- A whole top sign-off run does not end within a working session: the constraint audits run one mode at a time, about 95 minutes a mode over the top's 11,053 ports, after two hours of other checks, and every session's end stops all runs. sdc, constrained, exceptions, clocks, levels and record stand in `signoff/pending` as 'tool:' rows; the command's own early run on the final layout stands in for the first three and passed them (sdc 43 of 43, constrained 33 of 33, exceptions 3 of 3), the layout's tree report for clk's clocks, and nothing yet for the shift clocks' port skew.
- Flat timing: setup -9.5 ps in func and bist on the same engine-response inputs, and -35.0 ps in shift and capture from `rst_n` through the partitions' synchronizer bypass (`signoff/pending`).
- The top is timed against the partitions' timing views, not their port budgets: its share exceeds the budget in 9 of 11 port groups, by 65 to 245 ps (review finding 22; `make check-budgets` fails). A timing session on the signed-off partition measured the room for new budgets; `rst_n` needs 62 ps more than the one-cycle bound gives both levels together (`doc/design_review.rst`).
- The top's multicycle paths to the scan outputs in func, capture and bist (ten core cycles, `constraints/bittern_eap.func.sdc`) rest on the tester strobing the scan outputs only while shifting, as the interface (Test and BIST) now states; they have no proof or testbench assertion yet (the early run notes them). Those from the scan inputs are shown by the chain trace of `make scan-shift-partition scan-shift-top`, which now fails where a scan input meets anything but its chain's first SI pin (its self-test puts a gate on one).
- One mutant over all modules survives at the top; `runs/mutants.rst` says why no output shows it.

## Test command

    make ci

This is what `.ci/run` calls. It runs the bench and the mutation check at both levels, the reset-skew test, the partition through global placement with its equivalence check and early sign-off, the floorplan and scan rules with their self-test, and the top's synthesis and early sign-off. It ends with a line `N passed, N failed`.

`make` builds both levels to GDS. `make signoff` rebuilds them from a clean checkout, runs the sign-off command on the partition and then on the top, and the project's own checks with their self-tests; it ends with `N passed, N failed` (outside CI). It has not yet run as a whole: its steps were run one by one (the partition's sign-off at 976596a, the top's sign-off and the own checks on the layout of 2ec7c2f). The partition's sign-off run takes 43 minutes; the top's needs about two hours for all but the constraint audits and about six more for those, longer than a working session. Other targets: `make final-partition`, `make abstract-partition`, `make final-top`, the own checks by name (`scan-shift-top`, `reset-sim-top`, `bist-gates-top`, `shift-ir-top`, `check-budgets`, each with a `-selftest`), `make model` (protocol models, outside CI; needs the `rumur` package), `make picture-partition`, `make top-pictures TOP_PICTURE_STAGE=12_final`.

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
