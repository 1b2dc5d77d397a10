Gouda-RPE integration notes
===========================

These notes are for the chip team that places ``rpe_top`` in the display
processor. The function is in *Gouda-RPE specification* and the ports and
registers in *Gouda-RPE interface*.

Hand-off
--------

``make handoff`` builds the views of both levels from the checkout and
gathers them in ``build/handoff``, one folder for each level. It writes
``build/handoff/manifest.txt`` with the size, SHA-256 and commit of every
file, and a note of each path where the work tree differed from that
commit. ``make release-manifest`` copies the manifest to
``doc/release_manifest.txt``, which is committed with a release.

.. list-table::
   :header-rows: 1

   * - view
     - ``rpe_top/``
     - ``rpe_part/``
   * - GDS, the top with the four partitions merged
     - ``rpe_top.gds``
     - ``rpe_part.gds``
   * - routed netlist with every cell
     - ``rpe_top.v``
     - ``rpe_part.v``
   * - routed netlist without fill, decap and tap cells
     - ``rpe_top_logical.v``
     - ``rpe_part_logical.v``
   * - routed DEF
     - ``rpe_top.def``
     - ``rpe_part.def``
   * - parasitics at SS, TT and FF
     - ``rpe_top_SS.spef``, ``rpe_top_TT.spef``, ``rpe_top_FF.spef``
     - ``rpe_part_SS.spef``, ``rpe_part_TT.spef``, ``rpe_part_FF.spef``
   * - constraints in functional and shift mode
     - ``rpe_top.func.sdc``, ``rpe_top.shift.sdc``
     - ``rpe_part.func.sdc``, ``rpe_part.shift.sdc``
   * - abstract
     -
     - ``rpe_part.lef``
   * - timing views at SS, TT and FF
     -
     - ``rpe_part_SS.lib``, ``rpe_part_TT.lib``, ``rpe_part_FF.lib``

* The parasitics are the ones that sign-off timed, so ``make handoff``
  signs both levels off again whenever an input that the last sign-off
  runs recorded has changed, the bench included.
  The platform's extraction rules hold one RC model, so the three corner
  files are the same. They include the resistance of the vias, which the
  flow's own extraction leaves out.
* The constraints are written from the routed design. Each port delay
  refers to the clock pin of the register nearest the mean clock arrival,
  so the files need no script beside them.
* The GDS is written without timestamps. Two layouts of the same inputs
  at six threads (run records r10 and r11) gave byte-identical GDS, DEF,
  routed netlists, LEF and Liberty views at both levels. The sign-off's
  SPEF differed only in its date line, so the parasitics change their
  checksums with every sign-off. The constraint and netlist files that
  ``make handoff`` writes from these were built once, in r11, and not
  compared.

The partition's Liberty views leave out the 5% derates and the source
latency of its clock pin, so the level above applies them once. Timing
inside a partition is not in those views. Flat timing with both levels'
parasitics is the project's own check (``checks/flat_timing``).

Outline and pins
----------------

The die of ``rpe_top`` is 190.51 by 414.72 um, with a core of 186.19 by
409.32 um. The four partitions stand in mirrored pairs on either side of a
22 um spine, with plain channels of 11.88 um between the pairs and
2.16 um to the east and west die edges. Every pin is on the edge that
*Gouda-RPE specification*, section *Top*, gives it (run record r09).

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - span (um)
   * - north
     - ``rst_n``, ``src_valid``, ``src_ready``, ``src_data``
     - M5
     - x = 84.30 to 90.44
   * - north
     - ``clk``
     - M7
     - x = 95.25
   * - south
     - ``out_valid``, ``out_ready``, ``out_data``
     - M5
     - x = 84.78 to 106.19
   * - west
     - ``hclk``, ``hresetn``, AHB-Lite
     - M6
     - y = 346.38 to 412.56
   * - east
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - M6
     - y = 202.00 to 213.78

The top routes its signals on M2 to M7 (run record r10). Its supply pins
are described under *Power and idle*.

Clocks
------

``clk`` enters on the north edge and ``hclk`` on the west edge. They are
asynchronous, and every crossing inside is bounded to one core period by
the constraints. From the ``clk`` pin one trunk runs down the spine to the
root gates at the die centre. Every register of the top hangs on the
balanced tree, with no early branch. The source registers are on the
ungated branch, and the output registers behind the spine's root gate.

The port budgets of the source, interleaver and AHB-Lite groups count
from the mean clock arrival at each group's registers. The parent's tree
must therefore balance its own registers on these interfaces against the
insertion below, which is the mean of the early and late arrival under
the 5% derates, in the flat timing of both levels with the sign-off
parasitics (run record r09).

.. list-table::
   :header-rows: 1

   * - sinks
     - from
     - SS mean (min to max)
     - TT mean
     - FF mean
   * - ``src_*`` registers, 97
     - ``clk``
     - 387.9 ps (386.0 to 398.8)
     - 291.5 ps
     - 235.4 ps
   * - ``out_*`` registers, 258
     - ``clk``
     - 388.3 ps (383.9 to 397.9)
     - 286.5 ps
     - 229.2 ps
   * - partition ``clk`` pins, 4
     - ``clk``
     - 226.6 ps (225.1 to 228.8)
     - 172.8 ps
     - 142.5 ps
   * - registers and SRAMs inside a partition, 3,726
     - its ``clk`` pin
     - 154.9 ps (125.9 to 167.5)
     - 114.7 ps
     - 92.5 ps
   * - spine, gather and counters, 5,229
     - ``clk``
     - 387.1 ps (379.7 to 398.9)
     - 286.2 ps
     - 229.6 ps
   * - ``hclk`` registers, 335
     - ``hclk``
     - 158.1 ps (156.4 to 161.3)
     - 111.7 ps
     - 86.3 ps

Every ``clk`` sink of the engine sees 350.0 to 403.8 ps at SS, the
partitions' SRAMs being the earliest.

Resets
------

* ``rst_n`` is asynchronous and may be asserted and released at any time.
  It is synchronized by two ``clk`` flops, so the core enters and leaves
  reset at the second rising edge of ``clk`` after the pin changes.
* After the core leaves reset, the partitions clear their warped-depth
  banks and the configuration is transferred again. ``src_ready`` stays
  low meanwhile, for about 290 cycles after ``rst_n`` rises in the reset
  simulation of run record r10. Source words are then dropped until the
  next frame start.
* ``hresetn`` must be released on an ``hclk`` edge, as AHB-Lite requires.
  The first transfer after it is taken.
* Each reset may be applied alone. A core reset keeps the programmed
  configuration, and a fabric reset returns the registers to their reset
  values, which apply from the next frame on. *Gouda-RPE specification*,
  section *Resets*, gives the behaviour of each.

Bring-up
--------

The registers are listed in *Gouda-RPE interface*, section *Registers*.

1. Release both resets. The configuration registers hold their reset
   values (``ZERO_PLANE`` 0x800, every ``SCALE`` 0).
2. Program ``ZERO_PLANE`` and the eight ``SCALE`` registers. Each write
   starts a transfer to the core, which ``STATUS`` bit 0 shows.
3. Start the source with a frame-start flag. Words before the first frame
   start are taken and dropped.
4. Read the counters by writing ``SNAPSHOT`` and polling ``STATUS`` bit 1.

Power and idle
--------------

The top has two supply pins, VDD and VSS, each 34 straps on M9, 1.6 um
wide, running north-south from y = 3.23 to 412.57 um. A strap of each net
stands every 5.4 um, VSS 2.7 um from VDD (run record r09). Over each
partition the grid has M8 straps and a pair of M6 straps across its
middle, which take every M5 supply strap of the partition up to M9, as
*Gouda-RPE specification*, section *Power*, describes.

The parent must supply both nets to every M9 strap. Sign-off took the
supply as ideal at all 34 straps of each net and found a static drop of
0.986% on VDD and 0.975% on VSS in the top (run record r10). With the
partition's own 0.197% and 0.183% the sums are 1.183% and 1.158% of the
2.5% that the specification allows the engine (run record r09). The
engine drew 112.86 mW on the sustained workload at TT, 108.97 mW of it in
the four partitions (run record r10). These figures take the M9 straps
as ideal supplies, so the drop in the parent's grid and bumps comes on top
of them. The bump pattern planned in the specification has not been
judged.

With the source idle, the engine stops the root clock gates once its
pipelines are empty, and opens them again on the next pixel or register
request. The standard cells then draw 0.601 mW at TT, against 54.832 mW
at full load (run record r10).

The SRAM views are typical only, so every power, drop and timing figure
that involves them is an estimate.

Test mode and scan
------------------

``scan_en`` and ``test_mode`` are held low in functional operation. In
shift mode both are high: ``test_mode`` opens the root gates and bypasses
the reset synchronizers, so ``rst_n`` reaches every flop from its pin, and
``scan_en`` holds every scan flop on its chain input. Both clocks shift at
100 MHz (10 ns), and the tester gets 3.0 ns of the period on each
``scan_in`` and ``scan_out`` pin.

The 20 chains run from ``scan_in[n]`` to ``scan_out[n]`` on the east edge.
Their lengths were read from the routed netlists (run record r09).

.. list-table::
   :header-rows: 1

   * - chains
     - where
     - clock
     - flops each
   * - 0 to 15
     - partition ``k`` holds chains 4k to 4k + 3
     - ``clk``
     - 929 (even chains), 930 (odd chains)
   * - 16 to 18
     - top
     - ``clk``
     - 1,949
   * - 19
     - top
     - ``hclk``
     - 332

The longest chain sets a load at 1,949 shift cycles, 19.5 us at 100 MHz.
The chains use the kit's scan flop, whose output is inverted, so a chain
inverts once for each of its flops. The chains of 929 and 1,949 flops
therefore deliver their data inverted.

Known limitations
-----------------

* Rendering is tile-local. Scatter targets outside the tile are dropped
  and fetch positions are clamped to it, so the up to 63 columns at each
  tile edge can show holes, which are flagged and counted like any other
  (*Gouda-RPE specification*, section *Fetch*).
* The engine fills cracks only. A hole is output with its flag set and a
  placeholder colour, which lands on the foreground in views where near
  content moves right. Filling disocclusions is left to the interleaver,
  which sees the flag (*Gouda-RPE specification*, sections *Median and
  holes* and *Fetch*).
* The engine is built with TAPS = 3. TAPS = 4 cannot hold full rate and
  the RTL stops at it (*Gouda-RPE specification*, section *Fetch*).
