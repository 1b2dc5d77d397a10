r25: release 2.0's crosstalk and noise margins, fixed at their causes
=====================================================================

Release 1.4 met setup with crosstalk at the top by +9.3 ps at SS, and its
worst listed net, the spine trunk ``_09982_``, read 232.4999 mV against the
SLVT inverter's margin of 232.5 mV (run record r22). Release 2.0 asks for
+25 ps at SS with the crosstalk terms at the top and flat, and for every
listed net at 90% of the margin at most (209.3 mV at SS, 233.5 mV at TT,
252.9 mV at FF). Each layout below was built on six threads and judged by
``checks/crosstalk`` on sign-off's own extraction of that layout
(``signoff run --only parasitics``), at the top in both modes, since the
partition's figures change only with the partition. Rows 1 to 5 are
release 1.4's top sources, rows 6 and 7 the folded sources of run record
r23.

Causes
------

The worst setup path with the terms ran from ``u_gather.read_pointer[4]``
through the pointer's decoder and select buffers to the FIFO entries at
y = 226 um, north of the middle channel, and back through the read
multiplexer to ``u_output.out_data[57]`` at y = 48 um::

    _15416_/Y      INVx2_ASAP7_75t_SL   (100.17, 214.92)   +15.7 ps with the terms
    rebuffer2507/Y BUFx2_ASAP7_75t_L    ( 99.90, 139.32)   +17.5 ps
    _15418_/Y      AO32x1_ASAP7_75t_SL  (100.17,  48.33)

At the top's density the FIFO's 3,840 flops and multiplexers spread over
y = 25 to 262 um, and the output stage's 258 registers over 19 to 175 um, so
the read multiplexers and the enable tree behind ``out_ready`` ran the
length of the spine on drive-two wires. The glitch victims were trunk
nets beside the stations behind inverters of drive two (4.6 kOhm), and in
the partition an SRAM's ``ce_in`` net behind an inverter of drive one
(9.2 kOhm, 34.9% of the supply at SS).

Attempts
--------

.. list-table::
   :header-rows: 1

   * - #
     - change
     - setup SS with terms (ps)
     - hold with terms, worst (ps)
     - worst listed net (share of supply, SS)
     - result
   * - 1
     - placement regions for the gather and the output stage
     - 
     - 
     - 
     - global placement with regions gave 769,795 um of HPWL against
       171,794, and global routing failed with 470,386 gcell edges over;
       discarded
   * - 2
     - output stage registers placed solid across the spine at
       y = 102.6 um, trunk inverters at drive four, SRAM control drivers
       in the partition at drive four
     - +17.2
     - −2.8 (func at SS, out_ready into the skid register; shift not run)
     - 40.1% (reset net ``net3427``)
     - the solid block coupled its own wires, discarded
   * - 3
     - the same registers with a gap of their own width each; reset trees
       of 20 um and more at twice the spacing
     - +3.7
     - +0.8 (func; shift not run)
     - 30.9%
     - a storage flop of drive one drove 130 ps of crosstalk on its long
       read wire; the routed setup pass judged itself 16 ps better than
       the check and repaired nothing
   * - 4
     - routed setup pass kept to 45 ps
     - +36.6
     - −0.8 (shift, SS)
     - 31.2%
     - hold at SS with the terms missed on the output stage's port paths
   * - 5
     - hold pass margin 12 ps at FF
     - +35.5
     - +2.4 (shift, TT)
     - 31.4%
     - 1,742 hold buffers against 874, discarded
   * - 6
     - a hold pass at SS after the one at FF, margin 5 ps; folded sources
     - +38.4
     - +4.4 (shift, FF)
     - 41.3% (trunk ``net3455``, BUFx4)
     - the new synthesis put a drive-four trunk with two thirds of its
       19 fF coupled to 180 neighbours over the margin, and a test net
       behind a drive-one inverter at 35.0%
   * - 7
     - trunk drivers at drive eight, drivers in the test and reset trees
       at drive four (final)
     - +40.0
     - +4.5 (shift, FF)
     - 30.9% (test class)
     - kept

The regions of attempt 1 are not the placer's usual case here: it placed
each region apart from the others, so the nets between them were not
pulled together. Placing the output stage's registers by script before
global placement, as the center's station registers are placed, kept the
rest of the placement free. The hold pass at SS in attempt 6 found nothing
to do on that layout (26.1 ps by its own reading), and stays because the
check reads hold lowest at SS on the output stage's port paths.

Final layout
------------

On the final top (attempt 7, commit 7199ae1) the check read::

    top   func   SS     setup       89.8      40.0      66.3
    top   func   SS     hold        34.6      22.8      29.9
    top   func   TT     hold        21.0       9.8      13.8
    top   func   FF     hold        12.5       5.3       8.0
    top   shift  SS     hold        34.6      21.3      31.4
    top   shift  TT     hold        21.0       8.7      14.7
    top   shift  FF     hold        12.5       4.5       8.1
    CROSSTALK PASS (levels top, modes func shift)

The partition, laid out again with its SRAM control drivers at drive four,
read +72.1 ps of setup with the terms at SS and +7.2 ps of hold at FF, and
its worst SRAM control net 21.9% of the supply at SS.

The routed repair's report of the final top::

    hold   after  setup FF 192.2 ps  hold FF 9.7 ps
    hold   cells  297 added, router violations 0
    slow_hold  no slack under the margin of 5 ps; unchanged
    setup  noise  653 weak drivers on spine trunks, 68 in the test and reset trees
    setup  after  setup SS 48.2 ps  hold SS 26.1 ps

Added cells by class
--------------------

From ``flow/scripts/added_by_class.py`` on the final DEF of each release:

.. list-table::
   :header-rows: 1

   * - class
     - added, 1.4
     - added, 2.0
     - hold buffers, 1.4
     - hold buffers, 2.0
   * - scan
     - 743
     - 830
     - 358
     - 392
   * - ports
     - 601
     - 399
     - 353
     - 218
   * - return lanes
     - 56
     - 156
     - 53
     - 146
   * - gather
     - 746
     - 871
     - 36
     - 3
   * - broadcast
     - 254
     - 264
     - 27
     - 31
   * - AHB-Lite
     - 145
     - 168
     - 22
     - 27
   * - clock tree, test and reset, clock-gate enables, other
     - 479
     - 646
     - 25
     - 28
   * - all
     - 3,024
     - 3,334
     - 874
     - 845

The gather keeps its repair cells. They are the select buffers of the FIFO's
30 entries and the repeaters of its read multiplexers, which the FIFO's
bit-sliced placement spreads over the south half of the spine; the setup
pass now sizes them instead of leaving drive-two drivers on 75 to 90 um
wires. Hold buffers on the ports fell by 135 because the output stage's
registers stand together, and those on the return lanes rose by 93 with
the stronger trunk drivers. The scan class holds its buffers for shift
hold at FF between flops of different leaf clocks.

Not run here
------------

These figures come from the layout program's crosstalk check at the top
level only. The flat level, the partition's own check on the final
partition and sign-off are in the working run and the clean-checkout run
of release 2.0.
