# Humpback-PLT

Humpback-PLT is the point-cloud attribute encoder of a volumetric-streaming SoC. It takes slices of up to 2,048 points in Morton order from the geometry coder, forms up to seven levels of detail by octree-depth subsampling, runs the MPEG G-PCC lifting transform (inverse-distance prediction over the three nearest parents, update, weight-scaled quantization) on three 10-bit attributes, and sends the coefficients level by level, each level closed by a marker beat, to the entropy coder. It is one flat block, `humpback_plt`, with 20 SRAM macros, on ASAP7 with a seven-metal stack (M8, M9 and their vias removed), at 1.0 GHz (core) and 500 MHz (AHB-Lite fabric) at SS 0.63 V 100 C.

![Routed design of run M, cells coloured by unit (blue query pipeline, green bank field, crossbar and arbiter, dark orange directory reader, walkers and sequencer, light orange close unit, purple output buffer, red fabric and configuration receiver; grey boxes are the SRAM macros, beige the notch, the bank channels and the corridor)](runs/r16_layout.png)

The design is **not signed off**, and release 1.0 is not made. The figures of record are run Q's (R17): run M's database (R15, R16) from global routing on, with the ECO moved into the routing stage's process, signed off by `make signoff SIGNOFF_RECORD=--record` at commit `4e28d6e`, whose stage inputs are those of commit `5429ad6`. It ended `SIGNOFF FAIL`. The ECO now runs in the chain and mends hold (-74.4 ps to -2.3 ps at FF), but its last extraction rewrote the routed wires before the database was written, so run Q's GDS fails `drc` and `lvs`, which run M passed. The fix (commit `c1de92c`) passed sign-off's `drc` and `lvs` on run Q's own ECO database (R17, section 1). The flow on `main` is now that of trial S, which reached global routing with no overflow for the first time (R17, section 4) but has not been routed or signed off. `runs/signoff.csv` holds run Q's figures. Every miss is a row in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit `f955f5c` (flat clock gates; the same RTL as commit `27d12d9` of the run records). Later changes to `rtl/` need a reason from a report, a review or a failing test. At freeze the synthesized netlist has 141,590 cells, 19,220.6 um2 of standard cells and 12,499.9 um2 of macros (20 macros, by their LEF outlines). At 50% utilization the outline is a box of 355.968 x 237.600 um (84,578 um2) less a north-east notch of 177.984 x 118.800 um, so the L covers 63,433.5 um2.

After freeze the RTL was changed once, at commit `9c57fdc`: every clock gate now takes its enable from a flip-flop of its own, loaded a cycle ahead, and the close unit registers its ready. Run H's worst setup paths were clock-gating checks whose enables crossed several units while the gates sat about 265 ps ahead of their registers in the tree (R12, R13). The bench, coverage and mutant draws pass again on the changed RTL, and synthesis gives 141,631 cells.

## Targets and results

The figures come from run M (`runs/runs.rst`, R15 and R16): placement at commit `8413a0e`, the clock tree at `543e375`, global routing at `d07bc55`, and detailed routing, the final stage and `make signoff` at `b886e9a`, whose stage inputs hash to the stamps that every stage was built from, so a single `make` at `b886e9a` runs the same stages on the same inputs at the same thread counts. The final database is the routed one without the ECO. 

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput on the sustained workload | at most 4,000 cycles per 1,000 points | 3,511 on the RTL; every bench run, the workload included, passes on the synthesized and the final netlist | signoff bench and gatesim on M, R02 |
| Core clock, setup at SS | 1.0 ns, 30 ps uncertainty, 5% OCV | WNS -139.0 ps, 606 of 52,976 endpoints | M, R16 |
| Hold at FF | 8 ps uncertainty | WNS -74.4 ps, 937 endpoints (TT -67.6 ps, SS -70.8 ps) | M, R16 |
| Slew | 320 ps | 1,018 pins over at SS, worst 722 ps | M, R16 |
| Clock skew, port registers | at most 50 ps at SS | 91.6 ps (core_clk) | M, R16 |
| Clock-pin slew | at most 60 ps at TT | 206.9 ps, 170 of 23,023 pins over | M, R16 |
| Crossings, structure, equivalence, LVS | signoff | pass | M, R16 |
| Cells | planned 142,000; size check at most 1.5 times | 141,631 after synthesis (141,611 in the size check, which passes), 166,685 in the final database | M |
| Utilization over the L | 50% | 49.95% | M |
| Outline | goal: die at most 84,578.0 um2 | 84,783 um2 (box 356.832 x 237.600 um): missed | M, R16 |
| SLVT share | at most 32% of cells | 3.8% | M |
| Power tracks on M6, M7 | at most 30% each | 21.5%, 21.9% on the final database | M |
| Static IR drop | at most 3% per rail | 5.09% on VDD, 4.11% on VSS | M, R16 |
| Pins by interface side, notch and corridor empty of cells, macros, scan flops, chains, layers M2 to M7 | floorplan rules | all pass on the final database (`make check-layout`) | M |
| GDS layers | no shape on V7, M8, V8, M9 | none (`scripts/check_gds_layers.py`, which fails on a planted M8 box) | M |
| Global routing | no overflow | 1,054 (779 over the bank macros, 229 at the inner corner) | M, R15 |
| Detailed routing | no violation | 32 left after 21 passes (24 where four nets cross the notch's obstruction at the inner corner, 8 M4 spacing at the bank macros' pins), no antenna violation | M, R16 |
| DRC | kit deck, nothing beyond a stock block's | passes in the 173 of 864 windows that the deck drew | M |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 caught | pass | M, R07 |
| Scan shift through every chain | all chains | passes on the final database (23,019 flops, five chains) | M |
| No control output unknown after reset | four-state run | passes on the final netlist | M |

`make signoff FINAL_FROM=route SIGNOFF_RECORD=--record` on run M took 2 hours 24 minutes and ended `SIGNOFF FAIL` (R16, section 5). The following table gives each check that did not pass.

| Check | Result | Figure |
|---|---|---|
| slack | open | setup func SS -139.0 ps (606 endpoints); hold func FF -74.4 ps (937), TT -67.6 ps, SS -70.8 ps; shift the same |
| electrical | open | 1,018 pins over the 320 ps slew limit at SS, worst 722 ps |
| clocks | open | core_clk port skew 91.6 ps at SS (limit 50 ps); register clock-pin slew 206.9 ps at TT (limit 60 ps), 170 pins over |
| ir | open | static drop 5.09% on VDD at the corridor's west edge, 4.11% on VSS at a bank macro (limit 3%) |
| routing | open | 24 rule markers: four nets across the notch's obstruction at the inner corner, M4 spacing at the bank macros' pins |
| goals | fail | die area 84,783 um2 against 84,578 um2 (now a pending row) |
| lvs | fail | only because nothing failed under run H's pending row: the layout matches; the row is removed |
| record | fail | only because nothing failed under its pending row: this run wrote `runs/signoff.csv`; the row is removed |

Lock, size, bench, structure, design, coverage, equiv, mutants, crossings, grid, rtl, gatesim, placement, drc, macros, parasitics, corners, power (177.8 mW, an estimate), exceptions, constrained and sdc passed. Of the project's own steps in `make signoff`, `handoff` fails: every view is written, but the abstract check finds the 8 wire segments of the four nets outside the L.

## What is closed and what is open

Closed: the specification (`doc/spec.rst`), interface (`doc/interface.rst`), design review (`doc/design_review.rst`) and integration notes (`doc/integration.rst`); the bit-exact reference model and its studies (`model/`, `runs/model/`); the RTL (`rtl/`), frozen; the testbench (`tb/`), with coverage and mutants passing; constraints for `func` and `shift` (`constraints/`); the seven-metal stack set-up (`flow/stack/make_stack.tcl`); the flow stages from synthesis to GDS (the ECO's routing is open) and the hand-off views (`flow/`, `make handoff`); the floorplan, scan-shift and four-state checks; the crossing, structure, equivalence, placement, grid, macro, power and constraint checks of sign-off.

Open (misses stand in `signoff/pending`, with run M's figures):
- The ECO. It repairs on extracted parasitics (2,409 hold buffers, 42 slew buffers, 858 cells resized on run M), but its detailed routing, run in a new process on the routed database, reported 6,068,495 violations after the first pass and used 35 GB, and was stopped; the final database of run M has no ECO (R16, section 3). The next attempt repairs and routes again in the routing stage's own process, where the router's incremental mode keeps its model of the routed design. `make signoff FINAL_FROM=route` builds the final database from the routed one meanwhile.
- Timing. Setup -139.0 ps at SS: the worst path is a control path from the close unit through the arbiter, query issue and slice control to the output buffer and back, with 114 ps of clock skew between launch and capture and 301 ps in three repeaters across the core. Hold -74.4 ps at FF, mostly at the bank SRAMs' inputs, whose clock pins arrive up to 617 ps on routed wires against the 503 ps balance target on placement estimates (R16, section 5). Global-route parasitics give -264.4 ps before repair against -18.9 ps on placement parasitics after the tree (R15).
- Clock tree. Port-register skew 91.6 ps (limit 50 ps), clock-pin slew 206.9 ps at TT (limit 60 ps) with 170 pins over, worst in the bank field; the register groups span 448 to 602 ps (`scripts/clock_report.tcl` on run M).
- Congestion, four attempts missed. About 1,050 nets must cross the last bank column eastward on M6, the only horizontal layer over the macros, which has about 1,030 free tracks there (R16, section 4). The attempts: a crossbar fence (R13), full M5 and M6 capacity over the field (R13), the crossbar in a box above the field (48,420 overflows, R15), and one M6 strap in four over the field (run P: 933 overflows against 1,054, and ruled out by the sign-off drop at a bank macro, R16). The floorplan's bank field has to change, with a fresh review before its run. Four nets follow global routes through zero-capacity cells into the notch's obstruction at the inner corner; they give the routing shorts and the failing abstract check of `make handoff`.
- IR drop 5.09% on VDD (corridor's west edge) and 4.11% on VSS (a bank macro) against 3%; M7 across the channels moved the worst points (run H: 4.52% and 4.58%).
- The outline goal: run M's die is 84,783 um2 against 84,578 um2, because the floorplan sizes the box from the netlist after the enable change at exactly 50%. A floorplan that held the goal's box (run P, 50.07% utilization) made the CI's floorplan check fail (scan chain 4 then ends on a synchronizer's first stage) and was withdrawn; the scan stitch has to keep synchronizer stages off the chain ends first (R16, section 5).
- Release 1.0 and its record are not made; `runs/signoff.csv` holds run M's figures for the record check, and the hand-off views and integration tables are run M's.
- The stack script drops the Pad bump layer with V9, whose only cut it was, because the detailed router crashed on it (R09). This goes beyond "changes nothing else" in the requirement.
- The flow's comment on the chain order says global routing overflowed twice as much with whole branches as groups; the measured ratio is 2.9 (R12).

## Building and testing

The project needs the tools of this machine image: `signoff` (the sign-off command, which is the only sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3 and the ASAP7 kit in `$FLOW_HOME/platforms/asap7`.

The test command, which `.ci/run` calls, is:

    make ci

It regenerates the test vectors and compares them with the committed ones, runs `signoff run signoff/humpback_plt.toml --only lock,design,bench,coverage,mutants` beside the flow through global placement with the floorplan and flow checks (each also shown to fail on a damaged copy), and runs `signoff run --early` on the placed database. `.ci/run` from a fresh clone with an empty HOME and no other run on the machine passed in 2,395 s (40 minutes) for commit `5d6cddc`, whose tested content is that of this README's commit; it took 2,241 s for commit `7800250`, which failed its floorplan check (R16, section 5). Both are over the aim of 20 minutes. Synthesis (5 minutes) and global placement (about 25 minutes at eight threads) take most of it. No change that keeps every check has shortened it yet.

`make signoff` (2 hours 24 minutes on run M, after the stages) rebuilds every result (stack, synthesis, every stage, GDS), then runs the project's own checks (supply feed points, floorplan and layer rules on the final database, GDS layers, scan shift and four-state simulation on the final netlist), writes the hand-off views and runs `signoff run` on the whole configuration. `make handoff` gathers the GDS, LEF abstract, a Liberty timing model for each corner, netlist, SPEF, SDC of both modes and the stack script in `build/handoff`. Other targets: `make platform`, `make synth`, `make floorplan`, `make pdn`, `make scan`, `make global`, `make place`, `make cts`, `make grt`, `make route` (detailed routing, then the ECO's repair and a second detailed route in the same process), `make final`, `make gds`, `make check-floorplan`, `make check-layout`, `make check-scan`, `make check-xstate`, `make picture`, `make cases`. Results go to `build/`, which is never committed. The mutant proofs in `tests/proofs` run by hand (`sh tests/proofs/prove.sh`).
