Gouda-RPE signal integrity
==========================

Gouda-RPE runs its longest wires side by side: the 48-bit broadcast and the
four return buses share the 22 um spine for most of its 414 um, and the
partitions' own channels between the SRAM columns are dense. Sign-off's
timing reads every coupling capacitance of its extraction as a grounded one,
and it has no glitch analysis, so neither the slowing of a late edge nor the
hastening of an early one by a switching neighbour shows in its slacks. The
project's own check, ``checks/crosstalk``, times both levels and the engine
flat with two more readings of delay and adds a glitch bound. Of the two
delay readings, only the plain bound in OpenSTA sees coupling (*Delay*
below).

Extraction
----------

The check reads sign-off's own SPEF of each level (``build/signoff/LEVEL/
parasitics``). Sign-off extracts with the platform's rules and the kit's via
resistances, and keeps every coupling of 0.1 fF or more between its two nets
as a ``*CAP`` entry that names both. The partition's file of release 1.3
holds 492,188 such entries and the top's 597,546 (run record r18). The
three corner files are the same bytes, because the platform's rules hold one
RC model. The stitched level reads the partition's file at each of
``u_part0`` to ``u_part3``.

The two extractions are made apart, so the coupling between a top wire over a
partition and the partition's own wires is in neither file. The partition
routes on M1 to M5 and the top uses M6 and M7 over it, with the partition's
M5 supply straps under them. From release 2.0 the engine is also extracted as
one layout, and the flat level reads that file (*Flat extraction* below). In
the tables of releases 1.2 and 1.3 below, the flat level is the stitched
reading.

Delay
-----

The check's verdict is the layout program's timing with its crosstalk terms
(``tools/crosstalk_terms.tcl``), which slow late edges and hasten early ones.
Every other term of that timing stays off, so a slack with the terms differs
from the plain one by the terms alone. The check times each level and mode
at SS for setup and at SS, TT and FF for hold, with the design's uncertainty
and its 5% derates, once plain and once with the terms, and fails on a
negative slack with the terms. It then times the worst 200 endpoints of each
side again through the same pins without the terms, to find the delta of
every stage.

The terms do not read the coupling capacitance of the extraction. With every
coupling of a SPEF turned into ground capacitance and each net's total kept,
the worst slack with the terms moved by less than 0.01 ps in every session
we tried, at each level, at 841.7 and 769.2 ps, for setup and for hold (run
record r29). The terms follow each net's wire resistance and capacitance and
its edges. Which nets lie beside a net, and how close, does not enter them.
For the check this means:

* spacing rules and shields help its timing only through the total
  capacitance that they change;
* a grounded shield adds capacitance, so the terms read it as worse;
* the aggressor lists that it prints for each victim are the extraction's
  couplings and do not explain the figures;
* the plain bound below, with every coupling doubled, is the one reading of
  delay that sees coupling.

The self-test that triples every coupling of the partition still fails, as
it must, but through the larger net totals of that SPEF.

Flat, the sessions read the top's hand-off constraints, which name for each
port the reference register that sign-off's top took at the mean clock
arrival. The top's own constraints would take that mean over every register
of the engine, the partitions' among them, which sat 19 ps earlier at SS
(run record r17).

A plain bound is timed beside it in OpenSTA: every coupling doubled for
setup, and none for hold. The bound ignores timing windows, so it assumes
every neighbour switches the wrong way at the same instant on the late side.
Its early side is not a bound, because a neighbour that moves the same way
can hasten an edge by more than grounding the coupling removes. The check
judges by the terms and prints the bound beside them, without judging it.

The two readings disagree in a way that matters. The terms change no clock
stage. Those of a launching register's clock path land on its
clock-to-output arc, and those of the capturing register's clock path on the
wire into its ``D`` pin, and neither gets credit for the clock path that
launch and capture share (run record r29). On paths with long top-level
clock wires, such as a partition's internal paths timed flat, the terms
therefore read worse than the doubled-coupling bound (release 1.2, flat
setup: −177.4 ps against −134.3 ps). On release 2.0's worst flat path the
top's 207 um clock trunk alone accounts for 43.4 of the 63.7 ps that the
terms take, counted late at launch and early at capture. The check books
both shares as partition internal. We keep the terms as the verdict, since
they are the more pessimistic reading where it counts, and read the bound
for coupling.

Glitch
------

A glitch is judged on the nets where one is a functional fault: every clock
net, the resets with their synchronizers and the nets that leave them,
``scan_en`` and ``test_mode`` with their trees, the inputs of the
clock-domain synchronizers, the SRAMs' clock, enable and write pins, and the
spine trunks. ``checks/crosstalk_glitch.py`` finds them by rule from the
netlists. A spine trunk is a net of the repeater chains that run forward
from a station register's output or a partition's ``rt_*`` pin and backward
from a station register's D pin or a partition's ``bc_*`` or ``sync_rst_n``
pin, through buffers and inverters only, without scan hops. The check's
classes and the glitch victims take this definition, and the layout's
spacing rule takes the nets of it that span 20 um or more. Flat, each partition boundary net is one net, top and partition
parts joined.

Each victim is taken as quiet, held at its rail by its driver, seen as a
resistance R from the driver's Liberty tables (the steepest slope of delay
with load at the smallest input slew, over ln 2). Each aggressor couples C_c
and switches with a ramp t_r from its own driver's tables at its own load,
the faster edge. One aggressor gives a peak of
V = Vdd · (R·C_c / t_r) · (1 − exp(−t_r / (R·C_v))), with C_v the victim's
whole capacitance, and the peaks of all aggressors are added as if they
switched together. That is a bound, without timing windows.

The threshold is the kit's own: the smaller DC noise margin,
min(V_IL, Vdd − V_IH) at the unity-gain points of the transfer curve, of the
kit's INVx1 in each of its three threshold flavours, from a DC sweep in
ngspice with the kit's transistor netlists and BSIM-CMG models at each
corner's Liberty voltage and temperature (``checks/noise_margin.py``, which
writes ``checks/noise_margin.json``). Receivers of every flavour stand on
the listed nets, so the lowest binds, which is SLVT's at every corner.

.. list-table:: Glitch threshold, lowest of the three flavours
   :header-rows: 1

   * - corner
     - supply
     - LVT
     - RVT
     - SLVT, the threshold
     - bar, 90% of SLVT
   * - SS, 100 C
     - 0.63 V
     - 258.3 mV
     - 274.8 mV
     - 232.5 mV (36.9%)
     - 209.3 mV (33.2%)
   * - TT, 25 C
     - 0.70 V
     - 284.4 mV
     - 312.3 mV
     - 259.4 mV (37.1%)
     - 233.5 mV (33.4%)
   * - FF, 0 C
     - 0.77 V
     - 304.9 mV
     - 333.5 mV
     - 281.0 mV (36.5%)
     - 252.9 mV (32.8%)

The margin is a DC one, with no filtering by the receiver's pulse width. A
listed net whose summed peak exceeds 90% of the margin at any corner, at any
level (partition, top, flat or stitched), fails the check. Up to release 2.0
the check failed a net only over the whole margin, and release 2.0 met the
90% as a release target (run record r25).

Results
-------

Release 1.2 failed the check at every level (run record r16). Release 1.3
passes it at both levels and flat, in both modes (run records r17 and r18).

.. list-table:: Worst slack with crosstalk (ps), release 1.2 (r16) and 1.3 (r18)
   :header-rows: 1

   * - level, mode
     - check
     - 1.2 plain
     - 1.2 with terms
     - 1.3 plain
     - 1.3 with terms
     - 1.3 bound
   * - part, func
     - setup SS
     - +28.1
     - -26.1
     - +89.8
     - +70.3
     - +78.9
   * - part, func
     - hold, worst (FF / FF)
     - +10.9
     - +0.6
     - +7.8
     - +7.1
     - +6.4
   * - part, shift
     - setup SS
     - +6751.2
     - +6634.5
     - +6716.4
     - +6634.9
     - +6713.6
   * - part, shift
     - hold, worst (FF / FF)
     - +10.9
     - +0.6
     - +7.8
     - +7.1
     - +6.4
   * - top, func
     - setup SS
     - +67.5
     - -208.5
     - +77.8
     - +9.4
     - +58.8
   * - top, func
     - hold, worst (FF / FF)
     - +10.5
     - -22.3
     - +11.5
     - +9.4
     - +11.1
   * - top, shift
     - setup SS
     - +252.6
     - +22.5
     - +277.9
     - +233.8
     - +255.1
   * - top, shift
     - hold, worst (FF / SS)
     - +10.5
     - -24.8
     - +33.0
     - +4.4
     - +32.2
   * - flat, func
     - setup SS
     - +28.1
     - -177.4
     - +81.2
     - +27.1
     - +58.8
   * - flat, func
     - hold, worst (FF / FF)
     - +10.5
     - -16.0
     - +7.8
     - +6.8
     - +9.8
   * - flat, shift
     - setup SS
     - +252.6
     - +27.4
     - +277.9
     - +236.4
     - +255.1
   * - flat, shift
     - hold, worst (FF / FF)
     - +10.5
     - -18.5
     - +7.8
     - +6.3
     - +9.8

.. list-table:: Glitch, nets over the threshold at SS / TT / FF
   :header-rows: 1

   * - level
     - listed nets, 1.2 / 1.3
     - release 1.2 (r16)
     - release 1.3 (r18)
   * - part
     - 589 / 564
     - 1 / 1 / 0 (worst 40.2%)
     - 0 / 0 / 0 (worst 34.9%)
   * - top
     - 2311 / 2339
     - 254 / 217 / 186 (worst 61.1%)
     - 0 / 0 / 0 (worst 36.9%)
   * - flat
     - 4648 / 4576
     - 251 / 207 / 174 (worst 61.1%)
     - 0 / 0 / 0 (worst 36.9%)

The worst listed net of release 1.3, a spine trunk at the top, peaks just
under the SLVT margin at SS, so the glitch bound holds with little to spare
there.

Release 1.4's patch left the glitch figures as they were, with one
exception. The worst net is still the spine trunk ``_09982_`` (driver
``INVx2``, 135 aggressors) at the top and flat, at SS. Its peak was
232.37 mV in release 1.3 (run record r18) and is 232.50 mV after the patch
(run record r20), 36.9% of the supply, under the SLVT margin of 232.5 mV by
less than 0.001 mV. The check passes, but it passes at the margin: any
further coupling onto this trunk would fail it, and the next layout of the
spine should give it a wider space. The listed nets and the counts over the
threshold at each level and corner are release 1.3's (0 over). Five of the
37 rerouted nets are in the lists where their class puts them: ``_07367_``
and ``_07372_`` as reset nets (52.5 and 133.9 mV at SS), ``_07644_``,
``_07645_`` and ``_10062_`` as synchronizer nets (130.3, 110.7 and
91.6 mV). The other rerouted nets fall in no listed class.

By class
~~~~~~~~

The check classes every victim on its worst 20 paths a side, with its
largest aggressors. The aggressors are the extraction's couplings, which the
terms do not read (*Delay* above), so they show where a spacing rule would
act, not what a stage delta is made of. The worst stage delta of each
class:

.. list-table:: Worst stage delta by class (ps)
   :header-rows: 1

   * - class
     - release 1.2 (r16)
     - release 1.3 (r18)
   * - spine trunk
     - +131.9 net2844 (top func SS setup)
     - none
   * - channel
     - +138.5 _00482_ (top func SS setup)
     - +88.9 _00713_ (top shift SS setup)
   * - partition internal
     - +112.0 _01981_ (part shift SS setup)
     - +63.6 net363 (part shift SS setup)
   * - clock
     - +0.0 clknet_leaf_60__06326_ (top func SS setup)
     - +0.0 u_part3/clknet_leaf_79_clk (flat func SS setup)
   * - SRAM pin
     - -23.4 _04649_ (part shift FF hold)
     - none
   * - over a partition
     - -21.1 net3258 (top shift SS hold)
     - none

* **Spine trunks.** In release 1.2 the broadcast trunks, driven by single
  inverters of one or two drive through 15 to 17 fF, slowed by up to 132 ps
  a stage, and the path from the down station into the south pair missed
  setup by 177 ps flat. Against the SLVT margin, 244 trunk nets read more
  coupled noise than the threshold flat at SS. After the spacing rule, the
  last ones over it were short trunk pieces beside the stations behind
  inverters of drive one (up to 39.9% of the supply) and return trunks
  behind the partition's BUFx2 at the pins (37.5%).
* **Channel nets.** The top's other wires beside the trunks took up to
  138 ps a stage in release 1.2. They are fixed with the trunks and by
  repair, and the gather's read multiplexers set the top's worst setup with
  crosstalk.
* **Partition internal.** Up to 112 ps a stage, mostly on the launching
  register's clock-to-output arc. Timed flat, each partition's internal paths
  lose another 20 to 40 ps to the top's clock path, which the partition
  alone cannot see (run records r17 and r29).
* **Clock.** The terms move no clock stage (above). No clock net came near
  the glitch threshold in either release (at most 31% of the supply).
* **SRAM pins.** Hold into the SRAMs' inputs lost up to 23 ps at FF in
  release 1.2. Every SRAM control pin stays under a third of the supply.
* **Nets over a partition.** The worst, a scan input branch, lost 21 ps of
  hold at SS in release 1.2, mostly through its own wire. The coupling
  across the levels is not extracted (above).
* **Test controls.** The partition's test trees reached 40.2% of the supply
  in release 1.2, and the top's ``test_mode`` branch to the partitions
  (BUFx3, 18 fF of its 28 fF coupled to 178 neighbours) read 315 mV at SS on
  the first layout of release 1.3.
* **Resets.** The reset trunk to the partitions' ``sync_rst_n`` read 53% of
  the supply in release 1.2 (INVx4, 30.6 of 39.6 fF coupled). It is a spine
  trunk and takes its rules.

Largest stage deltas
~~~~~~~~~~~~~~~~~~~~

The two largest stage deltas of release 1.3 are on plain nets, outside every
spacing rule, and both lie on paths that keep far more slack than the delta.
The couplings below are summed from sign-off's SPEF at SS, between the victim
and each other net. The runs are the lengths over which the two nets' wires
lie within three pitches of each other in the routed DEF, with the least gap
there. ``flow/analyses/coupled_runs.py`` prints both for any net.

``_00713_`` at the top is bit 24 of view 3's fill count in the snapshot
bank (``u_counters.fills[120]``), on its way from the QN pin of an SDFHx1
to the AHB-Lite read multiplexer. It carries 5.80 fF, of which 4.32 fF is
coupling, and runs 22.4 um down the spine on M5.

.. list-table:: Aggressors of ``_00713_`` (top)
   :header-rows: 1

   * - aggressor
     - driver
     - coupling (fF)
     - run together
   * - ``net1540``
     - ``rebuffer1556`` (INVx2)
     - 2.34
     - M5, 22.3 um at 24 nm
   * - ``net2923``
     - ``rebuffer2939`` (INVx3)
     - 0.76
     - M5, 7.9 um at 24 nm
   * - ``net3295``
     - ``load_slew3311`` (BUFx2)
     - 0.41
     - M5, 12.9 um at 72 nm
   * - ``_11640_``
     - ``_18412_`` (OA211x2)
     - 0.23
     - M5, 13.2 um at 72 nm
   * - ``net1726``
     - ``rebuffer1742`` (INVx11)
     - 0.23
     - M5, 1.7 um at 24 nm

``net363`` in the partition is the last link of scan chain 3, from the QN
pin of the SDFHx1 that holds bit 4 of an SRAM address
(``g_view[1].g_bank[1].u_port.sram_addr[4]``) to the BUFx2 at
``scan_out[3]``. It carries 5.16 fF, of which 3.51 fF is coupling, and runs
19.1 um on M5 over the depth SRAMs.

.. list-table:: Aggressors of ``net363`` (partition)
   :header-rows: 1

   * - aggressor
     - driver
     - coupling (fF)
     - run together
   * - ``_04152_``
     - ``u_depth_b1.u_macro`` ``rd_out[49]`` (SRAM)
     - 1.61
     - M5, 14.9 um at 24 nm
   * - ``_03671_``
     - ``g_view[1].u_scatter.write_data[24]`` (SDFHx2)
     - 0.65
     - M5, 6.0 um at 24 nm
   * - ``_02524_``
     - ``g_view[1].u_scatter.read_valid`` (SDFHx1)
     - 0.43
     - M5, 6.4 um at 24 nm
   * - ``_11614_``
     - ``_23113_`` (INVx1)
     - 0.12
     - no wire within three pitches
   * - ``net428``
     - ``rebuffer428`` (BUFx5)
     - 0.10
     - M5, 2.1 um at 72 nm

Both victims are driven by the QN pin of a flop of drive one, which holds
its net through 7.6 to 10 kOhm at SS, against 4.6 kOhm for an INVx2 (the
glitch check's reading of the Liberty tables). Two thirds or more of each
net's capacitance is coupling, about half of it to one neighbour on the next
M5 track at the LEF's spacing for 15 to 22 um. Each victim's own edge is
slow (97 ps and 86 ps at SS with the terms). The terms follow a net's wire
resistance and capacitance and its edges, not its couplings (run record
r29), so the weak driver and the slow edge account for the deltas, and the
aggressors above matter to the glitch bound only. The stage of ``_00713_``
takes 136.8 ps plain and 88.9 ps more with the terms, and that of ``net363``
100.2 ps and 63.6 ps more.

We leave both as they are, because neither path is near its limit (run
record r18):

* ``_00713_`` lies on the snapshot word's crossing from ``clk`` to ``hclk``
  (``u_ahb.ahb_hrdata[24]``), which is bounded to 841.7 ps. With the terms it
  keeps 256.3 ps in shift mode and 267.5 ps in func mode.
* ``net363`` lies on a scan-out link, timed in shift mode at 100 MHz, where it
  keeps 6,649.9 ps with the terms. In func mode ``scan_out[3]`` is not among
  the 200 worst setup endpoints with the terms at SS, the last of which keeps
  118.6 ps.

A larger flop on these two nets is the fix, should a later change take that
slack. A spacing rule would help the terms only through the capacitance that
it takes off the net.

Fixes
-----

Each fix was judged from the paths and the layout of the class, not by the
router's blanket repair against crosstalk, which in release 1.1 put about
2,600 buffers on every net into or over a partition and stays off.

.. list-table::
   :header-rows: 1

   * - class
     - fix
     - nets and cells
   * - spine trunks
     - A trunk net that spans 20 um or more keeps twice the least spacing on
       M5 to M7, where the trunks run along the spine and the broadcast
       branches run to the partitions (``flow/rpe_top/route_rules.tcl``).
       M4, which holds the partitions' pins, keeps the least spacing,
       because the rule there overflowed beside the pins.
     - 454 trunk nets at global route, 474 in the routed DEF
   * - spine trunks, glitch
     - Every inverter that drives a trunk net has drive two at least and
       every buffer drive four, set in the top's routed repair stage
       (``flow/rpe_top/eco.tcl``), and the partition drives its ``rt_*``
       pins with buffers of drive four, kept by dont_touch
       (``flow/rpe_part/route_rules.tcl``).
     - 345 inverters and buffers resized at the top; 35 buffers at the partition's ``rt_*`` pins
   * - spine trunks, channel nets, partition internal
     - Repair sees crosstalk: the crosstalk terms are on in every repair from
       timing-driven placement on at both levels (``tools/part_layout.tcl``,
       ``tools/top_layout.tcl``), so drivers are sized and paths rebuffered
       only where a path misses with crosstalk in.
     - the top adds 3,238 cells against 2,431 in release 1.2; the partition places 17,022 cells against 17,017
   * - clock
     - Every clock net of 20 um or more keeps twice the least spacing at both
       levels (``flow/scripts/clock_rule.tcl``).
     - 67 clock nets at the top, 50 in the partition, beside the clock trunk's own rule
   * - test controls
     - The nets of the ``scan_en`` and ``test_mode`` trees of 20 um or more in
       the partition, and of ``test_mode`` at the top, keep twice the least
       spacing.
     - 70 nets in the partition, 1 at the top (3 in the routed DEF)
   * - partition internal, timed flat
     - The partition keeps 45 ps of setup margin with crosstalk in, for the
       top's clock path that lands on its launching registers flat.
     - no cells of its own: the partition placed 17,041 cells with it and
       17,059 without (run record r17)
   * - hold, both levels
     - The hold margins that stood in part for crosstalk come down, since
       the repair now sees it: 15 to 8 ps in the partition, 10 to 5 ps at the
       top. At the top, global routing's repair runs without the terms,
       because on estimated coupling it put 985 hold buffers on 20
       endpoints.
     - hold buffers: partition 870 against 1,029 in release 1.2, top 874 against 403
   * - top, routed
     - The routed repair stage reads the kit's via resistances, as sign-off
       extracts them, bars the flow's barred cells, and runs a hold pass at
       FF and then a setup pass at SS with 20 ps of margin, each with one
       corner loaded, as the check times.
     - 289 hold buffers at FF, then 364 cells resized at SS, 0 router violations

Run record r29 later showed that the terms do not read coupling. The
spacing rules above therefore count in the check's timing only through the
total capacitance that they took off each net. The glitch bound reads every
coupling, so there the rules act directly.

Every fix needs cells or a change of routing rules before global routing, so
both levels were laid out anew from release 1.2's sources of record, not
patched in metal (*Gouda-RPE release notes*, section *Release 1.3*).

Release 2.0 margins
-------------------

Release 2.0 keeps every listed net under the glitch bar at every corner and
level, and at least +25 ps of setup with the crosstalk terms at SS, at the
top and on the flat extraction. The causes and the attempts are in run record
r25.

.. list-table:: Before and after, ``checks/crosstalk`` (release 1.4: run record r22; release 2.0: run record r26)
   :header-rows: 1

   * - figure
     - release 1.4
     - release 2.0
   * - setup at SS with the terms, top
     - +9.3 ps
     - +40.0 ps
   * - setup at SS with the terms, flat
     - +27.1 ps (stitched)
     - +28.4 ps (flat extraction), +28.8 ps (stitched)
   * - setup at SS with the terms, partition
     - +70.3 ps
     - +72.1 ps
   * - hold with the terms, worst of SS, TT and FF, both modes
     - +4.9 ps (top, shift at SS)
     - +4.2 ps (stitched, shift at FF); +4.5 ps at the top; +5.2 ps on
       the flat extraction
   * - worst spine trunk at SS, share of the supply
     - 36.9% (``_09982_``, INVx2)
     - 28.1%
   * - worst test net at SS, share of the supply
     - 32.4%
     - 30.9%, the worst listed net (table below)
   * - worst reset net at SS, share of the supply
     - 29.6%
     - 25.4%
   * - worst SRAM control net at SS, share of the supply
     - 34.9% (``_04649_``, INVx1)
     - 21.9%

The worst listed net of release 2.0 is ``net1419`` of the test trees at the
top, flat and stitched, and the reset net ``net1141`` in the partition. At
every level it reads its largest share of the margin at SS, where
``net1419`` peaks at 194.8 mV, 14.5 mV under the bar. The glitch bound takes
no timing windows, so these figures hold at both speed grades.

.. list-table:: Worst listed net of release 2.0, share of the SLVT margin (of the supply), run record r30
   :header-rows: 1

   * - level
     - net
     - SS
     - TT
     - FF
   * - part
     - ``net1141``
     - 68.9% (25.4%)
     - 62.9% (23.3%)
     - 57.0% (20.8%)
   * - top
     - ``net1419``
     - 83.8% (30.9%)
     - 79.2% (29.3%)
     - 74.9% (27.3%)
   * - flat
     - ``net1419``
     - 83.8% (30.9%)
     - 79.2% (29.3%)
     - 74.9% (27.3%)
   * - stitched
     - ``net1419``
     - 83.8% (30.9%)
     - 79.2% (29.3%)
     - 74.9% (27.3%)

.. list-table:: Fixes of release 2.0
   :header-rows: 1

   * - class
     - cause
     - fix
   * - spine trunks, glitch
     - A drive-two inverter held ``_09982_`` through 4.6 kOhm against 135
       neighbours. At drive four, a trunk beside the stations with two
       thirds of its 19 fF coupled to 180 neighbours still read 41.3%.
     - Every inverter and buffer on a spine trunk has drive eight at least,
       set in the routed setup pass (``flow/rpe_top/eco.tcl``).
   * - test and reset trees, glitch
     - Test nets behind drive-one inverters read up to 35.0%, and a reset
       branch into the output stage, held through 2 kOhm with two thirds
       of its load coupled, 40.1%.
     - Drivers in the ``scan_en``, ``test_mode`` and reset trees have drive
       four at least, and reset nets of 20 um and more keep twice the least
       spacing (``flow/rpe_top/route_rules.tcl``).
   * - SRAM control pins, glitch
     - A drive-one inverter held an SRAM's ``ce_in`` net through 9.2 kOhm.
     - Every inverter and buffer on ``ce_in`` and ``we_in`` has drive four
       and dont_touch (``flow/rpe_part/route_rules.tcl``).
   * - gather read paths, setup
     - The FIFO and the output stage spread over 240 um of spine, so the read
       multiplexers ran from entries north of the middle channel to output
       registers 180 um south on drive-two wires.
     - The output stage's registers are placed across the spine at the
       middle of the FIFO's half before global placement
       (``flow/rpe_top/regions.tcl``), and the routed setup pass keeps
       45 ps by its own reading, 14 to 17 ps above the check's.
   * - output stage, hold
     - Hold with the terms on the paths from ``out_ready`` is lowest at SS,
       where the fast-corner hold pass does not look (−2.8 ps).
     - A hold pass at SS follows the one at FF in the routed repair.

The gather's read paths still set the top's worst setup with the terms, and
its 871 repair cells stay (``tb/pending``). No RTL, gather structure or spine
latency changed.

At the 1.30 GHz grade
~~~~~~~~~~~~~~~~~~~~~

Release 2.1 serves a grade of 1.30 GHz (769.2 ps) from the same layouts as
1.188 GHz (841.7 ps), and the check runs at both grades. The terms grow as
the period shrinks. Between 841.7 and 769.2 ps plain setup loses the
period's 72.5 ps at every level, but release 2.0's layouts lose 74.8 ps in
the partition, 86.7 ps at the top and 94.1 ps flat with the terms (run record
r30). Since the terms do not read coupling, this is not the neighbours'
timing windows closing in. On the flat worst path the top clock's shares at
launch and capture grow from 21.9 and 21.5 ps to 31.6 and 31.0 ps (run record
r29). A margin with the terms at one grade therefore does not carry to the
other by the difference of the periods.

.. list-table:: Before: release 2.0's layouts at both grades, setup at SS in func mode (ps), run record r30
   :header-rows: 1

   * - level
     - plain, 841.7
     - terms, 841.7
     - plain, 769.2
     - terms, 769.2
     - bound, 769.2
   * - part
     - +91.4
     - +72.1
     - +18.9
     - -2.7
     - +9.0
   * - top
     - +89.8
     - +40.0
     - +17.3
     - -46.7
     - -6.2
   * - flat
     - +89.9
     - +28.4
     - +17.4
     - -65.7
     - -1.5
   * - stitched
     - +91.4
     - +28.8
     - +18.9
     - -60.8
     - -1.5

Hold does not depend on the period, and its worst with the terms is +4.2 ps
(stitched, shift, FF) at both grades.

Release 2.1's layouts are synthesized and laid out at 769.2 ps (run record
r31). The top's last misses with the terms were port paths, whose launch is
the reference register's late clock and whose capture is the register's
early one with no common path between them: at SS the worst such path lost
61 ps to the clock's derates and terms (419 against 358 ps) and spent 145 ps
in five hold buffers that hold at FF did not need. The routed repair now
takes such buffers out where hold with the terms keeps 15 ps, and its last
hold pass repairs below 2 ps (*Gouda-RPE design review*, row 86).

.. list-table:: After: release 2.1's layouts at both grades, setup at SS in func mode (ps), run record r32
   :header-rows: 1

   * - level
     - plain, 841.7
     - terms, 841.7
     - plain, 769.2
     - terms, 769.2
     - bound, 769.2
   * - part
     - +108.4
     - +98.7
     - +79.4
     - +69.4
     - +77.7
   * - top
     - +117.7
     - +84.2
     - +45.2
     - +8.0
     - +34.7
   * - flat
     - +117.1
     - +92.2
     - +44.6
     - +15.5
     - +32.3
   * - stitched
     - +117.1
     - +92.3
     - +44.6
     - +15.6
     - +32.3

Hold with the terms is +3.8 ps at worst (top, shift, FF) at both grades.
The worst listed net is the spine trunk ``_09881_`` at both grades, at
87.2%, 82.2% and 77.5% of the SLVT inverter's margin at SS, TT and FF
(32.2%, 30.5% and 28.3% of the supply); the partition's worst is the test
net ``net396`` at 54.1%, 49.1% and 44.4%.

Release 2.2 keeps the partition and lays the top out again from the mended
RTL (run record r35). The routed repair routes again only the nets of the
cells it changes, and its two last passes place the output stage's control
gates beside their registers and mend the hold of those registers and of
the data registers from ``out_ready`` with SLVT buffers. The net into a
data register's D pin carries about 22 ps of terms at SS whatever drives
it, so a data register takes such a buffer only with 45 ps of setup to
spare. Setup with the terms at SS reads +80.3 ps at the top and +88.8 ps
flat at 841.7 ps, and +2.6 and +14.0 ps at 769.2 ps; the partition's
figures are release 2.1's. The worst hold with the terms is +2.3 ps (top,
shift, FF, a scan hop into ``u_output.out_data[1]``) and +4.0 ps flat and
stitched, at both grades. The worst listed net is the spine trunk
``_09898_``, at 84.6%, 80.9% and 77.6% of the margin at SS, TT and FF
(31.2%, 30.0% and 28.3% of the supply).

Spacing of the ruled nets
-------------------------

The router writes every ruled net with its rule in the DEF, and writes the
pieces next to a pin on the default rule, marked as tapered. Sign-off's
routing check holds all wires to the LEF's spacing only, so our own check,
``checks/rule_spacing``, measures each rule on the routed DEF of each level.
``make rule-spacing`` runs it on both levels and then its self-test, and
``make signoff`` runs that target after the crosstalk check.

For every net that carries a non-default rule, the check takes the rule's
spacing on each layer where the rule gives one. On those layers it takes the
net's wires, vias and patches, leaving out the tapered pieces, and measures
the edge-to-edge gap to every shape of another net on the same layer. A
corner counts by its diagonal, as the LEF's spacing does. The neighbours are:

* the wires, vias and patches of every other net, tapered or not;
* the supply stripes, rails and vias, and the DEF's pins;
* the pins and obstructions of every placed cell and macro from their LEF,
  the partition's abstract at the top among them;
* routing blockages and fill, where the DEF has them.

Supply shapes are quiet, but the router keeps the rule against them as well,
and an abstract's obstruction can hide a switching wire, so both count. A
shape closer than its rule fails the check, which lists the place, the
neighbour and the parallel run. Each ruled net is classed by the project's
own rules: clock nets by their use in the DEF, the trees of ``scan_en`` and
``test_mode`` through buffers and inverters as the layout's test rule walks
them, and spine trunks by the crosstalk check's repeater-chain rule. The
check stops with exit 2 on a line it cannot parse, a missing file, a rule
that the DEF does not define, or a DEF without any ruled net.

The self-test moves one ruled wire in a copy of the partition's DEF to the
LEF's spacing beside another net's wire, which must fail at that place
(``_04236_`` on M5, 24 nm from ``_00262_`` against a rule of 48 nm). A
garbled line, a DEF without rules, a cut DEF and a missing LEF must each
stop the check.

Release 1.3 has no shape under its rule at either level. We ran the check on
the routed DEFs of run record r18, which are those of r17 byte for byte.

.. list-table:: Ruled nets of release 1.3 by class
   :header-rows: 1

   * - level
     - class
     - rules (nets)
     - ruled layers
     - shapes measured
     - least gap (nm)
     - under the rule
   * - top
     - spine trunk
     - ``spine_trunk`` (474)
     - M5 to M7
     - 39,395
     - 48.4 on M5 (rule 48)
     - 0
   * - top
     - clock
     - ``clock_net`` (67), ``clock_trunk`` (1)
     - M1 to M9
     - 4,925
     - 48.0 on M4 (rule 48)
     - 0
   * - top
     - test tree
     - ``test_net`` (3)
     - M1 to M9
     - 814
     - 48.0 on M4 (rule 48)
     - 0
   * - part
     - clock
     - ``clock_net`` (50), ``CTS_NDR_0`` (14)
     - M1 to M9
     - 5,786
     - 48.0 on M4 (rule 48)
     - 0
   * - part
     - test tree
     - ``test_net`` (70)
     - M1 to M9
     - 11,281
     - 48.0 on M4 (rule 48)
     - 0

No ruled net falls in the class of other nets. Each rule doubles the LEF's
spacing on its layers, to 36 nm on M1 to M3, 48 nm on M4 and M5, 64 nm on M6
and M7 and 80 nm on M8 and M9. ``CTS_NDR_0`` is the clock tree builder's own
rule, with the same spacing. The least gap of each class on each layer where
its nets have shapes:

.. list-table:: Least gap to another net by layer (nm)
   :header-rows: 1

   * - level, class
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - top, spine trunk
     -
     -
     -
     - 48.4
     - 66.0
     - 70.7
   * - top, clock
     - 39.4
     - 36.7
     - 48.0
     - 48.4
     - 72.0
     - 74.0
   * - top, test tree
     - 38.5
     - 37.0
     - 48.0
     - 50.0
     - 67.1
     - 74.0
   * - part, clock
     - 39.4
     - 36.7
     - 48.0
     - 50.0
     -
     -
   * - part, test tree
     - 36.7
     - 36.7
     - 48.0
     - 50.0
     -
     -

The closest places sit at the rule on M4, where clock and test wires run
beside the supply, and at 48.4 nm on M5 at the top, where a trunk's end
meets a wire on the next track at a corner. No ruled net keeps a piece on
M1, since every access to a pin is tapered. The tapered pieces left out on
the ruled layers number 1,371 on the top's trunks, 3,865 and 83 on its clock
and test nets, and 6,418 and 7,608 in the partition. One trunk net at the
top (``net4607``, behind a hold buffer) has no wire on M5 to M7 at all. The
check took about 8 s on the partition and 11 s on the top.

Release 1.4's patched top was measured the same way. Its first routing
of the patch failed the check: 17 places under the rule on 7 clock nets,
at 18 nm on M3 and 24 nm on M4, where new wires of the patch (among them
``eco_clear_hold_next``, ``_07372_``, ``_07645_``, ``_10831_``,
``_07367_``, ``_00003_`` and ``_00498_``) ran at the LEF's spacing beside
clock wires of the base. The ECO's router held every other net as special
wiring and kept only the LEF's spacing to it. The ECO routing now covers
each shape of a ruled net on M2 to M4 with an obstruction grown by the
rule's extra spacing (6,461 of them), and the patched top passes: 545 ruled
nets, none under its rule, with each class's least gap on each layer equal
to release 1.3's in the tables above (``make rule-spacing`` on the build of
run record r20). None of the 37 rerouted nets carries a rule, so none is
measured itself.

.. figure:: images/rpe_top_spine.png
   :width: 100%

   M5, M6 and M7 in a window of 3 by 2 um between the center and the north
   pair, with the trunks under the spine rule in orange, other nets in blue,
   the supply in grey and the routing tracks as thin lines. The plain nets
   take neighbouring tracks, and every trunk keeps a free track on either
   side.

.. figure:: images/rpe_top_spine_stretch.png
   :width: 100%

   The whole width of the spine over 20 um around that window, which is
   framed.

Both pictures come from ``flow/scripts/spine_picture.py`` on the routed top,
through ``make top-final``.

Flat extraction
---------------

``make flat-extract`` assembles one DEF of the engine from the routed top and
the partition's routed DEF (``flow/scripts/flat_engine.py``). Each partition's
cells, wiring, blockages and supply wiring are moved by its instance's place
and orientation, and its names take the instance path, as in
``u_part1/_00001_``. Each port net joins the top net on the instance's pin
under the top net's name, and the port's own shapes stay in the joined net as
wiring. A via that an orientation does not map onto itself would get a
mirrored copy, but every via of both levels is symmetric. The DEF is
extracted as sign-off extracts each level (``flow/scripts/flat_extract.tcl``),
and the same script gives sign-off's SPEF of each level alone byte for byte,
the date line aside.

The names of the flat SPEF are those of the hierarchical netlists that flat
timing and the crosstalk check already link, since a joined boundary net is
the top net of the netlists and every other net keeps its instance path. Both
checks therefore time the same netlists and constraints on either file, and
a difference between the readings is a difference of parasitics alone. The
flat timing stops when a driver with loads finds no parasitics in the file.

The stage checks its result before and after the extraction:

* the cell count is the top's less the four instances plus four times the
  partition's (252,772 for release 1.4);
* every net has exactly the leaf pins that the hierarchical netlists give it,
  so no net is split or merged;
* the top's wire reaches each partition pin on its layer, no top shape inside
  a partition touches a partition shape of another net, and every supply
  strap of a partition takes a via of its own supply from the top;
* every routed net of the DEF is in the SPEF with all its pins, joined by its
  resistors.

Its self-test turns ``u_part1`` the wrong way and cuts one port from its
net, and both must fail. On release 1.4 the assembly took 24 s, the extraction
39 s on one thread, and the whole stage with its checks and self-test 2
minutes (run record r24).

What the flat extraction adds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We compared the flat extraction of release 1.4 with the stitched one in run
record r24 (``make level-coupling``, ``flow/analyses/level_coupling.py``).
The coupling across the levels is small:

.. list-table:: Couplings between a top net and a net inside a partition, release 1.4 (r24)
   :header-rows: 1

   * - class
     - threshold
     - pairs
     - total (fF)
     - largest (fF)
   * - top M7 over partition M4
     - 0.1 fF (sign-off's)
     - 3
     - 0.31
     - 0.10, ``net3352`` over ``u_part3/_08069_``
   * - top M6 over partition M3
     - 0.005 fF
     - 239
     - 6.24
     - 0.34, ``ahb_hwdata[4]`` over ``u_part0/net1370``
   * - top M6 over partition M5
     - 0.005 fF
     - 122
     - 4.80
     - 0.51, ``ahb_hwdata[2]`` over ``u_part0/clknet_leaf_3_clk``
   * - top M7 over partition M4
     - 0.005 fF
     - 14
     - 1.97
     - 0.46, ``net3352`` over ``u_part3/_08145_``
   * - no wires within 300 nm
     - 0.005 fF
     - 53
     - 1.39
     - 0.22, ``ahb_hwdata[4]`` and ``u_part0/_13476_``

A top wire crosses each partition wire over a few tens of nanometres, so
nearly every such coupling stays under the 0.1 fF threshold, and the
extraction grounds it on both nets. The class is the layer pair where the two
nets' shapes overlap most in plan, or run side by side within 300 nm on one
layer. The couplings of the 294 boundary nets to their own partition's nets
change by -0.72 fF in all against the stitched files, at most 0.26 fF for one
pair.

What the top adds shows as ground capacitance:

* The 91 top nets over a partition gain 85.8 fF, most of all the AHB-Lite
  write data on M6 over ``u_part0`` (``ahb_hwdata[2]`` +2.60 fF of 10.88 fF,
  ``ahb_hwdata[11]`` +2.44 fF) and ``net3352`` over ``u_part3`` (+2.40 fF).
* The partitions' nets gain 33 to 60 fF a partition from the top, against
  22,435 fF each, and their clock trees 5 to 7 fF of 573 fF.

A larger change in the partitions comes from the extractor, not from the
top. Extracted alone at their places, ``u_part1`` (FN) and ``u_part3`` (S)
read 438 and 434 fF more than the partition's own file (2%, and 4% on the
clock trees), and the same partition moved by 18 nm in x reads 273 fF more.
The extraction is neither mirror nor shift invariant, by up to 3% of the
partition's capacitance. The stitched reading carries the same error, taken
at the partition's own origin for all four instances. We do not correct for
it.

.. list-table:: Flat against stitched, release 1.4 (r24, ps or mV)
   :header-rows: 1

   * - figure
     - stitched
     - flat
   * - flat timing, func setup at SS
     - +80.8
     - +75.3
   * - flat timing, hold at FF, both modes
     - +7.8
     - +7.9
   * - flat timing, shift setup at SS
     - +277.7
     - +277.7
   * - crosstalk terms, func setup at SS
     - +27.1
     - +26.2
   * - crosstalk terms, hold at FF, func and shift
     - +6.8, +6.3
     - +6.8, +6.3
   * - worst glitch, ``_09982_`` at SS
     - 232.50
     - 232.49

* The worst setup path of flat timing, from ``out_ready`` to
  ``u_output.out_data[44]``, keeps its data delays. Its input delay counts
  from the mean clock arrival over every register of the engine, which the
  partitions' heavier clock trees move 5.5 ps later. The crosstalk check
  reads the hand-off constraints, whose reference registers are fixed, and
  its plain setup does not move (+81.6 ps in both).
* The worst hold path, into ``u_part1/u_color.sram_addr[22]``, moves by
  0.1 ps.
* The largest glitch rises are on return trunks that join a partition's
  ``rt_data`` pin (``_06276_`` +3.94 mV, ``_06206_`` +3.14 mV at SS). The
  largest falls are on ``hclk`` and ``hresetn``, which cross ``u_part0`` and
  gained ground capacitance there (-23.8 and -12.0 mV). No listed net comes over the threshold, and the worst stays at
  the SLVT margin, as in release 1.4.

On release 2.0's layouts (``make level-coupling`` on the build of run
record r26) the picture is the same. At sign-off's threshold only five pairs
of a top net and a partition net couple across the levels (0.57 fF, the
largest ``net3446`` over ``u_part1/_00282_``, 0.125 fF on M7 over M4). At a
threshold of 0.005 fF there are 423 such pairs with 14.2 fF, most of them
top M6 over partition M5 and M3 (``ahb_hwdata[11]``, 0.341 fF at most).
The 104 top nets over a partition gain 76.2 fF, the most ``ahb_hwdata[9]``
(+3.87 of 12.99 fF), and the partition nets gain 33 to 56 fF per partition
from the top. Flat against stitched, setup at SS loses 1.4 ps plain and
0.4 ps with the terms, hold moves by at most +2.0 ps, and the largest glitch
rise is 6.13 mV on the spine trunk ``_06206_``. The worst listed net,
``net1419`` of the test trees, reads 194.80 mV at SS in both readings, and
the same share of the margin in both at TT and FF (*Release 2.0 margins*
above).

The placements on the top's tracks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition is 82.08 by 198.72 um, a whole number of the 36 nm and 48 nm
pitches, and has the kit's tracks at 9 nm of 36 (M1 to M4 in x, M1 and M3 in
y) and at 12 nm of 48 (M5 in x, M4 and M5 in y). A mirrored placement counts
them from its far edge, which puts them half a pitch from the top's in the
mirrored axis. On release 2.0 ``u_part1`` (FN) is off in x on M1 to M5,
``u_part2`` (FS) in y on M1 and M3, and ``u_part3`` (S) in both. No move can
correct this, because the far edge would have to stand at 18 nm modulo 36
and at 24 nm modulo 48 at once. New track offsets on either level would move
the cells' pin access, so we keep the kit's.

The internal tracks matter only where a top wire can meet a partition wire.
``checks/track_grid.py`` (``make track-grid``, the last step of ``make
signoff-checks``) therefore fails on two conditions only:

* A signal pin of any placement off the top's track of its layer, taken
  across the direction in which the top's wire reaches it.
* A top wire or via with a shape on M1 to M5 inside a partition's outline,
  except on a pin of its own net.

It prints every placement's internal tracks and rows for information. Its
self-test moves ``u_part0`` by 12 nm across its pins, plants a top wire on
M3 inside it and a top wire on the pin of another net, and sees each fail.
On release 2.0's hand-off layouts (run record r26) it passes:

.. list-table:: Release 2.0's placements against the top's tracks
   :header-rows: 1

   * - placement
     - M4 pins on track (y)
     - top wires on own pins
     - top vias on own supply straps
     - other top shapes on M1 to M5
     - internal tracks off the top's
   * - ``u_part0`` (N)
     - 100 of 100
     - 100
     - 555
     - 0
     - none
   * - ``u_part1`` (FN)
     - 100 of 100
     - 97
     - 555
     - 0
     - x on M1 to M5
   * - ``u_part2`` (FS)
     - 100 of 100
     - 98
     - 555
     - 0
     - y on M1 and M3
   * - ``u_part3`` (S)
     - 100 of 100
     - 97
     - 555
     - 0
     - x on M1 to M5, y on M1 and M3

The abstract obstructs M1 to M5 over the whole outline. Inside it the top
has only the last 24 to 39 nm of each pin's M4 wire and the VIA56 landings
on the 30 supply straps. The pins stand at 12 nm of 48 from the partition's
origin. The southern pair lands because its origin at y = 3.24 um is 24 nm
modulo 48, which mirrors 12 nm onto 12 nm. The pins without a top wire are
``rt_data[32]``, ``rt_data[33]`` and ``rt_valid`` of the three partitions
whose return marks the top does not read. The internal tracks of the
mirrored placements stay off the top's grid, and nothing of the top reaches
them.

That leaves the extractor. ``make place-extraction`` extracts the
partition alone as ``u_part0``, without top wiring, as the flat extraction
does, and compares every net with the plain case:

.. list-table:: The partition alone, release 2.0 (fF, against N at ``u_part0``'s place)
   :header-rows: 1

   * - case
     - total
     - change
     - nets changed by more than 0.01 fF
   * - N at ``u_part0``'s place
     - 22,580.6
     -
     -
   * - the partition's own sign-off extraction
     - 22,580.6
     - +0.1
     - 1
   * - FN at the same place
     - 23,017.8
     - +437.3 (1.94%)
     - 8,039
   * - FS at the same place
     - 22,789.4
     - +208.9 (0.93%)
     - 5,766
   * - S at the same place
     - 23,226.2
     - +645.6 (2.86%)
     - 9,192
   * - FN, with the design's tracks carried with the partition
     - 23,036.1
     - +455.6 (2.02%)
     - 8,078
   * - N moved by 18 nm in x
     - 22,854.2
     - +273.6 (1.21%)
     - 6,470
   * - N moved by 18 nm, with the design's tracks moved along
     - 22,848.5
     - +268.0 (1.19%)
     - 6,419
   * - N moved by 18 nm, with the die moved along
     - 22,586.3
     - +5.7 (0.03%)
     - 654
   * - N moved by 2,160 nm in x
     - 22,580.6
     - 0.0
     - 0

Every case holds the same wires, mirrored or moved, so each has the same
physical capacitance. We read the table as follows:

* A mirrored partition reads up to 2.86% more, as run record r24 found on
  release 1.4. Its ground capacitance rises and its coupling falls (by
  +614 and -177 fF in FN).
* The extractor is not even shift invariant. A move of 18 nm adds 1.21%,
  and a move of 2,160 nm, a whole number of every pitch and of the row,
  changes no net.
* Carrying the design's tracks with the partition changes neither reading,
  and moving the die along removes nearly all of the shift's. The extractor
  measures the wires from the die's corner, not from the tracks.

The 3% is therefore the extractor's, and putting the mirrored partitions on
the top's tracks, were it possible, would not remove it. We keep the four
placements, and ``extraction_place`` stays open with this evidence (run
record r28).

Not covered
-----------

* The extraction's dependence on a partition's place and orientation (above),
  up to 3% of a partition's capacitance, in both the flat and the stitched
  readings.
* Couplings under 0.1 fF, which sign-off's extraction grounds, among them
  nearly all of those between the top's wires and the partitions' wires.
* The terms of the clock tree's own wires, which land on the launching
  register's output arc and on the capturing register's data wire instead,
  without common-path credit.
* Coupling in the verdict on timing. The terms do not read it, and the bound
  that does is printed but fails nothing. At 769.2 ps it reads -6.2 ps at the
  top and -1.5 ps flat on release 2.0's layouts (run record r30).
* Timing windows in the glitch bound, and the receiver's filtering of short
  pulses.
* The SRAM's views are typical only, at every corner.
* The spacing check measures each rule's spacing, not its width, which on
  this platform is the LEF's width on every layer.

For integration
---------------

* The partition's timing views carry no crosstalk. A level that places the
  partition must time it flat with crosstalk, as ``checks/crosstalk`` does,
  and leave the partition's internal paths room for the clock path that it
  adds. Release 2.0's partition keeps at least 72 ps of setup
  with crosstalk in, alone, at 841.7 ps. The layout program's crosstalk terms do not read
  coupling, so that timing must also include a bound with the couplings
  doubled, as the check prints one.
* Nothing may route over a partition below M6. Top wires over it are
  extracted against its wires only in the flat extraction (``make
  flat-extract``), so a level that places the partition must extract flat.
* A placement mirrored in y must stand at 24 nm modulo 48 in y, and a plain
  one at 0, so that the partition's M4 pins land on the kit's M4 tracks.
  ``make track-grid`` checks every placement's pins.
* The spine trunks keep twice the least spacing on M5 to M7, and the clock
  and ``test_mode`` nets of 20 um or more twice the least spacing on every
  layer, and so do the reset trees at the top. A change of the spine's
  routing must keep those rules, and the trunks' drivers their drive of
  eight.
* The partition's boundary nets: the broadcast inputs and ``sync_rst_n`` are
  registered at the pins behind input buffers, and the return outputs
  ``rt_*`` leave from registers through buffers of drive four, so each
  crossing has one top wire of the trunk between two buffered ends. A top
  that drives the broadcast pins must give them drivers of its own of
  drive two at least.
