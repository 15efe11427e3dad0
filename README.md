# Humpback-PLT

Humpback-PLT is the point-cloud attribute encoder of a volumetric-streaming SoC. It takes slices of up to 2,048 points in Morton order from the geometry coder, forms up to seven levels of detail by octree-depth subsampling, runs the MPEG G-PCC lifting transform (inverse-distance prediction over the three nearest parents, update, weight-scaled quantization) on three 10-bit attributes, and sends the coefficients level by level, each level closed by a marker beat, to the entropy coder. It is one flat block, `humpback_plt`, with 20 SRAM macros, on ASAP7 with a seven-metal stack (M8, M9 and their vias removed), at 1.0 GHz (core) and 500 MHz (AHB-Lite fabric) at SS 0.63 V 100 C.

![Routed design of run T, cells coloured by unit (blue query pipeline, green bank field, crossbar and arbiter, dark orange directory reader, walkers and sequencer, light orange close unit, purple output buffer, red fabric and configuration receiver; grey boxes are the SRAM macros, beige the notch, the bank channels and the corridor)](runs/r18_layout.png)

The design is **not signed off**, and release 1.0 is not made. The figures of record are run T's (R18): the flow of trial S with the routing stage of commit `ec8be01`, through `make signoff SIGNOFF_RECORD=--record`, which ended `SIGNOFF FAIL`. Routing, LVS, static IR drop, hold, clock-pin slew and the outline goal now pass. Open are setup (-52.9 ps at SS on 112 endpoints), core_clk port skew (147.2 ps), 146 pins over the slew limit, and one DRC rule (M7.W.2) that run T's 1.2 um M7 straps break. Commit `6ec71b3` narrows the M7 straps to the kit's widest legal width; that grid has been checked at the grid stage only, so `main`'s flow differs from run T's from the grid stage on and has not been routed or signed off. `runs/signoff.csv` holds run T's figures, and every miss is a row in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit `f955f5c` (flat clock gates; the same RTL as commit `27d12d9` of the run records). Later changes to `rtl/` need a reason from a report, a review or a failing test. At freeze the synthesized netlist has 141,590 cells, 19,220.6 um2 of standard cells and 12,499.9 um2 of macros (20 macros, by their LEF outlines). At 50% utilization the outline is a box of 355.968 x 237.600 um (84,578 um2) less a north-east notch of 177.984 x 118.800 um, so the L covers 63,433.5 um2.

After freeze the RTL was changed once, at commit `9c57fdc`: every clock gate now takes its enable from a flip-flop of its own, loaded a cycle ahead, and the close unit registers its ready. Run H's worst setup paths were clock-gating checks whose enables crossed several units while the gates sat about 265 ps ahead of their registers in the tree (R12, R13). The bench, coverage and mutant draws pass again on the changed RTL, and synthesis gives 141,631 cells.

## Targets and results

The figures come from run T (`runs/runs.rst`, R18): stages from the floorplan to the clock tree with the stage inputs of commit `05909ca` (trial S, R17), global routing at `a33ef4f`, the routing stage with the ECO and `make signoff SIGNOFF_RECORD=--record` at `ec8be01`, with the supply feed points of `cff35a3`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput on the sustained workload | at most 4,000 cycles per 1,000 points | 3,511 on the RTL; every bench run, the workload included, passes on the synthesized and the final netlist | signoff bench and gatesim on T, R02 |
| Core clock, setup at SS | 1.0 ns, 30 ps uncertainty, 5% OCV | WNS -52.9 ps, 112 of 53,193 endpoints (`pt_valid` to the level builder); shift mode met | T, R18 |
| Hold at FF | 8 ps uncertainty | met (+1.9 ps in the flow's timing) | T |
| Slew | 320 ps | 146 pins over at SS: 144 clock-gate `SE` pins on the `scan_en` tree, 2 on `scan_mode` | T, R18 |
| Clock skew, port registers | at most 50 ps at SS | 147.2 ps (core_clk), 25 of 345 port registers over; fab_clk met | T, R18 |
| Clock-pin slew | at most 60 ps at TT | met | T |
| Crossings, structure, equivalence | signoff | pass | T |
| LVS | signoff | pass | T |
| DRC | nothing beyond a stock block's | M7.W.2, 71 markers on the 1.2 um M7 straps; the narrower straps of `6ec71b3` are not yet run | T, R18 |
| Cells | planned 142,000; size check at most 1.5 times | 141,631 after synthesis (141,611 in the size check, which passes), 174,314 in the final database | T |
| Utilization over the L | 50% | 50.46% (with the tie cells) | T |
| Outline | goal: die at most 84,578.0 um2 | 84,578 um2 (355.968 x 237.600 um less the notch): met | T |
| SLVT share | at most 32% of cells | 4.6% | T |
| Power tracks on M6, M7 | at most 30% each | 20.2%, 27.5% (run T); 20.2%, 28.9% with `main`'s grid at the grid stage | T, R18 |
| Static IR drop | at most 3% per rail | 2.68% on VDD, 2.65% on VSS | T |
| Pins by interface side, notch and corridor empty of cells, macros, scan flops, chains, layers M2 to M7 | floorplan rules | all pass on the final database (`make check-layout`) | T |
| GDS layers | no shape on V7, M8, V8, M9 | none (`scripts/check_gds_layers.py`, which fails on a planted M8 box) | T |
| Global routing | no overflow | none | T |
| Detailed routing | no violation | none before and after the ECO, no antenna violation | T |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 caught | pass; survivors of all three draws answered (R14) | T, R14 |
| Scan shift through every chain | all chains | passes on the final database (23,019 flops, five chains) | T |
| No control output unknown after reset | four-state run | passes on the final netlist | T |

`make signoff SIGNOFF_RECORD=--record` on run T took 3 hours 50 minutes after `make grt` (1 hour): routing with the ECO 74 minutes, final stage and GDS 7, the project's own steps 44 and `signoff run` 105. Its step `check-power-sources` failed because the feed points of the new grid had not been committed; they were committed (`cff35a3`) before `signoff run` started, which therefore read the feed points of run T's grid. The following table gives each check of `signoff run` that did not pass.

| Check | Result | Figure |
|---|---|---|
| slack | open | setup func SS -52.9 ps (112 endpoints); the capture clock of the worst path comes 82 ps late through one tree branch, and the ECO put six hold buffers on it |
| clocks | open | core_clk port skew 147.2 ps at SS (limit 50 ps), the level builder's registers behind the same branch |
| electrical | open | 146 pins over the 320 ps slew limit at SS, on the `scan_en` and `scan_mode` trees |
| drc | open | M7.W.2, 71 markers: M7 no wider than 640 nm |
| routing, ir, lvs, goals | fail | nothing fails under their pending rows, which are now removed |

Lock, size, bench, structure, design, coverage, equiv, mutants, crossings, grid, rtl, gatesim, placement, macros, parasitics, corners, power (175.7 mW, an estimate), exceptions, constrained and sdc passed.

## What is closed and what is open

Closed: the specification (`doc/spec.rst`), interface (`doc/interface.rst`), design review (`doc/design_review.rst`) and integration notes (`doc/integration.rst`, tables of run T); the bit-exact reference model and its studies (`model/`, `runs/model/`); the RTL (`rtl/`), frozen; the testbench (`tb/`), with coverage and mutants passing and every mutant survivor answered by a test or a proof (R14); constraints for `func` and `shift` (`constraints/`); the seven-metal stack set-up (`flow/stack/make_stack.tcl`); the flow stages from synthesis to GDS with the ECO in the routing stage, and the hand-off views (`flow/`, `make handoff`, whose constraint and abstract checks pass on run T); the floorplan, scan-shift and four-state checks; global and detailed routing without overflow or violation; LVS; static IR drop; hold; clock-pin slew; the outline goal.

Open (misses stand in `signoff/pending`, with run T's figures):
- Setup and port skew. Both worst paths lead to one tree branch, `clkbuf_5_18__f_core_clk_regs`, a buffer in the bank field that feeds leaf buffers 30 to 37 um north and 24 um east of it; the tree stage's rule that moves field buffers to their loads skips it because a clock load cell of the builder sits beside it. Attempts so far on the tree: registered enables and tree settings (R13), the insertion-delay balance (R15), field buffers, the output buffer tap and bank spines (R17), a post-route balance probe (R18, section 4). Next: split such a net by its load groups in the tree stage.
- Slew on the `scan_en` and `scan_mode` trees: the ECO's `repair_design` did not split nets of up to 140 clock-gate `SE` loads; the cause is not traced.
- DRC M7.W.2: `main`'s grid (0.544 um M7 straps every 5 um) needs a full run from the grid stage, about 5 hours.
- The ECO reroutes untouched nets (R17: 8.9% on run Q) and takes as long as the first route; on run T the repair reached -1.4 ps before its second route and the routed result read -50.5 ps.
- Release 1.0 is not made, because the DRC fix has not been routed and signed off.
- The stack script drops the Pad bump layer with V9, whose only cut it was, because the detailed router crashed on it (R09). This goes beyond "changes nothing else" in the requirement.
- The flow's comment on the chain order says global routing overflowed twice as much with whole branches as groups; the measured ratio is 2.9 (R12).

## Building and testing

The project needs the tools of this machine image: `signoff` (the sign-off command, which is the only sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3 and the ASAP7 kit in `$FLOW_HOME/platforms/asap7`.

The test command, which `.ci/run` calls, is:

    make ci

It regenerates the test vectors and compares them with the committed ones, runs `signoff run signoff/humpback_plt.toml --only lock,design,bench,coverage,mutants` beside the flow through global placement with the floorplan and flow checks (each also shown to fail on a damaged copy), and runs `signoff run --early` on the placed database. The CI of commit `a33ef4f`, whose tested content is that of commit `ec8be01`, passed in 2,426 s; `.ci/run` from a fresh clone with an empty HOME took 2,395 s on the idle machine for commit `5d6cddc`. `.ci/run` from a fresh clone of commit `fdfdf78` (the grid of `6ec71b3`; later commits change documents only) with an empty HOME, on the otherwise idle machine, passed (4 passed, 0 failed) in 2,647 s. All are over the aim of 20 minutes. Synthesis (5 minutes) and global placement (about 25 minutes at eight threads) take most of it. No change that keeps every check has shortened it yet.

`make signoff` (3 hours 50 minutes on run T after the global-route stage, which took 1 hour; about 6 hours 30 minutes from an empty build, by the stage times of trial S and run T) rebuilds every result (stack, synthesis, every stage, GDS), then runs the project's own checks (supply feed points, floorplan and layer rules on the final database, GDS layers, scan shift and four-state simulation on the final netlist), writes the hand-off views and runs `signoff run` on the whole configuration. `make handoff` gathers the GDS, LEF abstract, a Liberty timing model for each corner, netlist, SPEF, SDC of both modes and the stack script in `build/handoff`. Other targets: `make platform`, `make synth`, `make floorplan`, `make pdn`, `make scan`, `make global`, `make place`, `make cts`, `make grt`, `make route` (detailed routing, then the ECO's repair and a second detailed route in the same process), `make final`, `make gds`, `make check-floorplan`, `make check-layout`, `make check-scan`, `make check-xstate`, `make picture`, `make cases`. Results go to `build/`, which is never committed. The mutant proofs in `tests/proofs` run by hand (`sh tests/proofs/prove.sh`).
