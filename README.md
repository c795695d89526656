# Bittern-EAP

Bittern-EAP is the engine access point of one switch pipe. Each of the pipe's eight match-action stages hands it a 384-bit packet context every cycle. The block extracts a lookup key and a counter/meter index from the context, sends tagged requests through crossbars to four lookup and two counter/meter engines, parks the results in slot memories as they come back in any order, and writes them into the same context exactly 112 cycles after it arrived. It is built in ASAP7 for 1.0 GHz at the slow corner: eight identical hardened partitions (`eap_partition`, three 128x64 register files each) in one row, and a top (`bittern_eap`) with the request and return crossbars in the spine above them.

![Placement density of the top after global route: the eight partitions in the south row, the crossbars gathered at mid-spine](runs/pictures/bittern_eap.png)

**Status: not signed off.** Both levels are placed at full size with the specification's placed timing met; the partition is routed to GDS; the top is globally routed. No whole sign-off run has been made yet. Figures below come from the commits and runs named in the last column; `runs/` has the records.

## Targets against results

| Target | Limit | Result | Commit, run |
|---|---|---|---|
| Results per 1,000 cycles, sustained load | 6000 | 6000 | 57aae1f, bench `+test=workload` |
| Late results, sustained load | 0 | 0 | 57aae1f, bench `+test=workload` |
| Request and return latency, no contention | 8 cycles each | 7 and 7 (asserted in the bench) | 57aae1f, bench |
| Partition placed WNS at SS | -50 ps or better | +184.1 ps | 4b85927, `make place-partition` |
| Top placed WNS at SS | -50 ps or better | +56.9 ps (+44.4 ps after global route) | 4b85927, `make place-top` |
| Top global-route overflow | none | 0 in the final table (2 edges in the last pass) | 4b85927, `make place-top` |
| Partition routed setup / hold (sign-off, all modes) | 0 ps | +105.4 ps (SS) / +7.4 ps (FF) | 4b85927, `signoff --only slack` |
| Partition routed utilization | 52% | 51.8% | 4b85927, `make final-partition` |
| Partition router violations, DRC, LVS | 0 | 0, 0 judged, clean | b88e4d2, `signoff --only routing,drc,lvs` |
| Partition static IR drop at measured power | 0.4% | 0.234% VDD, 0.242% VSS at 8.38 mW (0.74% and 0.77% on the first grid) | 8d8d15b, `signoff --only power,ir` |
| Top static IR drop at measured power | 2.0% | not measured (early estimate 1.1%) | -- |
| Hold in shift across group boundaries | met | not measured yet | -- |
| SLVT share of cells | 25% at most | 0% (partition) | 4b85927, `make final-partition` |
| Hold buffers, share of cell area | under 8% | 4.0% (partition) | 4b85927, `make final-partition` |
| Scan chains | 500 flops at most | partition segments 166-167, top chains 474-475 | 4b85927, `make place-partition`, `make place-top` |
| Synthesized cells, partition / top | 72,000 / 54,000 | 14,176 / 47,090 | 4b85927, `make synth-partition`, `make top-synth` |
| Mutants caught, all / control | 85% / 70% | top 97% / 100%, partition 100% / 100% | 57aae1f, `signoff --only mutants` |

## What is closed and what is open

Closed: the specification (`doc/`), the interface contract, the design review (twenty of its twenty-two findings; the two open ones are listed below), the protocol models, the whole RTL, the self-checking testbench and its reference model, constraints for all four modes at both levels, synthesis, floorplans, power grids, scan insertion and stitching, placement at both levels, the partition's clock tree, routing, ECO stage and GDS, and CI.

Open (each stands in `signoff/pending` or in `runs/` with its figure):
- Gate-level runs of the whole bench (`gatesim`): the workload and BIST runs pass on the partition's final netlist, the rest are unchecked.
- The top's clock tree, detailed routing, GDS and sign-off; shift hold across group boundaries; the top's IR drop.
- The top's 39,419 repair buffers after placement, mostly along the spine.
- The top is timed against the partition's abstract, not against the partition's port budgets, and its share of six port groups has grown past those budgets by up to 163 ps (`runs/top-placement.rst`).
- The top's clock tree: a first trial missed setup by 682 ps because group 0's mux drives every top flop along the whole spine (`runs/top-clock-tree-trial.rst`).
- The top's early sign-off takes about 40 minutes, so CI runs it beside the other steps (`runs/top-early-signoff.rst`).
- Coverage is not measured yet (it counts from RTL freeze, which is not declared).
- One mutant over all modules survives at the top; `runs/mutants.rst` says why no output shows it.

## Test command

    make ci

This is what `.ci/run` calls. It runs the bench and the mutation check at both levels, the reset-skew test, the partition through global placement with its equivalence check and early sign-off, the floorplan and scan rules with their self-test, and the top's synthesis and early sign-off. It ends with a line `N passed, N failed`.

Other targets: `make final-partition` (partition to GDS), `make place-top` (top through global route), `make model` (protocol models, outside CI; needs the `rumur` package), `make picture-partition`.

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
