First placement at full size
============================

The first run of the flow on the whole design at LANES = 6 (commit 26320fa), from synthesis to placement with setup repair at the slow and fast corners, on 4 threads in 3.5 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 31,152 cells without buffers and ties, 8,061 flops, 80 clock gates, 7 macros
   * - scan replacement
     - every flop a scan flop, chain plan 7 x 1,068 or 1,069 flops on clk, chain 7 on ring_clk
   * - floorplan
     - die 2,630.88 x 1,753.92 um, core 2,570.40 x 1,693.44 um, 47.9% utilization
   * - placement
     - 44,307 cells (with port buffers, repair buffers and one tie cell for each flop without a reset), 49% utilization
   * - setup, slow corner (func)
     - WNS +0.768 ns, TNS 0
   * - setup, fast corner (func)
     - WNS +2.856 ns
   * - setup, slow corner (shift)
     - WNS +5.383 ns
   * - hold, fast corner
     - -0.245 ns, TNS -37.2 ns, all at SRAM input pins, repaired after the clock tree

Clocks are ideal, so the slack leaves out skew and the bank clock offset. The floorplan check passes 38 of 38 items. The early sign-off (``--early build/placed.odb``) passes lock, sdc, constrained and exceptions.

Worst setup path of each class at the slow corner:

.. list-table::
   :header-rows: 1

   * - Class
     - Path
     - Slack
   * - bank read
     - TB1 output to its capture register, arrival 8.07 ns
     - +1.26 ns
   * - broadcast
     - table capture register to a lane's knot register
     - +6.74 ns
   * - interpolation
     - slope register to value register, arrival 5.35 ns
     - +3.78 ns
   * - shift network
     - lane input register to shifted sum
     - +7.26 ns
   * - worst overall
     - accumulator lane select to record data, arrival 8.53 ns
     - +0.77 ns

The worst path runs through the accumulator's record select: a lane index fans out through buffer chains to the 64-bit record register. A weak a221oi_1 and nand3_1 drive long wires there with over 1 ns of slew, which placement repair left. It is within 5% of the period and needs no RTL change now.

The placed design is drawn in doc/images/placed.png. The front end gathers west of the lane band under CH0, and the accumulator logic stays near the lanes rather than above WA0 and WA1.
