# Bittern-EAP

Bittern-EAP is the engine access point of one switch pipe. Each of the pipe's eight match-action stages hands it a 384-bit packet context every cycle. The block extracts a lookup key and a counter/meter index from the context, sends tagged requests through crossbars to four lookup and two counter/meter engines, parks the results in slot memories as they come back in any order, and writes them into the same context exactly 112 cycles after it arrived. It is built in ASAP7 for 1.0 GHz at the slow corner: eight identical hardened partitions (`eap_partition`, three 128x64 register files each) in one row, and a top (`bittern_eap`) with the request and return crossbars in the spine above them.

![Placement density of the final top: the eight partitions in the south row, the crossbars gathered at mid-spine, the pin fields over the partitions kept sparser](runs/pictures/bittern_eap.png)

**Status: not signed off.** The partition passes the whole sign-off run (SIGNOFF PASS, commit 976596a). The top is routed to GDS with functional timing met at both corners on extracted wires (commit ba2226d); its first whole sign-off run (commit ba2226d's layout) fails on shift-mode hold, the crossings' configuration, the lockup latches' listing and the bench's gate-level runs; the last three are mended since (`runs/top-signoff.rst`). The RTL is frozen at commit 976596a. Figures below come from the commits and runs named in the last column; `runs/` has the records.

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
| Top whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: slack (shift hold), drc (2 markers of V0.M1.AUX.3), gatesim, crossings, structure; the last three mended and passing alone (gatesim 24 of 24 with the bench of f7c5476); the run's constraint audits had not ended at the landing | ba2226d, `signoff run signoff/bittern_eap.toml` |
| Top setup / hold (sign-off, func, capture, bist) | 0 ps | +3.9 ps (SS) / +3.9 ps (FF) | ba2226d, top sign-off run |
| Top hold in shift (sign-off) | 0 ps | -855.9 ps (SS), -442.2 ps (FF) | ba2226d, top sign-off run |
| Top routed setup / hold (layout, extracted) | 0 ps | +7.1 ps (SS) / +7.7 ps (FF) | ba2226d, `make final-top` |
| Top router markers | 0 | 0 | ba2226d, `make final-top` |
| Top static IR drop at measured power | 2.0% | 0.32% VDD, 0.39% VSS | ba2226d, top sign-off run |
| Static IR drop in shift at 1.25x (random fill, 0.1 mW a macro) | 0.5% partition, 2.5% top, 3% in all | 0.039% / 0.120% / 0.158% (VDD) | ba2226d, `make shift-ir-partition shift-ir-top` |
| Hold in shift across group boundaries (FF, flat) | met | +48.8, +50.6, +50.7 ps into the latches; over 2,400 ps out of them | ba2226d, `make shift-hold` |
| Flat timing across both levels | met | fails: setup -2.5 ps (func), -25.5 ps (shift, capture: rst_n); hold -319.7 ps (shift) | ba2226d, `make flat-timing` |
| SLVT share of cells | 25% at most | 0% at both levels | ba2226d, `make shares` |
| Hold buffers, share of cell area | under 8% | 5.32% partition, 4.94% top, 5.16% chip | ba2226d, `make shares` |
| Scan chains, simulated with the staggered clocks | 500 flops at most, every chain shifts | partition 20 segments of 166-167; top 144 chains of 166-475, all pass | ba2226d, `make scan-shift-partition scan-shift-top` |
| No control output unknown after reset (four-state) | none | none at either level (52 top outputs judged) | ba2226d, `make reset-sim-partition reset-sim-top` |
| BIST on the final netlists | every macro passes, a faulty one fails | 24 of 24 pass; each planted fault flags its own macro | ba2226d, `make bist-gates-top` |
| Coverage, lines / branches | 90% / 90% | 100% / 100% at both levels, no exclusion | 976596a, sign-off runs |
| Mutants caught, all / control | 85% / 70% | top 97% / 100%, partition 100% / 100% | 976596a, sign-off runs |
| Synthesized cells, partition / top | 72,000 / 54,000 | 13,942 / 47,117 | 976596a, sign-off runs |
| Partition port budgets held by the top | every group | 1 of 11 groups (10 over by 25 to 260 ps) | ba2226d, `make check-budgets` |

## What is closed and what is open

Closed: the specification (`doc/`), the interface contract, the design review (twenty-one of its twenty-two findings), the protocol models, the RTL (frozen), the self-checking testbench with 100% line and branch coverage, constraints for all four modes at both levels, both layouts to GDS with functional timing met at both corners, the partition's whole sign-off (SIGNOFF PASS), the project's own checks marked met in the table, and CI.

Open (each stands in `signoff/pending` or in `runs/` with its figure):
- The top's hold in shift mode: the scan clocks have no tree balanced to the core clock's, so partition 7's context inputs miss hold by up to 856 ps and the register port's outputs by 464 ps (`signoff/pending`, `runs/top-signoff.rst`). Flat timing shows the same, and also the register domain's crossings into the core in shift.
- The top's DRC: 2 markers of V0.M1.AUX.3 where the router used M1 for signals (`signoff/pending`).
- Flat timing: setup -25.5 ps in shift and capture from `rst_n` through the partitions' synchronizer bypass, and -2.5 ps on one top port path in func and bist (`signoff/pending`).
- The top is timed against the partitions' timing views, not their port budgets: its share exceeds the budget in 10 of 11 port groups, by up to 260 ps (review finding 22; `make check-budgets` fails; `runs/top-layout.rst`).
- One mutant over all modules survives at the top; `runs/mutants.rst` says why no output shows it.
- The top's stages are redone by file dates, not content stamps as the partition's are.

## Test command

    make ci

This is what `.ci/run` calls. It runs the bench and the mutation check at both levels, the reset-skew test, the partition through global placement with its equivalence check and early sign-off, the floorplan and scan rules with their self-test, and the top's synthesis and early sign-off. It ends with a line `N passed, N failed`.

`make` builds both levels to GDS. `make signoff` rebuilds them from a clean checkout, runs the sign-off command on the partition and then on the top, and the project's own checks with their self-tests; it ends with `N passed, N failed` (outside CI). It has not yet run as a whole: its steps were run one by one (the partition's sign-off at 976596a, the top's sign-off and the own checks on the layout of ba2226d), and the two sign-off runs alone took 43 minutes and about two and a half hours. Other targets: `make final-partition`, `make abstract-partition`, `make final-top`, the own checks by name (`scan-shift-top`, `reset-sim-top`, `bist-gates-top`, `shift-ir-top`, `check-budgets`, each with a `-selftest`), `make model` (protocol models, outside CI; needs the `rumur` package), `make picture-partition`, `make top-pictures TOP_PICTURE_STAGE=12_final`.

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
