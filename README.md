# Bittern-EAP

Bittern-EAP is the engine access point of one switch pipe. Each of the pipe's eight match-action stages hands it a 384-bit packet context every cycle. The block extracts a lookup key and a counter/meter index from the context, sends tagged requests through crossbars to four lookup and two counter/meter engines, parks the results in slot memories as they come back in any order, and writes them into the same context exactly 112 cycles after it arrived. It is built in ASAP7 for 1.0 GHz at the slow corner: eight identical hardened partitions (`eap_partition`, three 128x64 register files each) in one row, and a top (`bittern_eap`) with the request and return crossbars in the spine above them.

![The routed top, signal layers M2 to M7: the eight partitions in the south row, the spine above them with the crossbars at mid-spine, the context strip along the south edge (the layout of commit 3b4eaf4)](runs/pictures/bittern_eap.png)

**Release 1.1, laid out again at commit 3b4eaf4: the partition signed off with the release bars on its new layout; the top laid out again, its whole sign-off on the new layout not yet run.** The RTL is frozen at commit 0675044 with the release 1.1 repairs: the request queues drop or move a head that is not granted in the cycle in which its wait reaches `MAX_WAIT` at the end of that cycle and take a push in a cycle in which their head leaves, and each partition samples `mbist_mode` through two registers. Release 1.1's first layouts lost figures that release 1.0 had met (the top's hold buffers, its closing margins at the engine returns); the flow was mended at their causes, and both levels were laid out again from the same RTL: the top's scan chains keep each clock gate's flops together (commit cc1cc3d), the partition's context outputs have no hold budget (2b581df), the top's clock tree and global route stages count the port budgets from the register that their own wires put nearest the mean (b3aba83), and the port ECO keeps cell delays by corner and side and swaps cells in pairs where one step of the ladder is too coarse (af6b179, 46b6213, 3b4eaf4). On these layouts the hold-buffer shares are within the bound at every level (chip 5.97%, top 2.78%, partition 7.84%). The partition passes its whole sign-off run with the release bars (**SIGNOFF PASS**, 29 checks), again on a new machine from an empty build folder. The top's sign-off record was renewed by a partial run (`--only placement,routing,power,slack --record`): slack 96 of 96, +10.6 ps setup (SS), but +4.3 ps of shift hold at FF on four counter/meter returns, 0.7 ps under the +5 ps closing margin. `make top-corners` had read +5.4 ps there, because OpenROAD's timer on the kit's Liberty passes no clock edge through a clock gate that `scan_en` holds open, and sign-off times with a copy of the kit's file without that condition: `make top-corners` and the flat timing now read such copies (commit eaafbd2) and judge as sign-off does and on this layout read +4.3 ps of shift hold, as sign-off's sessions do. The port ECO timed on the copies, with more rounds and with settling rounds, ended no better (`runs/top-layout.rst`), so the layout flow is again that of 3b4eaf4 (commit 93393cc, rebuilt on the new machine). The top's whole sign-off with the release bars ran on release 1.1's first layout (commit a73cba9, **SIGNOFF PASS**) and has not run on this one. Open: the top's whole sign-off on this layout, its shift hold margin, the partition's utilization (53.31% against 52% +- 0.5), and one surviving top mutant. Every figure below comes from the runs of 2026-12-23 on the layouts of commit 3b4eaf4 (rebuilt at 93393cc) unless its last column names another; `runs/` has the records.

## Targets against results

| Target | Limit | Result | Commit, run |
|---|---|---|---|
| Results per 1,000 cycles, sustained load | 6000 | 6000 | a73cba9, top release run (sign-off bench, `+test=workload`) |
| Late results, sustained load | 0 | 0 | a73cba9, top release run (sign-off bench) |
| Request and return latency, no contention | 8 cycles each | 7 and 7 (asserted in the bench) | a73cba9, top release run (sign-off bench) |
| A queue head past `MAX_WAIT`, a full queue whose head leaves, a return judged as `mbist_mode` rises (release 1.1 repairs) | as the interface gives | bench tests in `credit_stall` and `bist` pass; each failed on release 1.0's RTL | a73cba9, top release run (sign-off bench) |
| Partition whole sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS (29 checks, record 20 of 20 within 2% of the figures that its record run wrote) | 310d227, partition release run (`signoff run signoff/eap_partition.toml -j 8 --release`, 13 min; layout of 2b581df, rebuilt byte for byte from 51c35e2); again at 4ab894b on a new machine after `make all` (18 min, every recorded figure the same) |
| Partition setup / hold (sign-off, all modes) | 0 ps | +12.5 ps (SS) / +11.2 ps (FF) | 310d227, partition release run |
| Partition outline (goal) | 7,250 um2 | 7,249.9 um2, frozen at RTL freeze | 310d227, partition release run |
| Partition utilization | 52% +- 0.5 | 53.31% (cells and macros over the core; 53.55% at release 1.0) | 3b4eaf4, `make shares` |
| Partition static IR drop at measured power, each register file at 1.5 mW | 0.4% | 0.251% at 13.00 mW | 310d227, partition release run |
| Top static IR drop at measured power, each partition at its own run's 13.01 mW | 2.0% | 0.48% (VDD), 0.53% (VSS) at 129.8 mW; not run on the layout of 3b4eaf4 (its power, 130.06 mW, was recorded) | a73cba9, top release run on release 1.1's first layout |
| Top whole sign-off, release bars | SIGNOFF PASS | not run on the layout of 3b4eaf4; SIGNOFF PASS (30 checks) on release 1.1's first layout | a73cba9, top release run (4 h 42 min) |
| Top slew, capacitance, port buffers (sign-off's electrical check) | within limits | 25 of 25 on release 1.1's first layout; not run on the layout of 3b4eaf4 | a73cba9, top release run |
| Top setup / hold, sign-off's sessions (each mode at each corner, real partition views) | 0 ps; closing margins +10 ps setup, +5 ps hold | +10.6 ps setup (SS, func, capture, bist); hold +9.9 ps (FF, func, capture, bist), +4.3 ps (FF, shift, four counter/meter returns of +4.3 to +4.6 ps): meets 0 ps and the setup margin, 0.7 ps under the hold margin; slack 96 of 96 items | 1ef8f16, top record run (`signoff run signoff/bittern_eap.toml --only placement,routing,power,slack --record`) |
| Top setup / hold, `make top-corners` | closing margins +10 ps setup, +5 ps hold | +10.6 ps setup (SS, func, capture, bist), +9.9 ps hold (FF, func, capture, bist), +4.3 ps hold (FF, shift): 0.7 ps under the hold margin in shift, as in sign-off's sessions (judged on the Liberty copies; it read +5.4 ps on the kit's files at 3b4eaf4) | 93393cc, `make top-corners` on the layout of 3b4eaf4, rebuilt on a new machine |
| Top whole sign-off run's time | 5 h | 4 h 42 min with 12 cores on release 1.1's first layout, where the four constraint audits set its length; not run on the layout of 3b4eaf4 | a73cba9, top release run |
| Top router markers | 0 | 0 (every port ECO round checked) | 3b4eaf4, layout |
| Top outline (goal) | 130,140 um2 | 130,137.7 um2, frozen at RTL freeze | 1ef8f16, top record run |
| Top cells without fill and taps | (spine repair kept to what is left) | 79,617 (84,702 at release 1.0, 88,572 on release 1.1's first layout) | 3b4eaf4, `make shares` |
| Partition port budgets held by the top | every group | 11 of 11, 50 to 205 ps to spare | 3b4eaf4, `make check-budgets` |
| `rst_n` to the farthest partition pin | 500 ps (the top's share of one cycle) | 408.4 ps | 3b4eaf4, `make check-budgets` |
| Static IR drop in shift at 1.25x (random fill, 0.1 mW a macro) | 0.5% partition, 2.5% top, 3% in all | partition 0.046% on the layout of 2b581df; top and in all 0.140% / 0.189% (worst rail) on release 1.1's first layout, not yet on the layout of 3b4eaf4 | 3b4eaf4, `make shift-ir-partition`; c4db9f2, `make shift-ir-top` |
| SLVT share of cells | 25% at most | 0% at both levels | 3b4eaf4, `make shares` |
| Hold buffers, share of cell area | under 8% | partition 7.84%, top 2.78%, chip 5.97% (release 1.0: 9.49%, 4.62%, 7.67%) | 3b4eaf4, `make shares` |
| Scan chains, simulated with the staggered clocks | 500 flops at most, every chain shifts | top 144 chains of 167-477 flops, all pass; partition 20 of 167-168 (trace: each scan input and output on its chain's first and last flop alone) | 3b4eaf4, `make scan-shift-top`, `scan-shift-partition` |
| No control output unknown after reset (four-state) | none | none (52 top outputs, 15 partition outputs judged) | 3b4eaf4, `make reset-sim-top`, `reset-sim-partition` |
| BIST on the final netlists | every macro passes, a faulty one fails | 24 of 24 pass; each planted fault flags its own macro | 3b4eaf4, `make bist-gates-top`, `bist-gates-partition`; sign-off's gatesim 24 of 24 in the partition's release run |
| Coverage, lines / branches | 90% / 90% | partition 100% / 100%; top 100% / 100% (both no exclusion) | 310d227 and a73cba9, partition and top release runs (the RTL is unchanged between them) |
| Mutants caught, all / control | 85% / 70% | partition 100% / 100%; top 96.7% / 100% | 310d227 and a73cba9, partition and top release runs |
| Synthesized cells, partition / top | 72,000 / 54,000 | 13,941 / 47,512 | 310d227 and a73cba9, partition and top release runs |
| Flat timing across both levels | met | met on release 1.1's first layout (setup +7.2 ps, hold +9.3 ps, shift hold +4.1 ps); not yet on the layout of 3b4eaf4 | c4db9f2, `make flat-timing` |
| Hold in shift across group boundaries (FF, flat) | met | +40.2 to +57.9 ps into the lockup latches on release 1.1's first layout; not yet on the layout of 3b4eaf4 | c4db9f2, `make shift-hold` |
| Hand-off views: Liberty against a timing run of the routed level, each corner | within 5 ps | top within 3.21 ps, partition within 1.42 ps; every view read back | 3b4eaf4, `make views` on these layouts |
| `make signoff` from a clean checkout | about 6.5 h | not run for release 1.1 (its steps were run one by one, above); 4 h 51 min at release 1.0 | 5ce2dbf, release run of release 1.0 |

## What is closed and what is open

Closed: the specification (`doc/`, with the long-wire plan, the port budgets and the port paths after routing), the interface contract with the cases that it had left open, the design review (findings 1 to 25), the protocol models, the RTL (frozen at 0675044), the self-checking testbench with 100% line and branch coverage and the tests of the release 1.1 repairs, constraints for all four modes at both levels, the partition's whole sign-off with the release bars on its current layout, the top's layout to GDS with its long wires planned and every partition port budget held, the top's setup in every mode and corner and its hold outside shift within the closing margins by `make top-corners`, the hold-buffer shares at every level, scan shift, four-state reset and BIST on the final netlists, functional IR with each register file at 1.5 mW, the bump plan, the port budgets, the integration notes and their generated tables (regenerated on these layouts), the hand-off views of both levels (rebuilt on these layouts by `make views`: each Liberty view within 3.21 ps of a timing run at the top and 1.42 ps at the partition, every view read back, and `make views-selftest` passes), the proof of the scan ports' multicycle paths (the chain trace), and CI with coverage at both levels.

Open:
- The top's whole sign-off on the layout of commit 3b4eaf4, with the release bars. Its record was renewed by a partial run (placement, routing, power and slack); the whole run, about 4 to 5 hours, has not run. Flat timing, the group-boundary shift hold and the top's shift IR, which read that run's export, were last run on release 1.1's first layout.
- The top's shift hold: +4.3 ps at FF on four counter/meter returns in sign-off's sessions (`counter0_rsp_data[37]` and three more, up to +4.6 ps), 0.7 ps under the +5 ps closing margin; `make top-corners`, which now reads the clock gates as sign-off does, reads +4.3 ps too (commit 93393cc). The port ECO's view reads these paths' hold a few picoseconds high, since it times on the kit's Liberty; timed on the copies, with up to eight rounds and with settling rounds after them, it traded setup and hold on those paths and ended at +10.2 ps and +4.3 ps at best (`runs/top-layout.rst`). The next step is finer delay steps at the engine returns (the delay cells' LVT twins between the RVT steps) with swap costs timed in the edit session rather than taken from medians. The locked pending list has no row for the closing margins, so this stands here alone.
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
