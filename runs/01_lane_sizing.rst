Lane count from trial synthesis
===============================

The plan sets LANES to 8 and lets trial synthesis move it within 6 to 12, to come nearest the specification's 32,000 cells. We synthesized the full design at three lane counts with the project flow (``make synth``, Yosys with the delay script at 10 ns, ABC buffers removed) and counted cells without buffers and ties.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Flops
     - Clock gates
     - Distance from 32,000
   * - 6
     - 31,152
     - 8,061
     - 80
     - -848
   * - 7
     - 33,516
     - 8,803
     - 84
     - +1,516
   * - 8
     - 35,772
     - 9,540
     - 88
     - +3,772

Each lane costs about 2,300 cells, far more than the other units' share, so the lane count is the only useful knob. We set LANES to 6. The bench passes at 6 and at 8 with ``cycles_per_strip`` at 990, since a strip always takes 55 positions of 18 cycles.

The frame rate follows the lane count. At 6 lanes a 1280x720 level has 27 x 89 = 2,403 strips, or 23.8 ms, and a four-levels-per-octave pyramid (about 3.4 times the base level) takes about 81 ms. The core can therefore score about 12.4 such frames a second at full load, against 15 at the planned 8 lanes.

The counts come from commit 66caef2 with only LANES changed in ``hog_pkg``.
