Detector specification
======================

``hog_detector`` scores every 48x96 window of a luma pyramid level with a histogram-intersection kernel SVM on HOG features. Pixels arrive one level at a time on a stream, feature blocks are formed on the fly, and a strip of LANES adjacent blocks is scored against all 1,980 table dimensions in 990 cycles. Window partial scores are kept in SRAM until the last block of a window has been added, and windows at or above the threshold leave as 64-bit records. Configuration and the score tables are written over the chip's register ring on its own clock. The ports, registers and records are given in the interface note.

The block is one flat level in IHP SG13G2 at 100 MHz. We keep it flat because the two timing risks (the table broadcast and the shift network) would cross any sensible partition line.

Arithmetic
----------

The reference model follows this section bit for bit.

Geometry
~~~~~~~~

A level is ``W`` x ``H`` samples, ``I(x, y)`` with ``0 <= x < W`` and ``0 <= y < H``. It has ``CW = floor(W / 8)`` cell columns and ``CH = floor(H / 8)`` cell rows. Samples right of ``8 CW`` and below ``8 CH`` belong to no cell, but they are still neighbours in the differences. There are ``BC = CW - 1`` block columns, ``BR = CH - 1`` block rows, ``WC = CW - 5`` window columns and ``WR = CH - 11`` window rows. At 1280x720 these are 160 x 90 cells, 159 x 89 blocks and 155 x 79 windows. At 48x96 there is one window.

Gradient and binning
~~~~~~~~~~~~~~~~~~~~

Samples outside the level take the value of the nearest edge sample (``x`` and ``y`` clamped to the level). For every sample::

   gx = I(x + 1, y) - I(x - 1, y)
   gy = I(x, y + 1) - I(x, y - 1)
   a  = |gx|, b = |gy|                     (0 to 255)
   m  = min(255, max(a, b) + floor(3 min(a, b) / 8))

The orientation is unsigned, in nine 20-degree bins. The first-quadrant angle is placed by four compares against fixed-point tangents (tan 20, 40, 60 and 80 degrees times 256, rounded)::

   q = [256 b >= 93 a] + [256 b >= 215 a] + [256 b >= 443 a] + [256 b >= 1452 a]
   bin = 8 - q   if gx and gy are both nonzero and of opposite sign
   bin = q       otherwise

A zero gradient gives ``bin = 4`` and ``m = 0``, so it adds nothing.

Cell histograms
~~~~~~~~~~~~~~~

Cell ``(r, c)`` holds the samples ``8 c <= x < 8 c + 8`` and ``8 r <= y < 8 r + 8``. Its histogram ``h[bin]`` is the sum of ``m`` over its samples with that bin. A cell sums at most 64 x 255 = 16,320, so each of the nine bins fits 14 bits without saturation.

Normalizer
~~~~~~~~~~

Block ``(r, c)`` is cells ``(r, c)``, ``(r, c + 1)``, ``(r + 1, c)`` and ``(r + 1, c + 1)``, numbered 0 to 3 in that order. Its 36 values are ``v[k]`` with ``k = 9 cell + bin``. With ``S`` the sum of the 36 values (at most 65,280)::

   R    = floor(2^24 / (S + 64))            (at most 262,144)
   f[k] = min(255, floor(v[k] R / 2^13))

Kernel scorer
~~~~~~~~~~~~~

Dimensions are indexed by the block position ``p = 5 wr + wc`` inside the window (``wr`` 0 to 10 rows, ``wc`` 0 to 4 columns) and ``k``. TB0 word ``18 p + j`` holds dimension ``(p, k = j)`` and TB1 word ``18 p + j`` holds dimension ``(p, k = j + 18)``, for ``j`` from 0 to 17. A word holds eight signed 8-bit knots, knot ``i`` in bits ``8 i + 7`` to ``8 i``, at feature values 0, 32, ..., 224. For a feature ``f``::

   s = floor(f / 32), t = f mod 32
   value = knot[7]                                          if s = 7
   value = knot[s] + floor((knot[s + 1] - knot[s]) t / 32)   otherwise

The floor rounds toward minus infinity. A value lies between -128 and 127.

Window score
~~~~~~~~~~~~

The score of window ``(R, C)`` is the sum of the values of block ``(R + wr, C + wc)`` over all 55 positions and 36 features. Its magnitude is at most 253,440, so it fits 20-bit two's complement without wrapping. A window is reported when ``score >= THRESHOLD``, both signed.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
     - Storage
   * - gradient and binning
     - ``hog_gradient``
     - stream control, differences, magnitude, bin
     - LB: two lines, 8 samples a word
   * - cell histograms
     - ``hog_cell_hist``
     - nine 14-bit bins a cell
     - CH0, CH1: three cell rows, a cell a word pair
   * - normalizer
     - ``hog_normalizer``
     - block sums, reciprocal, 36 features a block, lane shadow writes
     - none
   * - kernel scorer
     - ``hog_sequencer``, ``hog_lane`` x LANES
     - table reads, broadcast, knot select, interpolation, lane sums
     - TB0, TB1: 990 knot words each
   * - shift network and accumulators
     - ``hog_window_acc``
     - lane sums shifted into the partial scores of 11 window rows, threshold compare
     - WA0, WA1
   * - detection queue
     - ``hog_det_queue``
     - 16 records, first word fall-through, fill level and flags
     - flops
   * - level-end marker
     - ``hog_level_marker``
     - marker setting, window record count, marker record and its queue push
     - flops
   * - configuration
     - ``hog_config``, ``hog_ring_stop``
     - ring stop and register file, configuration copy, table writes, status
     - flops

Wrappers: ``hog_sram_512x64`` and ``hog_sram_1024x64`` (the kit's single-port macros with BIST tied off, A_DLY tied to 1 and the read data registered at the macro), ``hog_clock_gate`` (sg13g2_slgcp_1), ``hog_sync`` (two-flop synchronizer) and ``hog_reset_sync``. LANES is set in ``hog_pkg``.

The front end (gradient, histograms and normalizer) takes up to one sample a cycle and runs ahead of the scorer, so the next strip's blocks wait in the lanes' shadow registers. With a source that keeps up, the scorer never waits inside a level.

- LB holds lines ``y - 1`` and ``y`` while line ``y + 1`` arrives. Each group of 8 samples costs two reads and one write.
- After the last line of a level the gradient unit runs one more line by itself with ``pix_tready`` low, reading line ``H - 1`` back as line ``H``, so the bottom cell row closes.
- CH0 and CH1 hold three cell rows (slot ``r mod 3``, 160 cells each). Cell row ``r + 2`` is accumulated while block row ``r`` is normalized and scored. The pixel input waits when the next line would need a fourth cell row.
- The histogram read-modify-write (one cell per 8 samples) has priority on CH0 and CH1, and the normalizer retries, since it has hundreds of spare cycles a strip.
- Blocks are normalized strip by strip: block row ``r``, block columns ``c0`` to ``c0 + LANES - 1`` with ``c0`` a multiple of LANES. The last strip of a row has fewer blocks.
- A start of level is accepted only when the whole core is idle, so levels never overlap inside the core.

Scoring schedule
----------------

Every cycle of a strip the sequencer reads one word from each table bank, at address ``18 p + j``, so 990 cycles cover all 55 positions. The banks' address and read enable come from the sequencer's next-state logic, so the macro's own input latch is the address register.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - both banks sample the address
   * - 1
     - bank output captured in the registers at the macro pins
   * - 2
     - broadcast to all lanes; each lane selects ``knot[s]`` and ``knot[s + 1]`` for features ``j`` and ``j + 18`` and registers 32 bits
   * - 3
     - interpolation, first stage
   * - 4
     - interpolation done, two values registered
   * - 5
     - lane running sum, ``sum = (first ? 0 : sum) + value0 + value1``

The latency from the banks' sampling edge to the lane sum is five edges, the limit. Each lane takes features ``j`` and ``j + 18`` from two 18-byte rotating registers, so no 36-way multiplexer is needed.

After the 18 cycles of a position the LANES lane sums (14-bit signed) are copied to the shift network's input register, and the lanes start the next position with no gap. Lane ``i`` holds block column ``c0 + i`` of block row ``r`` and adds into window ``(r - wr, c0 + i - wc)``. The accumulator reads the partial scores of that window row slot, adds the shifted lane sums and writes them back within the 18 cycles of the next position, so updates to one row never overlap.

- Window row slots are indexed by window row modulo 11.
- WA words are packed by strip: group ``g`` holds window columns ``LANES g`` to ``LANES g + LANES - 1`` of one row slot at fixed bit positions across WA0 and WA1. A strip touches its own group and the last four columns of group ``g - 1``, so the only rotation is the ``wc`` shift of 0 to 4 lanes.
- Position 0 is always the first contribution to its windows, so it writes instead of adding.
- Position 54 is always the last, so its update sends the final scores to the threshold compare. This is the strip's final update.
- Lanes past the row's last block, window columns outside 0 to ``WC - 1`` and window rows outside 0 to ``WR - 1`` are masked.

The strip takes 990 cycles, including the last strip of a row that has fewer than LANES blocks. Between strips the scorer waits only at the boundary, on one enable that stops the address counter, the bank reads and every scorer stage together. The banks hold their outputs while they are not read. It waits for two reasons:

- The queue has fewer than LANES free entries. The finished strip's final update would then have no room, so the scorer holds its position-54 sums, runs no drain and waits until LANES entries are free.
- The next strip is not yet in the shadow registers. Once the queue has room, the scorer runs one drain position (18 cycles and the pipeline, every lane masked) so the finished strip's final update completes, then waits.

After the last strip of a level the scorer always runs the drain position, after the same queue check. The level index and geometry travel with each update, so a drained update never takes another level's. A level is idle when its drain is done and its records are in the queue.

Level-end marker
----------------

The marker unit watches the level from its accepted start to the point where the core is idle again, and then pushes one marker record when the level's setting asks for it. Its registers are:

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Function
   * - ``marker_sync``
     - 2
     - synchronizer of CONTROL bit 1 from ``ring_clk``
   * - ``marker_due``
     - 1
     - the level in progress asks for a marker, and its marker is not yet in the queue
   * - ``marker_geometry``, ``marker_level``
     - 1, 4
     - geometry drop and level index of that level
   * - ``marker_count``
     - 14
     - window records pushed since the level's start (at most 12,245)
   * - ``marker_select``
     - 1
     - the marker is ready at the queue's write port

At each accepted start of level (the gradient's one-cycle ``level_start`` or ``error_geometry`` pulse) the unit loads ``marker_due`` from the synchronized bit, takes the level index and the geometry flag, and clears the count. Every ``record_push`` adds one to the count. When ``marker_due`` is set and both ``front_idle`` and the sequencer's idle are high, the level's last record is in the queue, so ``marker_select`` is set. The marker is pushed in the first cycle after that with a free entry or a pop, and that push clears ``marker_due`` and ``marker_select``. The idle that the gradient, the configuration unit and STATUS see is the sequencer's idle with ``marker_due`` clear. With the marker off ``marker_due`` stays 0, so the core times every level as it did without the unit.

The queue's write port takes ``marker_select ? marker : record_data``. The select and every field of the marker come from registers, and no window record is pushed while ``marker_select`` is set, so the path from the window score to ``record_data`` is unchanged and the multiplexer sits after ``record_data``. The queue entries and the output register gain bits 63 and 62, behind the entries' existing clock gates, since window records hold 0 there. Bits 61 and 60 stay constant 0.

The marker follows the drain of the level's last strip, so it adds no cycle inside a level and a strip still takes 990 cycles.

LANES is 6, set from trial synthesis to come nearest the planned 32,000 cells. A 1280x720 level then has 27 x 89 = 2,403 strips of 990 cycles (23.8 ms), and the whole level takes 24.0 ms at one sample a cycle. A four-levels-per-octave pyramid is about 3.4 times the base level, so the core scores about 12.4 such 720p frames a second at full load (15 at the planned 8 lanes, where a 720p15 pyramid loads the core about 90%).

Unit boundaries
---------------

The units meet at these signals, all on ``clk``.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``shadow_shift[LANES-1:0]``, ``shadow_byte[7:0]``
     - normalizer, lanes
     - lane ``i`` shifts ``shadow_byte`` into its 36-byte shadow register, which moves toward index 0; after 36 shifts feature ``k`` sits at index ``k``
   * - ``strip_valid``
     - normalizer, sequencer
     - every lane of the next strip holds its block, and the strip fields are valid
   * - ``strip_level``, ``strip_row``, ``strip_col``, ``strip_block_cols``, ``strip_block_rows``, ``strip_last``
     - normalizer, sequencer
     - level index, block row ``r``, first block column ``c0``, ``BC``, ``BR``, and whether this is the level's last strip
   * - ``strip_take``
     - sequencer, lanes and normalizer
     - one cycle in which every lane copies its shadow register to its active registers; ``strip_valid`` falls in the next cycle and the normalizer may then shift again
   * - ``record_push``, ``record_data[63:0]``
     - accumulator, queue and marker unit
     - one window record into the queue
   * - ``marker_push``, ``marker_select``, ``marker_record[63:0]``
     - marker unit, queue
     - one marker into the queue, and the write port's select
   * - ``level_start``, ``error_geometry``, ``level_index[3:0]``
     - gradient, marker unit
     - an accepted start of level, with or without a valid geometry, and its index
   * - ``queue_level[4:0]``
     - queue, sequencer and configuration
     - fill level, 0 to 16
   * - ``table_write``, ``table_addr[10:0]``, ``table_data[63:0]``
     - configuration, sequencer
     - one word into TB0 or TB1, only while the scorer is idle
   * - ``front_idle``, ``scorer_idle``
     - front end and sequencer, configuration
     - no level in progress in the unit, drains done and records pushed
   * - ``core_enable``, ``threshold[19:0]``, ``geometry_level[3:0]``, ``geometry_width[10:0]``, ``geometry_height[9:0]``
     - configuration, front end and accumulator
     - the core's copy of the enable, threshold and geometry table (the width and height of the entry that ``geometry_level`` selects)
   * - ``error_line``, ``error_start``, ``error_orphan``, ``error_geometry``
     - gradient, configuration
     - one-cycle pulses that set the sticky STATUS bits

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Setup / hold uncertainty
   * - ``clk``
     - 10 ns
     - 40 ns
     - 0.3 ns / 50 ps
   * - ``ring_clk``
     - 40 ns
     - 40 ns
     - 1.0 ns / 50 ps

The two clocks are asynchronous. The modes are ``func`` and ``shift`` (scan shift, ``scan_en`` = 1, both clocks at 25 MHz). We time at the slow corner (1.08 V, 125 C, maximum RC) and the fast corner (1.32 V, -40 C, minimum RC) with 5% OCV on cells and nets. The kit characterizes the SRAMs' fast view at -55 C, and we use it at the fast corner as given.

Both resets are synchronized in both directions. ``rst_n`` passes two flops on ``clk`` before it reaches the core's flops, so a reset never moves a memory pin between clock edges, and in particular never disturbs the stored tables. ``ring_rst_n`` passes two flops on ``ring_clk`` before it reaches the ring stop, so no clock-gate enable of a kept ring register and no ring output moves between ``ring_clk`` edges. Both clocks must run during either reset. In scan mode both synchronizers are bypassed so the reset ports control every flop. Each reset is held for at least 320 ns, which covers the synchronizers on both clocks.

Crossings, all through ``hog_sync``:

- A table word crosses as held data (word, address and a valid flag) with a two-phase request and acknowledge pair. The core toggles the acknowledge on every change of the synchronized request and writes only when the held valid flag is set. The stop clears the valid flag when the matching acknowledge returns, and the ring reset leaves the flag alone, so a request change caused by that reset is acknowledged without a write. After its own reset the core writes the held word once if it is valid, sets its acknowledge equal to the synchronized request, and only then raises ``core_ready``. Writing a word twice is harmless. After its reset the stop commits a word only once the synchronized acknowledge equals its request.
- The configuration (threshold and the geometry table) is copied by the core at the synchronized rising edge of ``enable``, and after a core reset if ``enable`` is 1. The stop refuses configuration writes while ``enable`` is 1 or the core is busy, so the copied data is static.
- CONTROL bit 1 (``level_marker``) crosses as a static level through its own synchronizer, and the core reads it only at an accepted start of level. It is not copied with the configuration, because a ring reset in the copy window would clear it while the copy samples it.
- Status bits (idle, core ready, sticky errors, queue flags) cross one bit at a time as levels. The queue fill level crosses Gray-coded, since it moves by at most one a cycle.

Each clock has one tree from its port. Leaf clusters hold at most eight sinks, because the kit's fanout limit of 8 holds on clock nets too, and every register and clock gate sits at its tree's full depth, with a leaf buffer beside it even where it stands alone on the die edge. The tree builder balances the gated trees only in whole buffers from its own wire estimate, so after it has run the flow brings each clock gate tree and each fifth-level branch of the register tree to the latest tree's mean arrival with delay buffers at its root, estimating clock wires with Metal4's RC, which matches the routed arrivals best. The SRAM clock pins leave the tree builder and hang on taps about 0.7 ns ahead of the mean register arrival at the slow corner, because the bank inputs need up to about 1 ns of hold there and the address and write paths have the setup slack to absorb the lead.

The block is hardened as one flat level with no partitions, so there is no timing across a hierarchy to check beyond the block's own sign-off, which times every path in both modes. The constraints set no clock-path transition limit, and clock-pin slew is held to the kit's Liberty limits like every other pin.

Floorplan
---------

The die is 1.5:1 with the long side horizontal, and the core is the die less a uniform 30.24 um margin for the supply ring (a whole number of rows and sites). The core area makes the standard cells of the scan netlist and the seven macros fill 48% of it.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - standard cells of the scan netlist (LANES = 6)
     - 840,818 um2
   * - macros (five 512x64 at 784.48 x 191.34 um, two 1024x64 at 784.48 x 336.46 um)
     - 1,278,404 um2
   * - core
     - 2,587.20 x 1,704.78 um, 4.411 mm2
   * - die
     - 2,647.68 x 1,765.26 um, 4.674 mm2
   * - utilization at the floorplan
     - 48.0%

These are the figures of run 04 in runs/, at RTL freeze, and the outline is fixed from there on.

The macros sit flush with the core edges with their pins facing the logic. CH0 (R0), TB0 (R0) and TB1 (R0) form the top row, LB (MX), WA0 (MX) and WA1 (MX) the bottom row, and CH1 (MX) faces CH0 across the front-end logic in the west column. No macro is rotated, so every SRAM's Metal4 supply stripes stay vertical and are crossed by the horizontal Metal5 straps. Each macro has a 40 um keep-out on its pin side and 10 um elsewhere, and soft blockages keep logic out of the macro mouths. The lanes fill the band between the table banks and the accumulator banks, so data flows north to south from the table pins to the accumulator pins. The ring stop and the ring pins sit in the north-east, the detection pins on the east edge, the pixel pins on the west edge beside LB, and the clock, reset and scan pins on the south edge.

The grid has Metal1 rails, horizontal Metal5 straps with macro grids over each SRAM (one strap within 38.8 um of each SRAM's pin edge, where its supply stubs end), vertical TopMetal1 straps, and horizontal TopMetal2 straps that are the block's supply pins. TopMetal2 lines wider than 5 um keep 5 um apart (the kit's TM2.bR). Signals route on Metal1 to TopMetal1.

RTL freeze
----------

The RTL was frozen at commit 9c972f3, which also fixed the outline in the flow. Two changes followed, each with its reason: the level-end marker, and the ring reset that is synchronized in both directions with the frame taken at the first edge out of that reset. The freeze's scan netlist has 31,961 cells without buffers and ties and 840,818 um2 of standard cells, and the outline from 48% utilization is a die of 2,647.68 x 1,765.26 um (4.674 mm2, 1.5:1, long side horizontal). Later RTL changes need a reason from a report, a review or a failing test.

Budgets
-------

All figures are at the slow corner (1.08 V, 125 C) with 5% OCV and the setup uncertainty of 0.3 ns.

- Bank read: the 1024-word bank drives its output 7.73 ns after its clock at the placed load. With 5% OCV (8.12 ns), 0.3 ns of uncertainty and 0.37 ns of scan-flop setup, 1.21 ns is left for the wire to the capture register and the skew between the bank clock and the register clock. Placement measured 1.26 ns of slack.
- Interpolation: the slope register to value register path (9-bit slope times the 5-bit fraction, added to 32 times the knot) arrives at 5.35 ns, 3.78 ns inside the cycle, so the spare pipeline edge is not used.
- Latency: five edges from the banks' sampling edge to the lane sum register, the limit.
- Bank hold: bank inputs need up to 1.05 ns of hold at the slow corner and 0.41 ns at the fast one. The bank clock pins are fed ahead of the register leaves and hold repair covers the rest.
- Reset length: 320 ns is 8 ring_clk cycles and 32 clk cycles. The core reset reaches the core two clk edges after rst_n falls, and the ring reset reaches the stop at the second ring_clk edge after ring_rst_n falls and leaves it two ring_clk edges after ring_rst_n rises. After a core reset the configuration unit takes four clk cycles to rewrite the held word and align its acknowledge before core_ready rises.

Scan and clock gating
---------------------

Every flop becomes a scan flop in 8 chains, chains 0 to 6 on ``clk`` (balanced within 10%) and chain 7 on ``ring_clk``. No chain ends on a synchronizer's first stage. ``scan_en`` selects the scan path and drives the clock gates' test enable. ``scan_mode`` bypasses the reset synchronizers. The SRAMs are not in the chains. The scan ports stand in the RTL and the flow stitches them. In ``func`` both scan inputs are held at 0. In ``shift`` only ``scan_mode`` is held (at 1), and ``scan_en`` is left free with a half-period input delay, so its tree is timed.

``hog_clock_gate`` gates the lane shadow and feature registers, the queue entries, the configuration copies, the histogram cell registers, the ring register file and the scorer stages during a wait.
