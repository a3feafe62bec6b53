# Dedza-HOG detector

`hog_detector` is a HOG pedestrian detector with a histogram-intersection kernel SVM, hardened as one flat block in IHP SG13G2 at 100 MHz. It takes a luma pyramid one level at a time on an AXI4-Stream, scores every 48x96 window on an 8-pixel step against 1,980 piecewise-linear table dimensions, and sends a 64-bit record for every window whose score reaches the programmed threshold. Configuration and the score tables arrive over the chip's register ring on their own clock. The block holds about 31,000 cells (LANES = 6) and seven SRAM macros.

![Placed design](doc/images/placed.png)

The picture shows the placed design of run 02 (commit 26320fa): the table banks TB0 and TB1 and the histogram bank CH0 along the top, CH1 and LB in the west column, the accumulator banks WA0 and WA1 along the bottom, and the lanes between them.

## Status

The design is **not signed off**. The RTL, the bench and the flow through placement are complete at full size; the clock tree, routing and GDS are being brought up.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| detections bit-exact against the model | every case | 12 of 12 bench runs pass | bench, 67ad79b |
| cycles per strip | at most 990 | 990 | workload run, 67ad79b |
| cells | about 32,000 | 31,152 without buffers and ties | run 01, 66caef2 |
| utilization at the floorplan | 48% | 47.9% | run 02, 26320fa |
| die | 1.5:1, long side horizontal | 2,630.88 x 1,753.92 um | run 02, 26320fa |
| clk setup at placement, slow corner | WNS at least -0.5 ns | +0.768 ns (ideal clocks) | run 02, 26320fa |
| mutants caught | 26 of 30, 14 of 20 in control logic | 24 of 30, 12 of 20 | mutants check, 67ad79b |
| sign-off | SIGNOFF PASS | not yet run on a routed database | |

Closed:
- specification, interface and review table (doc/)
- reference model and test cases (model/, tests/cases/)
- full-size RTL with every unit (rtl/) and the top-level bench (tb/), passing
- constraints for the `func` and `shift` modes (constraints/)
- flow through synthesis, scan replacement, floorplan, power grid and placement (flow/), with the floorplan check
- lane count set from trial synthesis

Open:
- mutants below the bars (see above)
- scan stitching, clock tree, routing, GDS and the whole sign-off run
- the project's own scripts for scan shift, four-state reset, skew, TM2.bR spacing and path reports
- coverage in CI and RTL freeze
- the locked planned size (`cells = 64000`) is twice the specification's 32,000 cells; until the lock is corrected the sign-off configuration tightens `size_ratio` to hold synthesis to 48,000 cells, and signoff/pending lists the item

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which judges every result and is the only sign-off), Verilator, Yosys with `read_slang`, OpenROAD, KLayout with its Python module, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: regenerates the cases, runs the function checks (lock, design, bench, mutants), the flow through placement with the floorplan check, and the early sign-off |
| `make bench` | the twelve bench runs through `signoff` |
| `make cases` | regenerates tests/cases from the model and self-checks the model |
| `make place` | synthesis to placement in `build/` |
| `make check_floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make signoff` | the flow to GDS and the whole sign-off run |

`build/` may be a link to a folder elsewhere; every result is rebuilt from the committed files.

## Layout

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking top-level bench |
| model/ | the reference model and the case generator |
| tests/cases/ | generated test levels, tables and expected records |
| constraints/ | one SDC per mode |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, verification and design review |
| runs/ | the run table and the records of runs that decided something |
