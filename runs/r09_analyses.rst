r09: analyses of the final routed design
========================================

We analysed the final layouts, the partition of commit 09486e3 and the top
of commit 50d53ba, with the parasitics that their sign-off extracted in run
r10. The run was::

    make analyses ANALYSES_JOBS=3

It read ``build/rpe_top/final``, ``build/rpe_part/final`` and the sign-off
folders of both levels, and wrote five reports into ``build/analyses``:
clock insertion, spine crossings, the scatter's read-modify-write loop
with a picture, cells and outline, and static IR drop. Timing is flat over
both levels in functional mode, one corner a session. Before the run the
crossing report was extended to give the worst setup and hold slack at
both SS and FF. It took 2 min 48 s (154 s at SS, 140 s at TT, 162 s at FF,
side by side), and all five analyses gave their reports.

Beside it we ran the latency check on the routed netlists, and read the
scan chain lengths with the chain walk of ``checks/scan_shift``::

    python3 checks/spine_latency.py --top build/rpe_top/final/rpe_top.v \
        --part build/rpe_part/final/rpe_part.v

Clock
-----

Insertion is the mean of the early and late rise arrival under the 5%
derates, in ps. Partition registers and SRAMs are counted from the
partition's clock pin, taken at the input of its tree's root buffer. The
four placements agree within 2.3 ps, so u_part0 stands for them.

.. list-table::
   :header-rows: 1

   * - group, counted from
     - sinks
     - SS min / mean / max
     - TT mean
     - FF mean
     - skew SS / TT / FF
   * - partition ``clk`` pins, ``clk`` port
     - 4
     - 225.1 / 226.6 / 228.8
     - 172.8
     - 142.5
     - 3.7 / 3.6 / 3.8
   * - spine, behind ``u_gate_spine``
     - 5,229
     - 379.7 / 387.1 / 398.9
     - 286.2
     - 229.6
     - 19.2 / 20.7 / 23.4
   * - ungated, behind the centre buffer
     - 266
     - 384.7 / 390.6 / 403.8
     - 291.8
     - 234.3
     - 19.1 / 8.6 / 6.0
   * - source registers
     - 97
     - 386.0 / 387.9 / 398.8
     - 291.5
     - 235.4
     - 12.8 / 4.7 / 2.8
   * - output registers
     - 258
     - 383.9 / 388.3 / 397.9
     - 286.5
     - 229.2
     - 14.0 / 11.0 / 13.7
   * - ``hclk``, ``hclk`` port
     - 335
     - 156.4 / 158.1 / 161.3
     - 111.7
     - 86.3
     - 4.9 / 5.0 / 6.7
   * - u_part0 registers and SRAMs, its pin
     - 3,726
     - 125.9 / 154.9 / 167.5
     - 114.7
     - 92.5
     - 41.6 / 32.6 / 28.9
   * - u_part0 SRAMs alone, its pin
     - 8
     - 125.9 / 143.7 / 167.5
     - 106.7
     - 86.2
     - 41.6 / 32.6 / 28.0
   * - every ``clk`` sink, ``clk`` port
     - 20,786
     - 350.0 / 382.6 / 403.8
     - 287.0
     - 233.4
     - 53.8 / 35.6 / 32.5

There is no early branch any more. The source and output registers hang
on the balanced tree with the rest (run record r08).

The five root gates (``ICGx1``) share the row at y = 207.765 um, from
x = 93.312 to 97.200 um (cell centres), and the centre buffer
``clk_center3666`` stands at (96.336, 205.065). The gate outputs see 135.2
to 137.3 ps at SS, 107.4 to 108.8 ps at TT and 91.5 to 92.6 ps at FF, and
the centre buffer's output 106.6, 87.4 and 76.4 ps, so the gate outputs
are about 30 ps later than the centre buffer's at SS. The tree balances
the ungated branch against them, and the spine registers see the gates
only as part of the common insertion of about 387 ps, within 4 ps of the
ungated branch.

Inside the partition the mean of 154.9 ps at SS stays under the 200 ps
budget. The skew of 53.8 ps over every ``clk`` sink at SS runs from the
partitions' SRAMs, the earliest sinks at up to 29 ps ahead of the
partition's mean, to ungated registers of the top, the latest.

Spine crossings
---------------

Each crossing is timed as two segments, register to station and station to
register, with the scan inputs left out. Wire length is the routed length
of the top's nets on each endpoint's worst setup path at SS, vias left
out. The branch nets of the broadcast serve both placements of a pair, so
that length is shared. Slack is in ps.

.. list-table::
   :header-rows: 1

   * - segment
     - ends
     - setup SS / FF
     - hold SS / FF
     - routed (um)
     - layers over 9% of the length
   * - launch registers to ``u_station_down``
     - 52
     - +255.3 / +523.6
     - +135.4 / +77.1
     - 8,485
     - M5 42%, M7 29%, M3 25%
   * - ``u_station_down`` to u_part0
     - 49
     - +244.9 / +553.7
     - +227.0 / +93.2
     - 6,670
     - M5 38%, M3 24%, M7 21%, M4 10%
   * - ``u_station_down`` to u_part1
     - 49
     - +242.6 / +555.6
     - +244.5 / +96.8
     - 6,704
     - M5 38%, M3 24%, M7 21%, M4 10%
   * - ``u_station_down`` to u_part2
     - 49
     - +247.6 / +560.1
     - +241.8 / +94.5
     - 6,822
     - M5 38%, M3 26%, M7 18%
   * - ``u_station_down`` to u_part3
     - 49
     - +245.7 / +556.6
     - +244.8 / +99.2
     - 6,822
     - M5 38%, M3 26%, M7 18%
   * - u_part0 to ``u_station_up``
     - 35
     - +476.3 / +637.4
     - +98.9 / +63.7
     - 3,009
     - M5 42%, M3 23%, M7 22%, M4 10%
   * - ``u_station_up`` to the gather, lane of u_part0
     - 59
     - +251.0 / +542.1
     - +76.0 / +27.0
     - 2,090
     - M5 49%, M3 26%, M7 17%
   * - u_part1 to ``u_station_up``
     - 32
     - +444.0 / +616.8
     - +97.8 / +63.7
     - 2,828
     - M5 40%, M7 22%, M3 22%, M4 12%
   * - ``u_station_up`` to the gather, lane of u_part1
     - 32
     - +511.5 / +674.2
     - +73.7 / +25.4
     - 940
     - M5 45%, M3 35%, M7 10%
   * - u_part2 to ``u_station_up``
     - 32
     - +476.0 / +630.4
     - +116.8 / +74.7
     - 2,778
     - M5 42%, M3 27%, M7 17%, M4 10%
   * - ``u_station_up`` to the gather, lane of u_part2
     - 32
     - +523.2 / +677.3
     - +61.5 / +22.1
     - 746
     - M5 41%, M3 27%, M7 17%
   * - u_part3 to ``u_station_up``
     - 32
     - +463.8 / +626.1
     - +128.4 / +76.6
     - 2,793
     - M5 41%, M3 29%, M7 15%, M4 13%
   * - ``u_station_up`` to the gather, lane of u_part3
     - 32
     - +518.7 / +679.1
     - +66.0 / +23.2
     - 750
     - M3 38%, M5 36%, M7 10%
   * - credit, pop to ``u_station_credit``
     - 1
     - +271.2 / +531.5
     - +114.7 / +52.8
     - 193
     - M5 40%, M3 38%
   * - credit, station to counter
     - 12
     - +93.0 / +456.3
     - +123.5 / +50.5
     - 203
     - M7 53%, M5 24%, M3 11%

Every segment meets setup and hold at both corners. The least setup margin
is on the credit return into the counter (+93.0 ps at SS), and the least
hold margin on the short return trunk into the gather registers (+22.1 ps
at FF in the lane of u_part2). Split by the layers' preferred direction,
the north-south runs of the broadcast and return segments lie on M5 for
43% to 53% of their length, with the rest on M3 and M7, and their
east-west runs on M4 for 37% to 80%, with the rest on M2 and M6.

In the routed DEF the 52 down and 131 up station registers sit in the
spine between y = 205.5 and 210.1 um, about the die centre at
y = 207.4 um. The launch registers lie between y = 284 and 397 um and the
gather registers between y = 132 and 261 um.

The latency check passed with 2 cycles down and 2 up for every bit and all
four placements::

    bc_fill      2        2        2        2         PASS
    bc_data      2*3      2*3      2*3      2*3       PASS
    rt_data      2        2*2      2*2      2*2       PASS
    SPINE LATENCY PASS

The starred bits are never read (``bc_data[44]``, ``[45]``, ``[47]`` in
the partition, and ``rt_valid``, ``rt_data[33:32]`` of u_part1 to u_part3
in the gather).

The global-route stage of the top writes the nets that cross a line
across the spine, per north-south layer (``spine_tracks.txt`` beside its
database). These come from the route guides, not from the routed wires.
A guide is one routing cell wide, so a net that runs just beside the spine
can be counted.

.. list-table::
   :header-rows: 1

   * - stretch (cut at y)
     - M3 nets / tracks
     - M5 nets / tracks
     - M7 nets / tracks
   * - north edge to north pins (364.0 um)
     - 148 / 612 (24%)
     - 80 / 459 (17%)
     - 54 / 345 (16%)
   * - north pins to centre (260.6 um)
     - 157 / 612 (26%)
     - 113 / 459 (25%)
     - 78 / 345 (23%)
   * - centre to south pins (155.2 um)
     - 194 / 612 (32%)
     - 147 / 459 (32%)
     - 130 / 345 (38%)
   * - south pins to south edge (51.3 um)
     - 172 / 612 (28%)
     - 106 / 459 (23%)
     - 101 / 345 (29%)

Read-modify-write loop
----------------------

.. list-table::
   :header-rows: 1

   * - paths at SS, every placement alike
     - setup slack (ps)
   * - SRAM word (``rd_out``) to the merge register
     - +46.4
   * - held word to the merge register
     - +138.9
   * - forward compare to the select registers
     - +362.4

The picture (``build/analyses/loop.png``) shows the loop's 695 logic cells
and 208 registers in u_part0. The warped-depth column ends at
x = 18.88 um, and 90% of the logic lies in the channel at x = 21.3 to
28.9 um, just outside the 2 um halo. View A's loop sits at y = 53 to
69 um, just north of the gap between ``u_depth_a0`` and ``u_depth_a1``
(y = 44.2 to 51.8 um), and view B's at y = 140 to 159 um, over the gap
between ``u_depth_b0`` and ``u_depth_b1`` (y = 143.5 to 151.2 um).

The SRAM's read-data pins take the lowest 18 um of its east face, so each
loop lies beside the read pins of its upper bank only. Those of
``u_depth_a0`` are at y = 2.2 to 20.4 um. The worst loop path leaves
``u_depth_a0.u_macro/rd_out[1]`` at y = 2.5 um after 239.8 ps in the
SRAM, runs about 55 um north to 11 cells of merge logic at y = 57 to
61 um, and ends through one more cell at
``g_view[0].u_scatter.merged_change``, placed at (24.5, 105.0) um. Cell
positions are read from the routed DEF and the pin positions from the
SRAM's LEF.

Cells and outline
-----------------

Standard cells leave out fill, decap, tap and end cells. Utilization is
standard cells and macros (SRAMs in the partition, partitions at the top)
over the core.

.. list-table::
   :header-rows: 1

   * - level, database
     - die (um)
     - cells
     - SLVT
     - utilization
   * - rpe_part, floorplan
     - 82.08 x 198.72
     - 15,094
     - 6.0%
     - 54.5%
   * - rpe_part, final
     - 82.08 x 198.72
     - 17,087 placed
     - 5.5%
     - 55.7%
   * - rpe_top, floorplan
     - 190.51 x 414.72
     - 13,947
     - 0.0%
     - 89.8%
   * - rpe_top, final
     - 190.51 x 414.72
     - 19,264 placed
     - 5.7%
     - 90.5%

The engine holds 4 x 17,087 + 19,264 = 87,612 placed cells, 5.6% of them
SLVT. The top's own cells take 29.1% of the core outside the partitions at
the floorplan and 33.7% as routed. The floorplan check passed on the final
top and measures the channels at 11.88 um between the pairs and 2.16 um to
the east and west die edges.

The pins of the routed top (read from its DEF) lie on these edges, x and y
being pin origins.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - span (um)
   * - north
     - ``rst_n``, ``src_valid``, ``src_ready``, ``src_data``: 51
     - M5
     - x = 84.30 to 90.44
   * - north
     - ``clk``
     - M7
     - x = 95.25
   * - south
     - ``out_valid``, ``out_ready``, ``out_data``: 130
     - M5
     - x = 84.78 to 106.19
   * - west
     - ``hclk``, ``hresetn``, AHB-Lite: 88
     - M6
     - y = 346.38 to 412.56
   * - east
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``: 42
     - M6
     - y = 202.00 to 213.78

The supply pins are 34 straps of VDD and 34 of VSS on M9, 1.6 um wide,
running north-south from y = 3.23 to 412.57 um, one of each net every
5.4 um.

IR drop
-------

From the sign-off reports of run record r10, with each SRAM at 1.4 mW. The two worst
points need not lie above each other, so each sum bounds the drop.

.. list-table::
   :header-rows: 1

   * - rail
     - partition
     - top
     - sum
     - limit
   * - VDD
     - 0.197% (1.38 mV)
     - 0.986% (6.90 mV)
     - 1.183%
     - 2.5%
   * - VSS
     - 0.183% (1.28 mV)
     - 0.975% (6.83 mV)
     - 1.158%
     - 2.5%

The partition drew 27.24 mW on the workload, 22.85 mW of it in the SRAMs,
and the top 112.86 mW, 108.97 mW of it in the four partitions. The
partition's worst point is at an SRAM clock buffer at (21.384, 143.37),
and the top's over u_part0 and u_part1 at y = 313 um.

Scan chains
-----------

The chain walk on the routed top and partition netlists found 20 chains,
each from its ``scan_in`` pin to its ``scan_out`` pin, with every scan flop
on a chain.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0 to 15, four in each partition
     - ``clk``
     - 929 (even chains), 930 (odd chains)
   * - 16 to 18, top
     - ``clk``
     - 1,949
   * - 19, top
     - ``hclk``
     - 332

Not checked
-----------

* The spine track counts rest on the route guides. The routed wires that
  cross each cut were not counted.
* The shift mode, and hold at TT, were not analysed here. Flat timing in
  both modes, and the shift simulation through every chain, are in run
  record r10.
* The loop picture shows u_part0 only. The four placements are one
  hardened block.
* The SRAM view is typical only, so the loop's SRAM paths, the partition
  insertion to the SRAMs and every power and drop figure are estimates.
