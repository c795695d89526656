# Bittern-EAP

Bittern-EAP is the engine access point of one switch pipe. Each of the pipe's eight match-action stages hands it a 384-bit packet context every cycle. The block extracts a lookup key and a counter/meter index from the context, sends tagged requests through crossbars to four lookup and two counter/meter engines, parks the results in slot memories as they come back in any order, and writes them into the same context exactly 112 cycles after it arrived. It is built in ASAP7 for 1.0 GHz at the slow corner: eight identical hardened partitions (`eap_partition`, three 128x64 register files each) in one row, and a top (`bittern_eap`) with the request and return crossbars in the spine above them.

![The routed top, signal layers M2 to M7: the eight partitions in the south row, the spine above them with the crossbars at mid-spine, the context strip along the south edge (the layout of release 1.1, flow of commit 0675044)](runs/pictures/bittern_eap.png)

**Release 1.1: both levels signed off with the release bars (partition at commit c1cc853, top at commit a73cba9).** The release 1.1 repairs change the RTL, which is frozen again at commit 0675044: the request queues drop or move a head that is not granted in the cycle in which its wait reaches `MAX_WAIT` at the end of that cycle and take a push in a cycle in which their head leaves, and each partition samples `mbist_mode` through two registers, so that the judgement, the write and the merge of a result see one value. The bench has a test for each repair, seen to fail on release 1.0's RTL, and a reference model that samples the mode as the partition does. Both levels were laid out again by the flow from synthesis (partition of commit 4c0f8c7, whose partition RTL is that of 0675044; top of 0675044), with no ECO on release 1.0's layout. The partition passes its whole sign-off run with the release bars (**SIGNOFF PASS**, 29 checks) at commit c1cc853, and the top its own (**SIGNOFF PASS**, 30 checks, 4 h 42 min) at commit a73cba9, on the same layouts; an earlier top run at commit c4db9f2 was stopped with its session before its constraint audits ended. The own checks beside them pass except shares. Functional IR counts each register file at 1.5 mW at full load: the partition drops 0.251% at 13.01 mW, and the top counts each partition with that figure. The hand-off views were built again on this layout. Open, with figures in `signoff/pending`: the partition's hold-buffer share and utilization, as at release 1.0, and with them the chip's hold-buffer share. The top's setup and shift hold meet sign-off's bars but not the project's closing margins (`make top-corners`: +7.2 ps and +4.1 ps against +10 and +5). CI runs coverage at both levels. Every figure below comes from the runs of release 1.1 on 2026-12-22 and 23 unless its last column names another; `runs/` has the records.

## Targets against results

| Target | Limit | Result | Commit, run |
|---|---|---|---|
| Results per 1,000 cycles, sustained load | 6000 | 6000 | a73cba9, top release run (sign-off bench, `+test=workload`) |
| Late results, sustained load | 0 | 0 | a73cba9, top release run (sign-off bench) |
| Request and return latency, no contention | 8 cycles each | 7 and 7 (asserted in the bench) | a73cba9, top release run (sign-off bench) |
| A queue head past `MAX_WAIT`, a full queue whose head leaves, a return judged as `mbist_mode` rises (release 1.1 repairs) | as the interface gives | bench tests in `credit_stall` and `bist` pass; each failed on release 1.0's RTL | a73cba9, top release run (sign-off bench) |
| Partition whole sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS (29 checks, record 20 of 20 within 2% of the recorded figures) | c1cc853, partition release run (`signoff run signoff/eap_partition.toml -j 14 --release`, 11 min) |
| Partition setup / hold (sign-off, all modes) | 0 ps | +9.5 ps (SS) / +9.1 ps (FF) | c1cc853, partition release run |
| Partition outline (goal) | 7,250 um2 | 7,249.9 um2, frozen at RTL freeze | c1cc853, partition release run |
| Partition utilization | 52% +- 0.5 | 53.61% (cells and macros over the core) | c4db9f2, own checks beside the first top release run (`make shares`) |
| Partition static IR drop at measured power, each register file at 1.5 mW | 0.4% | 0.251% (VDD), 0.241% (VSS) at 13.01 mW | c1cc853, partition release run |
| Top static IR drop at measured power, each partition at its own run's 13.01 mW | 2.0% | 0.48% (VDD), 0.53% (VSS) at 129.8 mW | a73cba9, top release run |
| Top whole sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS (30 checks, record 21 of 21 within 2% of the recorded figures); a first run at c4db9f2 was stopped with its session before its constraint audits ended | a73cba9, top release run (`signoff run signoff/bittern_eap.toml -j 12 --release`, 4 h 42 min) |
| Top slew, capacitance, port buffers (sign-off's electrical check) | within limits | 25 of 25 | a73cba9, top release run |
| Top setup / hold, sign-off's sessions (each mode at each corner, real partition views) | 0 ps; closing margins +10 ps setup, +5 ps hold | +7.2 ps setup (SS, func, capture, bist); hold +9.3 ps (FF, func, capture, bist), +3.5 ps (FF, shift): meets 0 ps, under both closing margins; slack 96 of 96 items | a73cba9, top release run (timing reports of its slack check) |
| Top setup / hold, `make top-corners` | closing margins +10 ps setup, +5 ps hold | +7.2 ps setup (SS, func, capture, bist), +4.1 ps hold (FF, shift): under both margins at the engine returns of lookup port 1 | 0675044, layout |
| Top whole sign-off run's time | 5 h | 4 h 42 min with 12 cores; the four constraint audits ran side by side from 04:20 to 08:42 and set its length, walking the ports at about 60 to 150 a minute (85 to 150 at release 1.0) | a73cba9, top release run |
| Top router markers | 0 | 0 (every port ECO round checked) | 0675044, layout |
| Top outline (goal) | 130,140 um2 | 130,137.7 um2, frozen at RTL freeze | a73cba9, top release run |
| Top cells without fill and taps | (spine repair kept to what is left) | 88,572 (84,702 at release 1.0) | c4db9f2, own checks beside the first top release run (`make shares`) |
| Partition port budgets held by the top | every group | 11 of 11, 40 to 180 ps to spare | c4db9f2, own checks beside the first top release run (`make check-budgets`) |
| `rst_n` to the farthest partition pin | 500 ps (the top's share of one cycle) | 408.5 ps | c4db9f2, own checks beside the first top release run (`make check-budgets`) |
| Static IR drop in shift at 1.25x (random fill, 0.1 mW a macro) | 0.5% partition, 2.5% top, 3% in all | 0.049% / 0.140% / 0.189% (worst rail) | c4db9f2, own checks beside the first top release run (`make shift-ir-top`) |
| SLVT share of cells | 25% at most | 0% at both levels | c4db9f2, own checks beside the first top release run (`make shares`) |
| Hold buffers, share of cell area | under 8% | partition 9.15% (over), top 6.99%, chip 8.34% (over) | c4db9f2, own checks beside the first top release run (`make shares`) |
| Scan chains, simulated with the staggered clocks | 500 flops at most, every chain shifts | top 144 chains of 167-477 flops, all pass; partition 20 of 167-168 (trace: each scan input and output on its chain's first and last flop alone) | c4db9f2, own checks beside the first top release run (`make scan-shift-top`, `scan-shift-partition`) |
| No control output unknown after reset (four-state) | none | none (52 top outputs, 15 partition outputs judged) | c4db9f2, own checks beside the first top release run (`make reset-sim-top`, `reset-sim-partition`) |
| BIST on the final netlists | every macro passes, a faulty one fails | 24 of 24 pass; each planted fault flags its own macro; sign-off's gatesim 24 of 24 at both levels | c4db9f2, own checks beside the first top release run (`make bist-gates-top`, sign-off gatesim) |
| Coverage, lines / branches | 90% / 90% | partition 100% / 100%; top 100% / 100% (both no exclusion) | c1cc853 and a73cba9, both release runs |
| Mutants caught, all / control | 85% / 70% | partition 100% / 100%; top 96.7% / 100% | c1cc853 and a73cba9, both release runs |
| Synthesized cells, partition / top | 72,000 / 54,000 | 13,941 / 47,512 | c1cc853 and a73cba9, both release runs |
| Flat timing across both levels | met | met in every mode at both corners: setup +7.2 ps (SS), hold +9.3 ps (FF), shift hold +4.1 ps (FF), shift setup +33.0 ps (SS); worst path across the levels +9.8 ps (shift hold, FF) | c4db9f2, own checks beside the first top release run (`make flat-timing`) |
| Hold in shift across group boundaries (FF, flat) | met | +40.2 to +57.9 ps into the lockup latches, all 120 timed | c4db9f2, own checks beside the first top release run (`make shift-hold`) |
| Hand-off views: Liberty against a timing run of the routed level, each corner | within 5 ps | top within 3.36 ps, partition within 1.70 ps; every view read back; `make views-selftest` passes | d39281c, `make views` on the layout of release 1.1 |
| `make signoff` from a clean checkout | about 6.5 h | not run for release 1.1 (its steps were run one by one, above); 4 h 51 min at release 1.0 | 5ce2dbf, release run of release 1.0 |

## What is closed and what is open

Closed: the specification (`doc/`, with the long-wire plan, the port budgets and the port paths after routing), the interface contract with the cases that it had left open, the design review (findings 1 to 25, with their state at release 1.1), the protocol models, the RTL (frozen at 0675044), the self-checking testbench with 100% line and branch coverage and the tests of the release 1.1 repairs, constraints for all four modes at both levels, the whole sign-off of both levels with the release bars, the top's layout to GDS with its long wires planned and every partition port budget held, the top's setup and hold in every mode and corner, flat timing across both levels and shift hold at every group boundary, scan shift, four-state reset and BIST on the final netlists, functional IR with each register file at 1.5 mW, shift-mode IR, the bump plan, the port budgets, the integration notes and their generated tables (regenerated on this layout), the hand-off views of both levels (rebuilt on this layout at commit d39281c by `make views`: each Liberty view within 3.36 ps of a timing run at the top and 1.70 ps at the partition, against 5 ps, every view read back, and `make views-selftest` passes), the proof of the scan ports' multicycle paths (the chain trace), and CI with coverage at both levels.

Open:
- The partition pays for its 45 ps context hold budget with delay cells: hold buffers 9.15% of its cell area (under 8% asked) and 53.61% utilization (52% asked), so `make shares` and the floorplan rules held to the routed partition (`make check-floorplan-final`: utilization 53.6% over the 44% to 52% band, every other rule passes) fail (`signoff/pending`). The top's own hold buffers grew to 6.99% of its cell area on this layout (4.62% at release 1.0), so the chip as a whole now stands at 8.34%, over the bound as well. The budget stands in for how late the partitions' registers reach their clock against the top's (1 to 51 ps at the fast corner at release 1.0). Smaller budgets, three clock tree trials on wire values fitted to sign-off's extraction, and useful skew at the partition's context registers did not bring both within the bounds (`runs/top-layout.rst`). The next step is a top tree whose branches to the four group muxes are alike in wire and cells, so that they track across the corners.
- The top meets every timing constraint, but not the project's closing margins: `make top-corners` reads +7.2 ps of setup (SS) and +4.1 ps of shift hold (FF) against +10 and +5 ps, both at the engine returns of lookup port 1 into the return crossbar (`runs/top-layout.rst`). The locked pending list has no row for this, so it stands here alone.
- One mutant over all modules survives at the top; `runs/mutants.rst` says why no output shows it.

## Test command

    make ci

This is what `.ci/run` calls. At both levels it runs the sign-off command's lock, design, bench, coverage and mutants checks (`signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants`). It then runs the reset-skew test, the partition through global placement with its equivalence check and early sign-off, the floorplan and scan rules with their self-test, and the top's synthesis and early sign-off. It ends with a line `N passed, N failed`.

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
