Clock-trunk spacing in the held route (experiment)
==================================================

The ECO routes its nets in a scratch database where every kept net is a special net. The detailed router holds a new wire only to the LEF's spacing from a special wire, whatever non-default rule the held net had, and sign-off's ``routing`` check does the same (its note: "nets with a non-default rule were held to the LEF's spacing, not to that rule's"). The clock trunks' rule asks for 0.42 um on Metal2 to Metal5, twice the least spacing of 0.21 um. On release 1.2's layout (run 12b) ``make eco_ndr_spacing`` finds 217 pairs of a new wire and a held trunk wire closer than the rule, against 64 on release 1.1 by the same estimate, which reads a via as a pad of the largest size and so can read a gap smaller than it is, never larger.

Run 14 holds the rule in the held route. Commit 0cb4744, on the branch ``exp-ndr`` and not on the main line, adds a routing obstruction on its own layer around each held wire of a net with a non-default rule, Metal2 to Metal5, grown on every side by the rule's spacing less the layer's least spacing (0.21 um); the router keeps the least spacing from the obstruction, and so the rule's spacing from the wire. The obstructions live in the scratch database only and are not spliced back. In the patch route they are 2,696 boxes around the held wires of the 265 trunk nets. A net that the held route releases is routed by the router with its own rule.

It is not in release 1.2: the layout of release 1.2 is the one that a fresh clone rebuilt and signed off in run 13, and a change of the held route moves every ECO stage after the placement.

Layout
------

The working build of run 12b was copied, and ``make eco_layout`` on 0cb4744 ran every ECO stage from the patch route on, on the flow's 8 routing threads, at a lower priority beside run 13.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12b (release 1.2)
     - Run 14
   * - patch route passes (DRC markers after 8 iterations, kept nets released)
     - 68 and 56, 13 and 11, 3 and 2, 2 and 2, then clean
     - 72 and 57, 11 and 10, 3 and 2, then clean
   * - pairs closer than the trunks' rule after the patch route
     - 148
     - 0
   * - nets routed in the patch route, antenna diodes
     - 856, 3
     - 854, 5
   * - repair round 1: cells added, nets listed, nets routed
     - 95, 194, 232
     - 88, 180, 220
   * - repair round 2: cells added, nets listed, nets routed
     - 0, 30, 35
     - 1, 31, 32
   * - pairs closer than the rule in the final layout (``make eco_ndr_spacing``)
     - 217 (87 on Metal2, 116 on Metal3, 14 on Metal4)
     - 0
   * - flow's final slack, ``func``: setup slow, hold slow, hold fast
     - +0.314, +0.063, +0.040 ns
     - +0.385, +0.064, +0.040 ns
   * - worst setup into ``record_data`` (``make eco_timing``)
     - +1.040 ns
     - +1.054 ns

Sign-off
--------

``signoff run signoff/hog_detector_eco.toml -j 4`` on run 14's filled layout, in its working build, with the views of that layout copied into views/ of the worktree (not committed), at a lower priority beside run 13's two sign-off runs::

   PASS  frozen       7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 4989 s
   PASS  goals        4 of 4 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS hog_detector_eco: 31 passed; not applicable: lock, levels, faults

``lock`` was not applicable since the worktree has no lock folder beside it; the limits file is release 1.2's. Its figures beside release 1.2's (run 12b, equal to run 13's):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Run 14
   * - setup slack, slow corner, ``func``
     - +0.373 ns
     - +0.441 ns
   * - hold slack, fast corner
     - +0.039 ns
     - +0.038 ns
   * - ``nets_rerouted`` (goal at most 1,200)
     - 1,129
     - 1,113
   * - ``cells_added`` (goal at most 700), removed, resized
     - 476, 136, 10
     - 470, 136, 9
   * - cell area
     - 956,590 um2
     - 956,497 um2
   * - workload power, typical corner, without fill
     - 41.59 mW
     - 41.59 mW
   * - ``clk`` skew, slow corner
     - 0.332 ns
     - 0.333 ns

The ECO's own checks were not run on this layout, nor a fresh clone's ``make signoff``.

Candidate views, own checks and the release bars
------------------------------------------------

Later in the same session the branch took the views of this layout and the sign-off figures, at commits 4095e84 and d4a98ad, in a worktree beside the main checkout and on run 14's working build, while a fresh clone of release 1.2 (run 15) built its layouts:

- 4095e84: ``make eco_path_report`` and ``make update_eco_views`` wrote the four Liberty files into views/ (the LEF was unchanged) and the path report into doc/path_report.rst, and runs/signoff.csv lost release 1.2's ECO rows. The path report's opening line now names the final DEF of the build that it reads, build/eco/final.def for the ECO (SHA-256 5d1e7ffd5cc43b2d); release 1.1's report is unchanged, since its build is build/.
- ``make eco_checks CHECK_THREADS=3``: 0 of 10 failed. Reset X, scan shift through 8 chains (1,128 to 1,138 flops on ``clk``, 580 on ``ring_clk``, 0 bits wrong), clock layout (``clk`` skew 0.349 ns at the slow corner), TM2.bR straps, broadcast and shift paths, fill as ground (``func`` setup +0.293 ns and hold +0.047 ns, against +0.441 and +0.038 ns without fill), views, trial top level (122 of 122 nets joined, 0 violations), path report, and the record path at +1.054 ns against release 1.1's +0.342 ns.
- ``signoff run signoff/hog_detector_eco.toml -j 7 --record``: ``SIGNOFF PASS hog_detector_eco: 31 passed; not applicable: levels, faults, record``, with ``lock`` 1 of 1 and DRC with the full deck in 4,281 s; its 14 figures are in runs/signoff.csv of d4a98ad (setup +0.441 ns, hold +0.038 ns, cell area 956,497 um2, 41.59 mW).
- ``signoff run signoff/hog_detector_eco.toml --release -j 7`` on the same layout: ``SIGNOFF PASS hog_detector_eco: 32 passed; not applicable: levels, faults``, with ``record`` 16 of 16 against d4a98ad's runs/signoff.csv and DRC in 2,027 s.

The README and the run table on the branch still describe release 1.2, and no fresh clone of d4a98ad has run ``make signoff``.

What it leaves open
-------------------

- Release 1.2 keeps the 217 pairs. The change goes into a later release with a fresh clone's ``make signoff`` of its own, once the branch's README, run table and review notes describe it.
- The obstructions are grown from the held wires' boxes and leave vias out, so a new wire may come closer than the rule's spacing to a held trunk's via pad, though not closer than the LEF's; the measure, which counts every via as a pad of the largest size, reads 0 pairs on this layout.
