Verification
============

The detector is checked against a Python reference model that follows the specification's arithmetic bit for bit. The model also writes the test levels, tables and expected records, and the self-checking testbench drives them through the ports and compares every record.

Test cases
----------

``model/make_cases.py`` writes every case into ``tests/cases/NAME/``. The files are read by ``$readmemh``, one value a line, in hexadecimal:

.. list-table::
   :header-rows: 1

   * - File
     - Lines
   * - ``summary.hex``
     - three lines: number of levels, number of samples over all levels, number of expected records
   * - ``levels.hex``
     - one line a level, in the order sent: bits 63:48 width, 47:32 height, 31:28 level index, 19:0 threshold
   * - ``table.hex``
     - 2,048 lines, line ``a`` the table word at table address ``a`` (unused words are 0)
   * - ``pixels.hex``
     - one sample a line, the levels one after another, each in raster order
   * - ``expected.hex``
     - one record a line, in the order the detector sends them

Scenes are generated, never taken from a data set: ramps, bars and discs at several contrasts with noise, so every bin and the saturating paths are used. Tables are random knots from a fixed seed. The threshold of each case is stated with its level.
