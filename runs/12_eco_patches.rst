Release 1.2 candidate: held wires with their patches
====================================================

Run 11 met the ECO's goals but failed sign-off's ``routing`` check with 157 rule violations and LVS with four shorts, and its record path was 52 ps slower than release 1.1's against a bound of 10 ps. Run 12 finds and mends the cause of the violations, routes the nets that lost pins, and repairs the record path and the paths through start cells that repair could not widen. The working build keeps release 1.1's database from run 11; its start DEF, the patch and the placement of the patch are those of run 11 byte for byte (the placed DEF of run 12 and that of a fresh clone's ``make signoff`` at commit c59b48e have the same MD5, 7d0b32b5, as do their release 1.1 GDS files; that clone was stopped at its ECO route once run 12a's short was found). Run 12a is the layout of commit b656c7e, run 12b that of commit aa8674a.

Why run 11's held wires broke the rules
---------------------------------------

Every violation that ``routing`` found in run 11 sat on a RECT patch of a held net: the short rectangles of Metal2 to Metal4 that the detailed router adds to a wire end for minimum area (71,557 of them in the start database). eco/held_route.tcl turned each kept net into special wires by walking the net's wire paths, and that walk yields segments and vias but not the patches, so the scratch router never saw them. For example the held net ``u_ring_stop.g_status_sync[0].u_error_sync.d`` has ``NEW Metal2 ( 1041120 702260 ) RECT ( -100 0 100 555 )`` in the DEF, which reaches y = 702.815 um; the routed net ``_09445_`` was laid with its Metal2 line end at 702.935 um, 120 nm away, and sign-off flagged that spacing at exactly that place. Run 11's record read these as line-end spacings that the router failed to keep; that reading was wrong. The shorts on Metal3 and the spacing on Metal4 were patches too.

Three changes mend it:

- eco/held_patches.py lists the RECT patches of every net in the edited DEF (with eco/def_wires.py), and the held route adds each held net's patches to its special wires (70,465 in the patch route).
- Every net whose pins changed is routed again, including the 28 that only lost pins of removed cells. Their old wires would keep a Via1 landing at each removed pin whose Metal1 alone is below the minimum area (run 11: 35 markers).
- Antenna diodes that the held route adds keep off every held Metal1 shape. The legalizer that places them sees cells and not wires, and the router checks no fixed shape against another, so in run 12a one diode of the second round sat on a held Metal1 wire of ``u_det_queue.g_entry[1].entry[22]``: the single short that ``routing`` and ``lvs`` found on that layout. Placement blockages over the held Metal1 shapes now stand while the diodes are placed.

Record path
-----------

The worst path into the registered record data goes through two start cells of one drive strength on long wires: ``_38059_`` (nand3_1, 70 fF, output slew 0.97 ns) and ``_38060_`` (a22oi_1, 98 fF, 1.35 ns). They make the path sensitive to small changes of capacitance, so the few femtofarads of coupling that the new write-port wires add beside its held nets cost tens of picoseconds, and the resizer's own rebuffering fails on them (RSZ-0075). Each repair round now looks at the worst path into the record data after its setup repair: while its estimated slack is below 0.40 ns (release 1.1's +0.342 ns plus the 58 ps by which run 11's final extraction read it slower than its last estimate), each driver on it with an output slew above 0.6 ns gets a ``sg13g2_buf_4`` that takes all of its loads. The start cells keep their masters and places, and the marker adds no logic to the path. In run 12 the first round found the path at +0.312 ns, buffered the two drivers and estimated +1.043 ns; the second round found it above the mark and added nothing.

Start cells that repair widens and gives back
---------------------------------------------

A start cell keeps its place, so a size that reaches into its neighbour is given back after repair. In run 12a three start cells of the second round were given back, among them the nor2_1 ``_45950_`` that drives the clock-gate enable of queue entry 0, and the path from ``det_tready`` through it ended at +0.087 ns on the flow's extraction and +0.006 ns with the fill extracted as ground. Two things changed:

- After the masters are given back, setup repair runs again with those cells held ``dont_touch``, up to three times, so that it finds another move (a buffer, or a neighbour that grows). On the second round's input of run 12a this reached +0.42 ns on the path through ``_45950_`` and +0.316 ns overall before routing.
- Giving a master back left some nets without their wires, and no pin list showed them changed (11 nets in run 12a's second round, among them the nets of ``place18760`` and ``_45950_``). The held route then stopped, since it can hold only nets that have wires. Every net of two pins or more without a wire now joins the nets to route.

Run 12a
-------

The layout of commit b656c7e, made in the working build from the patch's placement onwards:

.. list-table::
   :header-rows: 1

   * - Stage
     - Nets listed
     - Kept nets released at markers, by pass
     - Nets routed
     - Antenna diodes
   * - patch route
     - 785
     - 56, 11, 2, 2
     - 856
     - 3
   * - repair round 1
     - 189
     - 25, 1, 1, 9, 2
     - 227
     - 3
   * - repair round 2
     - 41, 11 of them without a wire
     - 1
     - 42
     - 2

Sign-off's ``frozen``, ``routing`` and ``goals`` checks on the patch route's database, through a probe copy of the configuration, passed ``frozen`` (7 of 7) and ``routing`` (6 of 6, no rule violation) with ``nets_rerouted`` 984 and ``cells_added`` 381. The first repair round inserted 62 buffers on 23 nets over the fanout limit, 21 hold buffers, 9 setup buffers and the two record path buffers, resized 32 cells (11 of them start cells, 3 of which took their old masters back), and swapped pins on 15. The flow's final stage read ``func`` slow setup +0.087 ns (``det_tready`` to the clock-gate enable of queue entry 0, through ``_45950_``), slow hold +0.064 ns and fast hold +0.041 ns, and ``make eco_timing``::

   release  into record_data    +0.342 ns  u_window_acc.scan_lane[0]$_DFFE_PN0P_/Q -> record_data[28]$_DFFE_PP_/D
   eco      worst setup         +0.087 ns  det_tready -> u_det_queue.g_entry[0].u_gate.u_cell/GATE
   eco      into record_data    +1.041 ns  u_window_acc.step[2]$_DFFE_PN0P_/Q -> record_data[33]$_DFFE_PP_/D

With the fill extracted as ground (``make eco_fill_timing``) the ``det_tready`` path read +0.006 ns.

The full sign-off run of run 12a (``signoff run signoff/hog_detector_eco.toml -j 6``, 60 minutes, of which DRC took 57) passed 28 checks, among them ``drc`` (3 of 3 items, the kit's full deck with the density rules and no marker), ``frozen`` (7 of 7), ``goals`` (4 of 4: ``nets_rerouted`` 1,130 against at most 1,200, ``cells_added`` 476 against at most 700, 990 cycles per strip, the die area), ``slack`` (39 of 39, setup +0.146 ns, hold +0.039 ns), ``electrical`` (19 of 19), ``crossings`` (11 of 11), ``equiv`` (6 of 6), ``gatesim`` (24 of 24), ``mutants`` (90% of 30 and 80% of 20 in control logic), ``power`` (41.59 mW) and ``ir`` (0.035%). It failed three:

- ``routing``: one Metal1 short (two markers) between ``net18759`` and ``u_det_queue.g_entry[1].entry[22]``, where the diode ``ANTENNA_32`` of the second round sat on the held wire; 
- ``lvs``: the same short;
- ``rebuilt``: no view of release 1.2 is committed yet.

Its figures were recorded by ``--record`` and then taken out of runs/signoff.csv again, since the layout was replaced.

.. image:: ../doc/images/routed_eco_12a.png

The routed ECO of run 12a (commit b656c7e), drawn by flow/picture.py from its unfilled GDS (``make eco_picture``). The added cells are not marked; the layout differs from release 1.1's only in the patch and its wires, which the picture's scale does not show apart.

Clock trunks' spacing
---------------------

The held route keeps new wires at the LEF's spacing from held wires, while the clock trunks' nets carry a non-default rule of twice that spacing (420 nm on Metal2 to Metal5), and sign-off's routing check holds them to the LEF's spacing too (it notes this). ``make eco_ndr_spacing`` measures what that leaves, with vias counted as pads of the largest size, which reads a gap small, never large. On run 12a it found 218 pairs of a routed net and a held rule net closer than the rule's spacing (85 on Metal2, 119 on Metal3, 13 on Metal4, 1 on Metal5). The same measure on release 1.1, whose router held the rules itself, finds 64 pairs, all but one on Metal2, which shows how many the pad estimate alone brings. So the ECO's new wires run closer to the clock trunks than the rule asks, in up to about 150 places; the coupling that this adds is in the extraction that timing reads, but the rule's margin against crosstalk is not kept there. Holding it would need the held rule nets widened by the extra spacing in the scratch database; that was not tried.

Run 12b
-------

The layout of commit aa8674a, with the diodes kept off held Metal1 and setup repaired again around the start cells given back their masters, made in a second working build from the same start (its placed DEF has the same MD5 as run 12a's).

.. list-table::
   :header-rows: 1

   * - Stage
     - Nets listed
     - Kept nets released at markers, by pass
     - Nets routed
     - Antenna diodes
   * - patch route (the same database as run 12a's, byte for byte)
     - 785
     - 56, 11, 2, 2
     - 856
     - 3
   * - repair round 1
     - 194
     - 25, 1, 1, 9, 2
     - 232
     - 2
   * - repair round 2
     - 30, 7 of them without a wire
     - 4, 1
     - 35
     - 2

In the first round setup repair ran again with three start cells held ``dont_touch``, and the round added 95 cells, among them the two record path buffers (estimated slack +0.312 ns before them, +1.043 ns after). In the second round, whose input read setup +0.041 ns, it ran again with two held and reached +0.365 ns on its estimates; the round added no cell. The flow's final stage reads::

   func  slow  setup  worst slack    0.314 ns   total negative slack      0.000 ns
   func  slow  hold   worst slack    0.063 ns   total negative slack      0.000 ns
   func  fast  setup  worst slack    3.063 ns   total negative slack      0.000 ns
   func  fast  hold   worst slack    0.040 ns   total negative slack      0.000 ns

and ``make eco_timing``::

   release  into record_data    +0.342 ns  u_window_acc.scan_lane[0]$_DFFE_PN0P_/Q -> record_data[28]$_DFFE_PP_/D
   eco      worst setup         +0.314 ns  det_tready -> u_det_queue.g_entry[0].u_gate.u_cell/GATE
   eco      into record_data    +1.040 ns  u_window_acc.step[2]$_DFFE_PN0P_/Q -> record_data[33]$_DFFE_PP_/D

The record path is 0.698 ns faster than release 1.1's, where the bound allows it to be at most 10 ps slower. Sign-off's ``frozen``, ``routing`` and ``goals`` checks on the filled layout (``--only``, its own ``--out``): ``frozen`` 7 of 7, ``routing`` 6 of 6 with no rule violation, ``nets_rerouted`` 1,129 (goal at most 1,200), ``cells_added`` 476 (at most 700), ``cells_resized`` 10. ``make eco_ndr_spacing`` finds 217 pairs closer than the clock trunks' rule (87 on Metal2, 116 on Metal3, 14 on Metal4). Its routed picture is doc/images/routed_eco_12b.png (``make eco_picture``). The views of this layout are committed in views/ at ed3ec19 for the sign-off run to compare. Its routed picture:

.. image:: ../doc/images/routed_eco_12b.png

Sign-off of run 12b
-------------------

``signoff run signoff/hog_detector_eco.toml -j 12 --record`` on the filled layout of run 12b, in the working build, with the candidate views committed at ed3ec19::

   SIGNOFF PASS hog_detector_eco: 31 passed; not applicable: levels, faults, record

Among the 31: ``rebuilt`` (5 of 5, the committed LEF and Liberty files equal the built ones), ``frozen`` (7 of 7, with the 136 removed cells and 24 new flops of its ``except`` list), ``goals`` (4 of 4), ``routing`` (6 of 6), ``lvs`` (11 of 11), ``drc`` (3 of 3, the kit's full deck with its extra rules and the density rules, 3,487 s), ``equiv`` (6 of 6), ``gatesim`` (24 of 24), ``crossings`` (11 of 11), ``slack`` (39 of 39), ``electrical`` (19 of 19), ``mutants`` and ``coverage``. ``record`` is not applicable in a run that records: its 14 figures were written to runs/signoff.csv. The main figures, beside release 1.1's (run 09):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Run 12b
   * - setup slack, slow corner, ``func``
     - +0.342 ns
     - +0.373 ns
   * - hold slack, fast corner
     - +0.031 ns
     - +0.039 ns
   * - ``nets_rerouted`` (goal at most 1,200)
     -
     - 1,129
   * - ``cells_added`` (goal at most 700), removed, resized
     -
     - 476, 136, 10
   * - cell area
     - 952,295 um2
     - 956,590 um2
   * - workload power, typical corner, without fill
     - 41.43 mW
     - 41.59 mW
   * - static IR drop
     - 0.033% VDD, 0.035% VSS
     - 0.035%
   * - ``clk`` skew, slow corner
     - 0.350 ns
     - 0.332 ns
   * - cycles per strip, sustained run
     - 990
     - 990 (marker on)
   * - mutants caught (all, control logic)
     - 90%, 75%
     - 90%, 80%
   * - lines, branches
     - 100%, 98.9%
     - 100%, 98.9%

The own checks of the ECO (``make eco_check_NAME`` for each, on the same files and sign-off run, with release 1.1's sign-off run of the same start layout for ``check_record_path``) all passed: reset X on the patched RTL, scan shift through every chain with the new flops, clock layout and skew, TM2.bR straps, broadcast and shift paths, timing with the fill as ground (``func`` slow setup +0.236 ns, fast hold +0.047 ns), the views with the off-grid clock-to-output figures (1.2 to 8.5 ps pessimistic), the trial top level (0 violations), the path report, and the record path::

   layout        registers   slack ns  startpoint / endpoint
   release 1.1          64      0.342  u_window_acc.scan_lane[0]$_DFFE_PN0P_/Q / record_data[28]$_DFFE_PP_/D
   ECO                  64      1.040  u_window_acc.step[2]$_DFFE_PN0P_/Q / record_data[33]$_DFFE_PP_/D

The path report (doc/path_report.rst, written by ``make eco_path_report`` from this run) names the final DEF as build/final.def in its opening line, while the SHA-256 that it gives, 113d49a7d5cb2a10, is that of build/eco/final.def: flow/path_report.tcl writes the release's file name whatever the build folder, and it was left as it is since it belongs to release 1.1's frozen scripts.

Not run on this layout: ``make signoff`` in a fresh clone with both configurations side by side, so the run shows that the working build signs off, not yet that a clean checkout rebuilds it; release 1.1's side of such a run was last made in a fresh clone in run 09, and the release 1.1 sign-off run that ``check_record_path`` read is the signoff 1.6d run of runs/10_eco_marker.rst, on the same start layout (final DEF SHA-256 527c1c820c2afa52, the one that release 1.1's path report names). ``signoff run signoff/hog_detector_eco.toml --release -j 12`` on the same layout, with its own ``--out``, gave ``SIGNOFF PASS hog_detector_eco: 32 passed; not applicable: levels, faults``, with ``record`` 16 of 16 against the figures that the first run wrote and DRC at the release bars in 1,298 s.

What was tried
--------------

- Keeping the 28 nets that only lost pins, as run 11 did, leaves Metal1 below the minimum area at the removed pins; they are routed again instead.
- Run 12a's second round stopped at first on 11 nets without a wire (above), before the held route ran; the list now takes them.
- The first attempt at run 12b stopped after its fifth patch-route pass, 40 minutes in, on a scripting error in the diode blockages (commit ff5a80f asked a special wire's box for a method that it does not have); commit aa8674a mended it after a trial on the second round's scratch database.
- The setup repair that runs again around given-back start cells was tried first on run 12a's second-round input, outside the flow, before it went into eco/eco_repair.tcl.

Open
----

- A fresh clone's ``make signoff`` with both configurations side by side, on the layout of run 12b.
- The clock trunks' non-default spacing against the ECO's new wires (above).

