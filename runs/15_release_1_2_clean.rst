Release 1.2, clean rebuild
==========================

Run 15 is the clean rebuild that run 13 (runs/13_release_1_2.rst) did not finish: a fresh clone of commit f4588d1, with an empty build folder, ran ``make signoff`` with no other run on the machine beside it. Commit f4588d1 differs from dd5cc4f, the commit of run 13, only in runs/, doc/ and the README, so every input of the flow, the ECO and sign-off is the same. The clone lay beside the main checkout, where the locked limits are found, so ``lock`` was judged in both sign-off runs.

Clean rebuild
-------------

The clone ran from 04:49 to 10:43 UTC, 5 h 54 min in all, and exited 0. The session's other runs beside it were light until the sign-off pair began: the own checks of run 14's candidate at 3 threads, and two sign-off runs of that candidate (``-j 7``) that ended before 08:00, all in another folder.

.. list-table::
   :header-rows: 1

   * - Part
     - Time
     - Result
   * - release 1.1 from synthesis to the filled GDS
     - 62 min
     - synthesized netlist (SHA-256 5ce486340acbd7b1), final DEF (527c1c820c2afa52), GDS (578a9516e5a1b478) and netlist (037b39c42d1b03cd) byte for byte those of runs 12b and 13
   * - release 1.1 views, fill timing, pictures
     - 31 min
     - LEF and Liberty files equal to views/release_1_1/ (sign-off's ``rebuilt``)
   * - the ECO from the patched synthesis to its unfilled database
     - 2 h 0 min
     - placed DEF (SHA-256 049a4a2bc49406c4) as in run 12b
   * - the ECO's fill, GDS, views, trial top level and fill timing
     - 35 min
     - final DEF (SHA-256 113d49a7d5cb2a10), final GDS (8f21ede893792c33) and netlist (6506b6550a4a4be2) byte for byte those of runs 12b and 13; LEF and the four Liberty files equal to views/, path report equal to doc/path_report.rst
   * - both sign-off runs side by side (``-j 7`` each)
     - 1 h 12 min
     - release 1.1: SIGNOFF PASS; the ECO: SIGNOFF PASS
   * - sign-off parasitics, path reports and both sets of own checks
     - 33 min
     - release 1.1: 0 of 9 own checks failed; the ECO: 0 of 10 failed

The clone's picture of the ECO's routed layout without fill is byte for byte doc/images/routed_eco_12b.png:

.. image:: ../doc/images/routed_eco_12b.png

The two sign-off runs held 11.1 and 9.8 GB at most in their main processes, and the machine had 11 GB free at its fullest, while both DRC runs and their extra decks were going.

Sign-off
--------

Release 1.1, ``signoff run signoff/hog_detector.toml -j 7``, with DRC on the kit's full deck in 4,183 s::

   PASS  lock         2 of 2 items passed
   PASS  drc          3 of 3 items passed, 4183 s
   SIGNOFF PASS hog_detector: 31 passed; not applicable: frozen, levels, faults

Its figures equal runs/signoff.csv: setup +0.342 ns, hold +0.031 ns, 31,964 cells after synthesis, cell area 952,295 um2, 41.43 mW.

The ECO, ``signoff run signoff/hog_detector_eco.toml -j 7``, with DRC on the kit's full deck in 4,292 s::

   PASS  lock         1 of 1 items passed
   PASS  rebuilt      5 of 5 items passed
   PASS  frozen       7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 4292 s
   PASS  goals        4 of 4 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS hog_detector_eco: 32 passed; not applicable: levels, faults

Its figures are those of run 12b: setup +0.373 ns, hold +0.039 ns, 32,202 cells after synthesis, cell area 956,590 um2, 41.59 mW, 990 cycles per strip with the marker on, and ``record`` holds all 16 against runs/signoff.csv. ``crossings`` (11 of 11, the marker synchronizer among them), ``equiv`` (6 of 6), ``slack`` (39 of 39), ``mutants`` and ``coverage`` passed as well.

Own checks
----------

Release 1.1's own checks, on the clone's files and its sign-off run: 0 of 9 failed (reset X, scan shift through 8 chains, clock layout with ``clk`` skew 0.350 ns at the slow corner, TM2.bR straps, broadcast and shift paths, timing with the fill as ground, views, the trial top level with 122 of 122 nets joined, and the path report equal to views/release_1_1/ for the final DEF with SHA-256 527c1c820c2afa52).

The ECO's own checks, on the ECO's files, its sign-off run and the committed views of release 1.2: 0 of 10 failed.

- ``check_reset_x`` on the patched RTL, and ``check_scan``: scan shift through all 8 chains with the new flops, 1,128 to 1,138 flops on ``clk`` (within 10% of each other) and 580 on ``ring_clk``, 0 bits wrong.
- ``check_layout``: ``clk`` skew 0.349 ns at the slow corner over 7,920 flops; ``check_straps`` and ``check_paths`` passed.
- ``check_fill_timing``: ``func`` setup +0.236 ns and hold +0.047 ns with every fill box extracted as ground, against +0.373 and +0.039 ns without fill.
- ``check_views``: the built LEF and four Liberty files equal the committed views/, and the Liberty figures are never optimistic; ``check_trial_top``: 122 of 122 nets joined from the ECO's LEF, 0 violations.
- ``check_path_report``: the report written from this run equals doc/path_report.rst, for the final DEF with SHA-256 113d49a7d5cb2a10.
- ``check_record_path``: the worst setup path into ``record_data`` is +1.040 ns (``u_window_acc.step[2]`` to ``record_data[33]``) against release 1.1's +0.342 ns, each on its final database with its own sign-off extraction, within the bound of 10 ps below release 1.1.

Release run
-----------

The ECO's layout of this run is byte for byte that of run 12b (final DEF, final GDS, netlist, views), on which ``signoff run signoff/hog_detector_eco.toml --release -j 12`` gave ``SIGNOFF PASS hog_detector_eco: 32 passed; not applicable: levels, faults``, with ``record`` 16 of 16 against runs/signoff.csv (runs/12_eco_patches.rst). The same command on this clone's build, ``signoff run signoff/hog_detector_eco.toml --release -j 7`` into its own output folder, started after the sign-off pair and beside the own checks, gave::

   PASS  lock         1 of 1 items passed
   PASS  rebuilt      5 of 5 items passed
   PASS  frozen       7 of 7 items passed
   PASS  drc          3 of 3 items passed, 1853 s
   PASS  goals        4 of 4 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS hog_detector_eco: 32 passed; not applicable: levels, faults

A ``--release`` run leaves out the kit's extra DRC rules, which the sign-off run above checked.

Open
----

- The ECO's new wires keep only the LEF's spacing from held wires of the clock trunks (217 pairs closer than the rule by ``make eco_ndr_spacing``). Run 14 (runs/14_ndr_spacing.rst) holds the rule in the held route on the branch ``exp-ndr``, with its sign-off, release run and own checks passing in a working build; it is not in this release and has had no fresh clone.
- The ECO's path report names build/final.def in its opening line, with the SHA-256 of build/eco/final.def; the branch ``exp-ndr`` corrects the line.
- Every other item of the README's open list.
