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
  at six threads gave byte-identical GDS, DEF, routed netlists, LEF and
  Liberty views at both levels, in run records r10 and r11 for release 1.0
  and again in r12 and r13 for release 1.1. The sign-off's SPEF differed
  only in its date line, so the parasitics change their checksums with
  every sign-off. The constraint and netlist files that ``make handoff``
  writes from these were built once for each release, in r11 and r13, and
  not compared. Release 1.3 lays both levels out anew, the top from the
  patched sources of release 1.2, and its views come from run record r18.

From release 2.1 the same layouts serve two speed grades, 1.188 GHz
(841.7 ps) and 1.30 GHz (769.2 ps). The committed constraints of both
levels read the core period in ps from ``CORE_PERIOD``, and the hand-off
constraints are written with it resolved at the layout's 769.2 ps. ``make
signoff`` also writes the top's constraints of each mode at each grade into
``build/handoff/grades/1300`` and ``build/handoff/grades/1188``, for the
project's flat checks; a level above that runs at 1.188 GHz takes those, or
reads the committed constraints with ``CORE_PERIOD`` set to 841.7. The
partition's timing views hold no period and serve both grades.

The partition's Liberty views leave out the 5% derates and the source
latency of its clock pin, so the level above applies them once. Timing
inside a partition is not in those views. Flat timing with both levels'
parasitics is the project's own check (``checks/flat_timing``).

Neither the views nor sign-off's timing carry crosstalk. The project's own
reading, flat and at each level, and the routing rules that a level above
must keep are in *Gouda-RPE signal integrity*, section *For integration*.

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
parasitics (``make analyses`` on the routed design of run record r12).

.. list-table::
   :header-rows: 1

   * - sinks
     - from
     - SS mean (min to max)
     - TT mean
     - FF mean
   * - ``src_*`` registers, 97
     - ``clk``
     - 400.8 ps (398.8 to 407.0)
     - 298.4 ps
     - 239.3 ps
   * - ``out_*`` registers, 258
     - ``clk``
     - 413.2 ps (407.7 to 425.5)
     - 312.1 ps
     - 254.2 ps
   * - partition ``clk`` pins, 4
     - ``clk``
     - 233.4 ps (228.8 to 237.0)
     - 178.9 ps
     - 147.8 ps
   * - registers and SRAMs inside a partition, 3,742
     - its ``clk`` pin
     - 156.6 ps (110.5 to 167.2)
     - 116.8 ps
     - 94.7 ps
   * - SRAMs inside a partition, 8
     - its ``clk`` pin
     - 120.0 ps (110.5 to 124.9)
     - 89.4 ps
     - 72.3 ps
   * - spine, gather and counters, 5,244
     - ``clk``
     - 408.5 ps (396.5 to 425.9)
     - 305.0 ps
     - 246.4 ps
   * - ``hclk`` registers, 336
     - ``hclk``
     - 167.7 ps (164.9 to 170.5)
     - 117.4 ps
     - 89.4 ps

Every ``clk`` sink of the engine sees 339.3 to 425.9 ps at SS, the
partitions' SRAMs being the earliest. The partition rows are those of
u_part0, and the other three placements lie within 1 ps of them. The
spare flops are among the ``clk`` and ``hclk`` sinks.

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
  configuration, and the snapshot registers read 0 after it until the next
  snapshot. A fabric reset keeps the snapshot registers and returns the
  configuration registers to their reset values, which apply from the next
  frame whose configuration is sent after the reset. *Gouda-RPE
  specification*, section *Resets*, gives the behaviour of each.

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

After a core reset alone, firmware waits until ``STATUS`` bit 3
(``CORE_LIVE``, from release 1.2) reads 0 and then until it reads 1, and
writes the configuration after that. The registers keep their values
through a core reset and are transferred again without a write, so the
write is needed only for a new configuration.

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
0.987% on VDD and 0.977% on VSS in the top. With the partition's own
0.168% and 0.151% the sums are 1.155% and 1.128% of the 2.5% that the
specification allows the engine. The engine drew 112.83 mW on the
sustained workload at TT, 109.14 mW of it in the four partitions (run
record r12). These figures take the M9 straps
as ideal supplies, so the drop in the parent's grid and bumps comes on top
of them. The bump pattern planned in the specification has not been
judged.

With the source idle, the engine stops the root clock gates once its
pipelines are empty, and opens them again on the next pixel or register
request. The standard cells then draw 0.610 mW at TT, against 54.856 mW
at full load (run record r12).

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
Chains 0 to 15 each pass through one chain of a partition, and a share of
the top's ``clk`` flops follows the partition's ``scan_out`` pin, so
that every ``clk`` chain is about as long as the mean. The ``hclk`` chain
stays apart. The lengths were read from the routed netlists by the shift
check (run record r12).

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - top flops
     - partition flops
     - flops each
   * - 0 to 15, through partition ``k`` for chains 4k to 4k + 3
     - ``clk``
     - 161 (even chains), 160 (odd chains)
     - 929 (even chains), 930 (odd chains)
     - 1,090
   * - 16 to 18
     - ``clk``
     - 1,093
     -
     - 1,093
   * - 19
     - ``hclk``
     - 332
     -
     - 332

The 19 ``clk`` chains hold 20,719 flops, 1,090.5 on average, and the
longest is 0.2% over that mean. A pattern therefore takes 1,093 shift
cycles, the unload of one pattern overlapping the load of the next, and a
capture cycle, which is 10.9 us at 100 MHz (19.5 us with the 1,949-flop
chains of release 1.0). The chains use the kit's scan flop, whose output
is inverted, so a chain inverts once for each of its flops. Chains 16 to
18 therefore deliver their data inverted, and the others true.

The spare flops (section *Spare cells*) are on no chain.

Spare cells
-----------

Both levels carry spare gates in the base layers, so that a fix after
tape-out can be made in metal alone. ``flow/scripts/spare_cells.tcl`` adds
them after global placement, about 1% of the level's cells rounded up to
whole clusters, and the detailed placement legalizes them with the other
cells. A cluster holds ten spare cells and one tie cell, named
``spare_CLUSTER_KIND`` (for example ``spare_ahb_nand2``). In the top
netlist the spares of a partition are ``u_partN/spare_...``.

.. list-table::
   :header-rows: 1

   * - cell
     - in a cluster
     - ``rpe_part``, each copy
     - ``rpe_top``
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     - 32
     - 32
   * - ``NOR2x1_ASAP7_75t_R``
     - 2
     - 32
     - 32
   * - ``INVx2_ASAP7_75t_R``
     - 1
     - 16
     - 16
   * - ``BUFx2_ASAP7_75t_R``
     - 1
     - 16
     - 16
   * - ``AOI22x1_ASAP7_75t_R``
     - 1
     - 16
     - 16
   * - ``OAI22x1_ASAP7_75t_R``
     - 1
     - 16
     - 16
   * - ``XOR2x1_ASAP7_75t_R``
     - 1
     - 16
     - 16
   * - ``SDFHx1_ASAP7_75t_L`` (scan flop)
     - 1
     - 16
     - 16
   * - spare cells
     - 10
     - 160
     - 160
   * - ``TIELOx1_ASAP7_75t_R`` (tie)
     - 1
     - 16
     - 16

The kit has no two-input multiplexer, so the XOR gate takes its place.
The engine holds 800 spare cells, 640 of them in the four partitions (run
record r12). Release 1.2 wired five gates of ``spare_ahb`` into the
register slave's read path (*Gouda-RPE metal-only ECO*). Release 1.3
synthesizes that logic with the rest of the top and places fresh spares,
so every cluster keeps all ten again.

* Every gate input is tied to the cluster's tie cell (net
  ``spare_CLUSTER_low``) and every output is open. Gates and ties are
  dont_touch, so repair never sizes or removes them.
* The flop has D, SI and SE tied low. It is on no scan chain and its QN is
  1 from the first clock edge in every mode. It is not dont_touch, since the
  clock tree builder connects its clock pin. An ECO that uses it
  reconnects D and QN, and SI and SE if it is to join a chain.
* At the top the flops hang on the spine's root gate
  (``u_gate_spine.u_icg/GCLK``), so they stop in idle with the gather and
  counter registers around them. The cluster beside the AHB-Lite slave is
  on ``hclk``.

The clusters share the rows that cells may use in equal parts. In the
partition these are the channel between the SRAM columns and the rows east
of the color column, outside the keep-outs at the mouths of the SRAM gaps.
At the top they are the spine, outside the middle channel, and one more
cluster stands beside each of ``u_ahb``, ``u_counters`` and ``u_output``,
where software-visible changes land. No place that a cell can take is
farther than 26.0 um from a cluster in the partition, or 19.3 um at the
top. The tables give each cluster's lower left corner at insertion, in
the level's own coordinates (the partition drawn with its ports on the
east edge). Legalization moves a cell by a few um at most, and a cluster
spans about 4 um and one or two rows. The placed pictures outline every
cluster.

.. list-table:: ``rpe_top``
   :header-rows: 1

   * - cluster
     - x (um)
     - y (um)
     - placed
     - flop clock
   * - ``spare_05``
     - 93.9
     - 397.4
     - spread along the spine
     - ``u_gate_spine.u_icg/GCLK``
   * - ``spare_ahb``
     - 93.9
     - 373.7
     - beside ``u_ahb``
     - ``hclk``
   * - ``spare_09``
     - 93.9
     - 349.9
     - spread along the spine
     - ``u_gate_spine.u_icg/GCLK``
   * - ``spare_counters``
     - 96.0
     - 326.2
     - beside ``u_counters``
     - ``u_gate_spine.u_icg/GCLK``
   * - ``spare_12``
     - 93.9
     - 302.4
     - spread along the spine
     - ``u_gate_spine.u_icg/GCLK``
   * - ``spare_04``
     - 93.9
     - 280.8
     - spread along the spine
     - ``u_gate_spine.u_icg/GCLK``
   * - ``spare_02``
     - 93.9
     - 259.2
     - spread along the spine
     - ``u_gate_spine.u_icg/GCLK``
   * - ``spare_11``
     - 93.9
     - 239.8
     - spread along the spine
     - ``u_gate_spine.u_icg/GCLK``
   * - ``spare_07``
     - 93.9
     - 222.5
     - spread along the spine
     - ``u_gate_spine.u_icg/GCLK``
   * - ``spare_00``
     - 93.9
     - 187.9
     - spread along the spine
     - ``u_gate_spine.u_icg/GCLK``
   * - ``spare_10``
     - 93.9
     - 162.0
     - spread along the spine
     - ``u_gate_spine.u_icg/GCLK``
   * - ``spare_06``
     - 93.9
     - 136.1
     - spread along the spine
     - ``u_gate_spine.u_icg/GCLK``
   * - ``spare_01``
     - 93.9
     - 105.8
     - spread along the spine
     - ``u_gate_spine.u_icg/GCLK``
   * - ``spare_03``
     - 93.9
     - 71.3
     - spread along the spine
     - ``u_gate_spine.u_icg/GCLK``
   * - ``spare_output``
     - 96.0
     - 36.7
     - beside ``u_output``
     - ``u_gate_spine.u_icg/GCLK``
   * - ``spare_08``
     - 93.9
     - 13.0
     - spread along the spine
     - ``u_gate_spine.u_icg/GCLK``

.. list-table:: ``rpe_part``
   :header-rows: 1

   * - cluster
     - x (um)
     - y (um)
     - placed
     - flop clock
   * - ``spare_02``
     - 28.5
     - 189.0
     - spread, channel between the SRAM columns
     - ``clk``
   * - ``spare_09``
     - 66.8
     - 184.7
     - spread, east of the color column
     - ``clk``
   * - ``spare_15``
     - 28.5
     - 167.4
     - spread, channel between the SRAM columns
     - ``clk``
   * - ``spare_03``
     - 69.0
     - 160.9
     - spread, east of the color column
     - ``clk``
   * - ``spare_06``
     - 24.8
     - 145.8
     - spread, channel between the SRAM columns
     - ``clk``
   * - ``spare_10``
     - 69.0
     - 132.8
     - spread, east of the color column
     - ``clk``
   * - ``spare_13``
     - 28.5
     - 122.0
     - spread, channel between the SRAM columns
     - ``clk``
   * - ``spare_00``
     - 69.0
     - 104.8
     - spread, east of the color column
     - ``clk``
   * - ``spare_07``
     - 24.8
     - 98.3
     - spread, channel between the SRAM columns
     - ``clk``
   * - ``spare_14``
     - 28.5
     - 74.5
     - spread, channel between the SRAM columns
     - ``clk``
   * - ``spare_11``
     - 66.8
     - 72.4
     - spread, east of the color column
     - ``clk``
   * - ``spare_05``
     - 24.1
     - 52.9
     - spread, channel between the SRAM columns
     - ``clk``
   * - ``spare_04``
     - 69.0
     - 42.1
     - spread, east of the color column
     - ``clk``
   * - ``spare_12``
     - 28.5
     - 33.5
     - spread, channel between the SRAM columns
     - ``clk``
   * - ``spare_08``
     - 66.8
     - 14.0
     - spread, east of the color column
     - ``clk``
   * - ``spare_01``
     - 28.5
     - 11.9
     - spread, channel between the SRAM columns
     - ``clk``

An ECO reaches a spare from M2 up. ``make top-final`` counts the tracks
over ``spare_ahb_nand2`` in the routed top that no wire, via, pin, supply
or obstruction comes within half a pitch of
(``build/rpe_top/final/spare_tracks.txt``, run record r18).

.. list-table:: Tracks over ``spare_ahb_nand2`` (92.02, 376.11 um)
   :header-rows: 1

   * - layer
     - direction
     - tracks over the cell
     - used
     - free
   * - M2
     - horizontal
     - 8
     - 5
     - 3
   * - M3
     - vertical
     - 9
     - 1
     - 8
   * - M4
     - horizontal
     - 6
     - 1
     - 5
   * - M5
     - vertical
     - 7
     - 1
     - 6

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
