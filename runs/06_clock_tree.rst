Clock tree balanced at its cause
================================

Run 05 had 0.679 ns of skew on ``clk`` at the slow corner. This run rebuilt the tree with flow/cts.tcl of commit 91c1aeb on run 05's stitched database (flow of 9c972f3 otherwise), took it through routing, the ECO and the final extraction, and ran ``make check_layout`` and ``signoff run --only timing``. DRC, LVS and the rest of sign-off were not run on this layout.

Cause
-----

We mapped the extracted clock arrival of every register of run 05. The far-sink buffers were not the cause: their 39 registers arrived at a mean of 3.011 ns, inside the spread. The spread came from three places.

- The tree builder balances each gated tree against the register tree in whole delay buffers, from its own wire estimate. With the kit's clock wire RC that estimate missed each tree's routed mean arrival by 0.095 ns rms (0.28 ns spread), and the lane trees ended 0.5 ns ahead of the lane 0 stage tree. The earliest register (``g_lane[2].u_lane.active0[17][1]``, 2.475 ns) sat behind 13 buffers and the latest (``g_lane[0].u_lane.step1[0]``, 3.155 ns) behind 18.
- A register with no neighbour inside the 60 um clustering diameter got no leaf buffer and arrived a stage early.
- Trees under 200 sinks are not clustered, so the ring output flops hung on leaf buffers 740 to 800 um away. That is what the far-sink step had patched.

Fix
---

- Clock wires are estimated with Metal4's RC (``set_wire_rc -clock -layer Metal4``), which matches run 05's routed per-tree arrivals to 0.032 ns rms.
- Every register sits at its tree's depth: a register on a branch net gets its own leaf buffer, and a far group on a leaf net gets a copy of its leaf buffer from the same parent (81 leaf buffers). The far-sink step is gone.
- After the banks are hung, each clock gate tree and each of the 32 fifth-level branches of the register tree is brought to the latest tree's mean arrival by delay buffers at its root (169 buffers). The bank taps aim at that same mean.

The tree grew from 2,279 to 2,490 buffers.

Results
-------

Skew and insertion are from ``check_layout`` on the final layout, and slack and clock figures from sign-off's timing checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 06
   * - ``clk`` insertion min / mean / max, slow (ns)
     - 2.475 / 2.884 / 3.155
     - 2.934 / 3.106 / 3.282
   * - ``clk`` skew, slow / fast (ns)
     - 0.679 / 0.279
     - 0.348 / 0.145
   * - ``clk`` insertion min / mean / max, fast (ns)
     - 1.066 / 1.238 / 1.345
     - 1.266 / 1.332 / 1.411
   * - ``ring_clk`` insertion min / mean / max, slow (ns)
     - 1.595 / 1.633 / 1.847
     - 1.461 / 1.617 / 1.747
   * - ``ring_clk`` skew, slow / fast (ns)
     - 0.252 / 0.124
     - 0.286 / 0.122
   * - bank lead on the mean register arrival, slow (ns)
     - 0.58 to 0.81
     - 0.74 to 0.92
   * - hold buffers at the tree / in the ECO
     - 471 / 80
     - 129 / 18
   * - sign-off setup, func, slow (ns)
     - +0.201
     - +0.176
   * - sign-off hold, func and shift, fast (ns)
     - +0.022
     - +0.015
   * - sign-off clock skew / port skew (ns)
     - 0.647 / 0.389
     - 0.331 / 0.168
   * - sign-off clock slew, typical (ps)
     - 96.9
     - 58.4

Every sign-off timing check passed (slack, clocks, electrical 19 of 19, constrained, sdc, exceptions, corners, parasitics), and detailed routing and the ECO ended with no DRC marker.

The skew aim of 0.35 ns was met, just. What limits it now is the balancing step of half a buffer (about 0.065 ns with ``sg13g2_buf_4``), the estimate's remaining error against extraction (0.05 ns rms per branch, up to 0.18 ns), and up to 0.13 ns of spread inside the lane trees.

Both margins got slightly worse, so this layout was not kept as it stands.

- Setup lost 0.025 ns. The worst path is the same one as in run 05 (``u_window_acc.step[2]`` to ``record_data``), and its launching branch of the register tree still arrives 0.39 ns after the capturing one. The estimate had judged that branch early and given it two delay buffers.
- Hold lost 0.007 ns. The ECO repairs hold to a 0.02 ns margin on its own extraction, and both runs end near that margin.

While reading the views we also found that the flow's fast-corner extraction carried 0.79 times the nominal capacitance instead of 0.88, because ``adjust_rc`` scales the extracted values and not the last adjustment. The ECO's hold repair therefore worked against too little capacitance at the fast corner. Sign-off extracts its own parasitics and was not affected.

What followed: the extraction scale was corrected (commit 1742956), and the ECO now repairs setup to a 0.25 ns margin and hold to 0.04 ns (commit 1ec6565), so that the tree's gain does not cost margin. The release run shows the result.
