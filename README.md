# Dedza-HOG detector

`hog_detector` is a HOG pedestrian detector with a histogram-intersection kernel SVM, hardened as one flat block in IHP SG13G2 at 100 MHz. It takes a luma pyramid one level at a time on an AXI4-Stream, scores every 48x96 window on an 8-pixel step against 1,980 piecewise-linear table dimensions, and sends a 64-bit record for every window whose score reaches the programmed threshold. Configuration and the score tables arrive over the chip's register ring on their own clock. The block holds about 32,000 cells (LANES = 6) and seven SRAM macros.

![Routed design](doc/images/routed.png)

The picture shows the routed design of run 05 (Metal1 to TopMetal1, without the supply straps): the table banks TB0 and TB1 and the histogram bank CH0 along the top, CH1 and LB in the west column, the accumulator banks WA0 and WA1 along the bottom, and the lanes between them. The placed design is in doc/images/placed.png.

## Status

The design is **signed off**: `signoff run signoff/hog_detector.toml` gave SIGNOFF PASS (29 checks passed, 5 not applicable) on the routed and streamed database of run 05, built by the flow of commit 9c972f3, and the five own checks pass on it. `make signoff` in a fresh clone of commit b9267da rebuilt the same layout (identical DEF) and gave SIGNOFF PASS again with the same figures in 88 minutes. None of the open items below is a sign-off miss: one is a limit of the locked configuration and the rest are notes on what is not checked or could be better.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| detections bit-exact against the model | every case | 12 of 12 bench runs pass, also on the synthesized and final netlists | run 05, 9c972f3 |
| cycles per strip | at most 990 | 990 | workload run, run 05 |
| cells | about 32,000 | 31,961 without buffers and ties | run 04, 8ad8369 |
| utilization at the floorplan | 48% | 48.0% | run 04, 8ad8369 |
| die at RTL freeze | 1.5:1, long side horizontal | 2,647.68 x 1,765.26 um (4.674 mm2) | run 04, 8ad8369 |
| clk at 10 ns, slow corner, func | setup slack at least 0 | +0.201 ns (sign-off, extracted, 5% OCV, 0.3 ns uncertainty) | run 05, 9c972f3 |
| hold, fast corner, both modes | at least 0 | +0.022 ns | run 05, 9c972f3 |
| mutants caught | 85% of 30, 70% of 20 in control logic | 27 of 30 (90%), 15 of 20 (75%) | bench of a13f8e0 on the RTL of 9c972f3 (run 05: 26 of 30) |
| line and branch coverage | 90% | 100% lines, 98.9% branches | run 05, 9c972f3 |
| DRC and LVS | clean, no waiver | 0 markers over 862 rules, 0 LVS faults | run 05, 9c972f3 |
| static IR drop | at most 3% | 0.03% VDD, 0.035% VSS | run 05, 9c972f3 |
| power at the workload | reported | 40.58 mW (typical corner) | run 05, 9c972f3 |
| own checks | all pass | 5 of 5 | run 05, 9c972f3 |

RTL freeze: the RTL is frozen at commit 9c972f3, and is unchanged since 67ad79b. Its scan netlist has 840,818 um2 of standard cells, and the outline from 48% utilization is a die of 2,647.68 x 1,765.26 um (4.674 mm2, 1.5:1, long side horizontal), fixed from then on.

Closed:
- specification, interface, verification note and review table (doc/)
- reference model and test cases (model/, tests/cases/)
- full-size RTL with every unit (rtl/) and the top-level bench (tb/), bit-exact, with mutants and coverage in CI
- constraints for the `func` and `shift` modes (constraints/)
- the flow from synthesis to GDS (flow/): scan stitching in 8 chains, clock trees, global and detailed routing, a scripted ECO on the routed database, fill and streaming
- the whole sign-off run in both modes, and the project's own checks (checks/)
- RTL freeze
- the start-of-level wait of `pix_tready`, stated in the interface note and checked by the bench at every start of level, which catches the one mutant that changed an output in run 05

Open:
- the locked planned size (`cells = 64000`) is twice the specification's 32,000 cells; until the lock is corrected the sign-off configuration tightens `size_ratio` to hold synthesis to 48,000 cells, and signoff/pending lists the item
- metal density is not checked, since the block carries no metal fill; fill is left to chip integration
- in a probe, the kit's DRC deck gave no TM2.bR marker for two 10 um TopMetal2 straps 3 um apart, so sign-off's DRC cannot be relied on for that rule; `check_straps` measures the TopMetal2 spacing itself and passes
- clock skew at the flops is 0.68 ns on `clk` at the slow corner since far clock sinks got buffers of their own; it has no limit and costs no slack, but a tighter tree would leave more hold margin

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which judges every result and is the only sign-off), Verilator, Icarus Verilog, Yosys with `read_slang`, OpenROAD, KLayout with its Python module, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT` with OpenROAD-flow-scripts' platform in `$FLOW_HOME`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: regenerates the cases, runs the function checks (lock, design, bench, coverage, mutants), the flow through placement with the floorplan check, and the early sign-off |
| `make bench` | the twelve bench runs through `signoff` |
| `make cases` | regenerates tests/cases from the model and self-checks the model |
| `make place` | synthesis to placement in `build/` |
| `make gds` | the flow on to the routed, repaired and streamed design |
| `make check_floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make views` | the hand-off views in `build/views/`: GDS, LEF, netlists with and without supply pins, Liberty of both modes at the slow and fast corners, and the SDC of both modes |
| `make update_views` | copies the built LEF and Liberty files to views/, where sign-off holds them equal to the ones it builds |
| `make checks` | the own checks on the final files: four-state reset, scan shift, clock skew and insertion, TM2.bR spacing, path report, hand-off views |
| `make path_report` | writes doc/path_report.rst, the worst setup paths through the table broadcast and the shift network stage by stage, from the final database and the SPEF of the sign-off run in `SIGNOFF_OUT` |
| `make worst_paths` | the two worst setup and hold paths of each mode and corner, from the same files, in build/reports/ |
| `make signoff` | the flow to GDS, the views, the whole sign-off run, the sign-off parasitics into `build/views/` and the own checks; it takes about two hours |

`build/` may be a link to a folder elsewhere; every result is rebuilt from the committed files. Flow stages run OpenROAD on 4 threads, and detailed routing and the ECO on `ROUTE_THREADS` (8).

## Layout

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking top-level bench |
| model/ | the reference model and the case generator |
| tests/cases/ | generated test levels, tables and expected records |
| constraints/ | one SDC per mode |
| flow/ | Yosys, OpenROAD and KLayout scripts, one per stage |
| checks/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and open items |
| views/ | the generated LEF and Liberty views for chip integration |
| doc/ | specification, interface, verification and design review |
| runs/ | the run table, the records of runs that decided something, and the sign-off figures |
