Gouda-RPE partition budgets
===========================

Each of the four ``rpe_part`` instances is closed on its own against the
budgets below, and the top is closed against the partition's timing views.
The measured figures are from the partition of release 1.1 (commit
5a6c87e) and its sign-off in run record r12, SIGNOFF PASS, unless a row
names another run. The port table keeps the figures of release 1.0 (run
record r10), and its columns of slack were not measured again for
release 1.1. The flat timing below covers the same paths.

Ports
-----

The outside share of every spine crossing is 60% of the 841.7 ps period
(505 ps), for the station, the branch wire and the top's buffers. The
partition keeps the other 40% (336.7 ps) for its pin register's setup or
its output register's clock-to-output and the wire to the pin. Budgets
count from the mean clock arrival at the registers. Every input is driven
by a ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - outside, functional
     - outside, shift
     - worst setup slack, SS
     - worst hold slack, FF
   * - ``bc_fill``, ``bc_drain``, ``bc_cfg``, ``bc_data``, ``part_id``,
       ``sync_rst_n``
     - in
     - 505 ps
     - 505 ps
     - +140.9 ps (``sync_rst_n``)
     - +15.0 ps (``bc_data``)
   * - ``rt_valid``, ``rt_data``
     - out
     - 505 ps
     - 505 ps
     - +148.1 ps (``rt_data``)
     - +39.4 ps (``rt_data``)
   * - ``scan_in``
     - in
     - 252.5 ps (30%)
     - 3.0 ns
     - +402.0 ps functional, +6.81 ns shift
     - +15.0 ps
   * - ``scan_out``
     - out
     - 252.5 ps (30%)
     - 3.0 ns
     - +356.5 ps functional, +6.77 ns shift
     - +56.4 ps

Every port is registered at the pin, so both sides of each budget hold a
single register stage and a wire. The 94 registers on port paths lie
within 12.6 ps of their mean clock arrival at SS, against the sign-off
limit of 42.1 ps.

The flat timing of both levels checks the budgets from both sides at
once. Over every path across a partition pin it gives +130.8 ps of setup
and +27.8 ps of hold at worst in the functional mode (run record r12).
From the down station to a partition's input register the worst setup
slack is +130.8 ps at SS and the worst hold slack +107.7 ps at FF, and
from a partition's output register to the up station +429.0 ps and
+41.1 ps (run record r12). The
crossings are listed in *Gouda-RPE bus plan*.

Clock
-----

.. list-table::
   :header-rows: 1

   * - item
     - budget
     - measured
   * - insertion from the ``clk`` pin, mean at SS
     - under 200 ps
     - 165.3 ps (122.3 ps at TT, 98.9 ps at FF)
   * - insertion in the flat timing, from the tree's root buffer, mean at SS
     - under 200 ps
     - 156.6 ps, SRAMs 120.0 ps
   * - skew at SS
     - within the setup margin
     - 21.5 ps, with the worst setup slack +34.7 ps
   * - skew at the port registers, SS
     - 5% of the period (42.1 ps)
     - 10.1 ps
   * - clock-pin slew at TT
     - 60 ps
     - 35.4 ps

The partition's Liberty views carry this insertion inside their arcs, so
the top's tree balances its own spine registers against the partitions'
pins plus the insertion inside. In the flat timing the partition pins see
233.4 ps at SS and the spine registers 408.5 ps. The SRAMs are clocked
from two buffer levels above the register leaves, about 20 ps ahead of
release 1.0, against the 50 ps of hold on their inputs.

Power and IR drop
-----------------

The static drop limit of 2.5% of the supply is shared: 1.0% inside the
partition, fed at its M5 supply pins, and 1.5% in the top. Each SRAM is
taken at 1.4 mW.

.. list-table::
   :header-rows: 1

   * - item
     - budget
     - measured
   * - static drop in the partition, VDD
     - 1.0%
     - 0.168% (1.17 mV)
   * - static drop in the partition, VSS
     - 1.0%
     - 0.151% (1.06 mV)
   * - partition and top together, worst rail
     - 2.5%
     - 1.155% on VDD
   * - power of the workload, SRAMs included
     - none set
     - 27.28 mW, of which 22.85 mW in the eight SRAMs

The worst point of the partition's drop is at an SRAM clock buffer in
the channel, at (21.654, 93.69).

Area and pins
-------------

.. list-table::
   :header-rows: 1

   * - item
     - budget
     - measured
   * - outline
     - about 1:2.5 at 53% starting utilization
     - 82.08 x 198.72 um die, 77.76 x 194.40 um core (1:2.50), 16,311 um²
       of die against the sign-off goal of 15,800 to 17,600 um²
   * - utilization
     - 53% at the start
     - 54.5% at the floorplan, 55.8% as routed
   * - cells
     - 44,000 at most (sign-off ceiling, twice the estimate)
     - 15,022 logic cells synthesized, 17,097 placed, of them 176 spare
       cells and ties
   * - SLVT share
     - at most 32% of cells
     - 4.3%
   * - signal pins
     - middle third of the east edge, on M4
     - 99 signal pins and ``clk``, all on M4 at the east edge, between
       y = 66.25 and 132.40 um
   * - supply pins
     - M5 straps
     - VDD and VSS, 15 shapes each on M5
   * - routing layers
     - M1 to M5
     - M2 to M5 used, none above M5

The outline was drawn from the first synthesis, 2,340 um² of cells at
52.6% (run record r02). The final netlist brings 2,614 um² of cells to the
floorplan, so it starts at 54.5% in the same outline (run record r09).
The floorplan check, which counts the cells of the synthesized netlist in
the final layout, reads 54.6% at the start (run record r10).

The SRAM views are typical only, so the SRAM paths and the power and drop
figures are estimates.
