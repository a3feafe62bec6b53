Design review
=============

The plan was reviewed against the requirements before design work started, by reads that had no part in writing it: ordinary operation, limits and errors, the area, timing and power budgets, and two later reads of the finished plan. Each finding below has its failing case, the fix now in the specification, and the bench run, assertion or flow run that shows it. Bench runs are named by their ``+test=`` plusarg.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The gradient of line y needs line y + 1, so the last line of a level never closes its cell row. Every height that is a multiple of 8 loses its bottom window row, and a 48x96 level loses its only window.
     - serious
     - After the last programmed line the gradient unit runs one more line with ``pix_tready`` low, reading line H - 1 back from LB.
     - ``small`` (48x96), ``tall`` (720 lines), ``workload`` (160 lines): every window row against the model
   * - DR-2
     - The final update of a strip runs during the next position. After a level's last strip there is none, so a lone level never emits its last records and the throughput figure reads high. A late update could also take the next level's index.
     - serious
     - One drain position with every lane masked after each level's last strip. Level index and geometry travel with each update.
     - ``small`` (lone level), ``odd`` (back-to-back levels of different width), ``workload`` figure
   * - DR-3
     - An address register ahead of the bank adds an edge to the table latency, past the five-edge limit.
     - moderate
     - Bank address and read enable come from the sequencer's next-state logic. Latency is counted from the bank's sampling edge.
     - latency assertion in ``hog_sequencer``, live in every bench run
   * - DR-4
     - The queue fill level crossing bit by bit can read 15 or 0 during a move from 7 to 8.
     - moderate
     - The fill level crosses Gray-coded.
     - ``status``: QUEUE read over the ring while records flow, every value within the true range
   * - DR-5
     - A ring reset just after a table word commits tears the held address, and after an odd number of words it leaves request and acknowledge out of step so the next word is never written. The same reset during the configuration copy tears a width.
     - serious
     - Held word, address, valid flag and configuration registers are not reset by ``ring_rst_n``. The core toggles its acknowledge on every request change and writes only when the valid flag is set.
     - ``ring_reset``: ring reset at each cycle offset of a table transfer and of the configuration copy, tables then checked through scores
   * - DR-6
     - A ring reset in mid-frame makes the stop forward the frame's tail as a new frame that later stops parse.
     - serious
     - After its reset the stop keeps ``ring_out_valid`` low and ignores ``ring_in`` until one idle input cycle.
     - ``ring_reset``: downstream ring model sees no second frame
   * - DR-7
     - Table words cannot wait in the stop during a core reset, so words are lost silently.
     - serious
     - A commit while the previous word is unacknowledged, or while ``core_ready`` is 0, is refused. The address does not advance and ``write_refused`` is set.
     - ``core_reset``: core reset during a table load, flag and read-back address checked, reload, scores checked
   * - DR-8
     - With the full queue as the only stall, a slow pixel source lets the lanes score stale shadow registers.
     - serious
     - The scorer also waits at a strip boundary until the next strip is in the shadow registers, after a drain position.
     - ``gaps``: ``pix_tvalid`` duty down to 30% with long pauses, all records bit-exact
   * - DR-9
     - After a ring reset in mid-level the host's enable set is accepted while the core is busy, and the core copies reset values into the running level.
     - serious
     - The copy happens only while the core is idle. An enable set, configuration write or table write while the core is busy is refused.
     - ``refused``: ring reset in mid-level, then reprogramming at once, the level in progress still matches
   * - DR-10
     - A rotated SRAM turns its Metal4 supply stripes parallel to Metal5, and no strap can reach them.
     - serious
     - No macro is rotated. Each SRAM gets a Metal5 strap within 38.8 um of its pin edge.
     - signoff ``grid`` and ``macros``; the CI floorplan check holds every macro to R0 or MX
   * - DR-11
     - With ``scan_en`` held in both modes, no mode times the scan enable tree.
     - serious
     - ``scan_en`` is held at 0 only in ``func`` and is free with a half-period input delay in ``shift``.
     - signoff timing in ``shift``; the early run in CI
   * - DR-12
     - The interpolation (subtract, 9x5 product and add) nearly fills the cycle at the slow corner, beside the bank read.
     - moderate
     - One carry-save form for ``32 knot + diff t``, over two registered stages.
     - placed timing at the slow corner, interpolation path listed in the run record
   * - DR-13
     - Bank inputs need up to 1.05 ns of hold at the slow corner, more than a register next to the pin gives.
     - moderate
     - Bank clock pins are fed ahead of the register leaves, and hold repair does the rest.
     - hold at both corners after the clock tree and in sign-off ``slack`` (runs 03 and 04); ``check_layout`` reports the bank clock offset
   * - DR-14
     - Counting the scan flops gives more cell area than the plan's first estimate, so the planned core is too small.
     - moderate
     - The outline is computed from the trial scan netlist.
     - floorplan report and the CI floorplan check (48.0% at RTL freeze, run 04)
   * - DR-15
     - With a fixed packing of the accumulator words, a lane sum could cross the whole accumulator width.
     - moderate
     - Words are packed by strip at fixed bit positions, so the only rotation is the ``wc`` shift of 0 to 4 lanes.
     - shift-network path in the placed timing report and in ``check_paths`` on the final layout
   * - DR-16
     - The east column would hold the queue and the ring stop at well above the average density.
     - moderate
     - The queue sits at the east end of the lane band. The column holds only the ring stop and the output registers.
     - placement density map of the first floorplan

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - With ``det_tready`` low and every window reported, two strips fill the queue. The drain that precedes a wait performs the next final update, for which there is no room.
     - serious
     - Every final update, drains included, first checks for LANES free entries. Without them the scorer freezes with the position-54 sums held and runs no drain.
     - ``gaps``: queue case with ``det_tready`` held low for long stretches, every record checked
   * - R2-2
     - An asynchronous core reset moves the table bank address between clock edges while the banks are read, which can disturb stored words that are then reused.
     - serious
     - The core reset is synchronized on both edges, so every flop that reaches a memory pin changes only at a clock edge. ``clk`` must run during reset.
     - ``core_reset`` and ``resets``: scores after resets at random cycles; the reset synchronizer structure in signoff ``crossings``
   * - R2-3
     - A core reset just after an odd or even table word leaves the core's request copy equal to the new request, so the word is never written while the stop counts it as written.
     - serious
     - After every core reset the core writes the held word once if it is valid and aligns its acknowledge before raising ``core_ready``.
     - ``core_reset``: core reset at random cycles of a word crossing, both word-count parities
   * - R2-4
     - After an odd number of words, a ring reset alone returns the request to 0, and the core writes the stale held word into a bank that is being read.
     - serious
     - The stop clears the held valid flag when the matching acknowledge returns, and the ring reset does not touch it.
     - ``ring_reset``: 1,981 words, then a ring reset while scoring, scores unchanged
   * - R2-5
     - Configuration writes accepted while enabled and idle can be copied half-updated after a core reset.
     - moderate
     - Configuration writes are refused whenever ``enable`` is 1 as well as whenever the core is busy.
     - ``refused``: configuration burst while enabled and idle is refused

Level-end marker
----------------

The plan for the release 1.2 marker, a functional ECO on release 1.1, was reviewed from the requirements and the plan alone. Bench runs are those of the ECO's bench.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-E1
     - A patch made of the fan-in cones of changed registers alone misses changed clock-gate enables. A marker pushed while the write pointer is at entry 5 advances the pointer and the fill level, but entry 5's gate keeps its release 1.1 enable, so the entry keeps an old record and ``det_tdata`` shows it where the marker should be.
     - serious
     - The patch is the cones of every changed endpoint (register inputs, clock-gate enables, output ports and macro pins), found by comparing the release 1.1 and patched netlists endpoint by endpoint. Entries get flops for bits 63 and 62 where synthesis removed them (release 1.1 synthesis kept them, so none were needed).
     - sign-off ``equiv`` of the ECO netlist against the patched RTL; ``small``: a marker lands in the output register and in each of the 15 store entries, and sign-off ``gatesim`` repeats the run on the ECO's synthesized and final netlists
   * - DR-E2
     - ``level_marker`` as a configuration bit copied at the enable set and cleared by a ring reset: a ring reset in the two ring cycles of the copy clears it while the core's copy flop samples it without a synchronizer.
     - serious
     - CONTROL bit 1, cleared by a ring reset with the enable, crossing through its own two-flop synchronizer and latched by the core at each accepted start of level.
     - sign-off ``crossings`` of the ECO configuration (the marker synchronizer listed); ``ring_reset``: a ring reset 0 to 11 ``clk`` cycles after a CONTROL write of enable and marker, every level's marker held to the rule of its start, then the next level and its marker
   * - DR-E3
     - A marker at a ``pix_tlast`` error would precede the level's remaining records, since the level is counted by its geometry and runs on after a line error.
     - moderate
     - The marker always follows the programmed sample count and the level's last record. Line errors do not change it.
     - ``errors``: a level with ``pix_tlast`` early and missing and the marker on, marker last with the exact count

The ECO's sign-off runs of run 10 (runs/10_eco_marker.rst) judged the layout checks of these rows. In run 10a ``equiv`` and ``gatesim`` (24 of 24 runs on the synthesized and final netlists) passed, and ``crossings`` failed: its entry named the synchronizer's input pin, which the flat netlist does not keep. The entry names the source register ``ring_level_marker`` since commit 3905d27, and in run 10b, on that commit's layout, ``crossings`` passed with 11 of 11 items, as did ``equiv`` and ``gatesim``. Neither run is a sign-off: both fail the ECO's ``nets_rerouted`` goal. The layout of run 11 (commit 5f86d72, runs/11_eco_held_route.rst) meets that goal. Its patch and flow changed, so the gate-level runs and ``equiv`` of run 10b do not carry over to it; on its layout ``equiv`` passed and ``gatesim`` passed 24 of 24 runs, while ``routing`` and ``lvs`` failed on rule violations and four shorts that the ECO's held route left, so run 11 is no sign-off either. Run 12 (runs/12_eco_patches.rst) traced those violations to the router's RECT patches, which the held wires left out, and mended them. On the layout of run 12a (commit b656c7e) ``equiv``, ``gatesim`` (24 of 24), ``crossings`` (11 of 11), ``drc`` and 25 more checks passed, and ``routing`` and ``lvs`` failed on a single Metal1 short where an antenna diode of the held route sat on a held wire. On the layout of run 12b (commit aa8674a), which keeps the diodes off held wires, the full sign-off gave SIGNOFF PASS: ``equiv`` 6 of 6, ``gatesim`` 24 of 24 (the runs that put the marker into every queue entry among them), ``crossings`` 11 of 11 with the marker synchronizer listed, ``routing`` and ``lvs`` clean. That run covers the three rows on the signed-off layout; it was made in the working build. A fresh clone's ``make signoff`` (run 13, runs/13_release_1_2.rst) rebuilt the same layout byte for byte and its ECO sign-off run passed ``equiv``, ``gatesim`` (24 of 24) and ``crossings`` (11 of 11) before it was killed for lack of memory, so that run gave no verdict. A fresh clone's ``make signoff`` of commit f4588d1 (run 15, runs/15_release_1_2_clean.rst) rebuilt the same layout byte for byte again, and its ECO sign-off run gave SIGNOFF PASS with ``equiv`` 6 of 6, ``gatesim`` 24 of 24, ``crossings`` 11 of 11, ``routing`` and ``lvs`` clean, so the three rows are covered by a clean checkout's sign-off of the released layout.

Ring reset
----------

Two faults of the ring stop at a ring reset were found in release 1.2 after its sign-off. Their fix changes the plan's reset scheme, since the ring reset's assertion is now synchronized as well as its release, so they are kept here with the findings above.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-R1
     - With the input idle through a ring reset, an ID read whose first byte is taken at the third ``ring_clk`` edge after ``ring_rst_n`` rises, the first edge out of the reset, is neither answered nor passed on, because the idle cycles inside the reset are not seen. A write frame there is lost for this stop and every stop after it.
     - serious
     - A flop without reset holds whether the input was idle at the last edge. A frame whose first byte follows an idle edge is taken, inside or outside the reset. A frame still valid when the reset ends is held back until an idle cycle, as before.
     - ``ring_reset`` and ``refused``: an ID read and TABLE_ADDRESS and THRESHOLD writes taken from the third edge after the rise, and frames started at the first and second edges that must pass and change nothing; the ring monitor in every run
   * - DR-R2
     - ``ring_rst_n`` falls 2 ns before the edge that takes TABLE_DATA byte 7. Its asynchronous assertion clears the frame state inside the setup window of that edge, so the enables of the clock gates of the held word, TABLE_ADDRESS, THRESHOLD, GEOMETRY and the staging bytes, and the D input of ``held_table_valid``, none of them reset, change there. A runt gated clock can tear the held word or TABLE_ADDRESS, and ``ring_out_valid`` and ``ring_out_data`` change between edges.
     - serious
     - ``ring_rst_n`` passes two flops on ``ring_clk`` for its assertion too, so the reset reaches the stop at the second edge after the fall and every enable, D input and ring output moves only at edges.
     - ``ring_reset``: register and table-word frames cut by falls between edges, with commits at edges 0 to 3 from the fall, each kept register and TABLE_ADDRESS read back and the next level's records checked; the ring monitor fails a ring output that changes between edges; sign-off ``crossings`` with ``ring_rst_n`` reaching only the synchronizer's first stage

Both tests fail on the RTL of commit dfb9295, before the fix: the ring monitor reports ring outputs that change after the fall of ``ring_rst_n`` before the next edge in ``refused``, ``ring_reset``, ``resets`` and ``status``, and every new check of the two rows fails with its own message (doc/verification.rst). The sign-off run of run 17 (runs/17_release_1_3.rst) covers both rows on the released layout: ``bench`` 16 of 16, ``gatesim`` 24 of 24 on the synthesized and final netlists, and ``crossings`` 11 of 11 with ``ring_rst_n`` reaching ``u_ring_reset_sync.stage1`` alone.
