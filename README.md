# Humpback-PLT

Humpback-PLT is the point-cloud attribute encoder of a volumetric-streaming SoC. It takes slices of up to 2,048 points in Morton order from the geometry coder, forms up to seven levels of detail by octree-depth subsampling, runs the MPEG G-PCC lifting transform (inverse-distance prediction over the three nearest parents, update, weight-scaled quantization) on three 10-bit attributes, and sends the coefficients level by level, each level closed by a marker beat, to the entropy coder. It is one flat block, `humpback_plt`, with 20 SRAM macros, on ASAP7 with a seven-metal stack (M8, M9 and their vias removed), at 1.0 GHz (core) and 500 MHz (AHB-Lite fabric) at SS 0.63 V 100 C.

![Routed design of run V, cells coloured by unit (blue query pipeline, green bank field, crossbar and arbiter, dark orange directory reader, walkers and sequencer, light orange close unit, purple output buffer, red fabric and configuration receiver, grey cells added by the flow without hierarchy; grey boxes are the SRAM macros, beige the notch, the bank channels and the corridor)](runs/r20_layout.png)

The design is **not signed off**, and release 1.0 is not made. The figures of record are run V's (R20): run U's build (R19) from its global-route database on, held by the content stamps, with the routing stage and everything after it at commit `aa64dc3` and the sign-off command at `db412c5`, through `make signoff SIGNOFF_RECORD=--record`. `signoff run` ended `SIGNOFF FAIL` with 24 checks passed. Hold, slew, port skew, clock-pin slew, DRC, routing, LVS and the outline goal pass. Open are setup (-12.3 ps at SS on 53 endpoints) and static IR drop (3.46% on VSS, 3.33% on VDD, limit 3%). `runs/signoff.csv` holds run V's figures, and each miss is a row in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit `f955f5c` (flat clock gates; the same RTL as commit `27d12d9` of the run records). Later changes to `rtl/` need a reason from a report, a review or a failing test. At freeze the synthesized netlist has 141,590 cells, 19,220.6 um2 of standard cells and 12,499.9 um2 of macros (20 macros, by their LEF outlines). At 50% utilization the outline is a box of 355.968 x 237.600 um (84,578 um2) less a north-east notch of 177.984 x 118.800 um, so the L covers 63,433.5 um2.

After freeze the RTL was changed once, at commit `9c57fdc`: every clock gate now takes its enable from a flip-flop of its own, loaded a cycle ahead, and the close unit registers its ready. Run H's worst setup paths were clock-gating checks whose enables crossed several units while the gates sat about 265 ps ahead of their registers in the tree (R12, R13). The bench, coverage and mutant draws pass again on the changed RTL, and synthesis gives 141,631 cells.

## Targets and results

The figures come from run V (`runs/runs.rst`, R20). Figures of earlier stages are in R19.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput on the sustained workload | at most 4,000 cycles per 1,000 points | 3,511 on the RTL; every bench run passes on the synthesized and the final netlist | signoff bench and gatesim on V, R02 |
| Core clock, setup at SS | 1.0 ns, 30 ps uncertainty, 5% OCV | WNS -12.3 ps, 53 of 53,217 endpoints (`cf_ready` to the output buffer) | V, R20 |
| Hold | 8 ps uncertainty | met at every corner in both modes (+9.9 ps at FF) | V |
| Slew | 320 ps | met | V |
| Clock skew, port registers | at most 50 ps from the mean | met (port registers 411.3 to 454.1 ps, mean 427.1 ps at SS) | V |
| Clock-pin slew | at most 60 ps at TT | met | V |
| LVS, DRC | signoff | pass | V |
| Cells | planned 142,000; size check at most 1.5 times | size check passes; 173,681 in the final database | V |
| Outline | goal: die at most 84,578.0 um2 | met | V |
| SLVT share | at most 32% of cells | 3.6% | V |
| Power tracks on M6, M7 | at most 30% each | 20.2%, 28.9% | V |
| Static IR drop | at most 3% per rail | 3.33% on VDD, 3.46% on VSS | V, R20 |
| Floorplan rules, GDS layers, scan shift, four-state run | own checks | all pass on the final database | V |
| Detailed routing | no violation | none, no antenna violation | V |
| Power | estimate | 174.9 mW | V |

`make signoff` on run V took 116 minutes of routing with three ECO passes, 11 for the final stage and GDS, and 81 for `signoff run`, which now runs beside the project's own steps. Its first start of `signoff run` stopped on a race between the two on the content stamps; the stamps were fixed (`db412c5`) and `make signoff-run SIGNOFF_RECORD=--record` was run on the same build (R20, section 5). From an empty build the stages before routing take about 2 hours 15 minutes (R19).

## What is closed and what is open

Closed: the specification (`doc/spec.rst`), interface (`doc/interface.rst`), design review (`doc/design_review.rst`) and integration notes (`doc/integration.rst`, tables of run V); the bit-exact reference model and its studies (`model/`, `runs/model/`); the RTL (`rtl/`), frozen; the testbench (`tb/`), with coverage and mutants passing and every mutant survivor answered by a test or a proof (R14); constraints for `func` and `shift` (`constraints/`); the seven-metal stack set-up (`flow/stack/make_stack.tcl`); the flow stages from synthesis to GDS with the ECO in the routing stage, and the hand-off views (`flow/`, `make handoff`, whose constraint and abstract checks pass on run V); the floorplan, scan-shift and four-state checks; global and detailed routing without overflow or violation; DRC; LVS; clock-pin slew, port skew, hold and slew; the outline goal.

Open (misses stand in `signoff/pending`, with run V's figures):
- Setup, -12.3 ps on 53 endpoints (`cf_ready` through a hold buffer to the output buffer's prefetch registers). Attempts: the ECO in the routing stage (R17, R18), the tree's field-buffer copies (R19), the ECO in passes on extracted wires (R20).
- Static IR drop, 3.46% and 3.33%. Attempts on the grid: R15, trial R (R17), run U (R19). A fourth, M6 pairs beside the bank field's feed rows, gave 2.84% and 2.75% in sign-off's own `ir` check on a copy of run U's final database (R20, section 4), but has not been routed or put into the grid stage.
- Run V is not a clean rebuild, and release 1.0 is not made.
- The clock-net and slew repeaters (`flow/clock_repeaters.tcl`, `flow/slew_repeaters.tcl`) run in the ECO; the clock repeaters belong in the tree stage.
- The stack script drops the Pad bump layer with V9, whose only cut it was, because the detailed router crashed on it (R09). This goes beyond "changes nothing else" in the requirement.

## Building and testing

The project needs the tools of this machine image: `signoff` (the sign-off command, which is the only sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3 and the ASAP7 kit in `$FLOW_HOME/platforms/asap7`.

The test command, which `.ci/run` calls, is:

    make ci

It regenerates the test vectors and compares them with the committed ones, runs `signoff run signoff/humpback_plt.toml --only lock,design,bench,coverage,mutants` beside the flow through global placement with the floorplan and flow checks (each also shown to fail on a damaged copy), and runs `signoff run --early` on the placed database. The CI of commit `a33ef4f`, whose tested content is that of commit `ec8be01`, passed in 2,426 s; `.ci/run` from a fresh clone with an empty HOME took 2,395 s on the idle machine for commit `5d6cddc`. `.ci/run` from a fresh clone of commit `fdfdf78` (the grid of `6ec71b3`; later commits change documents only) with an empty HOME, on the otherwise idle machine, passed (4 passed, 0 failed) in 2,647 s. `.ci/run` from a fresh clone of commit `6759273` (run U's flow and records) with an empty HOME, on a machine otherwise idle, passed (4 passed, 0 failed) in 2,565 s. All are over the aim of 20 minutes. Synthesis (5 minutes) and global placement (about 25 minutes at eight threads) take most of it. No change that keeps every check has shortened it yet.

`make signoff` (about 5 hours 45 minutes from an empty build, by run U's stage times) rebuilds every result (stack, synthesis, every stage, GDS), then runs the project's own checks (supply feed points, floorplan and layer rules on the final database, GDS layers, scan shift and four-state simulation on the final netlist), writes the hand-off views and runs `signoff run` on the whole configuration. `make handoff` gathers the GDS, LEF abstract, a Liberty timing model for each corner, netlist, SPEF, SDC of both modes and the stack script in `build/handoff`. Other targets: `make platform`, `make synth`, `make floorplan`, `make pdn`, `make scan`, `make global`, `make place`, `make cts`, `make grt`, `make route` (detailed routing, then the ECO in up to three passes of repair on extracted wires and routing of the changes, in the same process), `make final`, `make gds`, `make check-floorplan`, `make check-layout`, `make check-scan`, `make check-xstate`, `make picture`, `make cases`. Results go to `build/`, which is never committed. The mutant proofs in `tests/proofs` run by hand (`sh tests/proofs/prove.sh`).
