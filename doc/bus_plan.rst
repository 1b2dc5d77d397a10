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

The figures below are from the routed design of release 1.1, timed flat
over both levels with the parasitics of their sign-off (run record r12).

Crossings
---------

The trunks run north-south in the spine and the branches east-west to the
partition pins. The plan puts the broadcast trunk on M7, the return trunk
on M5 and the branches on M6 and M4 (*Gouda-RPE specification*, section
*Top*). The layout holds every broadcast and return net that spans 30 um
or more to those layers, M6 and M7 for the broadcast and M4 and M5 for
the return, and the placement repair estimates them there. Shorter nets,
such as the last stretch from the up station into the gather, are left to
the router. The routed columns give the share of each crossing's wire
length on the layers of that direction.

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
     - M7 57%, M5 30%, M3 13% before the station; M7 99% after it
     - M6 93%, M2 4%, M4 3%
     - 2
   * - broadcast to the south pair (P2, P3)
     - as above
     - ``u_station_down``
     - input register in ``part_ports``
     - 52
     - as above before the station; M7 99% after it
     - M6 93%, M2 4%, M4 3%
     - 2
   * - return from the north pair
     - output register in ``part_ports``
     - ``u_station_up``
     - gather register in ``top_gather``
     - 35 (P0), 32 (P1)
     - M5 100% to the station; after it M5 82% (P0), M3 67% (P1)
     - M4 100%
     - 2
   * - return from the south pair
     - output register in ``part_ports``
     - ``u_station_up``
     - gather register in ``top_gather``
     - 32 each
     - M5 100% to the station; after it M3 65% (P2), M5 45% (P3)
     - M4 100%
     - 2
   * - credit return
     - FIFO pop in ``top_gather``
     - ``u_station_credit``
     - credit counter in ``top_input``
     - 1
     - M5 45%, M7 31% before the station; M7 70% after it
     -
     - 1 station

The branch columns of the broadcast hold the east-west share of the
segment from the station to the partition, and those of the return the
segment from the partition to the station. The trunk from the up station
into the gather is short for the lanes of P1 to P3, 348 to 686 um of wire
in all, so most of its nets span under 30 um and take the lower layers.
Both directions have 2 cycles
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

On the routed netlists of both levels it passed (run records r12 and r13).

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
nets on each endpoint's worst setup path at SS, vias left out
(``make analyses`` on the routed design of run record r12).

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
     - +284.8
     - +567.3
     - +97.8
     - +43.1
     - 8,254
   * - ``u_station_down`` to u_part0, u_part1
     - 49
     - +186.4
     - +539.1
     - +272.3
     - +107.7
     - 9,135, shared
   * - ``u_station_down`` to u_part2, u_part3
     - 49
     - +130.8
     - +506.8
     - +279.5
     - +112.1
     - 9,417, shared
   * - u_part0 to ``u_station_up``
     - 35
     - +483.3
     - +641.8
     - +76.9
     - +47.5
     - 3,048
   * - u_part1 to ``u_station_up``
     - 32
     - +470.5
     - +639.0
     - +91.0
     - +51.0
     - 2,803
   * - u_part2 to ``u_station_up``
     - 32
     - +429.0
     - +621.2
     - +67.6
     - +41.1
     - 2,819
   * - u_part3 to ``u_station_up``
     - 32
     - +460.8
     - +637.3
     - +90.9
     - +49.7
     - 2,813
   * - ``u_station_up`` to the gather, lane of u_part0
     - 59
     - +356.1
     - +587.4
     - +61.7
     - +20.1
     - 2,044
   * - ``u_station_up`` to the gather, lane of u_part1
     - 32
     - +563.1
     - +706.0
     - +70.3
     - +25.9
     - 384
   * - ``u_station_up`` to the gather, lane of u_part2
     - 32
     - +571.5
     - +707.8
     - +72.4
     - +26.9
     - 348
   * - ``u_station_up`` to the gather, lane of u_part3
     - 32
     - +496.1
     - +674.1
     - +65.0
     - +24.3
     - 686
   * - credit, pop to ``u_station_credit``
     - 1
     - +347.1
     - +572.5
     - +185.4
     - +86.9
     - 53, and 213 shared
   * - credit, station to counter
     - 12
     - +160.3
     - +468.2
     - +117.2
     - +61.6
     - 196

The rows of a pair give the worse of the two placements. The broadcast
nets after the station serve all four placements, so their length is
shared. The lane of u_part0 also carries the valid and the marks, and its
59 ends include the enables of the gather's clock gates.

Every crossing meets setup and hold at both corners. The least setup
margin is on the broadcast into the south pair (+130.8 ps at SS) and the
least hold margin on the return trunk into the gather registers
(+20.1 ps at FF).

In the routed top the 52 down and 131 up station registers sit in the
spine between y = 205.5 and 210.1 um, about the die centre at
y = 207.4 um. The launch registers lie between y = 284 and 396 um and the
gather registers between y = 125 and 242 um, since placement pulls them
toward their logic.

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
holds on that layer (run record r12). A guide is one routing cell wide, so
a net that runs just beside the spine can be counted. The routed wires
across the cuts were not counted.

.. list-table::
   :header-rows: 1

   * - stretch (cut at y)
     - M3 nets / tracks
     - M5 nets / tracks
     - M7 nets / tracks
   * - north edge to north pins (364.0 um)
     - 131 / 612 (21%)
     - 82 / 459 (18%)
     - 57 / 345 (17%)
   * - north pins to centre (260.6 um)
     - 87 / 612 (14%)
     - 90 / 459 (20%)
     - 88 / 345 (26%)
   * - centre to south pins (155.2 um)
     - 209 / 612 (34%)
     - 161 / 459 (35%)
     - 140 / 345 (41%)
   * - south pins to south edge (51.3 um)
     - 131 / 612 (21%)
     - 124 / 459 (27%)
     - 95 / 345 (28%)

The busiest stretch, from the centre to the south pins, uses 41% of M7,
35% of M5 and 34% of M3.

Feedthroughs
------------

No feedthrough is used. A feedthrough would have to be built into the
hardened partition and carried by all four placements, and the spine does
not need one: no stretch uses more than 41% of a layer's tracks, against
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
