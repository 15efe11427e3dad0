# Humpback-PLT

Humpback-PLT is the point-cloud attribute encoder of a volumetric-streaming SoC. It takes slices of up to 2,048 points in Morton order from the geometry coder, forms up to seven levels of detail by octree-depth subsampling, runs the MPEG G-PCC lifting transform (inverse-distance prediction over the three nearest parents, update, weight-scaled quantization) on three 10-bit attributes, and sends the coefficients level by level, each level closed by a marker beat, to the entropy coder. It is one flat block, `humpback_plt`, with 20 SRAM macros, on ASAP7 with a seven-metal stack (M8, M9 and their vias removed), at 1.0 GHz (core) and 500 MHz (AHB-Lite fabric) at SS 0.63 V 100 C.

![Routed design of run Q (run M's placement), cells coloured by unit (blue query pipeline, green bank field, crossbar and arbiter, dark orange directory reader, walkers and sequencer, light orange close unit, purple output buffer, red fabric and configuration receiver; grey boxes are the SRAM macros, beige the notch, the bank channels and the corridor)](runs/r17_layout.png)

The design is **not signed off**, and release 1.0 is not made. The figures of record are run Q's (R17): run M's database (R15, R16) from global routing on, with the ECO moved into the routing stage's process, signed off by `make signoff SIGNOFF_RECORD=--record` at commit `4e28d6e`, whose stage inputs are those of commit `5429ad6`. It ended `SIGNOFF FAIL`. The ECO now runs in the chain and mends hold (-74.4 ps to -2.3 ps at FF), but its last extraction rewrote the routed wires before the database was written, so run Q's GDS fails `drc` and `lvs`, which run M passed. The fix (commit `c1de92c`) passed sign-off's `drc` and `lvs` on run Q's own ECO database (R17, section 1). The flow on `main` is now that of trial S, which reached global routing with no overflow for the first time (R17, section 4) but has not been routed or signed off. `runs/signoff.csv` holds run Q's figures. Every miss is a row in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit `f955f5c` (flat clock gates; the same RTL as commit `27d12d9` of the run records). Later changes to `rtl/` need a reason from a report, a review or a failing test. At freeze the synthesized netlist has 141,590 cells, 19,220.6 um2 of standard cells and 12,499.9 um2 of macros (20 macros, by their LEF outlines). At 50% utilization the outline is a box of 355.968 x 237.600 um (84,578 um2) less a north-east notch of 177.984 x 118.800 um, so the L covers 63,433.5 um2.

After freeze the RTL was changed once, at commit `9c57fdc`: every clock gate now takes its enable from a flip-flop of its own, loaded a cycle ahead, and the close unit registers its ready. Run H's worst setup paths were clock-gating checks whose enables crossed several units while the gates sat about 265 ps ahead of their registers in the tree (R12, R13). The bench, coverage and mutant draws pass again on the changed RTL, and synthesis gives 141,631 cells.

## Targets and results

The figures come from run Q (`runs/runs.rst`, R17) unless a row names another run: run M's placement (commit `8413a0e`), clock tree (`543e375`) and global routing (`d07bc55`), then the routing stage with the ECO (`5429ad6`) and `make signoff` at `4e28d6e`, whose stage inputs are those of `5429ad6`. Trial S (R17, section 4) is the flow now on `main`, run from the floorplan to global routing at `05909ca`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput on the sustained workload | at most 4,000 cycles per 1,000 points | 3,511 on the RTL; every bench run, the workload included, passes on the synthesized and the final netlist | signoff bench and gatesim on Q, R02 |
| Core clock, setup at SS | 1.0 ns, 30 ps uncertainty, 5% OCV | WNS -130.3 ps, 238 of 52,976 endpoints | Q, R17 |
| Hold at FF | 8 ps uncertainty | WNS -2.4 ps, 5 endpoints (`pt_data` inputs to the level builder) | Q, R17 |
| Slew | 320 ps | 986 pins over at SS, worst 632 ps; 931 of run M's 1,018 were tie-cell loads, which `main`'s floorplan splits (trial S: 5 after repair at global routing) | Q, S, R17 |
| Clock skew, port registers | at most 50 ps at SS | 88.3 ps (core_clk) | Q, R17 |
| Clock-pin slew | at most 60 ps at TT | 215.6 ps, 178 of 23,023 pins over | Q, R17 |
| Crossings, structure, equivalence | signoff | pass | Q |
| LVS, DRC | signoff; nothing beyond a stock block's | fail on run Q's GDS (the ECO's last extraction dropped the wire patches); pass on run Q's ECO database written before extraction, with the fix of `c1de92c` | Q, R17 |
| Cells | planned 142,000; size check at most 1.5 times | 141,631 after synthesis (141,611 in the size check, which passes), 170,919 in the final database | Q |
| Utilization over the L | 50% | 49.95% (run Q); 50.46% (trial S, with the tie cells) | Q, S |
| Outline | goal: die at most 84,578.0 um2 | 84,783 um2 on run Q: missed; `main`'s floorplan holds the goal's box (trials R and S pass the floorplan check), not yet signed off | Q, R, S |
| SLVT share | at most 32% of cells | 4.2% | Q |
| Power tracks on M6, M7 | at most 30% each | 21.5%, 21.9% (run Q); 20.2%, 27.5% with `main`'s grid | Q, S |
| Static IR drop | at most 3% per rail | 5.10% on VDD, 4.11% on VSS; `main`'s grid gives 2.50% and 2.47% in OpenROAD's analysis of run M's final database, not yet in sign-off's | Q, R17 |
| Pins by interface side, notch and corridor empty of cells, macros, scan flops, chains, layers M2 to M7 | floorplan rules | all pass on the final database (`make check-layout`) | Q |
| GDS layers | no shape on V7, M8, V8, M9 | none (`scripts/check_gds_layers.py`, which fails on a planted M8 box) | Q |
| Global routing | no overflow | none on trial S, with setup -17.5 ps at SS after the stage's repair; 1,054 on run M's placement, which run Q kept | S, M, R17 |
| Detailed routing | no violation | 64 left after the ECO's 21 passes (48 where four nets cross the notch's obstruction at the inner corner, 16 M4 spacing where the A macros sit on the B macros); trial S: none after its first route and none after its ECO, with no antenna violation | Q, S, R17 |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 caught | pass; survivors of all three draws answered (R14) | Q, R14 |
| Scan shift through every chain | all chains | passes on the final database (23,019 flops, five chains) | Q |
| No control output unknown after reset | four-state run | passes on the final netlist | Q |

`make signoff SIGNOFF_RECORD=--record` on run Q took 2 hours 39 minutes and ended `SIGNOFF FAIL` (R17, section 5). The following table gives each check that did not pass.

| Check | Result | Figure |
|---|---|---|
| slack | open | setup func SS -130.3 ps (238 endpoints); hold func FF -2.4 ps (5 endpoints); shift the same |
| electrical | open | 986 pins over the 320 ps slew limit at SS, worst 632 ps in a quantizer row (a tie-cell load) |
| clocks | open | core_clk port skew 88.3 ps at SS (limit 50 ps); register clock-pin slew 215.6 ps at TT (limit 60 ps), 178 pins over |
| ir | open | static drop 5.10% on VDD at the corridor's west edge, 4.11% on VSS at bank b5 (limit 3%) |
| routing | open | detailed routing's 64 markers, and 41,936 M2 minimum-area markers and others from the dropped wire patches |
| goals | open | die area 84,783 um2 against 84,578 um2 |
| drc | fail | 54,559 `V1.M2.EN.2` markers from the dropped patches; passes with the fix on the same ECO database |
| lvs | fail | 170 M2 shapes of the database missing from the GDS, the same cause; passes with the fix |

Lock, size, bench, structure, design, coverage, equiv, mutants, crossings, grid, rtl, gatesim, placement, macros, parasitics, corners, power (178.1 mW, an estimate), exceptions, constrained and sdc passed. Of the project's own steps in `make signoff`, `handoff` fails as on run M: every view is written, but the abstract check finds the wires of the four nets outside the L.

## What is closed and what is open

Closed: the specification (`doc/spec.rst`), interface (`doc/interface.rst`), design review (`doc/design_review.rst`) and integration notes (`doc/integration.rst`); the bit-exact reference model and its studies (`model/`, `runs/model/`); the RTL (`rtl/`), frozen; the testbench (`tb/`), with coverage and mutants passing and every mutant survivor answered by a test or a proof (R14); constraints for `func` and `shift` (`constraints/`); the seven-metal stack set-up (`flow/stack/make_stack.tcl`); the flow stages from synthesis to GDS with the ECO in the routing stage, and the hand-off views (`flow/`, `make handoff`); the floorplan, scan-shift and four-state checks; the crossing, structure, equivalence, placement, grid, macro, power and constraint checks of sign-off; global routing without overflow (trial S).

Open (misses stand in `signoff/pending`, with run Q's figures):
- A full run of `main`'s flow. Trial S holds the goal's outline, the chain-end fix, a tie cell for every tie load, trial R's grid and clock-tree changes and 9 um bank channels. It routes globally with no overflow and in detail with no violation, before and after its ECO, but the ECO left hold at -67.6 ps and setup at -47.4 ps, and its final stage and sign-off are still to come (R17, section 4).
- The ECO, two attempts (R16, R17). In the routing stage's process it completes and mends hold, but it reroutes about 9% of the nets it does not touch (14,487 of 162,500), takes as long as the first route, and repairs slew on wire load models. Its last extraction broke run Q's GDS; commit `c1de92c` writes the database first.
- Timing. Setup -130.3 ps at SS on run Q, on a control path from the close unit to slice control's `slice_active`. Trial S reads -141.8 ps before and -17.5 ps after the repair at global routing (run M: -264.4 and -105.7 ps).
- Clock tree. Port-register skew 88.3 ps and clock-pin slew 215.6 ps at TT on run Q's tree. Trial R's tree changes (buffers off the bank field, an early-fed tap for the output buffer, bank clock spines) cut the pins over 60 ps on placement estimates from 88 to 20 in trial S, and are not yet judged on routed wires.
- IR drop 5.10% on VDD and 4.11% on VSS on run Q. `main`'s grid gives 2.50% and 2.47% in OpenROAD's analysis of run M's database, and a grid with run M's M6 gives 2.90% and 3.03% (R17, section 3).
- Detailed routing: four nets cross the notch's obstruction at the inner corner; they give the routing shorts and the failing abstract check of `make handoff`.
- Release 1.0 and its record are not made; `runs/signoff.csv` holds run Q's figures, and the integration tables of `doc/integration.rst` are still run M's.
- The stack script drops the Pad bump layer with V9, whose only cut it was, because the detailed router crashed on it (R09). This goes beyond "changes nothing else" in the requirement.
- The flow's comment on the chain order says global routing overflowed twice as much with whole branches as groups; the measured ratio is 2.9 (R12).

## Building and testing

The project needs the tools of this machine image: `signoff` (the sign-off command, which is the only sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3 and the ASAP7 kit in `$FLOW_HOME/platforms/asap7`.

The test command, which `.ci/run` calls, is:

    make ci

It regenerates the test vectors and compares them with the committed ones, runs `signoff run signoff/humpback_plt.toml --only lock,design,bench,coverage,mutants` beside the flow through global placement with the floorplan and flow checks (each also shown to fail on a damaged copy), and runs `signoff run --early` on the placed database. `.ci/run` from a fresh clone with an empty HOME passed in 2,780 s (46 minutes) for commit `a726544`, whose tested content is that of this README's commit (later commits change documents and records only), with trial S's detailed routing running beside it at a lower priority; on the idle machine it took 2,395 s for commit `5d6cddc`. Both are over the aim of 20 minutes. Synthesis (5 minutes) and global placement (about 25 minutes at eight threads) take most of it. No change that keeps every check has shortened it yet.

`make signoff` (2 hours 39 minutes on run Q, after the stages) rebuilds every result (stack, synthesis, every stage, GDS), then runs the project's own checks (supply feed points, floorplan and layer rules on the final database, GDS layers, scan shift and four-state simulation on the final netlist), writes the hand-off views and runs `signoff run` on the whole configuration. `make handoff` gathers the GDS, LEF abstract, a Liberty timing model for each corner, netlist, SPEF, SDC of both modes and the stack script in `build/handoff`. Other targets: `make platform`, `make synth`, `make floorplan`, `make pdn`, `make scan`, `make global`, `make place`, `make cts`, `make grt`, `make route` (detailed routing, then the ECO's repair and a second detailed route in the same process), `make final`, `make gds`, `make check-floorplan`, `make check-layout`, `make check-scan`, `make check-xstate`, `make picture`, `make cases`. Results go to `build/`, which is never committed. The mutant proofs in `tests/proofs` run by hand (`sh tests/proofs/prove.sh`).
