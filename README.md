# Humpback-PLT

Humpback-PLT is the point-cloud attribute encoder of a volumetric-streaming SoC. It takes slices of up to 2,048 points in Morton order from the geometry coder, forms up to seven levels of detail by octree-depth subsampling, runs the MPEG G-PCC lifting transform (inverse-distance prediction over the three nearest parents, update, weight-scaled quantization) on three 10-bit attributes, and sends the coefficients level by level, each level closed by a marker beat, to the entropy coder. It is one flat block, `humpback_plt`, with 20 SRAM macros, on ASAP7 with a seven-metal stack (M8, M9 and their vias removed), at 1.0 GHz (core) and 500 MHz (AHB-Lite fabric) at SS 0.63 V 100 C.

![Routed design of run Y, cells coloured by unit (blue query pipeline, green bank field, crossbar and arbiter, dark orange directory reader, walkers and sequencer, light orange close unit, purple output buffer, red fabric and configuration receiver, grey cells added by the flow without hierarchy; grey boxes are the SRAM macros, beige the notch, the bank channels and the corridor)](runs/r23_layout.png)

Run Y's final database passes sign-off: `make signoff SIGNOFF_RECORD=--record` at commit `32e25a4` ended `SIGNOFF PASS` (28 checks passed, the other six not applicable) with every project step passing, and `signoff/pending` is empty (R24). `make signoff-release` (`signoff run --release`) on the same database also ended `SIGNOFF PASS` (29 passed, with the record check), and this is **release 1.0**. The database was built stage by stage, held current by make's content stamps: run X's stages up to global routing (commit `661dcae`, R22), the routing stage at `6218149`, the second detailed route at `41379cb`, and the threshold stage with its slew step at `e4ab1f6` (R23). One `make signoff` from a clean checkout, which rebuilds all of it in one run (about 8 hours 30 minutes), has not been made; a fresh clone repeats the stages through global placement to the same bytes (R24, section 4).

## RTL freeze

The RTL is frozen at commit `f955f5c` (flat clock gates; the same RTL as commit `27d12d9` of the run records). Later changes to `rtl/` need a reason from a report, a review or a failing test. At freeze the synthesized netlist has 141,590 cells, 19,220.6 um2 of standard cells and 12,499.9 um2 of macros (20 macros, by their LEF outlines). At 50% utilization the outline is a box of 355.968 x 237.600 um (84,578 um2) less a north-east notch of 177.984 x 118.800 um, so the L covers 63,433.5 um2.

After freeze the RTL was changed once, at commit `9c57fdc`: every clock gate now takes its enable from a flip-flop of its own, loaded a cycle ahead, and the close unit registers its ready. Run H's worst setup paths were clock-gating checks whose enables crossed several units while the gates sat about 265 ps ahead of their registers in the tree (R12, R13). The bench, coverage and mutant draws pass again on the changed RTL, and synthesis gives 141,631 cells.

It was changed a second time, at commit `0756d1a`, for two faults that bench tests show (`errors_core_reset` and `ahb_reset_edge`, each failing on the RTL before): the reset synchronizers now assert at a clock edge as well as release, so a reset reaches the logic and the AHB-Lite outputs only on timed paths, and a core reset keeps the error flags that are on their way to ERRORS. The bench (16 of 16), coverage and mutant draws pass on the changed RTL.

## Targets and results

The figures come from run Y's whole sign-off at commit `32e25a4` (`runs/runs.rst`, R24), on the stages of R23: up to global routing at `661dcae` (run X), the routing stage at `6218149`, the second detailed route at `41379cb` and the threshold stage at `e4ab1f6`. Figures of earlier runs are in R20 to R23.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput on the sustained workload | at most 4,000 cycles per 1,000 points | 3,511 on the RTL; every bench run passes on the synthesized and the final netlist | signoff bench and gatesim on Y, R02 |
| Core clock, setup at SS | 1.0 ns, 30 ps uncertainty, 5% OCV | met, +1.06 ps (TT +88.5 ps, FF +137.8 ps) | Y, R24 |
| Hold | 8 ps uncertainty | met at every corner in both modes (+7.3 ps at FF) | Y, R24 |
| Slew | 320 ps | met in both modes; the one pin that missed in R23 (323.7 ps) met after the slew step | Y, R24 |
| Clock skew, port registers | at most 50 ps from the mean | met, 32.4 ps at SS (346 port registers) | Y, R24 |
| Clock-pin slew | at most 60 ps at TT | met | Y |
| Clock-domain crossings | signoff | pass (8 of 8, in a whole run) | Y |
| LVS, DRC | signoff | pass | Y |
| Cells | planned 142,000; size check at most 1.5 times | size check passes; 175,252 in the final database | Y |
| Outline | goal: die at most 84,578.0 um2 | met | Y |
| SLVT share | at most 32% of cells | 4.4% | Y |
| Power tracks on M6, M7 | at most 30% each | 29.5%, 28.9% (run X's grid) | X, R22 |
| Static IR drop at SS 0.63 V | at most 3% per rail (18.9 mV) | 2.63% (16.6 mV) on VDD, 2.77% (17.4 mV) on VSS | Y |
| Floorplan rules, GDS layers, scan shift, four-state run | own checks | all pass on the final database | Y |
| Detailed routing | no violation | none, no antenna violation | Y |
| Power | estimate | 168.6 mW at SS | Y |

Run X's stages took about 5 hours 40 minutes from an empty build: synthesis and floorplan 30 minutes, then global placement 38, placement 10, clock tree 32, global routing with repair 66 (R22). Run Y's routing stage took 3 hours 15 minutes (detailed routing 35, the ECO's five passes 2 hours 35 minutes), the second detailed route 44, the threshold swaps 4; `make signoff`, which began with the final stage and GDS (6 minutes), took 86 minutes in all; the whole sign-off of R24, on a build that was current, took 76 minutes.

## What is closed and what is open

Closed: the specification (`doc/spec.rst`), interface (`doc/interface.rst`), design review (`doc/design_review.rst`) and integration notes (`doc/integration.rst`); the bit-exact reference model and its studies (`model/`, `runs/model/`); the RTL (`rtl/`), frozen, with the two changes above; the testbench (`tb/`), with coverage and mutants passing and every mutant survivor answered by a test or a proof (R14); constraints for `func` and `shift` (`constraints/`); the seven-metal stack set-up (`flow/stack/make_stack.tcl`); the flow stages from synthesis to GDS, with the ECO in the routing stage, a second detailed route and the threshold and slew swaps after it, and the hand-off views (`flow/`, `make handoff`, whose constraint and abstract checks pass on run Y); the floorplan, scan-shift and four-state checks; setup and hold at every corner; port-register skew; clock-pin slew; slew; crossings; detailed routing without violation; DRC; LVS; static IR drop at SS; the outline goal; the whole sign-off of run Y's final database (`SIGNOFF PASS`, R24).

Open (`signoff/pending` is empty):
- One `make signoff` from a clean checkout, which the requirement for a signed-off design asks for: the signed-off database was built stage by stage in several runs (R23, R24), and the whole rebuild takes about 8 hours 30 minutes.
- CI time: over the aim of 20 minutes (see below); the first timing-driven repair of global placement takes most of it (R24, section 5).
- The routing stage's later ECO passes judge pin swaps on nets without wire, so setup swings between passes (-11.8 to -25.9 ps), and their detailed routes of the changes left 16 violations from the second pass on. The second detailed route of the whole design (44 minutes) and the threshold swaps after it close both, and a detailed route of a few nets in a process of its own does not work on this database (R23, sections 3 and 4).
- Hold at FF is +7.3 ps, inside the flow's 10 ps margin: the second detailed route moved it from the routing stage's +10.0 ps, and no stage after it repairs hold.
- Global routing still has run X's 19 overflows at the first route, 12 of them over the bank field on M6, where the feed-row copies take tracks; the grid was not changed, and detailed routing cleared them (R22, R23).
- The clock-net and slew repeaters (`flow/clock_repeaters.tcl`, `flow/slew_repeaters.tcl`) run in the ECO; the clock repeaters belong in the tree stage.
- The tree and global-route stages choose the port budgets' reference register on unrouted timing.
- The stack script drops the Pad bump layer with V9, whose only cut it was, because the detailed router crashed on it (R09). This goes beyond "changes nothing else" in the requirement.

## Building and testing

The project needs the tools of this machine image: `signoff` (the sign-off command, which is the only sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3 and the ASAP7 kit in `$FLOW_HOME/platforms/asap7`.

The test command, which `.ci/run` calls, is:

    make ci

It regenerates the test vectors and compares them with the committed ones, runs `signoff run signoff/humpback_plt.toml --only lock,design,bench,coverage,mutants` beside the flow through global placement, then runs the floorplan and flow checks (each also shown to fail on a damaged copy) and `signoff run --early` on the placed database side by side. The CI of commit `a33ef4f`, whose tested content is that of commit `ec8be01`, passed in 2,426 s; `.ci/run` from a fresh clone with an empty HOME took 2,395 s on the idle machine for commit `5d6cddc`. `.ci/run` from a fresh clone of commit `fdfdf78` (the grid of `6ec71b3`; later commits change documents only) with an empty HOME, on the otherwise idle machine, passed (4 passed, 0 failed) in 2,647 s. `.ci/run` from a fresh clone of commit `6759273` (run U's flow and records) with an empty HOME, on a machine otherwise idle, passed (4 passed, 0 failed) in 2,565 s. The CI of commit `83a3a2f` (run V's records) passed in 2,615 s, and the CI of commit `a55c5fb` (run X's records) in 3,270 s. All are over the aim of 20 minutes. Since commit `910b65c`, `make ci` builds global placement once and runs the flow checks and the early sign-off side by side; `.ci/run` from a fresh clone of that commit with an empty HOME passed (5 passed, 0 failed) in 2,384 s, with a sign-off run beside it on the same machine (R24, section 5). Synthesis (6 minutes) and global placement (about 30 minutes) take most of it, and most of global placement is its first timing-driven repair, which runs on one thread: at fourteen threads the stage took 29 minutes, 23 of them in that repair. Shortening it changes the placement and every stage after it, so it was not done on the signed-off flow.

`make signoff` (about 8 hours 30 minutes from an empty build, by the stage times of runs X and Y; 76 minutes of checks alone on a current build, R24) rebuilds every result (stack, synthesis, every stage, GDS), then runs the project's own checks (supply feed points, floorplan and layer rules on the final database, GDS layers, scan shift and four-state simulation on the final netlist), writes the hand-off views and runs `signoff run` on the whole configuration. `make handoff` gathers the GDS, LEF abstract, a Liberty timing model for each corner, netlist, SPEF, SDC of both modes and the stack script in `build/handoff`. `make signoff-release` runs `signoff run --release` on the current build (72 minutes in R24), after `make signoff SIGNOFF_RECORD=--record` has written `runs/signoff.csv`. Other targets: `make platform`, `make synth`, `make floorplan`, `make pdn`, `make scan`, `make global`, `make place`, `make cts`, `make grt`, `make route` (detailed routing, then the ECO in up to five passes of repair on extracted wires and routing of the changes, and up to two closing rounds for late port registers, in the same process), `make reroute` (a second detailed route of the whole design from the guides), `make vt` (threshold swaps for setup and slew, with no wire changed), `make final`, `make gds`, `make check-floorplan`, `make check-layout`, `make check-scan`, `make check-xstate`, `make picture`, `make cases`. Results go to `build/`, which is never committed. The mutant proofs in `tests/proofs` run by hand (`sh tests/proofs/prove.sh`). The one-off trial scripts in `scripts/trials` (listed in its `README.rst`) are outside the build and CI; each runs on the databases of the run record that cites it, the grid trials of R22 at commit `661dcae`, and the upsizing stage of R23 (`eco_size.tcl`) at commit `0314ba8`.
