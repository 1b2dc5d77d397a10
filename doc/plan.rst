Gouda-RPE specification
=======================

Gouda-RPE is the view-synthesis stage of an autostereoscopic display
processor. It takes one decoded stream of depth and color and renders eight
views of it for a lenticular panel. The engine is built in ASAP7 at
1.188 GHz as two levels: ``rpe_top``, which holds the input stage, the
spine, the output gather, the counters and the register slave, and
``rpe_part``, one hardened partition placed four times. Partition ``k``
renders views ``2k`` and ``2k+1``.

This document is the specification. The ports, registers and the outcome
of colliding requests are given in *Gouda-RPE interface*. The statement of
work and the architecture plan are the sources of the targets quoted here.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - name
     - kind
     - value
     - notes
   * - ``clk``
     - core clock
     - 841.7 ps (1.188 GHz)
     - both levels, twice the 594 MHz pixel clock
   * - ``hclk``
     - fabric clock
     - 2.5 ns (400 MHz)
     - top only, asynchronous to ``clk``
   * - ``func``
     - mode
     - clocks as above
     - ``scan_en`` and ``test_mode`` at 0
   * - ``shift``
     - mode
     - both clocks at 10 ns
     - ``scan_en`` and ``test_mode`` at 1
   * - ``rst_n``
     - core reset
     - asynchronous, active low
     - synchronized in the top, sent to the partitions as ``sync_rst_n``
   * - ``hresetn``
     - fabric reset
     - active low, released on an ``hclk`` edge
     - synchronous reset of the register slave

Every flop except the first stage of a synchronizer is a scan flop with a
synchronous reset or no reset. ``test_mode`` bypasses the reset
synchronizers and opens every clock gate. Timing is signed off at SS
(0.63 V, 100 C) for setup and at SS, TT and FF for hold, with 5% OCV on
cells and nets, 10% on the SRAM, 25 ps setup and 8 ps hold uncertainty.

Data flow
---------

The source delivers at most one pixel every two core cycles. We call these
two cycles a *slot*. The top's scheduler issues at most one command per
slot, in the first cycle of the slot, and every command reaches all four
partitions in the same cycle. A command can carry a fill step, a drain
step, both, or a configuration word with or without a drain step.

* A fill step writes one source pixel (or a pad) into the tile being
  filled.
* A drain step renders one position of the previous tile in both views of
  every partition.
* A configuration word carries part of the frame's configuration.

Fill advances when a pixel is waiting and the fill banks are free. Drain
advances when a complete tile is waiting and the gather has credit for its
results. In steady state both advance every slot, so the engine accepts one
pixel per slot and sends two output beats per slot, four view pixels a
beat.

Source word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 11:0
     - depth, unsigned, smaller is nearer
   * - 21:12
     - red
   * - 31:22
     - green
   * - 41:32
     - blue
   * - 42
     - frame start
   * - 43
     - frame end
   * - 44
     - row start (column 0 of a tile row)
   * - 45
     - row end (column 255 of a tile row)
   * - 47:46
     - reserved, ignored

Tiles and position
~~~~~~~~~~~~~~~~~~

A tile is 256 columns by 4 rows, delivered row-major: position
``p = 256 * r + x`` with row ``r`` in 0 to 3 and column ``x`` in 0 to 255.
A frame is a whole number of tiles. The engine keeps its own position from
the start of each frame and does not need the frame size.

The flags are checked against the position. Every disagreement sets the
sticky error bit and nothing else, except as listed below. The bit is set
before the first output beat of the tile that holds the offending word.

* Row start is expected exactly at ``x = 0`` and row end exactly at
  ``x = 255``.
* Frame start is expected on the first pixel after a frame end. A pixel in
  that place without the flag still starts the frame, and sets the error
  bit.
* Frame end is expected only at ``p = 1023``. At ``p = 1023`` without the
  flag, the frame simply continues with its next tile.
* Frame end at ``p < 1023``: the pixel is written, the rest of the tile is
  closed by pad steps, and the frame ends. The error bit is set.
* Frame start at position 0 while a frame is open (no frame end was
  seen): only the error bit is set. The frame continues, with no new
  configuration and no frame-start mark.
* Frame start at a nonzero position: the open tile is closed by pad steps
  while ``src_ready`` is low, the previous frame ends there, the error bit
  is set, and the pixel starts a new frame at position 0.

A pad step fills a position that has no source pixel. It writes zero color
and no depth entry. Padded positions are otherwise rendered like any other
position. A padded position's depth entry is valid only where a source
pixel of its row scatters onto it, and it can be crack-filled from valid
neighbours otherwise. Fetch reads the zero color where the source position
falls on a padded position.

After a core reset the engine accepts and discards source pixels until one
carries the frame-start flag. Discarded pixels produce no output, no count
and no error.

Configuration per frame
~~~~~~~~~~~~~~~~~~~~~~~

Before the first fill step of every frame, the scheduler sends the whole
configuration as five configuration words, in five slots, from the core
domain's copy of the registers. Word ``j`` (0 to 3) carries ``SCALE[2j]``
in bits 15:0 and ``SCALE[2j+1]`` in bits 31:16, and word 4 carries
``ZERO_PLANE`` in bits 11:0. Partition ``k`` takes word ``k`` and word 4.
A partition applies the words from the first fill step of the next tile
that starts a frame, and every tile keeps the configuration it was filled
with until it has been drained. A frame is therefore rendered with exactly
one configuration, the one in the core copy when its configuration words
were sent.

The core copy is loaded from the fabric registers by a request and
acknowledge transfer. A transfer starts when ``ZERO_PLANE`` or a
``SCALE`` register is written, after a fabric reset, and after a core
reset. The core takes a transfer only while its live flag is set
(*Core live flag*).

The transfer crosses the clocks as a request toggle on the fabric side,
``config_request``, and an acknowledge toggle on the core side,
``config_ack``, each read by the other side through its own two-flop
synchronizer. The fabric side loads the 140-bit transfer word in the
``hclk`` cycle in which the request toggles, only with ``hresetn`` high,
and holds it until the acknowledge returns. A core reset holds the
acknowledge in its first cycle and clears it from the second. From the
end of the reset until the live flag is set the acknowledge takes the
synchronized request every cycle, so the toggles are equal when the flag
rises. A fabric reset keeps the request toggle: a transfer sent to the
live core completes once, and a request that the live core's acknowledge
has followed stays equal to it, also in the ``hclk`` cycles in which the
fabric side does not yet see a flag that has risen. Its one change is a
fall to 0 while the fabric side does not see the live flag and the
synchronized acknowledge reads 0. A request at 1 meets an acknowledge at
0 there only after a core reset has cleared it, so the core is not live
and its acknowledge follows the fall before the flag is set. The request
only falls, so the two toggles never chase each other while the
acknowledge follows, and the fall sets both at power-up. A fabric reset
thus never makes a toggle that the live core takes, however it overlaps
or follows a core reset. The scheduler starts no frame
while the core copy is not valid, so after a core reset the first frame
waits for the transfer and uses the registers as they stand, with no AHB
write needed. A transfer that completes while configuration words are
being sent applies from the next frame.

Disparity
~~~~~~~~~

For view ``v`` and depth ``z``::

    diff   = z - ZERO_PLANE                      (signed, 13 bits)
    prod   = diff * SCALE[v]                     (signed, 29 bits)
    d      = clamp(prod >>> 8, -1008, +1008)     (pixels, 4 fraction bits)
    shift  = (d + 8) >>> 4                       (whole pixels, -63 to +63)

``>>>`` is an arithmetic shift, which rounds toward minus infinity. The
clamp limits disparity to 63 pixels either way.

Scatter
~~~~~~~

Each view has a warped-depth map of the tile being filled, with one entry
for each position: a 12-bit depth and a valid bit. At the start of a tile
every entry is invalid. A fill step with a source pixel at ``(r, x)`` and
depth ``z`` computes ``t = x + shift`` for each view. If ``t`` lies in 0 to
255, entry ``(r, t)`` becomes ``z`` and valid when it was invalid or held a
larger depth. An equal depth leaves the entry as it is, so the first
writer in source order wins. A target outside the tile is dropped. A pad
step writes no entry.

Median and holes
~~~~~~~~~~~~~~~~

A drain step renders position ``(r, x)`` of the drained tile in each view.
The window is the 3 by 3 block of entries at rows ``r-1`` to ``r+1`` and
columns ``x-1`` to ``x+1``, where a row outside 0 to 3 is replaced by the
nearest row and a column outside 0 to 255 by the nearest column, so an
entry at an edge can appear more than once.

* If the centre entry is valid, its depth is the filtered depth and the
  position is neither filled nor a hole.
* Otherwise, if ``n`` entries of the window are valid (counting repeats),
  with ``n >= 1``, they are sorted by depth and the entry at index
  ``(n - 1) >> 1`` from the smallest is the filtered depth. The position is
  *filled*.
* Otherwise the position is a *hole*.

Fetch
~~~~~

For a position that is not a hole, ``d`` is the disparity of its filtered
depth. For a hole, ``d`` is the disparity of the filtered depth of the
nearest position to its left in the same tile row that is not a hole, or
0 when there is none. The source position is::

    s = clamp(16 * x - d, 0, 4080)        (4 fraction bits)
    i = s >> 4
    f = s & 15

Each color channel is interpolated from the source pixels of row ``r`` of
the drained tile, with every tap index clamped to 0 to 255.

.. list-table::
   :header-rows: 1

   * - TAPS
     - taps
     - weights, in 64ths
   * - 2
     - ``i``, ``i+1``
     - ``4 * (16 - f)``, ``4 * f``
   * - 3
     - ``n-1``, ``n``, ``n+1`` with ``n = i`` for ``f < 8``, else ``i+1``,
       and ``t = (f - 16 * (n - i)) / 16``
     - quadratic B-spline: ``A = round(32 * (0.5 - t)^2)``,
       ``C = round(32 * (0.5 + t)^2)``, ``B = 64 - A - C``
   * - 4
     - ``i-1``, ``i``, ``i+1``, ``i+2`` with ``t = f / 16``
     - Catmull-Rom: ``W0 = round(32 * (-t^3 + 2t^2 - t))``,
       ``W2 = round(32 * (-3t^3 + 4t^2 + t))``, ``W3 = round(32 * (t^3 - t^2))``,
       ``W1 = 64 - W0 - W2 - W3``

``round`` rounds half away from zero. Each channel is
``clamp((sum of weight * pixel + 32) >> 6, 0, 1023)``.

TAPS is a parameter of the partition and may range from 2 to 4, and
the engine is built with TAPS = 3, the largest value that holds full
throughput. A fetch cycle of a view reads one word from each bank of the
drained pair, and the next cycle belongs to the other view, so a window
must lie in two consecutive words. A 2-tap or 3-tap window always does. A
4-tap window with ``i`` even covers columns ``i-1`` to ``i+2`` in three
words, the first and last in the same bank. A register of the previous
window's words helps only where consecutive windows overlap, and at a
depth step the window moves by up to 63 columns. With depth that changes
at every pixel, 359 of the 1,024 positions of a tile need a third read
that the cycle does not have (model test ``FetchWindowTest``). Holding
those reads would stall the pipeline, which has no stall, so the RTL
accepts TAPS = 2 and 3 and stops at TAPS = 4 with an assertion.

Rendering is tile-local. Scatter targets outside the tile are dropped and
fetch positions are clamped to the tile, because each bank holds exactly
the tile being filled or drained. The up to 63 columns at each tile edge
can therefore show holes, which are flagged and counted like any other.

The engine fills cracks only. A hole is output with its flag set and with
the placeholder color above. In views where near content moves right, the
placeholder lands on the foreground, so disocclusions are left to the
interleaver, which sees the flag.

Output
~~~~~~

Each drain step gives two output beats, in this order.

.. list-table::
   :header-rows: 1

   * - bits
     - beat 0
     - beat 1
   * - 30:0
     - view 0
     - view 1
   * - 61:31
     - view 2
     - view 3
   * - 92:62
     - view 4
     - view 5
   * - 123:93
     - view 6
     - view 7
   * - 124
     - 0 (view group)
     - 1 (view group)
   * - 125
     - frame start
     - frame start
   * - 126
     - row start
     - row start
   * - 127
     - frame end
     - frame end

A lane holds red in bits 9:0, green in 19:10, blue in 29:20 and the hole
flag in bit 30. Frame start marks position 0 of the first tile of a frame,
row start every position with ``x = 0``, and frame end position 1023 of
the frame's last tile, padded or not. Tiles are output in the order in
which they were filled, positions in row-major order.

Counters
~~~~~~~~

The top keeps a hole counter and a fill counter for each view, 32 bits
each, which count the rendered positions with the hole or fill flag. They
saturate at 2^32 - 1 and are cleared by a core reset. A snapshot copies
all sixteen counters and the sticky error bit at once into registers that
AHB reads. A position is counted when its result enters the output FIFO; a
snapshot includes every position counted before the cycle in which it is
taken, and no later one. A snapshot request can also clear the error bit,
after the copy.

Partition interface
-------------------

The partition's inputs are registered at its pins, and so are its outputs.

Commands arrive as one-cycle pulses in the first cycle of a slot.

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``bc_fill``
     - fill step; ``bc_data`` holds the source word
   * - ``bc_drain``
     - drain step of the drained tile
   * - ``bc_cfg``
     - configuration word; never with ``bc_fill``
   * - ``bc_data[47:0]``
     - with ``bc_fill``: depth and color as in the source word, bit 42 frame
       start, bit 43 frame end, bit 46 pad, other flag bits 0; with
       ``bc_cfg``: bits 35:32 word index, bits 31:0 payload
   * - ``sync_rst_n``
     - synchronous core reset, active low

The frame-start and frame-end bits on a fill step are the top's own, from
the position, not copies of the source flags. The partition counts fill
steps and drain steps modulo 1024 from reset, so a tile starts at every
1024th step. The top never starts the drain of a tile before its last fill
step, nor the fill of a tile before the last drain step of the tile that
last used its banks.

Every rendered position comes back as two cycles of ``rt_valid``: view
``2k`` first, then view ``2k+1``. ``rt_data`` holds the lane (bits 30:0,
as in the output word), the fill flag (bit 31) and two marks (bits 33:32:
0 none, 1 row start, 3 frame start and row start, 2 frame end). Every
partition returns a drain step a fixed number of cycles after it received
it, the same for all four, so the gather joins the lanes of one cycle.

Banks
~~~~~

Each partition holds eight ``fakeram_256x64`` macros, each behind the
wrapper ``rpe_sram_256x64``: one read or one write a cycle.

* Four warped-depth banks, for view A and view B, each ping and pong. A
  word is one tile column and holds the entries of rows 0 to 3 in bits
  15:0, 31:16, 47:32 and 63:48, each as depth (11:0), valid (12) and three
  zero bits.
* Four source-color banks, two pairs. A word holds two horizontally
  adjacent pixels of one row (columns ``2w`` and ``2w + 1`` in bits 29:0
  and 61:32), and consecutive words alternate between the two banks of a
  pair. One pair holds the tile being filled, the other the tile being
  drained.

Each slot, the fill bank of each view does one read and one write, for the
read-modify-write of scatter. The merged word is registered and written
one slot later, so when the next pixel reads the same word, a one-deep
forward path replaces the read data. A bank changes owner at the macro,
never by command: every access is made at a fixed delay from its command,
and the drain's delay is padded so that its first access to a bank comes
after the fill's last write to it. The RTL asserts at most one access per
macro per cycle.

Drain reads one column word of the drained bank a slot. During row 3 each
column word is written with zeros after its last read, in the other cycle
of the slot, so a bank is clear when it is next filled. After every core
reset the partition writes zeros to all 256 words of the four warped-depth
banks in parallel before it acts on a command, and the top holds
``src_ready`` low for that time plus the spine latency. SRAM contents
survive a reset and are random at power-up; source-color banks are never
cleared, because every position of a tile is written by a fill step or a
pad before it is read.

Fetch of view A reads in the first cycle of a slot and fetch of view B in
the second. A 2-tap or 3-tap window spans at most two consecutive words,
which lie in different banks of the pair. At a hand-over the new tile's
first words are held in a four-word write buffer until the last fetch of
the old tile has been made.

Resets
------

``rst_n`` is synchronized by two ``clk`` flops, so the core enters reset
at the second rising edge of ``clk`` after ``rst_n`` falls and leaves it at
the second after it rises. A source word taken in the first three cycles
after ``rst_n`` falls is lost with the rest of the traffic, and
``out_valid`` falls within two cycles after the core enters reset.

A core reset (``rst_n`` low) alone:

* clears every core register of the top and the partitions, including the
  tile positions, the pipelines, the output FIFO, the counters and the
  error bit, and marks the core copy of the configuration invalid. The
  snapshot registers keep their copy, which the bus reads as 0 from then
  until the next snapshot (*Snapshots across resets*);
* holds ``src_ready`` and ``out_valid`` low, and loses every pixel and
  tile in flight. ``src_ready`` is low from the cycle in which the
  synchronizer output falls, through the cycle that ends at the reset of
  the top's registers one edge later, until the bank clear ends, for a
  pulse of any width;
* leaves the fabric registers and the AHB slave working. A snapshot
  requested meanwhile waits until the live flag is set again
  (*Snapshots across resets*).

After it, the partitions clear their warped-depth banks, the configuration
is transferred again, and ``src_ready`` rises a fixed number of cycles
after the reset ends. If ``hresetn`` is low when the transfer that follows
the core reset would start, ``src_ready`` rises at that count or within 16
``hclk`` cycles after ``hresetn`` rises, whichever is later. Source pixels
are then discarded until a frame start.

Core live flag
~~~~~~~~~~~~~~

The core side of ``top_cdc`` keeps a live flag, which configuration
transfers and snapshots wait for. A core reset clears it at the fourth
rising edge of ``clk`` after ``rst_n`` falls. It is set again 32 cycles
after the top's registers leave reset, at the 35th rising edge after
``rst_n`` rises. In test mode the reset bypasses its synchronizer, and the
flag falls at the second edge and rises at the 33rd.

From release 1.2 the fabric side shows the flag as ``STATUS`` bit 3
(``CORE_LIVE``), taken from the output of the two-flop ``hclk``
synchronizer that the transfer logic already uses. In simulation without
delays, the first read that returns the new value is the one whose address
phase ends at the third rising edge of ``hclk`` after the flag changes,
and reads that end at the first or second edge return the old value.

In the chip the edges are counted at the pins, and clock insertion moves
them. An ``rst_n`` edge just after a ``clk`` edge can be taken by that
edge, so the flag falls at the third or fourth edge and rises at the 34th
or 35th. The first synchronizer flop sees the flag up to about 0.35 ns
late at SS, and it can settle late, so the first read of the new value
ends at the third or the fourth ``hclk`` edge after the flag changes.
Reads that end at the first or second edge still return the old value.

The bit says only that the live flag is set, not that the bank clear has
ended or that ``src_ready`` is high. ``CORE_LIVE`` still reads 1 for up to
four ``clk`` and four ``hclk`` cycles after ``rst_n`` falls, so firmware
that resets the core waits until the bit reads 0, or that long, and then
polls it until it reads 1 before it writes the configuration, in place of
waiting a fixed time. The bit is not reset by ``hresetn``: after a fabric
reset it shows the flag as it stands.

A fabric reset (``hresetn`` low) alone:

* returns the registers to their reset values, drops a snapshot that has
  not yet been sent to the core, and holds ``ahb_hreadyout`` high with
  ``ahb_hrdata`` at 0 and ``ahb_hresp`` OKAY, accepting no transfer. It
  keeps ``HOLES``, ``FILLS`` and ``STATUS`` bit 2, whose reset value 0 is
  that of a core reset;
* leaves the core running. A configuration transfer already sent to the
  live core completes, and none starts during the reset, so the core copy
  stays as it was until then. The reset values are transferred to the core
  copy after the reset, and apply from the next frame whose configuration
  is sent after that.

Snapshots across resets
~~~~~~~~~~~~~~~~~~~~~~~

A snapshot crosses the clocks as a request toggle on the fabric side,
``snapshot_request``, and an acknowledge toggle on the core side,
``snapshot_ack``. Each side reads the other's toggle and the live flag
only through its own two-flop synchronizer. A request is sent when the
fabric side sees the live flag and the two toggles equal, and it is
complete once the acknowledge seen on the fabric side equals the request
again. Up to release 1.3 a core reset cleared the acknowledge and left the
request, so the outcome of a core reset depended on the parity of the
snapshots taken before it. From release 1.4 it does not:

* The acknowledge holds in the first cycle of a core reset and is cleared
  from the second. From the end of the reset until the live flag is set it
  takes the synchronized request every cycle, so the toggles are equal
  when the flag rises and the core makes no copy that was not requested.
  The clear is the anchor at power-up.
* The fabric side keeps a flag, ``snapshot_sent``, from the cycle in which
  a request is sent until its acknowledge returns. If it sees the live
  flag fall while ``snapshot_sent`` is set, the request is taken as lost
  and is sent again once the flag is back.
* The acknowledge changes a cycle after the live flag falls, so the fabric
  side never sees the acknowledge's clear before the flag's fall, and
  never takes a lost request for a completed one.
* ``STATUS`` bit 1 reads 1 while a snapshot waits to be sent, and while
  the toggles differ as long as the fabric side sees the live flag. While
  it does not see the flag, the bit follows ``snapshot_sent`` in place of
  the toggles, so the acknowledge's clear never shows.
* A fabric reset while the fabric side sees the live flag keeps the
  request toggle and the error clear of a request already sent, so the
  core completes it once. While it does not see the flag, the request
  toggle takes the synchronized acknowledge instead, which sets both
  toggles at power-up.
* A write merges with a request that is waiting, being sent or in flight,
  and makes no second copy. Its error clear joins a request that is
  waiting or being sent. A request already in flight without a clear
  cannot take one, because the core may be reading the flag, so a write
  that brings the only clear is sent as one more request once the first
  completes. Seen from the bus, that is one snapshot taken later, with the
  clear.
* A core reset leaves the snapshot registers and their error bit as they
  stand, so they change only when a copy is made, while a request is in
  flight. The fabric side reads them as 0 from the time it sees the live
  flag fall until a snapshot has been sent and completed, and while a
  request is in flight, so no read samples them while they change.

The outcomes below hold whatever the number of snapshots taken before. A
snapshot is pending from its write until ``STATUS`` bit 1 would read 0.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - Core reset with no snapshot pending
     - Bit 1 reads 0 at every read before, during and after the reset, and
       no copy is made. A read of the snapshot registers or the error bit
       returns the old value or 0 until ``CORE_LIVE`` has read 0 after the
       reset, and 0 from then until the next snapshot.
   * - Snapshot written while the core is in reset, or before
       ``CORE_LIVE`` reads 1 after it
     - It waits, with bit 1 at 1, and is sent once the fabric side sees
       the live flag. Bit 1 reads 0 at the latest in the read whose
       address phase ends at the eighth rising edge of ``hclk`` after the
       one that ends the first read returning ``CORE_LIVE`` as 1. The copy
       holds the cleared counters and error bit, because no pixel is taken
       before the bank clear ends.
   * - Snapshot pending when a core reset starts
     - As the case above: it is made after the reset, once, with bit 1 at
       1 at every read in between, and copies the cleared counters. A copy
       that the core made in the last cycles before the reset is made
       again, and the registers read the same.
   * - Fabric reset alone, snapshot written but not yet sent
     - Dropped, with its error clear. Bit 1 reads 0 after the reset.
   * - Fabric reset alone, snapshot sent while the core is live
     - Completed once, with its error clear. Bit 1 reads 1 after the reset
       until the acknowledge returns.
   * - Both resets low together for at least 8 ``hclk`` cycles
     - Every pending snapshot is dropped and no copy is made. Bit 1 reads
       0 once ``hresetn`` is high. Power-up is this case.
   * - Error clear with a snapshot across a core reset
     - A snapshot made after a core reset finds the error bit cleared by
       the reset, and no pixel can set it before the copy, so its error
       clear changes nothing. The clear of a request lost in the reset is
       not sent again.

A snapshot that is written again while one is pending merges with it, as
in normal operation, in every case above.

The cases assume that a fabric reset starts at least 16 ``hclk`` cycles
after a core reset ends, or overlaps the core reset by at least 8 ``hclk``
cycles.
A fabric reset that starts within that time after a core reset ends can
catch the acknowledge while it still follows the request, and the core can
then make copies of the cleared counters that nobody requested. Bit 1
reads 0 again within 16 ``hclk`` cycles after ``CORE_LIVE`` reads 1.

Idle and clock gating
---------------------

The core clock passes through root gates at the die centre: one for each
partition, one for the spine, the gather and the counters. An ungated
branch clocks ``top_input``, ``top_idle``, the core side of ``top_cdc``
and the reset synchronizers, so the source registers and ``src_ready``
keep their clock. ``top_idle`` stops the gates when no pixel is waiting,
no fill or drain step is in flight, the output FIFO is empty, no
configuration transfer or snapshot is pending, and the post-reset clear
has finished. The gates are held open from the assertion of the core
reset until the reset has reached every region and the bank clear has
ended. A waiting pixel or a pending request opens the gates, and the
scheduler issues no command until a fixed number of cycles after that.
Synthesis infers fine-grained clock gates everywhere else.

The counts below are in rising edges of ``clk`` at the pin, and every
root gate behaves alike.

* Closing. Edge 0 is the one at which the partitions' broadcast inputs
  sample the last fill, drain or configuration command. The quiet time is
  the partition's return latency (23 cycles) and 8 more for the spine and
  the gather, counted from the scheduler's launch register one station
  ahead, so the gates pass edges 1 to 31 and stop from edge 32, provided
  every other condition above has been false since edge 0. In general the
  last edge to pass is the first one that samples every condition false
  with the quiet time elapsed.
* Opening. When edge ``n`` is the first to sample a condition that opens
  the gates (a source word that a handshake has taken into the input
  stage, so ``n`` is the edge after the handshake, or a pending transfer
  or snapshot), edge ``n + 1`` is the first to pass. The next command is
  broadcast no earlier than in the cycle after edge ``n + 2``, so every
  gated register sees two edges before it.
* Test mode. With ``test_mode`` or ``scan_en`` at 1, every root gate passes
  every edge, idle or not.

Throughput and latency
----------------------

* Sustained: eight view pixels per two cycles, measured as at least 3.96
  view pixels per cycle from the first output beat to the last.
* Output latency: once the last source word of a tile is taken,
  ``out_valid`` is high within 2,000 cycles whatever ``out_ready`` does,
  and each beat then stays offered until it is taken. For a tile closed by
  pad steps, the bound counts from the word that closes it (a frame end
  before ``p = 1023``, or a frame start at a nonzero position) and grows
  by two cycles for each pad step. The bound is loose
  on purpose, because the exact latency follows from the pipelines and
  is not part of the interface.
* Spine: at most four cycles from the top's launch register to every
  partition's input register, and from every partition's output register
  to the gather register, equal for all four placements.

Floorplan
---------

Both levels are sized from the planned cell counts, so every area below is
an estimate until the first synthesis is counted. The outline is then
redrawn from the counted cell area at the same utilization and aspect.

Engine size
~~~~~~~~~~~

The engine was planned at about 99,000 placed cells, about 22,000 in each
partition and 11,000 at the top, with TAPS = 2, and TAPS was to be set
within 2 to 4 to bring the count nearest that figure. TAPS = 3 is the
largest value that holds full throughput (section *Fetch*), so it is the
built value. With it each partition placed 17,087 cells and the top
19,264 in release 1.0, 87,612 in all (run record r10), about 11% under the
plan. The planned size is corrected to about 88,000 placed cells, the
built figure. No logic is added to reach a size and no function is cut.
Release 1.1 places fewer repair cells and adds spare cells at both levels
(sections *Top* and *Spare cells*), and its placed counts are in the run
record r12.

Cell area
~~~~~~~~~

Starting utilization counts standard cells and macros over the core area.
We measured the average cell area in the platform's RVT cell LEF (rows of
0.27 um) for a mix that we expect of a pipelined datapath with full scan.

.. list-table::
   :header-rows: 1

   * - class
     - share
     - cells averaged
     - mean area (um²)
   * - scan flop
     - 20%
     - SDFHx1, SDFHx2
     - 0.372
   * - inverter, buffer
     - 30%
     - INVx1, INVx2, BUFx2, BUFx4
     - 0.069
   * - two- and three-input gate
     - 35%
     - NAND2xp5, NOR2xp33, AOI21xp5, OAI21xp5, NAND3xp33, AND2x2
     - 0.071
   * - XOR, adder, AND-OR
     - 15%
     - XOR2xp5, XNOR2xp5, AO22x1, FAx1, HAxp5, MAJIxp5
     - 0.139
   * - weighted mean
     -
     -
     - 0.141

Moving 5% of the cells from gates to flops adds 0.015 um² to the mean,
which widens the partition by about 1.5 um at the same aspect. Tap and end
cells are not in the count. At the 25 um tap distance they add about
130 um² to a partition, under 1% of its core.

Partition
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - value
   * - standard cells
     - 22,000 × 0.141 um²
     - 3,090 um² (estimate)
   * - macros
     - 8 × 16.72 × 42 um
     - 5,618 um²
   * - core area
     - (3,090 + 5,618) / 0.53
     - 16,430 um²
   * - core outline
     - 1:2.5, on the site and row grid
     - 81.0 × 202.5 um (1,500 sites, 750 rows), 53.1%
   * - die outline
     - core inset 0.54 um on every side
     - 82.08 × 203.58 um

The partition is drawn with its spine-facing edge on the east. Its
columns, measured from the west edge of the core, are these.

.. list-table::
   :header-rows: 1

   * - x (um)
     - content
   * - 0 to 2.0
     - halo of the outer column, no rows
   * - 2.0 to 18.72
     - outer column: the four warped-depth banks
   * - 18.72 to 38.72
     - channel: scatter and median, 16 um of rows between two halos
   * - 38.72 to 55.44
     - inner column: the four source-color banks
   * - 55.44 to 81.0
     - fetch, color, sequencer and ports, 23.56 um of rows after the halo

* Each column holds four macros, starting 2 um above the south edge of the
  core, with gaps of (202.5 - 4 × 42 - 4) / 3 = 10.2 um. The two columns
  line up, so the three gaps form straight lanes across the partition.
* View A's banks fill the north half of both columns and view B's the
  south half, so each view's scatter and median take one half of the
  channel.
* Every macro is placed in orientation MY. The macro has its pins on its
  west edge, so they then face the spine.
* The halo is 2 um on every side. It gives the router room to escape the
  macro's M4 pins, and it keeps every row beside a macro at least 16 um
  long, because the tap insertion leaves rows under 14 um beside a macro
  without taps.
* The macros block M1 to M4 and only M5 crosses them, in the north-south
  direction. Wires between the channel and the east region therefore run
  east on M2 and M4 through the three gaps, which hold about 630 M4 tracks
  for about 150 wires (estimate).
* The channel holds 10,000 cells (1,410 um²) in 3,240 um² of rows, and the
  east region 12,000 cells (1,690 um²) in 4,770 um² of rows, which is
  44% and 35% before the gaps are counted.

All 100 signal pins and the clock pin are on M4 in the middle third of
the east edge (67.86 um). They stand at 0.576 um (12 M4 tracks), which
spans 57.6 um. ``clk`` is in the middle with one empty pitch on each side,
the broadcast inputs are north of it and the return outputs south of it.
Because the four placements are mirror images, every pin lies at the same
distance from the centre station in all of them.

As built
~~~~~~~~

After the first synthesis the partition counted 15,035 cells (2,340 um²
of cells), so the outline was drawn from that count at the same
utilization and aspect: a core of 77.76 x 194.40 um in a die of 82.08 x
198.72 um, 52.6% at the start. The SRAMs stand on the core's south edge
with 7.68 um gaps, not 10.2 um, because the smaller core leaves less
height. The gaps of the inner column carry the median's wires east, and
one track of overflow at their mouths was removed by widening them to
7.68 um and keeping cells out of them with soft blockages. The top's die
follows from the partition: 190.51 x 414.72 um (run records r02 and the
top's layout summary).

Top
~~~

The spine width is set by its trunks. The broadcast runs down on M7 and
the return lanes on M5, both north-south.

* Down: ``bc_data`` (48), ``bc_fill``, ``bc_drain``, ``bc_cfg`` and
  ``sync_rst_n``, 52 wires, registered at the centre station and then sent
  on to both pairs.
* Up: 4 × (34 + 1) = 140 wires, which pass the centre station and then
  run south to the gather.
* Clock nets on M7 at double width and double spacing take 3 tracks each.

.. list-table::
   :header-rows: 1

   * - stretch
     - M7 signal
     - M7 clock
     - M5 signal
   * - north edge to north pins
     - 52
     - 3 nets, 9 tracks
     - 0
   * - north pins to centre
     - 104
     - 5 nets, 15 tracks
     - 70
   * - centre to south pins
     - 52
     - 4 nets, 12 tracks
     - 210
   * - south pins to south edge
     - 0
     - 2 nets, 6 tracks
     - 140

We fill at most 60% of a trunk layer's tracks, because every station and
repeater in the spine reaches its wires through the same layers. The M5
pitch is 0.048 um and the M7 pitch 0.064 um in the platform's technology
LEF.

* M5, worst stretch: 210 / 0.6 = 350 tracks, 16.8 um.
* M7, worst stretch: (104 + 15) / 0.6 = 198 tracks, 12.7 um.
* Supply via columns: two VDD and two VSS, each a 0.5 um strap on M5 and
  M7 with its stacks, taking 1.0 um of track width, 4.0 um in all.

M5 sets the width at 16.8 + 4.0 = 20.8 um, and we draw 22 um. That gives
375 M5 tracks (56% used at worst) and 281 M7 tracks (42% used). Where a
stretch still runs short, M6 and M7 over the partitions are the reserve.

Layout keeps the spine's trunks to these layers. Every broadcast net that
spans 30 um or more runs on M6 and M7 and every such return net on M4 and
M5, and the placement repair estimates them at those layers' values. The
router's own repair against crosstalk is off, since no limit asks for it
and it buffered every net into or over a partition.

The top's own cells sit in the spine and in the north and south strips.
Its 13,000 placed cells are flop-heavy (about 4,700 scan flops), about
0.18 um² each or 2,380 um² in all (estimate), against about 9,400 um² of
spine. The gather and its FIFO fill the spine south of the centre at about
30%.

.. list-table::
   :header-rows: 1

   * - x (um)
     - content
   * - 0 to 2.0
     - west channel, AHB-Lite and ``hclk`` pins
   * - 2.0 to 84.08
     - P0 (R0) over P2 (MX)
   * - 84.08 to 106.08
     - spine
   * - 106.08 to 188.16
     - P1 (MY) over P3 (R180)
   * - 188.16 to 190.16
     - east channel, test pins

.. list-table::
   :header-rows: 1

   * - y (um)
     - content
   * - 0 to 8.1
     - south strip: ``out_*`` registers, 30 rows
   * - 8.1 to 211.68
     - P2 and P3
   * - 211.68 to 213.84
     - centre channel, no cells
   * - 213.84 to 417.42
     - P0 and P1
   * - 417.42 to 425.52
     - north strip: ``clk`` entry and ``src_*`` registers, 30 rows

The die is 190.16 by 425.52 um with its centre at (95.08, 212.76). It is
about 5 um wider than the 185 um first planned, because the measured cell
area gave a 81 um core and the partition has its inset. The plain
channels (west, east and centre) are 2.0, 2.0 and 2.16 um, all within the
12 um limit. The spine and the two strips hold logic.

As built, the die is 190.51 by 414.72 um, the pairs stand 11.88 um apart and
the strips are 3.24 um (south) and 2.16 um (north) high, so the top's logic
sits in the spine. From release 2.0 the output stage's registers stand
across the spine at y = 102.6 um, the middle of the FIFO's half, so that no
read multiplexer of the FIFO spans more than that half (*Gouda-RPE signal
integrity*, section *Release 2.0 margins*).

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - pitch
     - span
   * - north, within the spine
     - ``clk``, ``rst_n``, ``src_valid``, ``src_ready``, ``src_data``: 52
     - M5
     - 0.288 um
     - 15.0 um
   * - south, within the spine
     - ``out_valid``, ``out_ready``, ``out_data``: 130
     - M5
     - 0.144 um
     - 18.7 um
   * - west, beside P0 at the slave's height
     - ``hclk``, ``hresetn``, AHB-Lite: 88
     - M6
     - 0.384 um
     - 33.8 um
   * - east, at mid-height
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``: 42
     - M6
     - 0.384 um
     - 16.1 um

The AHB-Lite wires reach the slave in the spine over P0 on M6, and the
test wires reach the spine and the partitions' scan pins over P1 and P3 on
M6.

Clocks
------

``clk`` enters at the north edge in the middle of the spine. One entry
buffer drives the trunk, which runs 213 um down the spine on M7 at double
width and double spacing to the root gates at the die centre. The gates
are ``rpe_clock_gate`` cells, and ``top_idle`` drives their enables.

.. list-table::
   :header-rows: 1

   * - branch
     - from
     - sinks
     - insertion at SS
   * - partition, one for each
     - its root gate
     - the partition's ``clk`` pin
     - under 200 ps inside the partition
   * - spine
     - its root gate
     - stations, gather, counters
     - balanced with the partitions
   * - ungated
     - the trunk at the centre
     - the units listed in *Idle and clock gating*
     - balanced with the partitions
   * - ``hclk``
     - the west pin
     - the slave and the fabric side of ``top_cdc``
     - about 100 ps (estimate), no limit

The partition budget of 200 ps covers about 4,400 flops and eight macro
clock pins (estimate). At a fanout of about 24 that is about 185 leaf
buffers, three levels above them and one level of inferred clock gates,
about 190 ps at SS (estimate). The top's tree balances its registers
against the partitions' internal insertion taken from their timing views.
From the ``clk`` pin to a partition register this comes to about 400 ps at
SS (estimate): entry buffer and trunk 90 ps, root gate 40 ps, branch to
the partition pin 60 ps and the partition's own tree.

Port budgets are counted from the mean clock arrival at each port group's
registers, as sign-off counts them. The parent's tree balances its own
registers on the source and interleaver side against the insertion that
the top reports from its ``clk`` pin, in the same way as the top balances
its spine against the partitions' views. Every register of the top
therefore hangs on the balanced tree, and the integration notes give the
insertion to the ``src_*`` and ``out_*`` registers at each corner.

An early branch for either port group would take time from every path
between it and the balanced logic. In a trial layout with an early branch
for the source registers, they were clocked up to 157 ps at FF ahead of the
broadcast register that they feed, and about 1,000 of its 1,900 hold
buffers sat on those paths (run r08).

The ``out_*`` registers get no inferred clock gates. ``out_ready`` reaches
their enables late in the cycle, and a gate's enable is due before the
gate's own clock, which is earlier than the registers' clock. Their 258
clock pins add under 1% to the clock load, and at idle the spine gate
stops them with the rest.

Power
-----

The partition grid has M1 and M2 rails on every row and M5 straps 0.12 um
wide, VDD and VSS alternating every 2.16 um, so each net repeats every
4.32 um. The straps run over the macros and connect to their M4 supply
stripes. They are the partition's supply pins.

The top has meshes of M8 (east-west) and M9 (north-south) over the whole
die, with straps 1.08 um wide, VDD and VSS alternating every 2.16 um. Each
net thus covers a quarter of each layer. At every crossing of an M8 strap
with a partition's M5 strap of the same net, a via stack runs down through
M6 and M7. The stacks line up under the M8 straps and over the M5 straps,
which leaves about 88% of M6 and 90% of M7 over the partitions to the top's
routing. The spine's rails are fed by the four via columns.

The 2.5% static drop limit is shared as 1.0% in the partition and 1.5% in
the top, which at 0.63 V is 6.3 mV and 9.45 mV. The power figures rest on
the Liberty clock-pin energy (about 1.5 fJ per flop and cycle with its
tree) and an activity of 0.15 elsewhere. The sustained workload's power
run replaces them.

.. list-table::
   :header-rows: 1

   * - item
     - partition
     - top
   * - power (estimate)
     - 8 × 1.4 + 15 = 26 mW
     - 11 mW of its own, 115 mW in all
   * - current at 0.63 V
     - 41 mA
     - 183 mA
   * - drop on rails and straps
     - rails 0.03 mV, M5 straps 0.12 mV
     - M9 and M8 between sites, at most 4.0 mV
   * - drop on vias
     - rails to M5 and macro stripes, about 0.3 mV
     - stacks to the partitions' M5, about 1 mV
   * - total (estimate)
     - under 0.5 mV of 6.3 mV
     - under 5.5 mV of 9.45 mV

As built, the top's grid differs from the mesh above, because the first
mesh broke the kit's rules on M6 width and V6 spacing and then dropped
4.6% on VDD (run record r05). M9 runs north-south over the whole die,
1.6 um wide, one strap of each net every 5.4 um. Over each partition, M8
runs east-west at 1.6 um every 10.8 um, and a pair of M6 straps 0.6 um
tall crosses the partition's middle, where sign-off draws each M5 pin's
current, and takes every M5 strap through two-column via stacks to M9.
Every via array keeps a 78 nm cut pitch and at most eight rows, so no M6
pad is taller than 640 nm and V6 cuts stand 46 nm apart. Sign-off reads
0.99% on VDD and 0.98% on VSS with the grid fed over the top's M9 pins.

The top is fed at bump sites on M9 on a 50 um grid, with VDD and VSS
alternating in a checkerboard. That gives 36 sites, 18 for each net, at
about 10 mA each. Along a column each net is fed every 100 um, and the
one-dimensional bound on the drop between two sites is
J × B² × Rs / (8 × f) = 2.26 uA/um² × (100 um)² × 0.356 Ω / (8 × 0.25) =
4.0 mV, where Rs is the M9 sheet resistance from the platform's extraction
rules. The crossing M8 mesh roughly halves it. On a 100 um grid the same
bound would be 16 mV, beyond the top's share. The 50 um grid keeps the
mesh under half of the share, and 60 um would not (5.8 mV). Sign-off has
so far fed the grid over all of the top's M9 pins, not at these sites, so
the bump pattern itself is not yet judged.

Scan
----

No chain mixes clocks, and the first stage of every synchronizer is left
out of the chains.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - pins
     - flops each (estimate)
   * - 4 in each partition
     - ``clk``
     - ``scan_in`` and ``scan_out`` 4k to 4k + 3
     - about 1,100
   * - 3 in the top
     - ``clk``
     - 16 to 18
     - about 1,450
   * - 1 in the top
     - ``hclk``
     - 19
     - a few hundred, the slave's flops

The longest chain sets the shift time, about 1,450 cycles or 14.5 us a
load at 100 MHz (estimate). Chains are stitched by location after a first
global placement. Each chain through a partition also takes a share of the
top's ``clk`` flops behind the partition's ``scan_out`` pin, so that every
``clk`` chain of the engine is about as long as the mean, about 1,090
flops (run record r12). In the top, each chain runs from the latest clock to the
earliest: flops behind an inferred gate first, then those behind a root
gate only, then the ungated ones. Within each of these the flops of one
leaf net are stitched together, and the leaves follow each other by
location. A link between leaves therefore launches late and captures early
and needs little hold repair. Stitched by location alone, the top's chains
took 2,471 hold buffers on scan links in the first full pass (run r08).

Spare cells
-----------

Each level carries about 1% of its cells as spare gates for a fix in
metal alone: clusters of two NAND2, two NOR2, an inverter, a buffer, an
AOI22, an OAI22, an XOR2 and a scan flop, with a tie cell. Their inputs
are tied low and their outputs left open, and the flops are on no chain.
The clusters are spread over each level's placeable rows, and at the top
one more stands beside each of the AHB-Lite slave, the counters and the
output stage. Where they sit is in *Gouda-RPE integration notes*, section
*Spare cells*.

``scan_en`` is buffered as a tree in each partition and in the top, at a
fanout of about 20 per buffer (three levels for 4,400 loads). It is held
constant in each mode, so it is not timed, but its tree must meet the
slew, capacitance and fanout limits. Inferred clock gates take
``scan_en`` as their test enable.

``test_mode`` bypasses the reset synchronizers, so reset reaches every
flop straight from its pin in test mode, and forces the root gates open.
The bypass is an instantiated AND cell of ``rst_n`` and ``test_mode``,
kept through synthesis and layout, so that with ``test_mode`` at 0 no
mapped path carries ``rst_n`` past the synchronizer. Its
fanout is a few dozen, and it needs no tree.
