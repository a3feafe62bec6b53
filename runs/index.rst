Runs
====

One row a run that decided something. Slack is in ns, setup at the slow corner and hold at the fast corner, func mode.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - 01 lane sizing
     - 66caef2
     - synthesis
     -
     -
     -
     -
     -
     - 31,152 cells at LANES = 6
   * - 02 first placement
     - 26320fa
     - placement
     - +0.768
     - 0
     - -0.245
     -
     -
     - 874,375 um2 cells, 49%
