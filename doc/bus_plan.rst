Gouda-RPE bus plan
==================

The spine joins the top's input stage at the north end to the four
partitions and the partitions to the output gather at the south end. Every
spine crossing has exactly one station, a ``top_station`` register stage at
the die centre. The down station (``u_station_down``) registers the
broadcast once for all four partitions, and the up station
(``u_station_up``) registers the four return lanes before they run south.
The partitions are placed symmetrically about the centre, so the station is
at the same distance from every partition's pins.

The specification's limit is at most 4 cycles from the top's launch register
to every partition's input register, and from every partition's output
register to the gather register, with equal counts for all four placements.

The figures below are from the final routed design, the partition of commit
09486e3 and the top of commit 50d53ba, timed flat over both levels with
the parasitics of their sign-off (run records r09 and r10).

Crossings
---------

The trunks run north-south in the spine and the branches east-west to the
partition pins. The plan put the broadcast trunk on M7, the return trunk
on M5 and the branches on M4 and M6 (*Gouda-RPE specification*, section
*Top*). The router was free to choose, and spread every trunk over the
three north-south layers. The routed columns give the share of each
crossing's wire length on a layer of that direction (run record r09).

.. list-table::
   :header-rows: 1

   * - crossing
     - from
     - station
     - to
     - wires
     - trunk, routed
     - branch, routed
     - cycles
   * - broadcast to the north pair (P0, P1)
     - launch register in ``top_input`` (``top_reset`` for ``sync_rst_n``)
     - ``u_station_down``
     - input register in ``part_ports``
     - 52
     - M5 44%, M7 30%, M3 26% before the station; M5 46%, M3 29%, M7 25%
       after it
     - M4 56%, M6 26%, M2 18%
     - 2
   * - broadcast to the south pair (P2, P3)
     - as above
     - ``u_station_down``
     - input register in ``part_ports``
     - 52
     - as above before the station; M5 46%, M3 31%, M7 22% after it
     - M4 47%, M6 32%, M2 20%
     - 2
   * - return from the north pair
     - output register in ``part_ports``
     - ``u_station_up``
     - gather register in ``top_gather``
     - 35 (P0), 32 (P1)
     - M5 48%, M3 26 to 27%, M7 25 to 27%
     - M4 75 to 80%, M6 10 to 16%
     - 2
   * - return from the south pair
     - output register in ``part_ports``
     - ``u_station_up``
     - gather register in ``top_gather``
     - 32 each
     - M5 49%, M3 31 to 34%, M7 17 to 20%
     - M4 75 to 79%, M6 14 to 16%
     - 2
   * - credit return
     - FIFO pop in ``top_gather``
     - ``u_station_credit``
     - credit counter in ``top_input``
     - 1
     - M5, M3 before the station; M7 61% after it
     -
     - 1 station

The branch columns of the broadcast hold the east-west share of the
segment from the station to the partition, and those of the return the
segment from the partition to the station. The south of the centre is
crossed by the return trunk of all four lanes, whose north-south runs lie
on M5 for 43% to 53% of their length. Both directions have 2 cycles
against the limit of 4, so one more station can be added on each path if
a stretch needs it. It must then be added for all four placements.

Measured latency
----------------

The cycle counts come from ``checks/spine_latency.py``. It traces every bit
of ``bc_fill``, ``bc_drain``, ``bc_cfg``, ``bc_data[47:0]``, ``sync_rst_n``,
``rt_valid`` and ``rt_data[33:0]`` for each placement through the gate-level
netlists. It looks through buffers, inverters, reset gating, enable
feedback and the scan multiplexer with ``scan_en`` at 0, and it fails when a
bit cannot be traced, when a count exceeds 4 cycles, when the placements
disagree or when the bits of one crossing disagree. Its self-test
(``--self-test``) bypasses the down station for one placement in a copy of
the netlist, and the check must then fail.

On the routed netlists of both levels it passed (run record r09).

.. list-table::
   :header-rows: 1

   * - crossing
     - u_part0
     - u_part1
     - u_part2
     - u_part3
     - result
   * - ``bc_fill``, ``bc_drain``, ``bc_cfg``, ``sync_rst_n``
     - 2
     - 2
     - 2
     - 2
     - pass
   * - ``bc_data``, 45 bits
     - 2
     - 2
     - 2
     - 2
     - pass
   * - ``rt_valid``
     - 2
     - no load
     - no load
     - no load
     - pass
   * - ``rt_data``, 32 bits in lanes 1 to 3
     - 2 (34 bits)
     - 2
     - 2
     - 2
     - pass

A typical traced path is ``u_input.bc_fill`` to
``u_station_down.control_q[0]`` to ``u_ports.fill`` in the partition, and
``u_ports.rt_data[30]`` of P3 to ``u_station_up.g_data.data_q[136]`` to
``u_gather.gather_data[132]``.

Some bits end without a load, so they have no register to reach and the
script lists them rather than counting them.

* ``bc_data[44]``, ``bc_data[45]`` and ``bc_data[47]`` are never read by the
  partition, because they are 0 on every fill step. Their top paths (launch
  register and station) are still traced.
* ``rt_valid``, ``rt_data[32]`` and ``rt_data[33]`` of P1 to P3 are never
  read by the gather, which takes the valid and the marks from lane 0. The
  top has no station registers for them, so the return trunk south of the
  centre carries 131 wires instead of the planned 140.

Timing and wire length
----------------------

Each crossing is timed as two segments, register to station and station
to register, flat over both levels with the sign-off parasitics and the
functional constraints, scan inputs left out. Slack is the worst over the
segment's endpoints, in ps. Wire length is the routed length of the top's
nets on each endpoint's worst setup path at SS, vias left out (run record
r09).

.. list-table::
   :header-rows: 1

   * - segment
     - ends
     - setup SS
     - setup FF
     - hold SS
     - hold FF
     - wire (um)
   * - launch registers to ``u_station_down``
     - 52
     - +255.3
     - +523.6
     - +135.4
     - +77.1
     - 8,485
   * - ``u_station_down`` to u_part0, u_part1
     - 49
     - +242.6
     - +553.7
     - +227.0
     - +93.2
     - 6,670, 6,704
   * - ``u_station_down`` to u_part2, u_part3
     - 49
     - +245.7
     - +556.6
     - +241.8
     - +94.5
     - 6,822 each
   * - u_part0 to ``u_station_up``
     - 35
     - +476.3
     - +637.4
     - +98.9
     - +63.7
     - 3,009
   * - u_part1 to ``u_station_up``
     - 32
     - +444.0
     - +616.8
     - +97.8
     - +63.7
     - 2,828
   * - u_part2 to ``u_station_up``
     - 32
     - +476.0
     - +630.4
     - +116.8
     - +74.7
     - 2,778
   * - u_part3 to ``u_station_up``
     - 32
     - +463.8
     - +626.1
     - +128.4
     - +76.6
     - 2,793
   * - ``u_station_up`` to the gather, lane of u_part0
     - 59
     - +251.0
     - +542.1
     - +76.0
     - +27.0
     - 2,090
   * - ``u_station_up`` to the gather, lane of u_part1
     - 32
     - +511.5
     - +674.2
     - +73.7
     - +25.4
     - 940
   * - ``u_station_up`` to the gather, lane of u_part2
     - 32
     - +523.2
     - +677.3
     - +61.5
     - +22.1
     - 746
   * - ``u_station_up`` to the gather, lane of u_part3
     - 32
     - +518.7
     - +679.1
     - +66.0
     - +23.2
     - 750
   * - credit, pop to ``u_station_credit``
     - 1
     - +271.2
     - +531.5
     - +114.7
     - +52.8
     - 193
   * - credit, station to counter
     - 12
     - +93.0
     - +456.3
     - +123.5
     - +50.5
     - 203

The rows of a pair give the worse of the two placements. The branch nets
of the broadcast serve both placements of a pair, so their length is
shared. The lane of u_part0 also carries the valid and the marks, and its
59 ends include the enables of the gather's clock gates.

Every crossing meets setup and hold at both corners. The least setup
margin is on the credit return into the counter (+93.0 ps at SS) and the
least hold margin on the short return trunk into the gather registers
(+22.1 ps at FF).

In the routed top the 52 down and 131 up station registers sit in the
spine between y = 205.5 and 210.1 um, about the die centre at
y = 207.4 um. The launch registers lie between y = 284 and 397 um and the
gather registers between y = 132 and 261 um, since placement pulls them
toward their logic (run record r09). The trunks are longer for it, but
every segment keeps over 90 ps of setup margin at SS.

Track use
---------

The plan counts these wires per stretch of the spine (*Gouda-RPE
specification*, section *Top*). Clock nets take 3 M7 tracks each, and at most
60% of a layer's tracks are used.

.. list-table::
   :header-rows: 1

   * - stretch
     - M7 signal (planned)
     - M7 clock (planned)
     - M5 signal (planned)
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

With 375 M5 tracks and 281 M7 tracks in the 22 um spine, the worst
stretches use 56% of M5 and 42% of M7. The built netlist lowers the M5
figures by 9 wires south of the centre, as listed above.

The counts below are taken from the global route guides of the final top,
not from its routed wires. They give the nets that cross a horizontal cut
of the spine on each north-south layer, against the tracks that the spine
holds on that layer (run record r09). A guide is one routing cell wide, so
a net that runs just beside the spine can be counted. The routed wires
across the cuts were not counted.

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

The busiest stretch, from the centre to the south pins, uses 38% of M7 and
32% of M3 and M5.

Feedthroughs
------------

No feedthrough is used. A feedthrough would have to be built into the
hardened partition and carried by all four placements, and the spine does
not need one: no stretch uses more than 38% of a layer's tracks, against
the plan's ceiling of 60%. For the same reason the spine does not need
the reserve of M6 and M7 over the partitions, which stop at M5. Whether
the router ran some crossing wires over the partitions anyway was not
checked.

Credit loop
-----------

A drain step takes one credit for each of its two beats. The loop is
counted from the cycle in which the launch register holds the step.

.. list-table::
   :header-rows: 1

   * - segment
     - cycles
     - source
   * - launch register to partition input register
     - 2
     - measured, as above
   * - partition input register to output register
     - 22
     - by reading: ``rpe_part`` asserts 23 cycles from the ``bc_drain`` pin
       to the ``rt_valid`` pin
   * - output register to gather register
     - 2
     - measured, as above
   * - gather register to FIFO entry
     - 1
     - by reading ``top_gather``
   * - pop to credit station
     - 1
     - measured: one register (``u_station_credit``) between the pop logic
       of ``top_gather`` and ``top_output`` and the credit counter of
       ``top_input``
   * - credit counter update
     - 1
     - by reading ``top_input``
   * - second beat of the step
     - 1
     - by reading
   * - loop
     - 30
     -

Steps leave at most every second cycle, so full rate needs 30 credits, and
the FIFO depth is 30 beats (``PART_RETURN_LATENCY`` of 23 plus 8, rounded
down to an even number). The netlist check confirms the spine segments
and the single credit station. The partition latency rests on the RTL
assertion, which is on in every testbench run, and the whole loop is shown
by the sustained-throughput run reaching 3.96 view pixels per cycle.

Not checked
-----------

* The clock gates in front of the station and gather registers are not
  traced. A station that an enable stops would still count as one cycle.
* The partition side of each crossing is traced once in the partition
  netlist and holds for all four placements, since they are one hardened
  block.
* Track use rests on the global route guides, as said above.
* The crossings were timed in functional mode only.
