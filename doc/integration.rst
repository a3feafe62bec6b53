Integration notes
=================

The detector ``hog_detector`` is delivered as one hardened block in IHP SG13G2 for a 100 MHz core clock and a 25 MHz register-ring clock. This note gives what the chip needs to place, connect, time, power and test it. Figures come from run 08, the release run of release 1.0 (commit 2c788d0), unless they name another run. The ports, registers and the table-load procedure are specified in the detector interface note, and the arithmetic and schedule in the detector specification.

Views
-----

``make views`` writes every view into ``build/views/`` from the final database of the signed-off flow. ``make signoff`` builds them ahead of the sign-off run, which holds the committed LEF and Liberty files in ``views/`` equal to the ones just built.

.. list-table::
   :header-rows: 1

   * - View
     - Files in ``build/views/``
     - Made by
   * - GDS
     - ``hog_detector.gds``
     - the filled stream that sign-off checked (flow/gds.py, then flow/fill.py)
   * - LEF
     - ``hog_detector.lef``
     - flow/view_abstract.tcl: OpenROAD's abstract, with the TopMetal2 straps as VDD and VSS pins
   * - Liberty
     - ``hog_detector_func_slow_1p08V_125C.lib``, ``hog_detector_func_fast_1p32V_m40C.lib``, and the same two for ``shift``
     - flow/view_range.tcl and flow/view_liberty.tcl: tables over the input transition range, one corner and mode a session
   * - netlist
     - ``hog_detector.v``, and ``hog_detector_power.v`` with supply pins
     - flow/view_abstract.tcl
   * - SPEF
     - ``hog_detector_slow_1p08V_125C.spef``, ``hog_detector_fast_1p32V_m40C.spef``, ``hog_detector_typ_1p20V_25C.spef``
     - sign-off's own extraction, copied after the sign-off run
   * - SDC
     - ``hog_detector_func.sdc``, ``hog_detector_shift.sdc``
     - constraints/view_func.sdc and constraints/view_shift.sdc

The slow corner is 1.08 V, 125 C with maximum RC, and the fast corner 1.32 V, -40 C with minimum RC. No typical Liberty is written, since the flow defines no typical corner. Each Liberty file comes from the final netlist with the block's own extraction at that corner, scaled to sign-off's RC like the flow's, in an OpenROAD session with only that corner loaded. The ``shift`` views time the scan ports with ``scan_mode`` held at 1.

Timing views
~~~~~~~~~~~~

The Liberty views hold over a stated range of input transitions, the same on every input pin, clocks included. Every input pin gives the slow end as its ``max_transition``, so the chip's timer flags a pin whose edge is slower. The chip must also keep its edges no faster than the fast end, which the Liberty files give only in their first line and as the first point of their tables.

.. list-table::
   :header-rows: 1

   * - Corner
     - Fast end (ns)
     - Slow end, ``max_transition`` (ns)
     - Output ``max_capacitance`` (pF)
   * - slow
     - 0.029
     - 0.48
     - 0.25
   * - fast
     - 0.011
     - 0.23
     - 0.25

Both ends come from the specification's port driver, ``sg13g2_buf_4`` with an ideal input edge, timed on the layout at each corner (flow/view_range.tcl):

- The fast end is the driver right at the lightest pin (``scan_in[6]``), rounded down to 1 ps.
- The slow end is the driver through a chip wire of 500 um on Metal3 at the heaviest pin (``ring_in_data[0]``, 0.16 pF with its wire inside the block), rounded up to 10 ps. Metal3 has the higher resistance and capacitance of the two pin layers. Its figures are the platform's ``set_layer_rc`` values, 1.543 ohm and 0.183 fF per um, with the capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one, as the block's own extraction is (772 ohm and 102 or 80 fF for the wire). The wire's capacitance loads the driver, and its resistance slows the edge further as a single pole at the Elmore delay. A driver input edge as slow as the result moves the slow end by under 2 ps.

The tables are built as follows (flow/view_liberty.tcl):

- Setup and hold arcs are tables over six transitions at the clock pin by six at the data pin, evenly spaced over the range. ``write_timing_model`` runs at each of the 36 pairs, and each arc's figure goes into its place in the table. The clock tree latency arcs follow the clock pin's transition the same way.
- Clock-to-output arcs are measured on the layout at the same six clock transitions and at eight loads up to 0.25 pF, among them the specification's port loads of 10 and 20 fF. The load sits beyond the pin, so the block's own output wire is part of each figure and the outputs carry no capacitance. ``write_timing_model`` puts the load at the output's driver instead, which read the ``scan_out`` delays up to 0.3 ns short at 94 fF. Each output pin states 0.25 pF as its ``max_capacitance``, within the limit of 0.3 pF of the ``sg13g2_buf_1`` cells that drive ``scan_out``.
- Each clock-to-output arc is given twice, with the latest delays and with the earliest, each under a condition that is always true (``clk | !clk``, and ``!clk | clk`` for the earliest). OpenSTA keeps two parallel arcs only when both have a condition, and then takes the later for setup and the earlier for hold. The earliest arc also carries ``min_delay_flag``.
- Every figure is then moved 5 ps to its pessimistic side: setup, hold and the latest clock-to-output up, the earliest clock-to-output down. This covers the interpolation between the points of the tables.

``check_views`` holds every port's setup, hold and earliest and latest clock-to-output in the views against the block's own timing on the layout, with sign-off's parasitics and at the specification's port loads. It does so at both ends of the range on the data pins and on the clock pins, and at the middle of the range, which lies between two points of the tables. No figure may be optimistic, and none may be more than 10 ps pessimistic. On the layout of release 1.0 (commit 2c788d0), with the views of commit 0b3788c, the 4,700 figures lie within these bounds:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
     - Clock-to-output (ps)
     - Release 1.0 views, most optimistic (ps)
   * - ``func`` and ``shift``, slow
     - +2.6 to +6.2
     - +3.6 to +7.4
     - +3.8 to +6.2
     - setup -290 (``scan_in[6]``), hold -168 (``ring_in_data[0]``), clock-to-output -93 (``ring_out_data[2]``)
   * - ``func`` and ``shift``, fast
     - +4.1 to +5.5
     - +4.4 to +6.1
     - +4.5 to +5.5
     - setup -99 (``pix_tdata[7]``), hold -53 (``ring_in_data[4]``), clock-to-output -36 (``ring_out_data[2]``)

The views of release 1.0 were written at the single edge of the driver with no chip wire, so they miss wherever the chip's edge differs from it. Their worst setup miss has a slow data edge and a fast clock edge, and their worst hold miss the reverse.

The check compares clock-to-output at the specification's loads alone. A probe by a script that is not committed, at six loads between the points of the load axis (5 to 225 fF), at both ends and the middle of the clock transition range in ``func`` at both corners, found the views 1.2 to 8.5 ps pessimistic on all 83 outputs.

Note the limits of the models:

- The arcs are nominal. ``write_timing_model`` leaves the derates out, so the chip must apply its own 5% on-chip variation to them.
- Outside the stated range of input transitions and loads the tables are extrapolated, and the views are not valid.
- The resets have setup arcs only, and ``scan_en`` has no arc in the ``func`` views, since case analysis holds it.
- The LEF carries no antenna data. Its obstructions cover the whole block on Metal1 to TopMetal1, over the pins too.

The check ``check_views`` also holds the views to each other and to the layout. The LEF, Liberty files and both netlists have the same ports, directions and buses, and the LEF's pins lie on the specified edges.

Outline and pins
----------------

The die is 2,647.68 x 1,765.26 um (4.674 mm2), with the origin at its lower-left corner. The core is the die less a 30.24 um margin, which holds the supply ring on TopMetal1 and TopMetal2. The block has no I/O cells, seal ring or pads.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Span along the edge (um)
     - Minimum pitch (um)
   * - west
     - ``pix_*`` (16 pins)
     - Metal3
     - y 630.00 to 661.50
     - 2.10
   * - east
     - ``det_*`` (66 pins)
     - Metal3
     - y 814.80 to 951.30
     - 2.10
   * - north
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*`` (20 pins)
     - Metal4
     - x 2,436.00 to 2,481.60
     - 2.40
   * - south
     - ``clk``, ``rst_n``, ``scan_*`` (20 pins)
     - Metal4
     - x 2,436.00 to 2,481.60
     - 2.40

Every pin sits on the die edge and is reached from outside on its own layer. The block uses Metal1 to TopMetal2 inside its whole outline, so the chip must place no cell, route no wire and add no fill of its own over the block, except where it joins the TopMetal2 supply straps. Chip wiring beside the block keeps the kit's spacing to the block's edge shapes, and TopMetal2 wider than 5 um keeps 5 um from the block's straps and ring (TM2.bR).

Clocks
------

``clk`` and ``ring_clk`` are asynchronous. Each drives its own tree from its port. Insertion delay is the late rising arrival at the register clock pins after extraction, with 5% OCV, as reported by the layout check.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Insertion min / mean / max (ns)
     - Skew (ns)
   * - ``clk``
     - slow
     - 7,897
     - 2.934 / 3.106 / 3.284
     - 0.350
   * - ``clk``
     - fast
     - 7,897
     - 1.266 / 1.332 / 1.412
     - 0.145
   * - ``ring_clk``
     - slow
     - 579
     - 1.461 / 1.617 / 1.747
     - 0.286
   * - ``ring_clk``
     - fast
     - 579
     - 0.645 / 0.707 / 0.767
     - 0.122

The seven SRAM clock pins arrive 0.74 to 0.92 ns ahead of the mean ``clk`` register arrival at the slow corner (0.31 to 0.39 ns at the fast corner), which the bank input hold times need. The ``shift`` mode has the same trees.

The port budgets of the interface note (pixel inputs and ``pix_tready`` 4.0 ns, detections 5.0 ns, ring ports 20.0 ns) count from the mean register arrival of the port's clock inside the block, not from the clock port. The chip must therefore clock the registers that face the block so that their edge lines up with that mean arrival, within its own skew budget. The SDC in ``build/views/`` states the same budgets for the chip's timing. The SRAM clocks lead the mean register arrival by design (0.58 to 0.81 ns at the slow corner) and are internal to the block.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Assertion
     - Release
   * - ``rst_n``
     - 320 ns
     - synchronized to ``clk``, reaches the core at the second ``clk`` edge
     - through two flops on ``clk``
   * - ``ring_rst_n``
     - 320 ns
     - asynchronous
     - through two flops on ``ring_clk``

Both clocks must run during either reset. ``clk`` matters most: the assertion of ``rst_n`` is itself synchronized, so that no SRAM pin moves between clock edges, and without ``clk`` the core is not reset. At power-up both resets are asserted together. Afterwards either can be applied alone, in any order, and the interface note gives what each one clears. After ``rst_n`` the core rewrites the held table word if it is valid and raises ``core_ready`` four ``clk`` cycles after its reset ends, and then copies the configuration if ``enable`` is 1.

Scan
----

Every flop is a scan flop in eight chains, stitched by location. Both clocks run at 25 MHz while shifting.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length (flops)
     - Ports
   * - 0 to 6
     - ``clk``
     - 1,128 or 1,129
     - ``scan_in[0]`` to ``scan_in[6]``, ``scan_out[0]`` to ``scan_out[6]``
   * - 7
     - ``ring_clk``
     - 579
     - ``scan_in[7]``, ``scan_out[7]``

A full load takes 1,129 shift cycles, 45.2 us at 25 MHz.

The protocol:

- ``scan_mode`` = 1 for the whole test. It bypasses both reset synchronizers, so ``rst_n`` and ``ring_rst_n`` drive every flop reset directly, and both must be held high (inactive) while shifting.
- ``scan_en`` = 1 selects the scan path and opens every clock gate through its test enable. ``scan_en`` is timed in the ``shift`` mode with a half-period input delay, so it may change in the middle of a 40 ns cycle.
- Chains 0 to 6 shift on ``clk`` and chain 7 on ``ring_clk``. Capture with ``scan_en`` = 0 uses the functional paths.
- In functional operation ``scan_mode`` and ``scan_en`` must be tied or driven to 0.

The SRAMs are not in the chains, and their built-in self-test ports are tied off inside the block. The seven macros therefore can't be tested from the block's ports except through function (table loads and scoring over the ring and the pixel stream). The chip's test plan must cover them that way.

Power
-----

The block has one supply pair, VDD and VSS at 1.2 V nominal. Horizontal TopMetal2 straps, 10 um wide on a 100 um pitch, cross the whole block, alternating VDD and VSS, and a 5 um TopMetal1 and TopMetal2 ring runs inside the margin. The straps are the block's supply pins in the LEF. The chip connects its own grid to them from above or at their ends.

At the typical corner the workload run of the testbench (a sustained stream of levels at the full strip rate) draws 41.43 mW: 13.74 mW in the clock trees, 18.12 mW in the registers, 2.96 mW in logic and 6.61 mW in the SRAMs, with 0.016 mW of leakage. The static drop at that power is 0.033% on VDD and 0.035% on VSS, against 3% per rail.

The static drop is measured with the straps fed along their whole length. The chip's grid adds its own drop, and the two must together stay within 3% on each rail.

Fill
----

The GDS carries its own fill in the top cell ``hog_detector``, on the kit's fill datatypes, and with it the block meets every density rule of the kit's deck by itself, globally and in every 800 x 800 um window. No layer is filled over the seven SRAMs. Activ and GatPoly fill lie only outside the cell outlines. Metal fill keeps 0.42 um from drawn metal on Metal1 to Metal5, 3 um on TopMetal1, and 5 um from the supply straps on TopMetal2.

.. list-table::
   :header-rows: 1

   * - Layer
     - Global density with fill
     - Limits
   * - Activ
     - 36.38%
     - 35 to 55%
   * - Metal1 to Metal5
     - 40.82 to 52.27% (Metal4 highest)
     - 35 to 60%
   * - TopMetal1, TopMetal2
     - 29.06%, 40.37%
     - 25 to 70%

The chip's fill may go up to the block outline, keeping the kit's fill-to-metal spacing from the block's edge pins. It must add no fill, slot or other shape inside the outline, over the SRAMs included. Metal4 is already near its maximum (52.27% of 60%), and the block's timing does not include the coupling of extra shapes. The block's timing was signed off without its own fill in the parasitics either, because extraction reads the database.

Memories
--------

Seven single-port SRAMs of the kit are placed along the core edges: CH0, CH1, LB, WA0 and WA1 (512 x 64) and TB0 and TB1 (1024 x 64). Their timing views are the kit's slow and fast Liberty files. Their built-in self-test ports are tied off, as noted under Scan.

Throughput
----------

At LANES = 6 the core scores a 1280 x 720 level in 2,403 strips of 990 ``clk`` cycles (23.8 ms at 100 MHz). A four-levels-per-octave 720p pyramid is about 3.4 times the base level, so the block scores about 12.4 such frames a second at full load, against 15 at the planned eight lanes (run 01).

Table load and configuration
----------------------------

The block is configured and its score tables are loaded over the register ring, with ``enable`` cleared, as given in the interface note's configuration sequence. Writes while ``enable`` is 1 are refused and flagged in STATUS. Neither reset clears the score tables. A ring reset clears CONTROL, so ``enable`` must be set again afterwards, and keeps THRESHOLD, GEOMETRY and the table registers.
