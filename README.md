# Humpback-PLT

Humpback-PLT is the point-cloud attribute encoder of a volumetric-streaming SoC. It takes slices of up to 2,048 points in Morton order from the geometry coder, forms up to seven levels of detail by octree-depth subsampling, runs the MPEG G-PCC lifting transform (inverse-distance prediction over the three nearest parents, update, weight-scaled quantization) on three 10-bit attributes, and sends the coefficients level by level, each level closed by a marker beat, to the entropy coder. It is one flat block, `humpback_plt`, with 20 SRAM macros, on ASAP7 with a seven-metal stack (M8, M9 and their vias removed), at 1.0 GHz (core) and 500 MHz (AHB-Lite fabric) at SS 0.63 V 100 C.

![Routed design of run U, cells coloured by unit (blue query pipeline, green bank field, crossbar and arbiter, dark orange directory reader, walkers and sequencer, light orange close unit, purple output buffer, red fabric and configuration receiver, grey cells added by the flow without hierarchy; grey boxes are the SRAM macros, beige the notch, the bank channels and the corridor)](runs/r19_layout.png)

The design is **not signed off**, and release 1.0 is not made. The figures of record are run U's (R19): every result rebuilt from an empty build with commit `c454657`, the routing stage at `02e2e7f`, through `make signoff SIGNOFF_RECORD=--record`, which ended `SIGNOFF FAIL` with 23 checks passed. DRC, routing, LVS, clock-pin slew and the outline goal pass. Open are setup (-22.3 ps at SS on 125 endpoints), hold (-11.6 ps at FF on 84 endpoints), core_clk port skew (58.6 ps, limit 50), 17 pins over the slew limit, and static IR drop (3.46% on VSS, 3.33% on VDD, limit 3%), which the narrower M7 straps that DRC requires pushed over. `runs/signoff.csv` holds run U's figures, and every miss is a row in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit `f955f5c` (flat clock gates; the same RTL as commit `27d12d9` of the run records). Later changes to `rtl/` need a reason from a report, a review or a failing test. At freeze the synthesized netlist has 141,590 cells, 19,220.6 um2 of standard cells and 12,499.9 um2 of macros (20 macros, by their LEF outlines). At 50% utilization the outline is a box of 355.968 x 237.600 um (84,578 um2) less a north-east notch of 177.984 x 118.800 um, so the L covers 63,433.5 um2.

After freeze the RTL was changed once, at commit `9c57fdc`: every clock gate now takes its enable from a flip-flop of its own, loaded a cycle ahead, and the close unit registers its ready. Run H's worst setup paths were clock-gating checks whose enables crossed several units while the gates sat about 265 ps ahead of their registers in the tree (R12, R13). The bench, coverage and mutant draws pass again on the changed RTL, and synthesis gives 141,631 cells.

## Targets and results

The figures come from run U (`runs/runs.rst`, R19): every stage from an empty build with the stage inputs of commit `c454657`, the routing stage with the ECO at `02e2e7f`, and `make signoff SIGNOFF_RECORD=--record` on that build.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput on the sustained workload | at most 4,000 cycles per 1,000 points | 3,511 on the RTL; every bench run, the workload included, passes on the synthesized and the final netlist | signoff bench and gatesim on U, R02 |
| Core clock, setup at SS | 1.0 ns, 30 ps uncertainty, 5% OCV | WNS -22.3 ps, 125 of 53,217 endpoints (`cf_ready` to the output buffer) | U, R19 |
| Hold at FF | 8 ps uncertainty | WNS -11.6 ps, 84 endpoints (bucket accumulator's update divider); -5.5 ps at TT | U, R19 |
| Slew | 320 ps | 17 pins over at SS: 15 clock-gate `SE` pins on one `scan_en` net, 2 in the crossbar | U, R19 |
| Clock skew, port registers | at most 50 ps at SS | 58.6 ps (core_clk), 23 of 345 port registers over; fab_clk met | U, R19 |
| Clock-pin slew | at most 60 ps at TT | met | U |
| Crossings, structure, equivalence | signoff | pass | U |
| LVS | signoff | pass | U |
| DRC | nothing beyond a stock block's | pass | U |
| Cells | planned 142,000; size check at most 1.5 times | 141,631 after synthesis (141,611 in the size check, which passes), 173,179 in the final database | U |
| Utilization over the L | 50% | 50.46% (with the tie cells) | U |
| Outline | goal: die at most 84,578.0 um2 | 84,578 um2 (355.968 x 237.600 um less the notch): met | U |
| SLVT share | at most 32% of cells | 3.6% | U |
| Power tracks on M6, M7 | at most 30% each | 20.2%, 28.9% | U |
| Static IR drop | at most 3% per rail | 3.33% on VDD, 3.46% on VSS | U, R19 |
| Pins by interface side, notch and corridor empty of cells, macros, scan flops, chains, layers M2 to M7 | floorplan rules | all pass on the final database (`make check-layout`) | U |
| GDS layers | no shape on V7, M8, V8, M9 | none (`scripts/check_gds_layers.py`, which fails on a planted M8 box) | U |
| Global routing | no overflow | none | U |
| Detailed routing | no violation | none before and after the ECO, no antenna violation | U |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 caught | pass; survivors of all three draws answered (R14) | U, R14 |
| Scan shift through every chain | all chains | passes on the final database (23,019 flops, five chains) | U |
| No control output unknown after reset | four-state run | passes on the final netlist | U |

`make signoff SIGNOFF_RECORD=--record` on run U took 5 hours 56 minutes from an empty build, of which 14 minutes were a first routing stage that was stopped to add the ECO's clock-net repeaters: synthesis to placement 46 minutes, the tree 33, global routing 54, routing with the ECO 68, final stage and GDS 11, the project's own steps 39 and `signoff run` 89. All of the project's own steps passed. The following table gives each check of `signoff run` that did not pass.

| Check | Result | Figure |
|---|---|---|
| slack | open | setup func SS -22.3 ps (125 endpoints); hold func FF -11.6 ps (84 endpoints), TT -5.5 ps (6) |
| clocks | open | core_clk port skew 58.6 ps at SS, 52.5 ps at TT (limit 50 ps), the level builder's port registers the latest |
| electrical | open | 17 pins over the 320 ps slew limit at SS, 15 on one 80 um `scan_en` net that the ECO made |
| ir | fail | 3.46% on VSS, 3.33% on VDD at the bank field's south edge (limit 3%); its pending row had been removed after run T and is back |
| drc | fail | nothing fails under its pending row, which is now removed |

Lock, size, bench, structure, design, coverage, equiv, mutants, crossings, grid, rtl, gatesim, placement, macros, parasitics, corners, power (174.8 mW, an estimate), exceptions, constrained, sdc, lvs, routing and goals passed.

## What is closed and what is open

Closed: the specification (`doc/spec.rst`), interface (`doc/interface.rst`), design review (`doc/design_review.rst`) and integration notes (`doc/integration.rst`, tables of run U); the bit-exact reference model and its studies (`model/`, `runs/model/`); the RTL (`rtl/`), frozen; the testbench (`tb/`), with coverage and mutants passing and every mutant survivor answered by a test or a proof (R14); constraints for `func` and `shift` (`constraints/`); the seven-metal stack set-up (`flow/stack/make_stack.tcl`); the flow stages from synthesis to GDS with the ECO in the routing stage, and the hand-off views (`flow/`, `make handoff`, whose constraint and abstract checks pass on run U); the floorplan, scan-shift and four-state checks; global and detailed routing without overflow or violation; DRC; LVS; clock-pin slew; the outline goal.

Open (misses stand in `signoff/pending`, with run U's figures):
- Hold and slew. The ECO repairs on the routed wires, but times the nets it makes on wire-load models: its hold repair met +10.0 ps on those estimates and the routed wires read -11.6 ps, and one `scan_en` net it made runs 80 um from the bank field's north edge into the south arm (448 ps at the clock-gate `SE` pins). The ECO now repeats its repair on re-extracted wires in up to three passes, with repeaters for slew misses. Run V (run U's build from its global-route database, routing stage at `aa64dc3`) ended its routing stage with hold met (+9.9 ps at FF), no slew miss, setup -9.0 ps at SS and no routing or antenna violation, on the stage's own extraction (R20, section 3); its sign-off run had not ended when these figures were written.
- Setup, -22.3 ps on 125 endpoints (`cf_ready` to the output buffer).
- Port skew, 58.6 ps. Attempts on the tree: registered enables and tree settings (R13), the insertion-delay balance (R15), field buffers, the output buffer tap and bank spines (R17), a post-route balance probe (R18), field-buffer copies by load side and clock-net repeaters in the ECO (R19).
- Static IR drop, 3.46% and 3.33%. The kit's widest legal M7 (0.544 um) holds the straps narrower than run T's 1.2 um ones, which broke DRC. Attempts on the grid: R15, trial R (R17), run U (R19). A fourth, M6 pairs beside the bank field's feed rows, gave 2.84% and 2.75% in sign-off's own `ir` check on a copy of run U's final database (R20, section 4), but has not been routed or put into the grid stage.
- The clock-net repeaters (`flow/clock_repeaters.tcl`) run in the ECO; they belong in the tree stage, before the balance, and have not been put there.
- Release 1.0 is not made, because the design is not closed and the misses above have not all had three attempts.
- The stack script drops the Pad bump layer with V9, whose only cut it was, because the detailed router crashed on it (R09). This goes beyond "changes nothing else" in the requirement.
- The flow's comment on the chain order says global routing overflowed twice as much with whole branches as groups; the measured ratio is 2.9 (R12).

## Building and testing

The project needs the tools of this machine image: `signoff` (the sign-off command, which is the only sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3 and the ASAP7 kit in `$FLOW_HOME/platforms/asap7`.

The test command, which `.ci/run` calls, is:

    make ci

It regenerates the test vectors and compares them with the committed ones, runs `signoff run signoff/humpback_plt.toml --only lock,design,bench,coverage,mutants` beside the flow through global placement with the floorplan and flow checks (each also shown to fail on a damaged copy), and runs `signoff run --early` on the placed database. The CI of commit `a33ef4f`, whose tested content is that of commit `ec8be01`, passed in 2,426 s; `.ci/run` from a fresh clone with an empty HOME took 2,395 s on the idle machine for commit `5d6cddc`. `.ci/run` from a fresh clone of commit `fdfdf78` (the grid of `6ec71b3`; later commits change documents only) with an empty HOME, on the otherwise idle machine, passed (4 passed, 0 failed) in 2,647 s. `.ci/run` from a fresh clone of commit `6759273` (run U's flow and records) with an empty HOME, on a machine otherwise idle, passed (4 passed, 0 failed) in 2,565 s. All are over the aim of 20 minutes. Synthesis (5 minutes) and global placement (about 25 minutes at eight threads) take most of it. No change that keeps every check has shortened it yet.

`make signoff` (about 5 hours 45 minutes from an empty build, by run U's stage times) rebuilds every result (stack, synthesis, every stage, GDS), then runs the project's own checks (supply feed points, floorplan and layer rules on the final database, GDS layers, scan shift and four-state simulation on the final netlist), writes the hand-off views and runs `signoff run` on the whole configuration. `make handoff` gathers the GDS, LEF abstract, a Liberty timing model for each corner, netlist, SPEF, SDC of both modes and the stack script in `build/handoff`. Other targets: `make platform`, `make synth`, `make floorplan`, `make pdn`, `make scan`, `make global`, `make place`, `make cts`, `make grt`, `make route` (detailed routing, then the ECO's repair and a second detailed route in the same process), `make final`, `make gds`, `make check-floorplan`, `make check-layout`, `make check-scan`, `make check-xstate`, `make picture`, `make cases`. Results go to `build/`, which is never committed. The mutant proofs in `tests/proofs` run by hand (`sh tests/proofs/prove.sh`).
