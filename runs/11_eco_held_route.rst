Release 1.2 candidate: the marker ECO with held wires
=====================================================

Run 10 missed the ECO's goal on ``nets_rerouted`` (2,260 against 1,200) and the record path bound, because the detailed router laid about 935 start nets again around the new wires. Run 11 changes how the ECO routes and what the plan adds, on the same start database and the same patched netlist. This record is of the working build at commit 5f86d72, run 11.

How the ECO routes now
----------------------

Neither the FIXED wire type nor dont_touch stops the router from moving a neighbour, so the ECO now routes in a scratch database of its own (eco/held_route.tcl). The edited database is written as DEF and read into a fresh session, where every net that keeps its wires becomes a special net with its shapes as special wires. Global and detailed routing then lay only the listed nets, and eco/splice_def.py copies their wiring and any antenna diodes back into the edited DEF, which becomes the stage's database (eco/load_def.tcl). Every other line of the DEF stays as it was, so a kept net keeps its wires to the nanometre.

A kept wire can block the only landing of a new cell's pin, and the router then has no legal way in. We handle this in two places:

- Placement. eco/pin_access.py finds, for each new or moved cell, whether every connected pin has a Metal2 track (or its own centre) where a Via1 pad keeps its spacing to every kept Metal2 shape of another net. A cell without one gets a placement blockage over its site and is legalized again, up to eight rounds. In the patch's placement 116 of the 381 new cells failed the first round and none the seventh; the new cells lie 8.5 um from the centroid of their pins on average.
- Routing. The router still cannot reach some pins through the access points that it picks. eco/held_route.sh stops each pass after 8 iterations and, if a marker names a kept net, adds that net to the list and routes again from the edited DEF. The late iterations of the router took 9 minutes each on a few such markers, which is why the passes stop early.

Two smaller changes cut the count further. A net that only lost pins of removed cells keeps its wires, with a stub to the removed cell's place (28 nets); a net whose lost pin now belongs to another net is routed again, since its wire still lands on that pin. And in each repair round only the cells that the round added, or the patch's cells that it resized, may move. In the first trial of this run legalization shifted every unlocked patch cell off its own Metal1 wiring, and round two sent 758 nets back to the router. One of those cells landed beside a supply via stack and left a Metal2 short to VDD that no pass could mend.

Twins in the plan
-----------------

Sign-off counts a removed net as rerouted. Of the 233 cells that the plan removed in run 10, 97 drove exactly the endpoints that one new cell of the same master drove after the patch: mostly the write-port multiplexers of the detection queue, synthesized again around the marker's registered select. Such a cell now stays in place with its twin's inputs, and the twin is not added (``Edits.keep_twins`` in eco/eco_plan.py). The plan::

   cells added              381
     copied logic           449
     new registers          24
     tie cells              5
   cells removed            136
   removed cells kept       97, each in place of a new twin
   endpoint pins rewired    231
   new nets                 381

Every patched endpoint is still proved equal to the patched netlist: 19,141 endpoints compared by simulation and 1,122 of 1,122 proved by ABC. ``make eco_frozen`` wrote the shorter ``except`` list (136 removed cells and the 24 new flops).

Counts at each stage
--------------------

Sign-off's ``frozen`` and ``goals`` checks on each stage's database (a probe copy of the configuration with ``files.odb`` pointed at it):

.. list-table::
   :header-rows: 1

   * - Database
     - Nets routed by the stage
     - Kept nets released at markers
     - ``cells_added``
     - ``nets_rerouted``
   * - run 10b final
     - every net, by the router's choice
     -
     - 577
     - 2,260
   * - run 11 after the patch route
     - 757
     - 79 (67, 9, 3 in passes 1 to 3)
     - 381
     - 964
   * - run 11 after repair round 1
     - 189
     - 35 (23 at markers, 9 beside a marker on a supply net, 3 at markers)
     - 479
     - 1,098
   * - run 11 final, unfilled
     - 26
     - 2
     - 482
     - 1,107

Both goals are met on the final database: ``nets_rerouted`` 1,107 against at most 1,200 and ``cells_added`` 482 against at most 700, with ``frozen`` passing 7 of 7 items (136 removed cells and the 24 new flops allowed). Every held route ended with no DRC marker and no antenna violation as the scratch router counted them; sign-off's own check finds more (below).

Repair
------

The first round, on the routed ECO with its extraction (slow setup -4.166 ns, mostly on the new write-port logic before buffering), inserted 62 buffers on 23 nets over the fanout limit of 8, 20 hold buffers and 16 setup buffers, and resized 33 cells (8 of them start cells, 3 of which took their old master back). The second round, on the first round's extracted result (setup +0.117 ns), added 3 cells and resized 6. The flow's final stage then reads::

   func  slow  setup  worst slack    0.272 ns   total negative slack      0.000 ns
   func  slow  hold   worst slack    0.062 ns   total negative slack      0.000 ns
   func  fast  setup  worst slack    3.053 ns   total negative slack      0.000 ns
   func  fast  hold   worst slack    0.040 ns   total negative slack      0.000 ns

Record path
-----------

``make eco_timing`` on each database's own final extraction::

   release  into record_data    +0.342 ns  u_window_acc.scan_lane[0]$_DFFE_PN0P_/Q -> record_data[28]$_DFFE_PP_/D
   eco      into record_data    +0.290 ns  u_window_acc.scan_lane[0]$_DFFE_PN0P_/Q -> record_data[28]$_DFFE_PP_/D

The path's cells are those of release 1.1. Two of its nets, the outputs of ``_38057_`` and ``_38059_``, were among the 26 that the second repair round sent back to the router, and every other net of the path kept its wires. It is 52 ps slower, against the bound of 10 ps: **missed**, and worse than run 10b's +0.315 ns. Stage by stage, the launch clock arrives 8 ps later and the capture clock 6 ps later (the clock trunk's nets gained up to 7 fF), and the data path is 58 ps slower, most of it on the load-enable buffers that fan out to the 64 record bits (``place18567`` 109 to 115 fF, 15 ps; ``place18566`` 10 ps; ``_38106_`` 67 to 71 fF, 13 ps). Their wires are held, so the added capacitance is coupling to the new wires of the write port laid beside them. The repair rounds work to a setup margin of 0.36 ns on estimates for the new wires, and every path read at least +0.355 ns at the end of the second round, before its route and extraction. A repair that keeps new wires away from these nets, or upsizes the path's weak start cells (``_38059_`` nand3_1 and ``_38060_`` a22oi_1 take 0.86 and 1.47 ns on 68 and 98 fF), was not tried.


.. image:: ../doc/images/routed_eco_11.png

The routed ECO of run 11 (commit 5f86d72), drawn by flow/picture.py from its unfilled GDS (``make eco_picture``). As in run 10, the added cells are not marked.

Partial sign-off
----------------

Two runs of ``signoff run signoff/hog_detector_eco.toml --only ...`` on the filled layout, each with its own ``--out``. The function checks (lock, bench, coverage, mutants, which CI runs), ``drc``, ``rtl``, ``rebuilt`` and ``record`` were left out. The first run::

   PASS  design, size, structure (6 of 6), placement, crossings (11 of 11), grid, frozen (7 of 7), antenna,
         electrical (19 of 19), parasitics, corners, slack (39 of 39), macros, clocks, constrained, exceptions,
         sdc, power, ir
   FAIL  routing      4 of 9 items passed
           fail rules/Metal_Spacing/Metal2: 117 ..., _00402_ and eco_04617_ at 1516.320 882.210 um and 114 more
           fail rules/Metal_Spacing/Metal4: 1
           fail rules/Min_Area/Metal1: 35 ..., _04599_ at 1523.040 897.960 um, ...
           fail rules/Short/Metal3: 4 ...
   ERROR goals        3 of 4 items passed (the bench was not run, so bench_cycles_per_strip has no figure)
   figures: cells_added=482 cells_removed=136 nets_rerouted=1108 setup_slack_ns=0.28977 hold_slack_ns=0.038995
            power_mw=41.593 cell_area_um2=9.5659e+05

``routing`` fails with 157 rule violations that none of the held routes reported. Sorted by the nets that they name:

.. list-table::
   :header-rows: 1

   * - Violations
     - Rule
     - Nets
   * - 117
     - Metal2 spacing
     - a net and one that was kept while it was laid (107 with a start net, 10 with a net routed in an earlier stage)
   * - 35
     - Metal1 minimum area
     - a kept net alone
   * - 4
     - Metal3 short
     - a routed net and a kept one, three of them kept clock nets
   * - 1
     - Metal4 spacing
     - a routed net and a kept one

The spacing markers that were read sit between line ends on one track: ``_00402_`` (kept) ends at y = 882.150 um and ``eco_04617_`` (routed) starts at 882.270 um on the same Metal2 track, 120 nm apart. The router in the scratch session did not hold its new wires to the line-end spacing against the special wires, and it did not report them. The minimum-area markers lie on the 28 nets that kept their wires after losing pins of removed cells: the Via1 landing that used to merge with the removed cell's pin now stands alone. The shorts were not looked into. Run 10b, routed without held wires, had no routing marker. The second run::

   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  lvs          10 of 11 items passed
           fail shorts: 4 shorts: net22713 with net9502, _09701_ with clknet_4_8_0_u_det_queue.g_entry[3].entry_clk,
                net19073 with clknet_2_2_0_u_det_queue.g_entry[9].entry_clk,
                clknet_2_0_0_u_det_queue.g_entry[3].entry_clk with marker_record[2]

LVS finds the same four Metal3 shorts as ``routing``. The layout of run 11 is therefore not a candidate for sign-off.

What was tried
--------------

- A single pass that released the kept nets at markers within the same session, by deleting their special wires and routing them incrementally, stopped with DRT-0218: the incremental global route gave four of the released nets guides that did not reach their pins.
- A first placement that kept new cells only off the start's Metal1 left 544 markers after ten iterations, 446 of them Metal2 shorts over new cells, with 255 kept nets at the markers. eco/pin_access.py predicted 155 of the 157 cells that carried markers.
- Keeping the wires of every net that lost pins left about 380 markers after ten iterations, most of them shorts and cut shorts at start cells whose pins had moved to another net.
- Passes of 12 iterations ran into the router's slow iterations (9 minutes each on the 9th and 11th), so a pass took 23 minutes where 8 iterations take 5 to 8.

Open
----

- ``routing``: the held route must hold new wires to the line-end spacing against held wires. Two ways were not tried: check the spliced database with the router's own checker after each held route and release the kept nets that it names, or lengthen each held special wire at its ends by the spacing that the router fails to keep. The 28 nets that kept their wires after losing pins must be routed again or have their stubs trimmed, at a cost of up to 28 in ``nets_rerouted``.
- The record path, 52 ps slower against 10 ps.
- DRC, the ECO's own checks, its views, its recorded figures, the release run and a fresh clone's ``make signoff`` with both configurations.
