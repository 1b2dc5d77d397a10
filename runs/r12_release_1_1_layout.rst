r12: repair cells, spare cells and scan balance for release 1.1
=================================================================

Release 1.0 (run records r10 and r11) left three findings that a chip team
would raise before tape-out: the top places 5,345 more cells than it
synthesizes, neither level has spare cells, and the top's three ``clk``
chains are nearly twice as long as the others. This record covers the
layout changes that answer them, with the RTL, the bench and the cases
unchanged, and the sign-off of the result. All layouts ran at six threads.
The figures before come from the release 1.0 build of run record r10, the
figures after from commit 5a6c87e unless a row says otherwise.

Added cells at the top
----------------------

``flow/scripts/added_by_class.py`` reads the synthesized netlist and each
stage's DEF. It counts a cell as added where a stage's DEF holds it and the
synthesized netlist does not, and as removed the other way round. It then
traces each cell through the other added buffers and inverters to the
original driver and loads and classes it by the net it serves.

.. code-block:: text

   release 1.0 (r10)    placement   tree  global_route  eco_final  total
   clock tree                   0    166             0          0    166
   scan                       542     70           389          0   1001
   test and reset              61      0            91          0    152
   clock-gate enable          145      2           180          0    327
   broadcast                  232      0           383          0    615
   return lanes               166      0           224          0    390
   gather                     715     18           883          0   1616
   AHB-Lite                   169      0           236          0    405
   ports                      244    226           170          0    640
   other                       62     14           196          0    272
   added                     2336    496          2752          0   5584
   removed                      8     32           199          0    239
   net change                2328    464          2553          0   5345

   release 1.1          placement   tree  global_route  eco_final  total
   clock tree                   0    176             0          0    176
   scan                       444     84           100         38    666
   test and reset              45      0             6          0     51
   clock-gate enable          129      0             0          0    129
   broadcast                  229      0             2          0    231
   return lanes                51      0             0          1     52
   gather                     580      0             3          0    583
   AHB-Lite                   138      0             5          7    150
   ports                      179    147            37          0    363
   other                       55      3            18          0     76
   added                     1850    410           171         46   2477
   removed                     39      0             0          0     39
   net change                1811    410           171         46   2438

Global route added 2,553 cells across every class. Its log names the
cause: the repair after global routing found 2,905 nets into or over the
partitions to treat and inserted 2,760 buffers in 2,480 of them (the log
lines are quoted in ``tools/README.rst``). These are the router's own
repair against crosstalk, which buffers every net into or over a hardened
block whatever its slew. No limit of the
design asks for it, and sign-off times without crosstalk. Timing-driven
placement repairs on its estimates too, and grew the cell area by 6.3%
with this repair on and by 3.8% with it off. We turned it off ahead of
global placement (``tools/top_layout.tcl``) and ran the release 1.0 inputs
again:

.. list-table::
   :header-rows: 1

   * - top, release 1.0 inputs
     - cells at global route
     - setup at global route, SS (ps)
   * - release 1.0
     - 19,251
     - +34.2
   * - repair off at global route only
     - 16,842
     - +53.8
   * - repair off from global placement on
     - 16,219
     - +57.7

The 2,578 slew and load buffers of release 1.0 fell to 23.

Spine layers
~~~~~~~~~~~~

The bus plan gives the broadcast trunk M7 and the return trunk M5, with
branches on M6 and M4, but release 1.0 left the router free, and 26 to 34%
of each trunk ran on M3. ``flow/rpe_top/spine_nets.tcl`` now finds the
broadcast and return nets that touch a station register or a partition
pin and span 30 um or more (85 and 163 nets at the start of timing-driven
placement), and the
hook gives them M6 to M7 and M4 to M5. Placement's estimate then prices
them at those layers: one broadcast net read 13.28 fF of wire with its
layers and 14.11 fF without. The global route keeps to them:

.. code-block:: text

   share of global route guide length   M3    M4    M5    M6    M7
   broadcast, station to partitions      1%    4%    4%   33%   57%
   return, partitions to station         1%   19%   78%    0%    1%

The layers did not lower the cell count. On the same inputs the top with
them placed 16,338 cells at the final stage against 16,300 without (flow
counts), the
broadcast and return classes took 247 and 69 cells against 184 and 36,
and the flow's final setup was +56.4 ps against +65.7 ps. We kept them,
since they hold the trunks to the plan's tracks and the cost is small.
The stations stay at the die centre, where they are equally far from all
four partitions. The gather is a strip of about 4,000 cells along 235 um
of the 22 um spine, between the centre and the output stage, and its read
multiplexers keep 583 repair cells, the largest class left.

The target was at most 2,700 added cells and at most 17,000 placed at
the top, spare cells aside. Release 1.1 adds 2,438 and places 16,357
(16,533 with the 176 spare cells and their ties).

Hold buffers at the partition's SRAMs
-------------------------------------

``flow/scripts/added_cells.py`` now classes a hold buffer whose every end
is an SRAM input apart. In release 1.0 the partition's 1,201 hold buffers
were 706 on scan links, 315 in front of SRAM inputs only, 178 on register
paths and 2 at ports. Every SRAM input needs 50 ps of hold at every corner.

Two ways were weighed. One delay cell on each pin that misses hold would
replace the chains, but it costs a cell a pin, and the kit's delay cells
are all of the ``xp`` sizes that the platform bars. An earlier clock at
the SRAMs costs no cell, since each SRAM already has its own clock buffer,
and it gives the SRAM read paths that time back. We tried the earlier
clock: each SRAM's buffer is now driven two buffer levels above the input
of the nearest register leaf (``SRAM_CLOCK_LIFT = 2``) instead of one.
The SRAMs are clocked about 20 ps earlier (u_color1 at 115.0 ps against
135.1 ps at SS).

.. list-table::
   :header-rows: 1

   * - partition
     - release 1.0 (r10)
     - earlier SRAM clock alone
     - release 1.1, with spares
   * - hold buffers, all
     - 1,201
     - 933
     - 1,029
   * - hold buffers before SRAM inputs only
     - 315
     - 7
     - 21
   * - placed cells, flow count
     - 17,023
     - 16,767
     - 16,857 (spares aside)
   * - flow's final setup at SS, hold at FF (ps)
     - +24.0, +13.9
     - +30.9, +12.9
     - +24.7, +12.4

Spare cells
-----------

``flow/scripts/spare_cells.tcl`` runs at the end of global placement at
both levels. It adds clusters of two NAND2, two NOR2, an inverter, a
buffer, an AOI22, an OAI22, an XOR2 and a scan flop, with a tie cell, 1% of
the level's cells rounded up to whole clusters. Inputs are tied low,
outputs open, gates and ties dont_touch, and the flop is left to the tree
builder. Each level got 16 clusters, 160 spare cells and 16 ties. The top
puts one cluster beside each of ``u_ahb``, ``u_counters`` and
``u_output``. Every cluster is in the stage reports, and the placed and
routed pictures outline them. Where they sit is in *Gouda-RPE
integration notes*, section *Spare cells*.

Over ``spare_ahb_nand2`` in the routed top, M2 to M5 have 5, 9, 5 and 6
free tracks of 8, 9, 5 and 7 (``build/rpe_top/final/spare_tracks.txt``).

The first build with spares failed ``electrical`` at both levels on the
scan enable: two pins at 0.3227 ns in the partition and 49 at 0.3816 ns at
the top, against 0.32 ns. Both modes hold ``scan_en`` by case analysis, so
the flow's repair never saw that slew, and release 1.0 met the limit
without the repair having looked at it.
``flow/scripts/scan_enable_slew.tcl`` lifts the case analysis for the
placement repair of each level.

Scan chains
-----------

The scan stitch reads the partition's chain report and gives each of the
16 chains through a partition a share of the top's ``clk`` flops, so that
every ``clk`` chain comes out at the clock's mean length. The clock order
of release 1.0 stays: the shares and the top's own chains are cut from the
same list, latest leaf first.

A first version put the share ahead of the partition's ``scan_in`` pin.
The first top sign-off then failed ``equiv`` and ``rtl``::

    FAIL  equiv        5 of 6 items passed, 259 s
            fail macros: 16 of 244 macro inputs differ from the synthesised netlist: u_part3/scan_in[0], ...
    FAIL  rtl          5 of 6 items passed, 327 s
            fail macros: 16 of 244 macro inputs differ from the RTL: u_part3/scan_in[0], ...

Sign-off compares every partition input with the RTL and takes only ports
as rewired by scan. The share now follows the partition's ``scan_out``
pin, whose port is rewired anyway. A second try left the port's old net,
named like the port, on the partition's pin, and ``structure`` failed on
16 nets with two drivers. The pin now gets a net of its own.

.. list-table::
   :header-rows: 1

   * - chains
     - release 1.0
     - release 1.1
   * - 0 to 15, through a partition
     - 929 or 930
     - 1,090 (929 or 930 in the partition, then 161 or 160 of the top)
   * - 16 to 18, top
     - 1,949
     - 1,093
   * - 19, top, ``hclk``
     - 332
     - 332
   * - longest ``clk`` chain over the mean of 1,090.5
     - 78.7%
     - 0.2%

``checks/scan_shift`` now also fails a chain that is more than 10% over
its clock's mean. On the release 1.0 netlists it fails as it must::

    SCAN_BALANCE clk: 19 chains, mean 1090.5, longest 1949 (78.7% over the mean, limit 10%)
    scan_shift: design: FAIL, a chain is over 10% longer than its clock's mean

A pattern now takes 1,093 shift cycles, 10.9 us at 100 MHz, against
19.5 us. Repair also used a clock inverter (``CKINVDCx20``) as a data
inverter on one chain, so the chain checks now follow those too.

At the top, hold buffers went from 432 to 449 by ``flow/scripts/added_cells.py``
as it stands on both final netlists (run record r10 gave 450 for release
1.0 with the script of that time). Port inputs hold 178 of them, scan links
222.

Sign-off
--------

Each level then ran the whole sign-off with ``--record`` at ``-j 8`` on
commit 5a6c87e, the top first, as the partition had not changed since its
first run. The top took 29 min and the partition 9 min.

::

    SIGNOFF PASS rpe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rpe_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``rpe_part``, r10
     - ``rpe_part``, r12
     - ``rpe_top``, r10
     - ``rpe_top``, r12
   * - setup slack, SS (ps)
     - +29.4
     - +34.7
     - +41.1
     - +67.5
   * - hold slack, FF (ps)
     - +12.4
     - +11.0
     - +9.8
     - +10.5
   * - placed cells, sign-off count
     - 17,087
     - 17,097 (176 spare cells and ties)
     - 19,264
     - 16,533 (176 spare cells and ties)
   * - cell area (um²)
     - 2,799
     - 2,812
     - 3,691
     - 3,480
   * - power at TT (mW)
     - 27.24
     - 27.28
     - 112.86
     - 112.83
   * - the top's standard cells at TT, power less the partitions (mW)
     -
     -
     - 3.89
     - 3.69
   * - static IR drop, worst rail
     - 0.197%
     - 0.168%
     - 0.986%
     - 0.987%

The top's standard-cell power is the sign-off power less that of the four
partitions, which it counts as macros (112.86 - 108.97 mW before and
112.83 - 109.14 mW after).

The worst path of each check, from the ``slack`` items of each level's
``report.json``, in ps::

    rpe_part  setup func SS  +34.7  u_depth_b0.u_macro/rd_out[18] -> g_view[1].u_scatter.write_data[16]$_DFFE_PP_/D
    rpe_part  hold  func FF  +11.0  scan_in[0] -> g_render[0].u_fetch.held_scale[2]$_DFFE_PP_/SI
    rpe_part  hold  func TT  +17.0  scan_in[0] -> g_render[0].u_fetch.held_scale[2]$_DFFE_PP_/SI
    rpe_top   setup func SS  +67.5  out_ready -> u_output.skid_data_q[37]$_DFFE_PP_/D
    rpe_top   hold  func FF  +10.5  u_output.out_data[115]$_DFFE_PP_/QN -> u_output.skid_data_q[1]$_DFFE_PP_/SI
    rpe_top   setup shift SS +403.1 u_counters.fills[255]$_DFFE_PP_/QN -> u_ahb.ahb_hrdata[31]$_SDFFE_PP0P_/D

The partition's worst setup path is now an SRAM read into the scatter. In
release 1.0 it was in the fetch unit's spline (+29.4 ps).

The ECO stage found hold at FF at +4.9 ps on the routed top, under its
5 ps margin, and repaired it with 46 buffers to +10.6 ps, with no router
violation. Hold at the top's AHB-Lite inputs read +4.4 ps at sign-off in a
build where the ECO did not run.

Own checks
----------

On the same netlists, with the sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - ``checks/flat_timing``
     - PASS
     - functional: setup +34.7 ps at SS, hold +31.7, +17.9 and +10.5 ps at
       SS, TT and FF; paths across a partition pin +130.8 ps setup and
       +27.8 ps hold at worst. Shift: setup +252.8 ps, hold +10.5 ps at FF.
       No unconstrained endpoint.
   * - ``checks/idle_power``
     - PASS
     - 0.610 mW idle against 54.856 mW over a tile period of full load at
       TT, a ratio of 0.0111 (limit 0.15); the SRAMs' 106.7 mW and
       4.1 mW are left out
   * - ``checks/spine_latency.py``
     - PASS
     - every broadcast and return bit 2 cycles for all four placements
   * - ``checks/scan_shift``
     - PASS
     - chains as in the table above, the longest ``clk`` chain 0.2% over
       the mean; 16 spare flops at each level left off the chains
   * - ``checks/reset_xsim``
     - PASS
     -
   * - ``checks/floorplan_check.py``
     - PASS
     - partition core 1:2.50, 54.6% at the start, spare cells aside; top
       channels 11.88 um between the pairs and 2.16 um to the die edge

Not done
--------

* Crosstalk is not analysed. With the router's crosstalk repair off, no
  step of the flow or of sign-off looks at it.
* The gather keeps 583 repair cells at the top, most of them on its read
  multiplexers along the spine.
* The spare flops were not used in a trial ECO. Only the free tracks over
  one spare gate were counted.
