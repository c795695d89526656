# Bittern-EAP

Bittern-EAP is the engine access point of one switch pipe. Each of the pipe's eight match-action stages hands it a 384-bit packet context every cycle. The block extracts a lookup key and a counter/meter index from the context, sends tagged requests through crossbars to four lookup and two counter/meter engines, parks the results in slot memories as they come back in any order, and writes them into the same context exactly 112 cycles after it arrived. It is built in ASAP7 for 1.0 GHz at the slow corner: eight identical hardened partitions (`eap_partition`, three 128x64 register files each) in one row, and a top (`bittern_eap`) with the request and return crossbars in the spine above them.

![The routed top, signal layers M2 to M7: the eight partitions in the south row, the spine above them with the crossbars at mid-spine, the context strip along the south edge (flow of commit b787ec9)](runs/pictures/bittern_eap.png)

**Status: not signed off.** The partition passes its whole sign-off run (SIGNOFF PASS, commit 0acccd5). The top's whole sign-off run now ends within the working day: 2 h 8 min on commit e46771c (layout of b787ec9), where every check ended, 27 passed, and the constraint audits that had never ended before passed in all four modes. That run failed the top on two electrical faults and on slack (-5.6 ps setup, -3.0 ps shift hold). The flow now closes the port paths in a port ECO stage timed as sign-off times them, one corner a session, with repeaters where sign-off's timer reads the slew near its limit. A whole run on that layout (commit e630631) passes electrical and every setup check (+17.9 ps at the slow corner) and misses one shift-mode hold path of the register bridge by 0.28 ps (its constraint audits, slowed by other work on the machine, had not ended when this was written); the ECO's sessions had then used the layout tool's extraction, which lacks coupling capacitance. The ECO and `make top-corners` now extract with OpenROAD's extractor, as sign-off does (commit ca3cf69); on the layout of that flow every mode and corner holds the closing margins in sign-off's extractor and timer (+14.0 ps setup, +9.1 ps func hold and +7.3 ps shift hold), and it is the next whole run. The partition's hold buffers (9.49%) and utilization (53.55%) stay over the specification's bounds. The RTL is frozen at commit 976596a. Figures below come from the commits and runs named in the last column; `runs/` has the records.

## Targets against results

| Target | Limit | Result | Commit, run |
|---|---|---|---|
| Results per 1,000 cycles, sustained load | 6000 | 6000 | 976596a, bench `+test=workload` |
| Late results, sustained load | 0 | 0 | 976596a, bench `+test=workload` |
| Request and return latency, no contention | 8 cycles each | 7 and 7 (asserted in the bench) | 976596a, bench |
| Partition whole sign-off | SIGNOFF PASS | SIGNOFF PASS (28 checks) | 0acccd5, `signoff run signoff/eap_partition.toml -j 4 --record` |
| Partition setup / hold (sign-off, all modes) | 0 ps | +10.2 ps (SS) / +8.4 ps (FF) | 0acccd5, same run |
| Partition outline (goal) | 7,250 um2 | 7,249.9 um2, frozen at RTL freeze | 0acccd5, same run |
| Partition utilization | 52% | 53.55% (cells and macros over the core; 54.0% in sign-off's count with taps); 52.0% at placement | 0acccd5, `make shares` |
| Partition static IR drop at measured power | 0.4% | 0.268% at 8.55 mW | 0acccd5, partition sign-off run |
| Top whole sign-off | SIGNOFF PASS | not ended at this writing: 23 checks passed, slack open (one shift hold path, -0.28 ps); the run on e46771c (layout of b787ec9): SIGNOFF FAIL in 2 h 8 min, 27 passed, electrical failed, slack open | e630631 (port ECO layout, flow of 2c25e70), `signoff run signoff/bittern_eap.toml -j 12 --record` |
| Top slew, capacitance, port buffers (sign-off's electrical check) | within limits | 25 of 25 (e46771c's run: one slew over, two ports without buffer) | e630631, same run |
| Top setup / hold, each mode at each corner in a session of its own, sign-off's extractor and timer, real partition views | +10 ps setup, +5 ps hold (closing margins) | +14.0 ps setup (SS); hold +9.1 ps (func, capture, bist, FF), +7.3 ps (shift, FF); every mode and corner within the margins (e630631's layout: +17.9 / +3.6 / -0.3 ps, as its whole run read) | flow of ca3cf69, `make final-top` and `make top-corners` |
| Top router markers | 0 | 0 (every port ECO round checked) | flow of 2c25e70, `make final-top` |
| Top outline (goal) | 130,140 um2 | 130,137.7 um2, frozen at RTL freeze | b787ec9, `make final-top` |
| Top cells without fill and taps | (spine repair kept to what is left) | 83,131 (123,498 at 2ec7c2f) | flow of 2c25e70, `make shares` |
| Top whole sign-off run's time | 5 h | 2 h 8 min (four constraint audits side by side, about an hour a pass each) | e46771c, `signoff run ... -j 12 --record` |
| Partition port budgets held by the top | every group | 11 of 11, 40 to 140 ps to spare | flow of 2c25e70, `make check-budgets` |
| `rst_n` to the farthest partition pin | 500 ps (the top's share of one cycle) | 389.7 ps (686 ps at 2ec7c2f) | flow of 2c25e70, `make check-budgets` |
| Static IR drop in shift at 1.25x (random fill, 0.1 mW a macro) | 0.5% partition, 2.5% top, 3% in all | 0.055% / 0.142% / 0.193% (worst rail) | flow of 2c25e70 and 0acccd5, `make shift-ir-top` |
| SLVT share of cells | 25% at most | 0% at both levels | flow of 2c25e70 and 0acccd5, `make shares` |
| Hold buffers, share of cell area | under 8% | partition 9.49% (over), top 4.65%, chip 7.69% | flow of 2c25e70 and 0acccd5, `make shares` |
| Scan chains, simulated with the staggered clocks | 500 flops at most, every chain shifts | top 144 chains of 166-475 flops, all pass (trace: each scan input and output on its chain's first and last flop alone) | flow of 2c25e70, `make scan-shift-top` |
| No control output unknown after reset (four-state) | none | none (52 top outputs judged) | flow of 2c25e70, `make reset-sim-top` |
| BIST on the final netlists | every macro passes, a faulty one fails | 24 of 24 pass; each planted fault flags its own macro | flow of 2c25e70, `make bist-gates-top`; gatesim 24 of 24 in the e630631 run |
| Coverage, lines / branches | 90% / 90% | 100% / 100% at both levels, no exclusion | 0acccd5 partition run; e46771c top run |
| Mutants caught, all / control | 85% / 70% | top 96.7% / 100% (e46771c run), partition 100% / 100% (0acccd5 run) | sign-off runs |
| Synthesized cells, partition / top | 72,000 / 54,000 | 14,006 / 47,258 | 0acccd5 partition run; e46771c top run |
| Flat timing across both levels | met | paths across the levels met (+81.7 ps setup, +4.6 ps hold); port paths -4.3 ps setup (SS) and -11.0 ps shift hold (FF), their budgets counted from every register's mean | e630631's layout, `make flat-timing` of 8c89492 |
| Hold in shift across group boundaries (FF, flat) | met | +49.2 to +53.9 ps into the lockup latches, all 120 timed | e630631's layout, `make shift-hold` of 8c89492 |

## What is closed and what is open

Closed: the specification (`doc/`, with the long-wire plan, the port budgets and the port paths after routing), the interface contract, the design review (findings 1 to 25; 22, the budgets, closed this way), the protocol models, the RTL (frozen), the self-checking testbench with 100% line and branch coverage, constraints for all four modes at both levels, the partition's whole sign-off at the new budgets (SIGNOFF PASS), the top's layout to GDS with its long wires planned and every partition port budget held, the top's whole sign-off run within the day (2 h 8 min; its constraint audits, clocks, levels and record all pass), the top's electrical check (slew, capacitance, port buffers), the hand-off views and their read-back (`make views`), the integration notes and their generated tables, the proof of the scan ports' multicycle paths (the chain trace), and CI.

Open (each stands in `signoff/pending` or in `runs/` with its figure):
- Top slack: the last whole run (e630631) misses one shift-mode hold path of the register bridge by 0.28 ps at the fast corner. The port ECO of commit ca3cf69, which extracts and times as sign-off does, holds every mode and corner within the margins on its layout (`make top-corners`: +14.0 ps setup, +9.1 ps func hold, +7.3 ps shift hold), but no whole sign-off run has judged that layout yet; `make signoff` from a clean checkout is next.
- The fourth whole top run (e630631) had not ended at this writing: its constraint audits ran slowly beside other work; the third (e46771c) ended in 2 h 8 min.
- The partition pays for its 45 ps context hold budget with delay cells: hold buffers 9.49% of its cell area (under 8% asked) and 53.55% utilization (52% asked); the chip as a whole stands at 7.69%. Budgets of 15 to 25 ps brought the partition's share to 6.5% to 7.8% and its utilization to 52.3% to 52.9%, but the top's clock tree then spread to 75 to 92 ps after global route and the engine-response inputs had no window left (`runs/top-layout.rst`).
- Flat timing: the paths across the two levels meet, but the port paths miss (-4.3 ps setup at SS, -11.0 ps shift hold at FF) when their budgets count from the mean of every register, the partitions' included; the top's own sign-off counts them from the top's registers.
- One mutant over all modules survives at the top; `runs/mutants.rst` says why no output shows it.

## Test command

    make ci

This is what `.ci/run` calls. It runs the bench and the mutation check at both levels, the reset-skew test, the partition through global placement with its equivalence check and early sign-off, the floorplan and scan rules with their self-test, and the top's synthesis and early sign-off. It ends with a line `N passed, N failed`.

`make` builds both levels to GDS. `make signoff` rebuilds them from a clean checkout, runs the sign-off command on the partition and then on the top, and the project's own checks with their self-tests; it ends with `N passed, N failed` (outside CI). It has not yet run as a whole: its steps were run one by one (the partition's sign-off at 0acccd5; the top's whole sign-off runs at e46771c and e630631; the own checks on the port ECO's layout). The partition's layout takes about a minute and its sign-off run 40 minutes; the top's layout about 20 minutes to the trim ECO (15 of them detailed routing) and up to an hour more for the port ECO's rounds; the top's sign-off run about 2 hours with 12 cores, the default of `make signoff`. `make top-corners` times the routed top as sign-off does, extracted by OpenROAD's extractor and timed in OpenROAD's timer, each mode at each corner in a session of its own, and judges it against the closing margins (+10 ps setup, +5 ps hold). Other targets: `make final-partition`, `make abstract-partition`, `make final-top`, `make top-corners`, `make views` (the hand-off views with their read-back and Liberty comparison), `make integration-notes` (the generated tables of the integration notes), `make long-wires` (the specification's long-wire tables), the own checks by name (`scan-shift-top`, `reset-sim-top`, `bist-gates-top`, `shift-ir-top`, `check-budgets`, each with a `-selftest`), `make model` (protocol models, outside CI; needs the `rumur` package), `make picture-partition`, `make top-pictures TOP_PICTURE_STAGE=12_final`.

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
