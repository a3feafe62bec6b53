Release 1.2 candidate: the level-end marker ECO
===============================================

Release 1.2 adds the level-end marker record (CONTROL bit 1 ``level_marker``, ID ``32'h484F_4702``) as a functional ECO on the release 1.1 database. The sources of release 1.1 stay as they are: ``make eco_sources`` applies the patches in eco/ to a copy under ``build/eco/src``, the frozen synthesis script synthesizes the copy, and the ECO stages copy the changed cones into the release 1.1 database before fill. This record is of the working build, run 10. The ECO is **not signed off**: it misses its own goal on ``nets_rerouted`` and the record path bound, as set out below. Run 10a is the layout of commit fbfca73, run 10b that of commit 3905d27.

Start database
--------------

The working build was made from an empty folder in this session, at commit 2760a91, with ``make gds``. Its final DEF has the SHA-256 527c1c820c2afa52, the one that release 1.1's path report names, so the start database is release 1.1's byte for byte as far as its DEF shows; its final netlist and the GDS were not compared with a stored copy. Release 1.1 was signed off again on it, below.

Function
--------

The patched copy, with the marker on in every bench run that can carry it, passed the function checks in CI (``make ci`` in a fresh clone of commit 1ba55df): lock, design, bench (16 of 16 items), coverage and mutants, for release 1.1 and for the patched copy alike, in 15 min 6 s with the release 1.1 flow running beside it on the same machine, and again in 13 min 17 s in a fresh clone of commit 436d7e5. doc/verification.rst gives the marker's tests and figures (cycles per strip 990 with the marker on, 100% lines and 98.9% branches, 27 of 30 and 16 of 20 mutants caught).

Patch
-----

The frozen synthesis of the patched copy gives 32,209 cells, against 31,971 for release 1.1. ``make eco_diff`` compares the two netlists endpoint by endpoint (register inputs, clock-gate enables, output ports, macro pins)::

   endpoints compared       19111
   changed endpoints        1074
     proved by ABC equal    1428 of 1446 suspect
   new endpoints            48
   removed registers        0
   new registers            24
   cone cells to copy       449
   reused release nets      272 proved, 46 refused
   patch size in cells      473

``make eco_patch`` lays the cones onto the start database and holds the result equal to the patched netlist at every endpoint (19,141 endpoints by simulation, 1,122 of 1,122 patched endpoints proved by ABC)::

   cells added              478
     copied logic           449
     new registers          24
     tie cells              5
   cells removed            233
   endpoint pins rewired    328
   reused database nets     357
   reused buffer trees      62, keeping 808 endpoints on their nets
   new nets                 478
   clk chain lengths        1129 1128 1128 1129 1132 1138 1136 (longest / shortest 1.009)

The 24 new flops are scan flops in the clk chains, clocked from leaves of the clock gates and ports that the patched RTL names. The new synchronizer ``u_level_marker.u_marker_sync`` is listed among the crossings of signoff/hog_detector_eco.toml.

Placement, routing and repair
-----------------------------

New cells go to the mean of the pins that they join and are legalized with every start cell locked and with placement blockages over the start's routed Metal1 (170,893 shapes): mean distance from the centroid 6.4 um, largest 96.2 um. The incremental route made 982 nets again, with no DRC marker and 4 antenna violations, which repair mended.

Repair runs twice, each time followed by an incremental route of the nets whose pins changed. In run 10a the first round, on the routed ECO with its extraction, inserted 69 buffers on 27 nets over the fanout limit of 8 (among them ``marker_select``, which drives both halves of the write port), 25 hold buffers and 15 setup buffers, and resized 16 cells, two of them start cells that had room beside them (118 cells added, 176 nets routed again). The second round, on the first round's extracted result, repaired setup to 0.36 ns and hold to 0.04 ns (13 cells added, 14 nets). The flow's final stage then reads, in ``func``, slow setup +0.246 ns (``det_tready`` to the clock gate of queue entry 10), fast hold +0.040 ns, and no negative slack at either corner.

Record path
-----------

The worst setup path into the registered record data, each database with its own final extraction (``make eco_timing``)::

   release  into record_data    +0.342 ns  u_window_acc.scan_lane[0]$_DFFE_PN0P_/Q -> record_data[28]$_DFFE_PP_/D
   eco      into record_data    +0.307 ns  u_window_acc.scan_lane[0]$_DFFE_PN0P_/Q -> record_data[49]$_DFFE_PP_/D

The logic of the path is unchanged: the marker has its own register and a registered select at the queue's write port, and no cell on the path was resized by the ECO. Its wires were not all kept: the net into ``record_data[49]`` was routed again as a neighbour of new wires, and the load-enable nets that fan out to all 64 bits gained capacitance from new wires beside them (``_17425_`` 60.3 to 69.5 fF). The path is 35 ps slower, against the bound of 10 ps: **missed**.

Frozen table and size goals
---------------------------

Sign-off's ``frozen`` and ``goals`` checks on the ECO's unfilled database (a probe copy of the configuration with ``files.odb`` pointed at it, run before the full sign-off)::

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 233 changes
           note: clock_tree: frozen.except allows 24 changes
   figures: cells_added=592 cells_removed=233 cells_resized=2 cells_moved=0 nets_rerouted=2285
   fail nets_rerouted: 2285 (at most 1200)

The goals were set from the patch plan before the first routed run: ``cells_added`` at most 700 (met, 592) and ``nets_rerouted`` at most 1,200 (**missed**, 2,285 here and 2,286 in the full run below, which counts the new fill as one net). A comparison of the two final DEFs net by net accounts for the count: 592 new nets, 233 removed, 536 start nets whose pins changed, and 950 start nets whose pins are the same but whose wires the detailed router ripped up and laid again, 500 of them in the ECO's own routing and the rest in the two repair rounds. The goal allowed about 30% over the plan's 929 nets for such neighbours; the router moved more than the whole plan.

What was tried
--------------

- The first plan rewired every changed endpoint to its new cone. The 64 write-port selects then fed all 16 queue entries directly, so 1,074 endpoint pins were rewired, 349 start cells removed (116 of them buffers and 18 hold cells of release 1.1's trees) and repair inserted 187 fanout buffers. After one repair round sign-off's ``frozen`` failed on the 349 removed cells and the 24 new flops (the flops keep their RTL names, so the ``except`` pattern ``eco_*`` matched nothing), ``nets_rerouted`` was 2,214, setup was -0.195 ns from ``det_tready`` to ``queue_empty`` and the record path +0.293 ns. The plan now drives the top of each release buffer tree whose endpoints all move to one new net (62 trees), and the ``except`` list is written from the plan (``make eco_frozen``).
- One repair round repaired against estimates for the new wires, and the routed result missed setup by 0.226 ns; the second round, on the routed and extracted first round, closed it.
- Repair gave every cell present at its start its old master back when it grew into a neighbour, the patch's own cells too, which undid every setup fix on the new logic. Only start cells are held so now.
- Placement blockages over the start's Metal1 wiring cut the start nets ripped up by the ECO's own routing from 572 to 500.

.. image:: ../doc/images/routed_eco.png

The routed ECO of run 10b (commit 3905d27), drawn by flow/picture.py from its unfilled GDS (``make eco_picture``). At this scale it looks as release 1.1 does; the picture does not mark the added cells, whose places were not plotted.

Sign-off run 10a
----------------

``signoff run signoff/hog_detector_eco.toml -j 7`` on the layout of commit fbfca73, with the kit's extra rules and the density rules (1 h 2 min for DRC)::

   ERROR rebuilt      0 of 1 items passed      there is no file views/hog_detector.lef
   PASS  lock, design, size, structure, placement, antenna, grid, equiv, bench (16 of 16), parasitics, corners,
         slack (39 of 39), macros, constrained, clocks, exceptions, sdc, frozen (7 of 7), coverage, power,
         gatesim (24 of 24), routing, ir, lvs, rtl, mutants (27 of 30, 16 of 20), drc (862 rules, density)
   FAIL  electrical   13 of 19 items passed
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_172_clk_regs/X 12 (at most 8)
   FAIL  crossings    8 of 11 items passed
           fail unlisted/func: ring_level_marker (ring_clk) to u_level_marker.u_marker_sync.stage1 (clk)
   FAIL  goals        3 of 4 items passed
           fail nets_rerouted: 2286 (at most 1200)
   ERROR record       0 of 1 items passed      runs/signoff.csv has no row for hog_detector_eco
   figures: bench_cycles_per_strip=990 synth_cells=32202 die_area_um2=4.6738e+06 cell_area_um2=9.5683e+05
            wire_length_um=2.6161e+06 power_mw=41.585 setup_slack_ns=0.29437 hold_slack_ns=0.039582
   SIGNOFF FAIL hog_detector_eco (not signed off): 27 passed; failed: crossings, electrical, rebuilt, goals, record

Sign-off's own extraction gives setup +0.294 ns and hold +0.040 ns; the IR drop is 0.033% on VDD and 0.035% on VSS, and the workload power 41.59 mW against release 1.1's 41.43 mW. Gate-level simulation ran all 24 runs on the synthesized and final netlists of the patched design, among them the runs that put the marker into every queue entry (DR-E1). DRC and LVS are clean, and sign-off notes that nothing fails under the pending TM2.bR row; the kit's deck still gives no TM2.bR marker between two 10 um TopMetal2 lines 3 um or 4.9 um apart (``make kit_probe`` with signoff 1.6d), so the row stays, as does the parasitics row: ``make fill_extraction`` again shows the extractor changing no net for fill shapes and 324 nets by 0.246 pF for the same boxes as ground.

Three of the five failures are mended in commit 3905d27. The plan hung new flops on clock leaves by their count before the patch, so that one leaf took 12 loads; it now counts the loads that it has already added, for the scan-enable nets too. The crossing entry named the synchronizer's input pin, which the flat netlist does not keep; it now names the source register, ``ring_level_marker``. ``rebuilt`` fails because the ECO's views are not committed while it is not signed off, and ``record`` because runs/signoff.csv holds no row for hog_detector_eco, which a passing run with ``--record`` would write.

Sign-off run 10b
----------------

The same run on the layout of commit 3905d27, made again from the patch stage on, in a checkout where the lock file is not at hand (``lock`` not applicable; it passed in run 10a)::

   PASS  design, size, structure, placement, grid, antenna, bench (16 of 16), equiv, parasitics, electrical (19 of 19),
         corners, slack (39 of 39), crossings (11 of 11), clocks, constrained, exceptions, sdc, macros, frozen (7 of 7),
         coverage, power, gatesim (24 of 24), routing, ir, rtl, lvs, mutants, drc (862 rules, density)
   FAIL  goals        3 of 4 items passed
           fail nets_rerouted: 2260 (at most 1200)
   ERROR rebuilt      there is no file views/hog_detector.lef
   ERROR record       runs/signoff.csv has no row for hog_detector_eco
   figures: bench_cycles_per_strip=990 synth_cells=32202 cell_area_um2=9.5666e+05 wire_length_um=2.6173e+06
            power_mw=41.597 setup_slack_ns=0.28348 hold_slack_ns=0.039559
   SIGNOFF FAIL hog_detector_eco (not signed off): 28 passed; failed: rebuilt, goals, record

The plan's fix moved the new flops onto leaves with room, and repair then needed one hold buffer where run 10a needed 25; 592 cells were added, 62 of them fanout buffers. The net-by-net comparison of the final DEFs gives 577 new nets, 233 removed, 539 with changed pins and 935 whose wires alone changed. ``make eco_timing`` gives worst setup +0.235 ns (``det_tready`` to the gate of queue entry 13) and +0.315 ns into ``record_data[28]``; ``check_record_path``, on the parasitics of the two sign-off runs, reports the ECO 26.8 ps below release 1.1 and fails.

Release 1.1 with signoff 1.6d
-----------------------------

The release 1.1 layout of this build (final DEF SHA-256 527c1c820c2afa52) gave SIGNOFF PASS with signoff 1.6d, the kit's extra rules and the density rules: 30 checks passed, with ``lock`` not applicable in that checkout, ``rebuilt`` holding the LEF and Liberty files of views/release_1_1 equal to the ones built here, and every figure equal to run 09's (setup 0.34167 ns, hold 0.030588 ns, 41.426 mW, ``record`` 16 of 16).

Own checks on run 10a
---------------------

``make eco_checks`` ran the own checks on the ECO's files and run 10a; 7 of 10 passed::

   check_reset_x      PASS  the patched RTL from reset, status read returns ID bytes 02 47 4f 48
   check_scan         PASS  chains 0 to 6 on clk at 1,128 to 1,138 flops and chain 7 on ring_clk at 580, each shifted
                            2,284 times with 0 wrong bits, the 24 new flops among them
   check_layout       PASS  clk skew 0.347 ns at the slow corner (release 1.1: 0.350 ns), ring_clk 0.287 ns
   check_straps       PASS  9,455 TopMetal2 shapes, 9,417 of them fill, no spacing under 5 um (TM2.bR)
   check_paths        PASS
   check_fill_timing  PASS  func slow setup +0.294 ns without fill, +0.189 ns with the fill as ground; fast hold +0.040 ns
   check_views        FAIL  missing views/hog_detector.lef (the ECO's views are not committed)
   check_trial_top    PASS  122 of 122 pins routed from the ECO's LEF alone, 0 violations
   check_path_report  FAIL  no path report, which make signoff writes only after a sign-off run with the verdict PASS
   check_record_path  FAIL  missing release 1.1 sign-off parasitics in this build (no release 1.1 sign-off had run in it)

``check_views`` and ``check_path_report`` fail because the ECO is not signed off and its views are not committed. ``check_record_path`` could not run in this build; on the flow's own extraction ``make eco_timing`` gives +0.307 ns against +0.342 ns, which is outside its bound of 10 ps.

On run 10b the same ten checks gave the same outcome, 7 of 10: scan through all 8 chains with 0 wrong bits, clk skew 0.350 ns, fill as ground +0.142 ns setup (+0.283 ns without) and +0.041 ns hold, trial top 122 of 122. ``check_views`` and ``check_path_report`` failed as above, and ``check_record_path``, with release 1.1's sign-off parasitics from the run above, failed at 26.8 ps below release 1.1.

Open
----

- ``nets_rerouted`` 2,286 (run 10a) and 2,260 (run 10b) against the goal of 1,200, and the record path 35 ps (10a, flow extraction) and 26.8 ps (10b, sign-off parasitics) slower against the bound of 10 ps. Both come from the detailed router laying start wires again around the new ones. A trial that marked every untouched net's wires as fixed before the ECO's routing left the router with 2,955, 784, 677 and 524 violations in its first four rounds and was stopped (a scratch script, not committed, so these figures cannot be made again from the repository); the router must be allowed to move some start wires, and which ones is the next question.
- The ECO's views are not committed, so ``rebuilt`` fails, and runs/signoff.csv has no row for the ECO.
- A fresh clone's ``make signoff`` with both configurations and the release run of the ECO were not run.
