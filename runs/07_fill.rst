Metal fill and density
======================

Run 05's GDS carried no fill, and sign-off did not run the kit's density rules. flow/fill.py (commit 1bb7d59) now adds fill to the streamed GDS, and sign-off runs DRC with ``[decks] density = true`` (commit ce4c23b). This run filled run 05's layout and ran ``signoff run --only drc,lvs`` on it.

Fill
----

The generator reads the streamed GDS and draws plain boxes into the top cell ``hog_detector`` on each layer's fill datatype, with no cell above or below it. The die is cut into 200 um tiles, which run as four processes, and KLayout's ``fill_region`` places boxes from large to small on a 5 nm grid. Fill took 134 s.

- No layer is filled over the seven SRAM macros. The clearance to a macro outline and to the die edge is 1.5 um for Activ, 1.1 um for GatPoly, 0.42 um for Metal1 to Metal5, 3 um for TopMetal1 and 5 um for TopMetal2.
- Activ and GatPoly fill stay 1.5 um and 1.1 um clear of every cell that has a device layer, filler cells included, and GatPoly fill stays 1.1 um clear of Activ fill, so it never forms a gate. LVS confirmed that no device layer lies over a cell.
- Metal fill keeps 0.42 um from drawn metal on Metal1 to Metal5 and 3 um on TopMetal1. TopMetal2 fill keeps 5 um from the straps and ring, and no box is longer than 10 um, so it can't run beside a strap for the 50 um of TM2.bR. ``check_straps`` passes with the fill counted as drawn TopMetal2.

The first version left one Metal3 window at 24.89% against the 25% minimum, because free pieces too small for the first box size were dropped instead of passed to the next pass. With that fixed, and narrow 1 um passes added, nothing was left.

Density
-------

Global density is from the kit's density deck, and the window range from the same deck run with its minimums set to 100% so that every 800 x 800 um window is listed. The deck has only global rules for TopMetal1 and TopMetal2, and their window figures come from a script of ours over the same grid.

.. list-table::
   :header-rows: 1

   * - Layer
     - Fill boxes
     - Fill area (um2)
     - Global, unfilled / filled
     - Global limits
     - Windows, lowest / highest
   * - Activ
     - 15,041
     - 305,612
     - 29.83% / 36.37%
     - 35 to 55%
     - 34.66% / 37.71%
   * - GatPoly
     - 1,498
     - 2,149
     - 23.16% / 23.21%
     - at least 15%
     - no window rule
   * - Metal1
     - 123,912
     - 1,028,324
     - 24.31% / 46.32%
     - 35 to 60%
     - 42.00% / 49.65%
   * - Metal2
     - 141,927
     - 1,229,975
     - 14.46% / 40.77%
     - 35 to 60%
     - 31.93% / 44.98%
   * - Metal3
     - 131,838
     - 1,231,627
     - 16.62% / 42.97%
     - 35 to 60%
     - 32.29% / 47.60%
   * - Metal4
     - 146,911
     - 1,742,362
     - 15.02% / 52.30%
     - 35 to 60%
     - 49.45% / 54.50%
   * - Metal5
     - 151,755
     - 1,852,356
     - 4.12% / 43.76%
     - 35 to 60%
     - 36.01% / 56.49%
   * - TopMetal1
     - 7,111
     - 711,100
     - 13.87% / 29.08%
     - 25 to 70%
     - 25.32% / 36.98%
   * - TopMetal2
     - 9,420
     - 942,000
     - 20.22% / 40.37%
     - 25 to 70%
     - 35.60% / 50.00%

Unfilled, the layout broke 7 global and 108 window rules. Filled, it breaks none. The lowest Metal2 to Metal4 windows lie over the central logic, (1200, 400) to (2000, 1200) um.

::

   Activ      Density % = 36.37%  [Min = 35.00%,  Max = 55.00%]
   Metal2     Density % = 40.77%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 52.30%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 29.08%  [Min = 25.00%,  Max = 70.00%]

Sign-off
--------

DRC passed with 862 rules and the density rules, 0 markers, in 2,772 s. LVS passed (0 opens, 0 shorts, 0 device faults over 212,892 instances, 49,202 nets and 124 ports) in 1,377 s. The rest of sign-off was not run on this GDS.

Weaknesses
----------

- Activ is close to its minimum (36.37% against 35%), so larger keep-outs around cells would break it. GatPoly fill is only leftovers, since its density comes from the cells.
- Metal4 has the least room below its maximum (52.3% global, 54.5% in the worst window).
- The kit's deck does not check fill width or fill-to-fill spacing. We measured them once on this GDS with a script that is not committed, and found no violation, so those rules are met by construction and not by a repeatable check.
- The layout rules give AFil.b as 0.42 um and the deck's rule values 1.0 um. The fill keeps 1.0 um.
- Timing, extraction and static drop are taken from the database and do not see the fill. The coupling that the floating fill adds is not in the signed-off margins.
- The GDS grows from 62 MB to 109 MB, since fill is drawn as flat boxes.

Corrections from run 09:

- ``check_straps`` read TopMetal2 drawing (134/0) alone at this run, so it did not count the fill as stated above. It counts the fill from run 09 on.
- The kit's extra rules do check fill width and fill-to-fill spacing on every fill layer (``make kit_probe``), and ``make signoff`` runs them.
