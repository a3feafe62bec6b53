# Dedza-HOG detector

`hog_detector` is a HOG pedestrian detector with a histogram-intersection kernel SVM, hardened as one flat block in IHP SG13G2 at 100 MHz. It takes a luma pyramid one level at a time on an AXI4-Stream, scores every 48x96 window on an 8-pixel step against 1,980 piecewise-linear table dimensions, and sends a 64-bit record for every window whose score reaches the programmed threshold. Configuration and the score tables arrive over the chip's register ring on their own clock. The block holds about 32,000 cells (LANES = 6) and seven SRAM macros.

![Routed design](doc/images/routed.png)

The routed design of release 1.1, whose wiring is that of release 1.0 (Metal1 to TopMetal1, without fill and supply straps): the table banks TB0 and TB1 and the histogram bank CH0 along the top, CH1 and LB in the west column, the accumulator banks WA0 and WA1 along the bottom, and the lanes between them.

## Status

Release 1.2, the level-end marker record as a functional ECO on the release 1.1 database, is commit f4588d1, and the design is **signed off** at it and handed over. In a fresh clone of that commit with an empty build folder and no other run beside it, `make signoff` (run 15, runs/15_release_1_2_clean.rst) rebuilt release 1.1's layout and the ECO's from the committed files, byte for byte those of the working build of run 12b, gave **SIGNOFF PASS** for both `hog_detector` (31 checks) and `hog_detector_eco` (32 checks, `lock` and `record` among them) side by side, and passed every own check on both layouts (9 of 9 for release 1.1, 10 of 10 for the ECO, the record path among them), in 5 h 54 min in all. On the clone's layout, `signoff run signoff/hog_detector_eco.toml --release` also gave SIGNOFF PASS (32 checks passed, `record` 16 of 16 against runs/signoff.csv, levels and faults not applicable), as it had on run 12b's. Commit f4588d1 changes only records and documents against dd5cc4f, whose clone in run 13 (runs/13_release_1_2.rst) built the same layouts but whose ECO sign-off run was killed for lack of memory beside a third run. What it changes for the chip: CONTROL bit 1 `level_marker` asks for a marker record after the last record of every accepted start of level, ID reads `32'h484F_4702`, and the block's outline, pins, pin order, placement of every release 1.1 cell and clock tree stay as they were (sign-off's `frozen`, 7 of 7); a release 1.1 host sees only the new ID (doc/interface.rst, "Release 1.1 hosts"). Its LEF and Liberty views are in views/ and its path report in doc/path_report.rst; release 1.1's stay in views/release_1_1/. Against the targets set before the ECO first ran, it adds 476 cells, removes 136 and reroutes 1,129 nets (goals 700 and 1,200): only the nets whose pins changed are routed, in a scratch database where every other wire, with the router's RECT patches, is held as a special wire and spliced back unchanged. Sign-off reads setup +0.373 ns and hold +0.039 ns, DRC with the kit's full deck and LVS are clean, and the worst setup path into `record_data` is +1.040 ns against release 1.1's +0.342 ns, after two buffers on its slow start-cell drivers. The ECO's new wires come closer to the clock trunks than their non-default spacing (217 pairs by `make eco_ndr_spacing`), which sign-off does not check. Run 14 (runs/14_ndr_spacing.rst, branch `exp-ndr`, commit d4a98ad) holds that spacing in the held route: 0 pairs, with SIGNOFF PASS, the `--release` run and its ten own checks passing in its own working build at setup +0.441 ns; it is not in release 1.2, and no fresh clone has built it. Runs 10 to 12 (runs/10_eco_marker.rst, runs/11_eco_held_route.rst, runs/12_eco_patches.rst) record the ECO's layouts up to the one signed off.

Release 1.1 is commit ca948ac, and the design is **signed off** at it. Its RTL, netlist and wiring are those of release 1.0 (commit 2c788d0). The metal fill now sits in the database that sign-off reads, and the hand-off views carry pin access, antenna data and timing over a stated range of input transitions. In a fresh clone with an empty build folder, `make signoff` rebuilt the layout from synthesis in 34 minutes, gave SIGNOFF PASS with the kit's full deck (862 rules and the density rules, 31 checks passed) and passed the nine own checks, in 1 h 40 min in all. On the same layout, byte for byte, `signoff run signoff/hog_detector.toml --release` gave SIGNOFF PASS (31 checks passed, 3 not applicable). The run record is runs/09_release_1_1.rst, and runs/08_release.rst records release 1.0.

Two items stand in signoff/pending with a `tool:` reason, and sign-off passes with a note that nothing fails under them; both were tried again with signoff 1.6d in run 13 (`make kit_probe`, `make fill_extraction`), and both faults remain. The kit's DRC deck gives no TM2.bR marker between two TopMetal2 lines that are both wider than 5 um, so `check_straps` measures the rule. Sign-off's extraction leaves the metal fill out, so `check_fill_timing` times the layout with every fill box extracted as ground, which bounds the fill's effect (`func` setup +0.253 ns and hold +0.037 ns, against +0.342 and +0.031 ns without fill).

| Target | Specification | Measured | Run |
|---|---|---|---|
| scores bit-exact against the model | every test level | 12 of 12 bench runs; 24 of 24 on the synthesized and final netlists | R09 |
| throughput | one strip every 990 cycles | 990 cycles per strip in the sustained run | R09 |
| core clock, setup, slow corner, `func` | 100 MHz, 0.3 ns uncertainty, 5% OCV | +0.342 ns (+0.253 ns with the fill extracted as ground) | R09 |
| hold, fast corner, `func` | 50 ps uncertainty | +0.031 ns (+0.037 ns with the fill as ground) | R09 |
| ring clock | 25 MHz, asynchronous, 1.0 ns setup uncertainty | ring ports +12.70 ns setup (slow), +0.106 ns hold (fast); crossings bounded to 10 ns | R09 |
| scan shift mode | 25 MHz in both domains | setup +5.765 ns (slow), hold +0.031 ns (fast) | R09 |
| pixel input delay | 4.0 ns, west edge | setup +1.719 ns (slow), hold +0.081 ns (fast) | R09 |
| detection output delay | 5.0 ns, east edge | setup +3.508 ns (slow), hold +0.141 ns (fast); `det_tready` +0.579 ns | R09 |
| ring input and output delay | 20 ns each | inputs +12.699 ns, outputs +16.958 ns (slow); hold +0.106 / +0.279 ns (fast) | R09 |
| outline | 1.5:1, fixed at RTL freeze from 48% | die 2,647.68 x 1,765.26 um, 4,673,844 um2 (goal at most 4,673,844) | R09 |
| pin edges | pixels west, detections east, ring north | as specified (`check_floorplan`, `check_views`) | R09 |
| routing layers | Metal1 to Metal5 and TopMetal1; TopMetal2 for power | 0 um of signal wire on TopMetal2 | R09 |
| static IR drop | at most 3% per rail | 0.033% VDD, 0.035% VSS | R09 |
| cells | about 32,000 | 31,964 after synthesis (48,740 placed with tree, repair, taps and fill cells) | R09 |
| DRC and LVS, with density | clean, no waiver | 0 markers with the density rules: 862 rules with the kit's extra rules in `make signoff`, 590 at the release bars; LVS 0 faults over 212,831 instances | R09 |
| metal density | kit's rules | Metal1 to Metal5 40.20 to 51.31%, TopMetal1 28.70%, TopMetal2 40.36%, Activ 36.38% | R09 |
| line and branch coverage | 90% | 100% lines, 98.9% branches | R09 |
| mutants caught | 85% of 30, 70% of 20 in control logic | 27 of 30 (90%), 15 of 20 (75%) | R09 |
| clock skew on `clk`, slow corner | aim 0.35 ns | 0.350 ns (run 05: 0.679 ns) | R09 |
| workload power | reported | 41.43 mW, typical corner, without fill | R09 |
| hand-off views | usable by the chip as delivered | trial top level routed from the LEF alone, 0 violations, 122 of 122 pins; Liberty 2.6 to 7.4 ps pessimistic over the stated transitions, never optimistic | R09 |
| own checks | all pass | 9 of 9: reset X, scan shift through all 8 chains, clock layout, TM2.bR straps, broadcast and shift paths, timing with fill as ground, hand-off views, trial top level, path report | R09 |

R09 is run 09, the `make signoff` of release 1.1 (commit ca948ac) in a fresh clone, with the release run on the same layout (runs/09_release_1_1.rst). Slack is sign-off's, on its own extraction with 5% OCV, which leaves the fill out. The worst paths behind each figure are in runs/08_release.rst and views/release_1_1/hog_detector_path_report.rst, and they are unchanged in release 1.1.

Release 1.2 beside release 1.1, from sign-off of run 15 in a fresh clone (runs/15_release_1_2_clean.rst), whose figures equal those of run 12b on the working build (runs/12_eco_patches.rst):

| Figure | Release 1.1 (R09) | Release 1.2 (run 15) |
|---|---|---|
| setup, slow corner, `func` | +0.342 ns | +0.373 ns |
| worst setup into `record_data` (bound: at most 10 ps below release 1.1) | +0.342 ns | +1.040 ns |
| hold, fast corner | +0.031 ns | +0.039 ns |
| timing with the fill as ground, setup / hold | +0.253 / +0.037 ns | +0.236 / +0.047 ns |
| cycles per strip, sustained run | 990 | 990, marker on |
| cell area | 952,295 um2 | 956,590 um2 |
| workload power, typical corner | 41.43 mW | 41.59 mW |
| `clk` skew, slow corner | 0.350 ns | 0.332 ns |
| ECO size (goals) | | 476 cells added (700), 136 removed, 1,129 nets rerouted (1,200) |
| DRC with density, LVS | clean | clean |
| mutants caught, all / control logic | 90% / 75% | 90% / 80% |

RTL freeze: the RTL is frozen at commit 9c972f3 and unchanged since 67ad79b. Its scan netlist has 840,818 um2 of standard cells, and the outline from 48% utilization is a die of 2,647.68 x 1,765.26 um (4.674 mm2, 1.5:1, long side horizontal), fixed since then and held by the locked outline goal. The locked `cells` figure (64,000) is a ceiling at twice the planned count, and the sign-off configuration tightens `size_ratio` to hold synthesis to 48,000 cells.

Closed:
- specification, interface, verification note, review table and integration notes (doc/)
- reference model and test cases (model/, tests/cases/)
- full-size RTL with every unit (rtl/) and the top-level bench (tb/), bit-exact, with mutants and coverage in CI; the start-of-level wait of `pix_tready` is stated and checked exactly
- constraints for the `func` and `shift` modes (constraints/)
- the flow from synthesis to GDS (flow/): scan stitching in 8 chains, balanced clock trees, global and detailed routing, a scripted ECO on the routed database, metal fill in the final database and streaming; each stage reruns only when its inputs' content changes
- hand-off views (`make views`, views/): a LEF whose obstructions leave each pin reachable, shown by a trial top level, with antenna data on every signal pin; Liberty views that state their input transition range and are never optimistic over it
- the path report (views/release_1_1/hog_detector_path_report.rst for release 1.1), written by `make signoff` from the run it has just signed off
- the fill's effect on timing, bounded with the fill extracted as ground and repaired by keeping fill away from the nets that it would slow past their margin
- the kit's fill rules, shown to be in its DRC deck (`make kit_probe`)
- the whole sign-off run in both modes with the density rules, and the project's own checks (checks/)
- RTL freeze, release 1.0 and release 1.1
- release 1.2 (commit f4588d1, run 15: a fresh clone's `make signoff` with SIGNOFF PASS for both configurations and every own check passing on both layouts): the level-end marker specified, its RTL, model, case and bench patches in eco/ with their function checks in CI (15 min 6 s for all of `make ci`), the ECO stages from the patched synthesis to the ECO's GDS and views, the `[frozen]` table and its `except` list, the ECO's goals on `nets_rerouted` and `cells_added` (met in runs 11 and 12 by the held route and the kept twins), and the off-grid clock-to-output check in `check_views`

Open:
- the ECO's path report names its final DEF as build/final.def in its opening line, though the SHA-256 that it gives is that of build/eco/final.def (flow/path_report.tcl, a release 1.1 script left as it is in release 1.2; the branch `exp-ndr` names build/eco/final.def)
- the ECO's new wires keep only the LEF's spacing from held wires of the clock trunks, whose non-default rule asks for twice that: 217 pairs closer than the rule in run 12b (218 in run 12a) against 64 in release 1.1 by the same estimate (`make eco_ndr_spacing`, runs/12_eco_patches.rst); sign-off's routing check does not hold the rule. Obstructions grown around the held trunk wires in the held route gave 0 pairs in run 14's working build (branch `exp-ndr`, commit d4a98ad), with SIGNOFF PASS, the `--release` run and its ten own checks passing, but without a fresh clone
- the ECO's held route releases a kept net wherever the router cannot reach a pin past it (71 nets in the patch route of run 12, 38 in its first repair round), and eco/pin_access.py does not model the router's own choice of access point or the supply via stacks
- sign-off's extraction leaves the metal fill out (pending `tool:` row), so its slack, electrical, clock, power and drop figures are without fill; our bound treats the fill as grounded, floating fill was not extracted, and clock slew, port skew, power and drop were not measured with fill; the keep-out margins (1.0 ns of setup, 1.9 times the capacitance) were chosen once, not iterated (doc/integration.rst)
- the kit's DRC deck gives no TM2.bR marker between two wide TopMetal2 lines (pending `tool:` row, `make kit_probe`); `check_straps` measures the rule and passes
- a `--release` run leaves out the kit's extra DRC rules, among them the fill widths and fill-to-fill spacings, which only `make signoff` checks
- the Liberty views are nominal, with no on-chip variation, and valid only within their stated input transitions (0.029 to 0.48 ns slow, 0.011 to 0.23 ns fast) and output loads (up to 0.25 pF); the fast end is not a Liberty attribute, clock-to-output between the points of the load axis is checked at the middle of each interval only, the earliest and latest clock-to-output arcs rely on OpenSTA's reading of conditions, and no typical-corner Liberty is written (doc/integration.rst)
- the LEF's antenna data gives no cumulative ratio (`ANTENNAMAXAREACAR`) of the block's own metal below each pin's join, and no chip-level antenna check was run with it
- the trial top level shows access to each pin along its own track from outside the block, not by vias or from the side, and no DRC deck ran on it; OpenROAD's router also accepted the release 1.0 LEF, which only the check's clearance test rejects
- `clk` skew is 0.350 ns at the slow corner, exactly at the aim of 0.35 ns; the balancing step of about half a buffer and the tree estimate's error against extraction limit it
- eight mutants survive (3 of 30, 5 of 20 in control logic), each with its reason in doc/verification.rst
- the SRAMs' self-test ports are tied off in the block, so the seven macros can be tested only through function (doc/integration.rst)

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which judges every result and is the only sign-off), Verilator, Icarus Verilog, Yosys with `read_slang`, OpenROAD, KLayout with its Python module, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT` with OpenROAD-flow-scripts' platform in `$FLOW_HOME`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: regenerates the cases, runs the function checks (lock, design, bench, coverage, mutants), the flow through placement with the floorplan check, and the early sign-off |
| `make bench` | the twelve bench runs through `signoff` |
| `make cases` | regenerates tests/cases from the model and self-checks the model |
| `make place` | synthesis to placement in `build/` |
| `make gds` | the flow on to the routed and repaired design, its metal fill in the final database, and the filled stream |
| `make check_floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make views` | the hand-off views in `build/views/`: GDS, LEF with the antenna data of every signal pin, netlists with and without supply pins, Liberty of both modes at the slow and fast corners, and the SDC of both modes |
| `make update_views` | copies the built LEF and Liberty files to views/, where sign-off holds them equal to the ones it builds, and the built path report to doc/path_report.rst |
| `make trial_top` | a trial top level from the hand-off LEF alone (or `TRIAL_TOP_LEF`): the block as a macro with a port in front of each signal pin, routed by OpenROAD |
| `make checks` | the own checks on the final files: four-state reset, scan shift, clock skew and insertion, TM2.bR spacing, broadcast and shift paths, timing with the fill as ground, hand-off views, trial top level, path report |
| `make fill_timing` | the worst setup and hold paths of each mode and corner with the metal fill extracted as ground, beside those without fill, in build/reports/ |
| `make fill_extraction` | extracts the block with the fill of one window as fill shapes and as ground shapes, to show what the extractor sees |
| `make kit_probe` | runs the kit's DRC rules on small cases of TM2.bR and the fill rules and lists the markers of each |
| `make path_report` | writes build/views/hog_detector_path_report.rst, the worst setup paths through the table broadcast and the shift network stage by stage, from the final database and the SPEF of the signed-off run in `SIGNOFF_OUT` |
| `make worst_paths` | the two worst setup and hold paths of each mode and corner, from the same files, in build/reports/ |
| `make signoff` | the flow to GDS with the views, trial top level and fill timing, the sign-off run (`build/signoff/hog_detector`), its parasitics and path report, and the own checks; `SIGNOFF_FLAGS=--record` writes the run's figures to runs/signoff.csv |
| `signoff run signoff/hog_detector.toml --release` | sign-off at the release bars on a built layout |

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
| eco/ | release 1.2's level-end marker ECO on the release 1.1 database: patches, scripts, make rules and sign-off configuration, outside the build and CI, which run at commit f4588d1 |
| checks/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and open items |
| views/ | the generated LEF and Liberty views for chip integration |
| doc/ | specification, interface, verification, design review, integration notes and the path report |
| runs/ | the run table, the records of runs that decided something, and the sign-off figures |
