# Bittern-EAP

Bittern-EAP is the engine access point of one switch pipe. Each of the pipe's eight match-action stages hands it a 384-bit packet context every cycle. The block extracts a lookup key and a counter/meter index from the context, sends tagged requests through crossbars to four lookup and two counter/meter engines, parks the results in slot memories as they come back in any order, and writes them into the same context exactly 112 cycles after it arrived. It is built in ASAP7 for 1.0 GHz at the slow corner: eight identical hardened partitions (`eap_partition`, three 128x64 register files each) in one row, and a top (`bittern_eap`) with the request and return crossbars in the spine above them.

![The routed top, signal layers M2 to M7: the eight partitions in the south row, the spine above them with the crossbars at mid-spine, the context strip along the south edge (flow of commit b787ec9)](runs/pictures/bittern_eap.png)

**Status: not signed off.** The partition passes its whole sign-off run (SIGNOFF PASS, commit 0acccd5, with the new port budgets and the outline frozen at RTL freeze). The top is rebuilt with its long wires planned (commit b787ec9): a third of its cells and 85% of its fill cells are gone, its routed DEF is 38% smaller, and all eleven partition port budgets hold. Its layout, timed as sign-off times it (each mode at each corner in a session of its own), still misses setup by 3.9 ps at the slow corner in func, capture and bist on the engine-response inputs, holds +3.0 ps at the fast corner against the +5 ps margin asked, and misses shift hold at the fast corner by 3.2 ps on 4 endpoints. No whole sign-off run of the new top has been made yet. The RTL is frozen at commit 976596a. Figures below come from the commits and runs named in the last column; `runs/` has the records.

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
| Top whole sign-off | SIGNOFF PASS | no whole run of the new top yet; on commit 2ec7c2f's top a whole run did not end in a session (tool: row) | -- |
| Top setup / hold, each mode at each corner in a session of its own, extracted wires, real partition views | +10 ps setup, +5 ps hold (closing margins) | func, capture, bist: -3.9 ps setup (SS, engine-response inputs), +3.0 ps hold (FF); shift: +139.8 ps setup, +12.0 / -3.2 ps hold (SS / FF, 4 endpoints) | b787ec9, `make top-corners` |
| Top router markers | 0 | 0 | b787ec9, `make final-top` |
| Top outline (goal) | 130,140 um2 | 130,137.7 um2, frozen at RTL freeze | b787ec9, `make final-top` |
| Top cells without fill and taps | (spine repair kept to what is left) | 82,589 (123,498 at 2ec7c2f); repair, clock and hold buffers 24,165 (67,799) | b787ec9, `make final-top` |
| Top routed DEF, the size that sets sign-off's parallel sessions | (a whole run within 5 h) | 200 MB (320 MB at 2ec7c2f); 362,190 components (1,941,433) | b787ec9, `make final-top` |
| Partition port budgets held by the top | every group | 11 of 11, 40 to 140 ps to spare | b787ec9, `make check-budgets` |
| `rst_n` to the farthest partition pin | 500 ps (the top's share of one cycle) | 389.7 ps (686 ps at 2ec7c2f) | b787ec9, `make check-budgets` |
| Static IR drop in shift at 1.25x (random fill, 0.1 mW a macro) | 0.5% partition, 2.5% top, 3% in all | 0.055% / 0.142% / 0.193% (worst rail) | b787ec9 and 0acccd5, `make shift-ir-top` |
| SLVT share of cells | 25% at most | 0% at both levels | b787ec9 and 0acccd5, `make shares` |
| Hold buffers, share of cell area | under 8% | partition 9.49% (over), top 4.68%, chip 7.71% | b787ec9 and 0acccd5, `make shares` |
| Scan chains, simulated with the staggered clocks | 500 flops at most, every chain shifts | top 144 chains of 166-475 flops, all pass (trace: each scan input and output on its chain's first and last flop alone) | b787ec9, `make scan-shift-top` |
| No control output unknown after reset (four-state) | none | none (52 top outputs judged) | b787ec9, `make reset-sim-top` |
| BIST on the final netlists | every macro passes, a faulty one fails | 24 of 24 pass; each planted fault flags its own macro | b787ec9, `make bist-gates-top` |
| Coverage, lines / branches | 90% / 90% | 100% / 100% at both levels, no exclusion | 0acccd5 partition run; 2ec7c2f top run |
| Mutants caught, all / control | 85% / 70% | top 96.7% / 100% (2ec7c2f run), partition 100% / 100% (0acccd5 run) | sign-off runs |
| Synthesized cells, partition / top | 72,000 / 54,000 | 14,006 / 47,117 | 0acccd5 partition run; 2ec7c2f top run |
| Flat timing across both levels | met | not run on the new layouts (it reads a whole top run's extraction) | -- |
| Hold in shift across group boundaries (FF, flat) | met | not run on the new layouts (as flat timing) | -- |

## What is closed and what is open

Closed: the specification (`doc/`, with the long-wire plan and the port budgets), the interface contract, the design review (findings 1 to 24; 22, the budgets, closed this way), the protocol models, the RTL (frozen), the self-checking testbench with 100% line and branch coverage, constraints for all four modes at both levels, the partition's whole sign-off at the new budgets (SIGNOFF PASS), the top's layout to GDS with its long wires planned and every partition port budget held, the hand-off views and their read-back (`make views`), the integration notes and their generated tables, the proof of the scan ports' multicycle paths (the chain trace), and CI.

Open (each stands in `signoff/pending` or in `runs/` with its figure):
- Top slack with margin: the engine-response inputs miss setup by 3.9 ps at the slow corner (func, capture, bist) and hold only +3.0 ps at the fast corner; in shift, hold misses by 3.2 ps on 4 endpoints at the fast corner, where the ECO's two-corner view read +6.1 ps (its rounds still load both corners; timing them one corner a session, as sign-off does, is next). Their capturing registers sit 74 ps before the registers' mean arrival at the slow corner and 33 ps after it at the fast one, so the 350 ps that the engines leave in the cycle holds no window for the delay cells that hold asks for. A scripted ECO stage takes back delay cells where hold can spare them (from -9.0 ps). The cause is the clock tree's balance across corners (review finding 24), which is next (`runs/top-layout.rst`).
- No whole sign-off run of the new top. The routed DEF is 38% smaller, so the command's memory estimate now lets its audit sessions run side by side: three ran together on the routed (unfilled) database of a trial build, but each was stopped by the 60-minute time-out before it ended; the top's configuration now sets `patience = 6` (`runs/top-signoff.rst`). A whole run is still to be timed and made; the 'tool:' rows stay until then.
- The partition pays for its 45 ps context hold budget with delay cells: hold buffers 9.49% of its cell area (under 8% asked) and 53.55% utilization (52% asked); the chip as a whole stands at 7.71%. The budget stands in for the top's clock skew at the fast corner (finding 24).
- Flat timing and the group-boundary shift hold were not run on the new layouts: both read a whole top run's extraction.
- One mutant over all modules survives at the top; `runs/mutants.rst` says why no output shows it.

## Test command

    make ci

This is what `.ci/run` calls. It runs the bench and the mutation check at both levels, the reset-skew test, the partition through global placement with its equivalence check and early sign-off, the floorplan and scan rules with their self-test, and the top's synthesis and early sign-off. It ends with a line `N passed, N failed`.

`make` builds both levels to GDS. `make signoff` rebuilds them from a clean checkout, runs the sign-off command on the partition and then on the top, and the project's own checks with their self-tests; it ends with `N passed, N failed` (outside CI). It has not yet run as a whole: its steps were run one by one (the partition's sign-off at 0acccd5; the top's own checks on the layout of b787ec9). The partition's layout takes about a minute and its sign-off run 40 minutes; the top's layout about 25 minutes (15 of them detailed routing). `make top-corners` times the routed top as sign-off does, each mode at each corner in a session of its own, and judges it against the closing margins (+10 ps setup, +5 ps hold). Other targets: `make final-partition`, `make abstract-partition`, `make final-top`, `make top-corners`, `make views` (the hand-off views with their read-back and Liberty comparison), `make integration-notes` (the generated tables of the integration notes), `make long-wires` (the specification's long-wire tables), the own checks by name (`scan-shift-top`, `reset-sim-top`, `bist-gates-top`, `shift-ir-top`, `check-budgets`, each with a `-selftest`), `make model` (protocol models, outside CI; needs the `rumur` package), `make picture-partition`, `make top-pictures TOP_PICTURE_STAGE=12_final`.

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
