Release 1.1
===========

Release 1.1 makes the hand-off views usable by the chip as delivered and puts the metal fill into the database that sign-off reads. The RTL, the netlist and every wire are those of release 1.0. Only the metal fill changed in the layout: it now sits in the final database as fill shapes, and it keeps away from the nets whose margins it would take. The views gained pin access, antenna data and timing over a stated input transition range, and ``make signoff`` now writes the path report from the run it has just signed off.

The layout was built three times. The working build was brought up from release 1.0's from the final stage on and signed off (run 09a). A fresh clone of commit 530c036 with an empty build folder ran the flow to GDS (clone X). A fresh clone of the release commit with an empty build folder ran ``make signoff`` (clone C). The release run judged clone X's layout, which is byte for byte that of clone C and of run 09a.

Release run
-----------

Clone X, at commit ca948ac with its layout built from an empty folder at 530c036 (the two differ in no flow input but one constant moved in flow/fill.py, whose fill is byte for byte the same), ran ``make views fill_timing`` and then ``signoff run signoff/hog_detector.toml --release -j 7``: SIGNOFF PASS in 18 minutes, 31 checks passed and 3 not applicable. Sign-off passed both checks that carry a ``tool:`` row, with a note on each, so a release run does not refuse them. At the release bars DRC leaves out the kit's extra rules on a block of over 10,000 cells and ran 590 rules with density (1,037 s)::

   PASS  rebuilt      5 of 5 items passed
   PASS  parasitics   3 of 3 items passed
           note: nothing fails under the pending row hog_detector:parasitics:* in signoff 1.6d: remove the row if its fault is mended
   PASS  slack        39 of 39 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed    compared 212831 instances, 49205 nets and 124 ports
   PASS  drc          3 of 3 items passed      ran 590 KLayout rules, density
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: nothing fails under the pending row hog_detector:drc:rule/TM2.bR in signoff 1.6d: remove the row if its fault is mended
   PASS  mutants      3 of 3 items passed      27 of 30 caught, 15 of 20 in control logic
   PASS  record       16 of 16 items passed
   figures: bench_cycles_per_strip=990 synth_cells=31964 die_area_um2=4.6738e+06 cell_area_um2=9.523e+05
            wire_length_um=2.5479e+06 power_mw=41.426 setup_slack_ns=0.34167 hold_slack_ns=0.030588
   SIGNOFF PASS hog_detector: 31 passed; not applicable: frozen, levels, faults

The figures equal release 1.0's to the last digit, since the fill does not enter sign-off's extraction, and runs/signoff.csv stands as it was.

Clean rebuild
-------------

Clone C, a fresh clone of commit ca948ac, ran ``make signoff`` from an empty build folder in 1 h 40 min and exited 0. The flow took 34 minutes (place 119 s, tree 166 s, global route 331 s, detailed route 793 s, ECO 333 s, fill 112 s, fill in the database 12 s), the fill timing 4 minutes and the views 11 minutes, about 2.5 minutes a Liberty file. Its synthesized netlist, final database, DEF, GDS and netlist are byte for byte those of clone X, and its LEF, Liberty files and routed picture those committed. Sign-off ran every check with the kit's extra rules, 862 rules and the density rules (DRC 2,666 s)::

   PASS  drc          3 of 3 items passed      ran 862 KLayout rules, density
   PASS  record       16 of 16 items passed
   SIGNOFF PASS hog_detector: 31 passed; not applicable: frozen, levels, faults

The own checks then passed, 0 of 9 failed::

   check_reset_x      PASS  430 clk and 107 ring_clk samples after reset, no unknown control output
   check_scan         PASS  8 chains, 0 wrong bits at scan_out and 0 wrong flops
   check_layout       PASS  clk skew 0.350 ns (slow), utilization 50.58%
   check_straps       PASS  9,455 TopMetal2 shapes, 9,417 of them fill, no spacing under 5 um (TM2.bR)
   check_paths        PASS  broadcast slack 5.813 ns, shift network 7.381 ns
   check_fill_timing  PASS  fill as ground: func setup +0.253 ns (slow), hold +0.037 ns (fast)
   check_views        PASS  20 ports, 122 bits; 299 antenna figures on 122 pins; 4,700 timing figures never
                            optimistic and at most 10 ps pessimistic
   check_trial_top    PASS  0 router violations, 122 of 122 nets joined, 0 wires too close to the obstruction
   check_path_report  PASS  doc/path_report.rst equals the report of this run (DEF SHA-256 527c1c820c2afa52)

The committed path report was written by run 09a, the sign-off of the same layout in the working build, and the clean run rewrote it identically.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.0
     - Release 1.1
   * - LEF obstructions
     - one rectangle a layer over the whole block, pins included
     - 212 rectangles on 6 layers, cut back around each signal pin on its own layer by the layer's spacing (0.21 um), 0.93 um deep and 0.62 um wide
   * - LEF antenna data
     - none
     - 299 statements on 122 pins: gate area behind each input, the driver's diffusion behind each output, and partial metal and cut areas from the pin layer up, each with its layer
   * - Liberty input transitions
     - one edge, that of ``sg13g2_buf_4`` at each pin; no ``max_transition``
     - 0.029 to 0.48 ns (slow) and 0.011 to 0.23 ns (fast), with ``max_transition`` on every input
   * - Liberty setup and hold
     - scalar, at that edge
     - tables over 6 clock by 6 data transitions, 5 ps guard
   * - Liberty clock-to-output
     - load tables from ``write_timing_model``, load at the driver
     - measured on the layout at 6 clock transitions and 8 loads to 0.25 pF, earliest and latest arcs, 5 ps guard
   * - Trial top level (``check_trial_top``)
     - FAIL: 122 wires abut the obstruction
     - PASS: 0 router violations, 122 of 122 nets joined, 0 wires closer than the spacing to the obstruction
   * - Liberty against the layout (``check_views``)
     - FAIL: 72 misses, up to 290 ps optimistic on setup (``scan_in[6]``), 168 ps on hold (``ring_in_data[0]``), 93 ps on clock-to-output
     - PASS: 4,700 figures 2.6 to 7.4 ps pessimistic

OpenROAD's router accepted the release 1.0 LEF. Its pin access found 488 planar access points and no pin without one, and it routed all 122 trial nets with 0 violations, each a straight wire that ends on the block edge and abuts the obstruction. The failure of that LEF therefore shows only in the check's clearance test, which reads the obstruction as metal of another net. A first version cut the obstructions around every pin on every layer. flow/view_abstract.tcl refused it, because 9 wires and vias of other nets run along the edges inside such cuts (``clk`` on Metal3, ``pix_tdata[4]`` on Metal2 and Via1, and more), so only the pin's own layer is cut.

The Liberty views took six attempts. A second unconditional clock-to-output arc is dropped by OpenSTA, and an always-true condition on one arc alone disables the other, so both the earliest and the latest arc carry one. The output pin capacitance that ``write_timing_model`` gives was counted twice by the timer (+84 and -71 ps), and a load axis to 1.2 pF interpolated up to 37 ps off above 0.72 pF, so the axis stops at 0.25 pF with ``max_capacitance`` stated.

Fill in the database
--------------------

The final stage now writes ``final_unfilled.odb``. flow/fill.py draws the fill against its stream as before. flow/metal_fill.tcl adds the metal fill to the database as 699,768 fill shapes and writes ``final.odb`` and ``final.def``, which sign-off reads. flow/gds.py streams that DEF, moves the DEF fill into the top cell and adds the Activ and GatPoly fill. Without the keep-out below, the new GDS held exactly the shapes of release 1.0's.

Sign-off's extractor leaves fill shapes out. ``make fill_extraction`` extracts the whole block with the fill boxes of one 100 x 100 um window as fill shapes and as ground shapes::

   Fill in extraction: 1903 fill boxes of build/metal_fill.txt in the window 1500 700 1600 800 um
   fill         0 nets changed, capacitance added     0.000 pF
   ground     324 nets changed, capacitance added     0.246 pF

Sign-off's own SPEF of the filled database equals release 1.0's apart from its date, and so do its figures. signoff/pending lists the parasitics check with a ``tool:`` reason, and ``check_fill_timing`` stands in. It reads ``make fill_timing``, which extracts a copy of the final database with every fill box as a shape of the ground net and times it with flow/worst_paths.tcl. Floating fill couples less, so this bounds the fill's effect. The total wire capacitance at the slow corner rises from 410.40 to 472.75 pF.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - No fill, setup / hold (ns)
     - Fill as ground, no keep-out
     - Fill as ground, keep-out
   * - ``func``, slow
     - +0.342 / +0.046
     - **-0.231** / +0.132
     - +0.253 / +0.143
   * - ``func``, fast
     - +3.110 / +0.031
     - +2.983 / +0.034
     - +3.076 / +0.037
   * - ``shift``, slow
     - +7.632 / +0.046
     - +7.302 / +0.132
     - +7.311 / +0.143
   * - ``shift``, fast
     - +9.202 / +0.031
     - +9.090 / +0.034
     - +9.093 / +0.037

The worst paths (build/reports/fill_unfilled_* and fill_grounded_*, clone X):

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Without fill
     - Fill as ground, keep-out
   * - ``func``, slow, setup
     - ``u_window_acc.scan_lane[0]`` to ``record_data[28]``
     - the same path
   * - ``func``, fast, setup
     - ``det_tready`` to the clock gate of queue entry 13
     - the same path
   * - ``shift``, both corners, setup
     - ``held_table_valid`` to the table clock gate, the 10 ns crossing bound
     - the same path
   * - hold, both modes and corners
     - ``table_data[61]`` (fast) or ``[23]`` (slow) to ``u_tb1.u_macro/A_DIN``
     - ``u_normalizer.cell_buffer[119]`` to ``u_normalizer.issue_bin[2]/SCD``, a scan hop

Fill beside every stage of the worst setup path (``u_window_acc.scan_lane[0]`` to ``record_data[28]``, 29 cells) added 0.600 ns of data delay, for example the ``a22oi_1`` at ``_38060_`` went from 98.3 to 111.3 fF and from 1.463 to 1.639 ns. flow/fill_keepout.tcl therefore lists the wires of the 294 nets on the 904 paths within 1.0 ns of a setup miss without fill, and fill.py keeps 1.5 um from them on their layer and 1.0 um on the layers above and below. That brought the bound back to +0.252 ns, but with the fill as ground the Q pin of ``g_lane[0].u_lane.strip_take`` then loaded 0.31 pF against its limit of 0.30 pF. The keep-out now also covers the 127 further nets that break a slew or capacitance limit at 1.9 times their capacitance, and with it no pin breaks a limit (least slew margin 0.083 ns, 0.112 without fill). Hold only gains, since fill adds delay. The margins of 1.0 ns and 1.9 times are fixed, not iterated.

Global density, from sign-off's density deck:

.. list-table::
   :header-rows: 1

   * - Layer
     - Release 1.0
     - Release 1.1
     - Limits
   * - Activ
     - 36.38%
     - 36.38%
     - 35 to 55%
   * - Metal1, Metal2, Metal3
     - 46.33%, 40.82%, 43.00%
     - 46.38%, 40.20%, 42.43%
     - 35 to 60%
   * - Metal4, Metal5
     - 52.27%, 43.76%
     - 51.31%, 43.36%
     - 35 to 60%
   * - TopMetal1, TopMetal2
     - 29.06%, 40.37%
     - 28.70%, 40.36%
     - 25 to 70%

No density window failed.

Kit rules
---------

``make kit_probe`` draws 63 small cases and runs the kit's main and extra rules on them with sign-off's switches (8 s). TM2.bR gave a marker for a 10 um line beside a 3 um line 3 um apart, and none for two 10 um lines 3 um or 4.9 um apart over 100 um, which is the case of the block's straps. signoff/pending lists ``drc:rule/TM2.bR`` with a ``tool:`` reason, and ``check_straps`` stands in, now counting TopMetal2 fill as lines (9,455 shapes in run 09, 9,417 of them fill, no spacing under 5 um). Every fill rule of the kit's layout rules document is in the kit's decks after all: each of 48 fill faults got its rule's marker and 9 pairs at the limits got none. The extra rules hold the minimum fill widths and fill-to-fill spacings, so those are checked by ``make signoff`` but not at the release bars. No fill check of our own is written.

A ``--release`` run with the TM2.bR row, on the release 1.0 layout, gave SIGNOFF PASS with the note ``nothing fails under the pending row hog_detector:drc:rule/TM2.bR``. It does not refuse a ``tool:`` row.

Path report
-----------

``make signoff`` now runs flow/path_report.tcl after the sign-off run, from that run's extraction, into ``build/views/hog_detector_path_report.rst``. The script stops unless the run's verdict is PASS, and names the layout by the SHA-256 of the final DEF. ``check_path_report`` holds doc/path_report.rst equal to it. It failed in run 09a, as it must, on the committed report of release 1.0, which named another run and layout. Its paths and figures were unchanged, since the fill does not enter sign-off's extraction.

Not run or not checked
----------------------

- Sign-off's slack, electrical, clock, power and drop figures leave out the fill. Our bound treats the fill as grounded, and floating fill was not extracted. Clock slew at the typical corner, port skew, power and drop were not measured with the fill.
- At the release bars DRC leaves out the kit's extra rules, among them the minimum fill widths and fill-to-fill spacings. ``make signoff`` runs them.
- The trial top level shows access along each pin's track from outside only, with no via or side access, and no DRC deck ran on it. No chip-level antenna check ran with the new LEF.
- The LEF gives no cumulative antenna ratio of the block's own metal below each pin's join. A checker that reads only the pin layer's partial area ignores the areas given above it.
- ``check_views`` of this run compared clock-to-output at the specification's loads only. Since commit 52320e1 it also compares every output at the middle of each interval of the load axis. On this run's layout and views that gives 13,944 figures, 1.2 to 8.5 ps pessimistic and never optimistic (doc/integration.rst). The fast end of the transition range is not a Liberty attribute, the clock-tree latency arcs carry no guard, and the two clock-to-output arcs rely on OpenSTA's reading of conditions.
- The skew of 0.350 ns meets the aim of 0.35 ns with no room, as in release 1.0.
