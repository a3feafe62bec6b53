Release 1.2
===========

Release 1.2 adds the level-end marker record to release 1.1 by a functional ECO on its database (runs 10 to 12). Run 13 is the clean rebuild: a fresh clone of commit dd5cc4f, with an empty build folder, ran ``make signoff``, which builds release 1.1's layout and the ECO from the committed files, signs off both configurations side by side and runs both sets of own checks. It rebuilt both layouts byte for byte, and release 1.1 signed off with its nine own checks passing, but the ECO's sign-off run was killed when the machine ran out of memory, so ``make signoff`` failed and release 1.2 is not yet handed over. The same session also tried the two ``tool:`` rows of signoff/pending again.

Clean rebuild
-------------

The clone ran on the same machine as the working build, from 22:36 to 04:11 UTC, 5 h 35 min in all, and exited 2:

.. list-table::
   :header-rows: 1

   * - Part
     - Time
     - Result
   * - release 1.1 from synthesis to the filled GDS
     - 51 min
     - synthesized netlist, final DEF (SHA-256 527c1c820c2afa52), GDS and netlist byte for byte those of the working build of run 12b and of release 1.1
   * - release 1.1 views, fill timing, pictures
     - 28 min
     - LEF and Liberty files equal to views/release_1_1/
   * - the ECO from the patched synthesis to its unfilled database
     - 1 h 56 min
     - placed DEF (MD5 7d0b32b5), each held route's DEF and the routed and repaired databases byte for byte those of run 12b; patch route in five passes (1,077, 809, 449, 371 and 505 s), first repair round in six (716 s for the first), second round in three
   * - the ECO's fill, GDS, views, trial top level and fill timing
     - 32 min
     - final DEF (SHA-256 113d49a7d5cb2a10), final GDS and unfilled DEF byte for byte those of run 12b
   * - both sign-off runs side by side (``-j 7`` each)
     - 1 h 10 min
     - release 1.1: SIGNOFF PASS; the ECO: killed by the kernel's out-of-memory killer about 22 minutes in, after 24 checks had passed
   * - sign-off parasitics, path reports and both sets of own checks
     - 35 min
     - release 1.1: 9 of 9 own checks passed; the ECO: 9 of 10 passed, and ``check_path_report`` failed since no path report is written without a passing sign-off run

The clone's ECO route took longer than run 12b's (17.9 minutes for the first pass, against about 14) since an experiment of run 14 ran beside it at a lower priority; thread counts were those of the committed flow, and the results are byte for byte the same.

Sign-off
--------

Release 1.1, ``signoff run signoff/hog_detector.toml -j 7``, with DRC on the kit's full deck in 4,146 s::

   PASS  drc          3 of 3 items passed, 4146 s
   SIGNOFF PASS hog_detector: 30 passed; not applicable: lock, frozen, levels, faults

``lock`` was not applicable in the clone, which has no lock folder beside it; ``signoff run --only lock`` of both configurations in the main checkout, whose limits file is the same, passed (2 of 2 and 1 of 1 items).

The ECO, ``signoff run signoff/hog_detector_eco.toml -j 7``, passed ``rebuilt`` (5 of 5, the committed views equal the clone's), ``frozen`` (7 of 7), ``gatesim`` (24 of 24), ``routing`` (6 of 6), ``power``, ``macros`` and 18 more checks, and was then killed (``Killed signoff run signoff/hog_detector_eco.toml``; the kernel log names the out-of-memory killer and a python3 process of 11 GB). At that time three sign-off runs were going on the 47 GB machine: the two of ``make signoff`` and run 14's sign-off of an experimental layout, started beside them at a lower priority, which holds no memory back. ``slack`` (39 of 39), ``parasitics``, ``equiv``, ``crossings`` and ``electrical`` were among the 24 that passed; ``lvs``, ``drc``, ``ir``, ``goals``, ``mutants`` and ``rtl`` were not judged in this run, and no verdict was given. The ECO's layout is byte for byte the one that gave SIGNOFF PASS in run 12b, but the issue's bar is a clean checkout's own run, and that is still to be made, with no other sign-off run beside it.

Own checks
----------

Release 1.1's own checks, on the clone's files and sign-off run: 0 of 9 failed (reset X, scan shift through 8 chains, clock layout, TM2.bR straps, broadcast and shift paths, timing with the fill as ground, views with 4,700 timing figures never optimistic and at most 10 ps pessimistic, the trial top level with 122 of 122 nets joined, and the path report equal to views/release_1_1/ for the final DEF with SHA-256 527c1c820c2afa52).

The ECO's own checks: 1 of 10 failed. ``check_path_report`` failed with "missing build/eco/views/hog_detector_path_report.rst, which make signoff writes only after a sign-off run with the verdict PASS". The other nine passed, among them ``check_record_path`` on the parasitics that the killed run had written (release 1.1 +0.342 ns, the ECO +1.040 ns into ``record_data[33]``).

Release run
-----------

The ECO's layout of this run is byte for byte that of run 12b (final DEF, final GDS, unfilled DEF, views), on which ``signoff run signoff/hog_detector_eco.toml --release -j 12`` gave ``SIGNOFF PASS hog_detector_eco: 32 passed; not applicable: levels, faults``, with ``record`` 16 of 16 against runs/signoff.csv (runs/12_eco_patches.rst).

The ``tool:`` rows tried again
------------------------------

Both rows of signoff/pending were tried again with signoff 1.6d, the version that ran every sign-off of this record:

- ``make kit_probe``: the kit's main deck still gives no TM2.bR marker for two 10 um TopMetal2 lines 3 um or 4.9 um apart over 100 um, and one for a 10 um line beside a 3 um line (591 rules of the main deck and 272 of the extra deck ran on 63 cases; 2 cases where the decks differ from the layout rules). The row stands, and ``check_straps`` stands in.
- ``make fill_extraction``: sign-off's parasitics script reads the final database and runs ``extract_parasitics`` with the kit's rules, and the same extraction on a 100 x 100 um window changes no net for 1,903 fill boxes as fill, and 324 nets by 0.246 pF as ground shapes. The row stands, and ``check_fill_timing`` stands in.

Open
----

- A fresh clone's ``make signoff`` that signs off the ECO, run with nothing else beside it (made in run 15, runs/15_release_1_2_clean.rst).
- The ECO's new wires keep only the LEF's spacing from held wires of the clock trunks (217 pairs closer than the rule by ``make eco_ndr_spacing``). Run 14 (runs/14_ndr_spacing.rst) holds the rule in the held route and is not in this release.
- The ECO's path report names build/final.def in its opening line, with the SHA-256 of build/eco/final.def.
- Every other item of the README's open list.
