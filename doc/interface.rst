Gouda-RPE interface
===================

This is what is seen at the engine's ports and registers. The function
behind them is in *Gouda-RPE specification*.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock, 1.188 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``src_valid``
     - in
     - 1
     - ``clk``
     - north
     - source word offered
   * - ``src_ready``
     - out
     - 1
     - ``clk``
     - north
     - source word taken when both are high
   * - ``src_data``
     - in
     - 48
     - ``clk``
     - north
     - source word
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - south
     - output beat offered
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - south
     - output beat taken when both are high
   * - ``out_data``
     - out
     - 128
     - ``clk``
     - south
     - output beat
   * - ``hclk``
     - in
     - 1
     -
     - west
     - fabric clock, 400 MHz
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - west
     - fabric reset, active low, released on an ``hclk`` edge
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     -
     - ``hclk``
     - west
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     -
     - ``hclk``
     - west
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - east
     - scan shift enable, test mode
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - 20
     -
     - east
     - scan chains: 0 to 15 the partitions' (4k to 4k+3 for partition k),
       16 to 18 the top's ``clk`` chains, 19 the top's ``hclk`` chain

Both streams follow the usual valid/ready rule: a word offered is held
unchanged until it is taken, and ``valid`` never waits for ``ready``.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, from a root gate in the top
   * - ``sync_rst_n``
     - in
     - 1
     - synchronous core reset, active low
   * - ``part_id``
     - in
     - 2
     - placement number ``k``, tied in the top
   * - ``bc_fill``, ``bc_drain``, ``bc_cfg``
     - in
     - 1
     - command pulses
   * - ``bc_data``
     - in
     - 48
     - command data
   * - ``rt_valid``
     - out
     - 1
     - result lane valid
   * - ``rt_data``
     - out
     - 34
     - result lane
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains

The commands and results are defined in *Gouda-RPE specification*,
section *Partition interface*.

Registers
---------

The slave answers every transfer with zero wait states and an OKAY
response. A transfer is taken in its address phase when ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high. Only word accesses are
defined: ``ahb_hsize`` and ``ahb_haddr[1:0]`` are ignored, and a write
changes the whole word. Unlisted addresses read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x52504531
     - fixed identification
   * - 0x004
     - ``STATUS``
     - RO
     - see fields
     - bit 0 configuration transfer pending, bit 1 snapshot pending,
       bit 2 error bit of the last snapshot, bit 3 ``CORE_LIVE``: the
       core's live flag through the ``hclk`` synchronizer. Bits 0 and 1
       read 1 from the read whose address phase is the data phase of the
       write that starts the transfer or requests the snapshot. After
       ``hresetn`` bit 0 is 1 until the transfer of the reset values has
       completed, bit 2 is kept, and bit 3 shows the flag as it stands.
       Bit 2 is 0 after a core reset
   * - 0x008
     - ``SNAPSHOT``
     - WO
     -
     - writing bit 0 as 1 requests a snapshot; bit 1 as 1 also clears the
       error bit after the copy. Reads 0
   * - 0x010
     - ``ZERO_PLANE``
     - RW
     - 0x800
     - bits 11:0, depth of zero disparity
   * - 0x020 + 4v
     - ``SCALE[v]``
     - RW
     - 0
     - bits 15:0, signed scale of view ``v`` (0 to 7), 8 fraction bits
       applied to the depth difference in 1/16 pixel
   * - 0x100 + 8v
     - ``HOLES[v]``
     - RO
     - 0 (core reset), kept (fabric reset)
     - snapshot of the hole counter of view ``v``
   * - 0x104 + 8v
     - ``FILLS[v]``
     - RO
     - 0 (core reset), kept (fabric reset)
     - snapshot of the fill counter of view ``v``

Unused bits read 0. ``SCALE`` and ``ZERO_PLANE`` read back as written.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - Two source pixels scatter to one entry with equal depth
     - The first in source order stays.
   * - Back-to-back fill steps read and write one warped-depth word
     - The second sees the first's merged word (forward path), as if the
       steps were made one after the other.
   * - Fill of a tile against the drain of the tile that last used its banks
     - The fill's first access comes after the drain's last; no data of
       either tile is lost or mixed.
   * - A configuration write against a frame start
     - A write whose transfer has completed (``STATUS`` bit 0 reads 0)
       before the frame's first word is taken applies to that frame. A
       write whose transfer is pending when the first word is taken
       applies to that frame or only from the next, and either is
       allowed. Either way the frame uses one whole configuration, the core
       copy as it stood when its configuration words were sent. With
       ``CORE_LIVE`` at 1, bit 0 reads 0 within 16 ``hclk`` cycles of the
       last configuration write.
   * - A write to a register during a transfer
     - The register changes at once and reads back new; another transfer
       follows the one in progress.
   * - A read in the cycle after a write to the same register
     - Returns the written value.
   * - A snapshot against counting
     - The snapshot holds every count made before the cycle in which it
       is taken and none after. Counting never stops for a snapshot.
   * - A snapshot requested while one is pending
     - Merged with the pending one; a clear of the error bit in either
       applies. With ``CORE_LIVE`` at 1, bit 1 reads 0 within 16 ``hclk``
       cycles of the last ``SNAPSHOT`` write.
   * - ``SNAPSHOT`` written with bit 1 as 1 and bit 0 as 0
     - Nothing happens.
   * - A snapshot pending when a core reset starts, or written during it
     - It is made once after the reset, when the live flag is set, and
       copies the cleared counters. ``STATUS`` bit 1 reads 1 until then,
       whatever the number of snapshots taken before.
   * - A core reset with no snapshot pending
     - ``STATUS`` bit 1 reads 0 throughout and no copy is made. ``HOLES``,
       ``FILLS`` and bit 2 read the old value or 0 until ``CORE_LIVE`` has
       read 0, and 0 from then until the next snapshot.
   * - A fabric reset during a snapshot
     - A snapshot already sent to the live core completes once, with its
       error clear; one not yet sent is dropped.
   * - A fabric reset across or just after a core reset
     - If ``hresetn`` is low when the transfer that follows the core reset
       would start, no transfer is taken during the fabric reset,
       ``src_ready`` rises within 16 ``hclk`` cycles after ``hresetn``
       rises, and the first frame uses the reset values. A transfer taken
       before the fabric reset starts stands, and the first frame uses the
       programmed registers. This holds for any overlap or spacing of the
       two resets (*Gouda-RPE specification*, section *Configuration per
       frame*).
   * - Snapshot registers read while ``STATUS`` bit 1 is 1
     - The value is undefined; it is defined once the bit reads 0.
   * - A counter at 2^32 - 1
     - Stays there until a core reset.
   * - AHB transfer while the core is in reset
     - Completes as in normal operation. Transfers and snapshots wait in
       ``STATUS`` until the core leaves reset.
       *Gouda-RPE specification*, section *Snapshots across resets*,
       gives every case of a snapshot across a reset and its timing. ``CORE_LIVE`` reads 0
       once the live flag has fallen, from the fourth rising edge of
       ``hclk`` after the flag's edge at the latest.
   * - ``STATUS`` read after ``rst_n`` rises
     - ``CORE_LIVE`` reads 0 until the live flag is set and reads 1 from
       the fourth rising edge of ``hclk`` after the flag's edge at the
       latest (*Gouda-RPE specification*, section *Core live flag*, gives
       the edges in simulation and in the chip).
   * - ``STATUS`` read in the data phase of a write
     - ``CORE_LIVE`` shows the flag as for any other read.
   * - AHB transfer while the fabric is in reset
     - Not taken. ``ahb_hreadyout`` stays high.
   * - A source word offered while the core is in reset or clearing
     - Not taken: ``src_ready`` is low.
   * - ``out_ready`` low
     - The beat is held; drain stops once the FIFO's credits are used, and
       fill stops one tile later. No result is lost.
