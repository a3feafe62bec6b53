Detector interface
==================

The detector ``hog_detector`` takes a luma pyramid one level at a time on a pixel stream, and sends a 64-bit record for every 48x96 window whose score reaches the programmed threshold. On request it ends each level's records with a marker record. It is configured, and its score tables are loaded, over the chip's register ring, which runs on its own clock. This note gives everything that is seen at the ports and registers. The arithmetic and the internal schedule are in the specification.

Ports
-----

All inputs are sampled, and all outputs change, at the rising edge of the named clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 100 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pix_tdata``
     - in
     - 8
     - clk
     - luma sample
   * - ``pix_tuser``
     - in
     - 5
     - clk
     - bit 0 start of level, bits 4:1 level index
   * - ``pix_tlast``
     - in
     - 1
     - clk
     - last sample of a line
   * - ``pix_tvalid``
     - in
     - 1
     - clk
     - sample valid
   * - ``pix_tready``
     - out
     - 1
     - clk
     - sample accepted when high together with ``pix_tvalid``
   * - ``det_tdata``
     - out
     - 64
     - clk
     - detection record
   * - ``det_tvalid``
     - out
     - 1
     - clk
     - record valid
   * - ``det_tready``
     - in
     - 1
     - clk
     - record taken when high together with ``det_tvalid``
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 25 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring stop reset, active low
   * - ``ring_in_data``
     - in
     - 8
     - ring_clk
     - ring byte from the previous stop
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - ring byte valid
   * - ``ring_out_data``
     - out
     - 8
     - ring_clk
     - ring byte to the next stop
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - ring byte valid
   * - ``scan_en``
     - in
     - 1
     - clk, ring_clk
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - scan test mode, bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - clk, ring_clk
     - scan chain inputs, chains 0 to 6 on clk and chain 7 on ring_clk
   * - ``scan_out``
     - out
     - 8
     - clk, ring_clk
     - scan chain outputs

Both streams follow AXI4-Stream. A transfer happens in a cycle in which valid and ready are both high. Valid never waits for ready, and once valid is high the data is held until the transfer.

Pixel stream
------------

A level is a raster of ``width`` x ``height`` samples, sent line by line, left to right. The first sample of a level has ``pix_tuser[0]`` set, and ``pix_tuser[4:1]`` on that sample selects which of the 16 geometry entries gives the level's size. ``pix_tuser`` is ignored on every other sample. ``pix_tlast`` is set on the last sample of each line.

The detector counts samples by the programmed geometry, never by ``pix_tlast``. The stream faults below each set a sticky STATUS bit and never make the count lose step.

.. list-table::
   :header-rows: 1

   * - Fault
     - STATUS bit
     - Handling
   * - ``pix_tlast`` high on a sample that is not the last of its line, or low on the last one
     - ``line_error``
     - the sample is used as counted
   * - ``pix_tuser[0]`` high inside a level
     - ``start_error``
     - the sample is used as an ordinary sample of the level in progress
   * - a sample without ``pix_tuser[0]`` while no level is in progress
     - ``orphan_error``
     - the sample is accepted and dropped
   * - a start of level whose geometry entry is outside 48 to 1,280 wide or 96 to 720 tall
     - ``geometry_error``
     - the level's ``width`` x ``height`` samples are accepted and dropped, and the level gives no records. An entry with zero width or height counts as one sample

``pix_tready`` is low while the core is in reset, while no level is in progress (except in the cycle that takes an offered sample, below), and from the last sample of a level until that level is idle (its last records, and its marker when one is due, are in the queue). Inside a level it falls whenever the front end must wait for the scorer. A start of level is accepted only when the core is idle and enabled.

Start of level
~~~~~~~~~~~~~~

While no level is in progress the core reads ``pix_tuser`` of the offered sample and looks up its geometry entry before it takes the sample. Let E be the first rising ``clk`` edge at which ``pix_tvalid`` is high while the core is idle and enabled. The sample is then taken exactly three cycles later:

.. list-table::
   :header-rows: 1

   * - ``clk`` edge
     - ``pix_tready``
   * - before E
     - low
   * - E, E + 1 and E + 2
     - low
   * - E + 3
     - high, and the sample is taken

- The wait is the same for every level index and geometry entry (one outside the limits included), after any previous level, and after either reset.
- A sample offered before the core is idle and enabled waits with ``pix_tready`` low until it is, and then the same three cycles. This is the case for a level sent back to back with the one before, and for a level offered while ``enable`` is clear. A sample is therefore never taken before it has been offered at three edges with ``pix_tready`` low.
- A sample without ``pix_tuser[0]`` offered while no level is in progress waits in the same way, and is then dropped (``orphan_error``).
- From E on, STATUS ``idle`` can read 0, also for a sample that is then dropped as an orphan.
- The core acts on an accepted enable set, and copies the configuration, within two ``ring_clk`` cycles of the ``ring_clk`` edge at which the stop takes the CONTROL byte. A start of level that is already waiting is then taken within those two ``ring_clk`` cycles and four ``clk`` cycles.
- After an accepted enable set, the host knows the core is idle and enabled once STATUS reads ``idle`` and ``core_ready`` at least two ``ring_clk`` cycles after the set. It stays so until a sample is taken, a reset is applied or ``enable`` is cleared.

Note that the core reads ``pix_tuser`` three cycles before it takes the sample, so the source must hold the sample unchanged while ``pix_tvalid`` is high, as AXI4-Stream requires.

Detection stream
----------------

``det_tdata`` carries one window:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:56
     - level index (bits 63:60 are zero)
   * - 55:44
     - window row, in cells
   * - 43:32
     - window column, in cells
   * - 31:0
     - score, two's complement, sign-extended from 20 bits

The window covers samples ``8 column`` to ``8 column + 47`` and lines ``8 row`` to ``8 row + 95`` of its level. Records of one level leave in raster order of the windows (row by row, columns increasing), and levels leave in the order they were sent. The queue holds 16 records. When ``det_tready`` is low the scorer waits at a strip boundary, so no record is ever dropped.

Level-end marker
~~~~~~~~~~~~~~~~

While CONTROL bit 1 (``level_marker``) is set, every accepted start of level ends in exactly one marker record. A start of level is accepted when the core takes the level's first sample, three cycles after the wait described above, and a level that is dropped for its geometry is accepted in the same way. The marker leaves after every window record of its level and before any record of the next level.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - 1, marker
   * - 62
     - 1 if the level was dropped for its geometry (``geometry_error``)
   * - 61:60
     - 0
   * - 59:56
     - level index (``pix_tuser[4:1]`` of the level's first sample)
   * - 55:32
     - 0
   * - 31:0
     - number of window records of the level, 0 to 12,245

Window records always have bit 63 clear, so bit 63 tells the two kinds apart.

- The core reads ``level_marker`` when it accepts a start of level, and that setting holds for the whole level. Changing the bit never affects the level in progress.
- A level with no window record gives a marker with a count of 0. So does a level dropped for its geometry, with bit 62 set.
- A level ends after its programmed number of samples, as in the pixel stream section, and its marker follows its last record. A misplaced ``pix_tlast`` or a ``pix_tuser[0]`` inside the level changes neither the count of samples nor the marker.
- The marker takes one queue entry. When the queue is full the marker waits for a pop, so no record is dropped. While it waits, ``pix_tready`` stays low and STATUS ``idle`` reads 0.
- STATUS ``idle`` rises only after the marker is in the queue. The next start of level waits for it, and the three-cycle start-of-level wait counts from that point.
- The marker adds no cycle inside a level, so the throughput is that of a level without it.

The bit crosses to ``clk`` through its own two-flop synchronizer. A level whose first sample is taken at the fourth ``clk`` edge after the ``ring_clk`` edge at which the stop takes the CONTROL byte, or later, uses the new value. A level whose first sample is taken earlier uses either the old or the new value, and which one is free to the design. A host that writes ``level_marker`` in the same CONTROL byte that sets ``enable`` always gets the new value on the first level after the set, because the core takes no start of level until at least five ``clk`` cycles after it has seen the synchronized enable.

Register ring
-------------

Every ring stop copies ``ring_in`` to ``ring_out`` with one ``ring_clk`` cycle of delay. A frame is a run of valid bytes, and frames are separated by at least one cycle with ``ring_in_valid`` low.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - stop address (``8'h48`` for this stop)
   * - 1
     - command: ``8'h01`` write, ``8'h00`` read
   * - 2
     - register address, bits 15:8
   * - 3
     - register address, bits 7:0
   * - 4 onward
     - data, one register byte each, the register address incrementing after every byte

A frame whose address is not this stop's, or whose command is neither value, passes unchanged. A write frame for this stop updates a register with each data byte as it passes, and still passes unchanged. A read frame for this stop leaves with each data byte replaced by the register's value at that byte. Bytes 0 to 3 always pass unchanged, and a frame shorter than 5 bytes does nothing. A byte written to a read-only or unused address is ignored, and such an address reads 0.

Registers
---------

Multi-byte registers are little-endian: the lowest address holds bits 7:0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x0000 to 0x0003
     - ID
     - read
     - ``32'h484F_4702``
   * - 0x0004
     - CONTROL
     - read, write
     - bit 0 ``enable``, bit 1 ``level_marker``, bits 7:2 read 0
   * - 0x0005
     - STATUS
     - read
     - see below
   * - 0x0006 to 0x0007
     - QUEUE
     - read
     - see below
   * - 0x0008 to 0x000A
     - THRESHOLD
     - read, write
     - bits 19:0, two's complement, bits 23:20 read 0
   * - 0x0010 + 4 L to 0x0013 + 4 L
     - GEOMETRY L (L = 0 to 15)
     - read, write
     - bits 10:0 width, bits 25:16 height, other bits read 0
   * - 0x0050 to 0x0051
     - TABLE_ADDRESS
     - read, write
     - bits 10:0: bit 10 selects the bank, bits 9:0 the word
   * - 0x0058 to 0x005F
     - TABLE_DATA
     - read, write
     - the table word, knot i in bits 8 i + 7 to 8 i

STATUS:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``idle``
     - no level is in progress and the last level's records (and its marker, when one is due) are in the queue
   * - 1
     - ``core_ready``
     - the core is out of reset and takes table words
   * - 2
     - ``write_refused``
     - sticky: a write was refused (rules below)
   * - 3
     - ``line_error``
     - sticky: ``pix_tlast`` in the wrong place
   * - 4
     - ``start_error``
     - sticky: start of level inside a level
   * - 5
     - ``orphan_error``
     - sticky: samples while no level was in progress
   * - 6
     - ``geometry_error``
     - sticky: a level's geometry entry was outside the limits

A read returns each bit as the core held it within the last three ``ring_clk`` cycles. The sticky bits are cleared when an enable set is accepted. Bits 3 to 6 are also cleared by a core reset, and bit 2 by a ring reset.

QUEUE:

.. list-table::
   :header-rows: 1

   * - Bits
     - Meaning
   * - 4:0
     - fill level, 0 to 16
   * - 8
     - empty (level 0)
   * - 9
     - almost empty (level at most 2)
   * - 10
     - almost full (fewer than LANES entries free)
   * - 11
     - full (level 16)

The fill level crosses to the ring clock Gray-coded, so a read returns a level that the queue held within the last three ``ring_clk`` cycles. The flags cross one bit each and may disagree with the level for a cycle.

Table port
----------

The tables have 2,048 word addresses. Address ``a`` with bit 10 clear is word ``a[9:0]`` of TB0, and with bit 10 set word ``a[9:0]`` of TB1. Words 990 to 1023 of each bank are unused.

A table word is written as TABLE_DATA bytes 0 to 7. Byte 7 (address 0x005F) commits the word at TABLE_ADDRESS. After address 0x005F the register address of every frame, read or write, wraps back to 0x0058, so one frame can carry any number of words, 8 data bytes each. On an accepted commit TABLE_ADDRESS increments by one (wrapping from 2047 to 0). On a refused commit the word is discarded, TABLE_ADDRESS keeps its value and ``write_refused`` is set, so the host reads TABLE_ADDRESS back and reloads from there. A refused commit still stores byte 7 in TABLE_DATA. TABLE_DATA reads return the bytes as last written.

Write rules
-----------

The stop refuses a write in these cases and sets ``write_refused``. A refused THRESHOLD or GEOMETRY byte leaves its register as it was, a refused enable set leaves ``enable`` at 0, and a refused commit is handled as given under Table port.

.. list-table::
   :header-rows: 1

   * - Write
     - Refused while
   * - THRESHOLD or GEOMETRY byte
     - ``enable`` is 1, or ``idle`` reads 0
   * - table word commit
     - ``enable`` is 1, ``idle`` or ``core_ready`` reads 0, the previous word is not yet acknowledged by the core, or an earlier commit of the same frame was refused
   * - CONTROL with ``enable`` going from 0 to 1
     - ``idle`` reads 0, or a table word is not yet acknowledged

Clearing ``enable`` is always accepted, and ``level_marker`` takes the value of bit 1 at every CONTROL write, even one whose enable set is refused. TABLE_ADDRESS and TABLE_DATA bytes 0 to 6 are always accepted, and a write of 1 to an ``enable`` that is already 1 changes nothing. A table word takes about 3 ring cycles and 3 core cycles to be acknowledged, well within the 8 ring cycles of the next word, so a word streamed in one frame is never refused while the core is ready and idle.

The threshold and the geometry table are copied by the core when it sees ``enable`` rise, and again after a core reset if ``enable`` is 1. Because they cannot change while ``enable`` is 1, the copy never sees a byte in mid-change.

The normal sequence is: clear ``enable``, wait for ``idle``, write THRESHOLD, GEOMETRY, TABLE_ADDRESS and the table words, read STATUS to check ``write_refused``, and set ``enable``. ``write_refused`` stays set until the next accepted enable set or ring reset, so after a reload the host checks TABLE_ADDRESS instead. The first start of level after that is scored. Clearing ``enable`` lets the level in progress finish, and the core then accepts no start of level.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - histogram read-modify-write and normalizer read on CH0 and CH1 in one cycle
     - the histogram access goes first, and the normalizer repeats its read in the next free cycle
   * - table word arriving at the core while the scorer runs
     - cannot happen: the stop refuses commits unless the core is idle with ``enable`` clear, and the core starts no level while a word is pending
   * - configuration write while the core is busy or enabled
     - refused, ``write_refused`` set
   * - queue push and pop in one cycle when full
     - both happen, and the queue stays full
   * - queue push and pop in one cycle otherwise
     - both happen; a push to an empty queue is visible at ``det_tdata`` the next cycle
   * - queue push when full without a pop
     - cannot happen: the scorer waits at a strip boundary until LANES entries are free
   * - core reset during a pixel or record transfer
     - ``pix_tready`` and ``det_tvalid`` are low from the second ``clk`` edge after ``rst_n`` falls until the level is restarted; the queue is emptied and the level in progress is discarded
   * - ring reset during a frame
     - the frame is cut; the stop then drives ``ring_out_valid`` low until it has seen one idle input cycle, so the tail of the frame is not passed on. A frame that starts after the reset ends, after an idle input cycle, is served
   * - core reset while a table word crosses
     - the core writes the held word again after its reset and aligns its acknowledge before raising ``core_ready``, so a word is never lost
   * - ring reset while a table word crosses
     - the held word, address and valid flag keep their values; the request returns to 0 and the core acknowledges that change without a write, because the stop cleared the valid flag when the word was acknowledged
   * - strip boundary with the next strip not yet normalized
     - the scorer runs one drain position for the finished strip, then waits
   * - strip boundary with fewer than LANES queue entries free
     - the scorer holds the finished strip's sums and waits, with no drain, until LANES entries are free; the order of waits is free to the design, but no record is lost
   * - marker due with the queue full and ``det_tready`` low
     - the marker waits for a pop and enters the queue at the edge that pops; ``idle`` stays 0 and ``pix_tready`` stays low until then, and a level that is already offered is taken three cycles after ``idle`` rises
   * - change of ``level_marker`` near a start of level
     - the level uses the new value if its first sample is taken at the fourth ``clk`` edge after the CONTROL byte or later; earlier, either value, and the level keeps the one it read
   * - core reset while a marker waits or a level runs
     - the marker and the level are discarded with the queue's records, and the level gives no marker
   * - ring reset while a level with the marker runs
     - ``level_marker`` is cleared for later levels, and the level in progress still ends with its marker
   * - ring reset in the ring cycles around an enable set with ``level_marker``
     - ``enable`` and ``level_marker`` are both cleared, and the next enable set must write ``level_marker`` again. If the core saw the short enable, a start of level that was already offered may still be accepted. That level ends in exactly one marker if the synchronized ``level_marker`` still read 1 when the level was accepted, and in none otherwise; which of the two is free to the design

Resets
------

Each reset must be held low for at least 320 ns (8 ``ring_clk`` cycles), and ``clk`` and ``ring_clk`` must run during it.

- ``rst_n`` alone empties the queue, discards the level in progress and a marker that waits, and clears STATUS bits 3 to 6. During it ``pix_tready`` and ``det_tvalid`` are low, and STATUS reads ``idle`` 1 and ``core_ready`` 0. Its assertion is synchronized to ``clk``, so no memory pin changes between clock edges. After it the core writes the held table word if it is valid and raises ``core_ready``, and then copies the configuration if ``enable`` is 1. It then waits for a start of level.
- ``ring_rst_n`` alone clears CONTROL, ``write_refused`` and the frame state, so ``enable`` and ``level_marker`` read 0. The core finishes the level in progress with its own copy of the configuration and the marker setting that it read at the level's start, then idles. The fall and the rise of ``ring_rst_n`` each pass two flops on ``ring_clk``. Counting the first ``ring_clk`` edge after ``ring_rst_n`` falls as the first:

  - The stop works normally at the first and second edges. Bytes taken there write their registers, and a table word whose byte 7 is taken there is committed.
  - The reset takes effect at the second edge. From then ``ring_out_valid`` and ``ring_out_data`` are 0, so the byte taken at the second edge is not passed on, and from the third edge no byte is taken until the release. A fall that meets an edge within the synchronizer's setup window can take effect one edge later.
  - THRESHOLD, GEOMETRY, TABLE_ADDRESS, TABLE_DATA and the held word with its valid flag are not reset. Each keeps either its value from before the edge at which the reset takes effect or the value that this edge writes, whenever the reset falls.
  - The reset leaves the stop two ``ring_clk`` edges after ``ring_rst_n`` rises, and the stop takes bytes again from the third edge after the rise. A frame whose first byte comes at that edge, with the input idle at the edge before, is taken like any other.

- Both together leave the detector idle, with ``enable`` clear and the registers that ``ring_rst_n`` does not reset unchanged.

Release 1.1 hosts
-----------------

The level-end marker is new in release 1.2. Release 1.1 reads ID as ``32'h484F_4701`` and has no ``level_marker``. A host written for release 1.1 writes 0 to CONTROL bit 1, so it never sets the bit, and every port then behaves as in release 1.1 apart from ID. Such a host must not write 1 to bit 1, which release 1.1 ignored and release 1.2 takes as ``level_marker``.
