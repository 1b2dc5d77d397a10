Gouda-RPE release notes
=======================

Release 2.2
-----------

Release 2.2 mends four functional defects of release 2.1 at the top's reset
and clock-domain boundaries, and changes nothing else in the function. A
second ``SNAPSHOT`` write made while the first request was in flight made a
second copy after the first one's clear, so the error bit was never
reported. After ``rst_n`` low across a single ``clk`` edge, ``src_ready``
was high in the cycle that ends at the reset of the top's registers, so the
word taken there was lost with its frame. A fabric reset withdrew a
configuration request that the core may have seen and loaded the transfer
word with the reset values, so a frame whose configuration went out inside
the reset rendered with them, and the core copy could be taken while it
changed. A core reset cleared the snapshot registers while the bus read
them through an ungated multiplexer (*Gouda-RPE design review*, rows 87
to 90).

Two faults were left in those mends and are mended too. A fabric reset
that started in the two ``hclk`` cycles before the fabric side saw the live
flag rise after a core reset set the configuration request to 0, a toggle
that the live core took with the configuration from before the resets, so
``src_ready`` rose inside the fabric reset and the first frame used that
configuration. A fabric reset now keeps the request but for a fall to 0
while the fabric side does not see the live flag and the synchronized
acknowledge reads 0, which happens only while the core is not live and
follows it. The snapshot bank's assertion failed with ``clk`` at 769.2 ps,
where the copy can land within one ``hclk`` period of the request, and now
asks only what the crossing needs (rows 92 and 93).

Each mend acts at its cause wherever it occurs. The bench has a case for
each fault that fails on the RTL before its mend, the snapshot registers
carry two assertions, and six planted faults put the old lines back. The
crossing reasons of the configuration word, the error clear and the
snapshot registers hold under either reset alone and any overlap of the
two, and the last is judged as a qualified crossing. The specification and
the interface close ten gaps, correct two false statements, and describe
the configuration handshake in a fabric reset.

The partition is release 2.1's, byte for byte. The top is synthesized and
laid out again from the mended RTL, once for both grades (run record r35).
The routed repair now routes again only the nets of the cells it changes;
each of its passes had routed every net on the partitions' pins again, the
clock trunk among them, which moved the clock of registers whose hold the
passes before had set (run record r34). Its two last passes place the
output stage's control gates beside their registers and mend the hold of
those registers and of the data registers from ``out_ready`` with SLVT
buffers (rows 91 and 94).

At 1.188 GHz both levels give SIGNOFF PASS with the release bars, and the
1.30 GHz configurations are SIGNOFF OPEN on the same two rows as release
2.1's, with the top's setup at +46.6 ps against +44.3 ps. Every own check
passes at both clocks, the crosstalk check among them: with its terms, the
top's setup at 1.30 GHz is +2.6 ps and the worst hold +2.3 ps (run record
r35).
Release 2.1 stays buildable from commit 3ecb3fb.

Release 2.1
-----------

Release 2.1 is a 1.30 GHz speed grade of release 2.0 with the same function,
outlines and interfaces. One layout of each level is synthesized and laid
out at the grade's core period of 769.2 ps and judged at both clocks: the
constraints read the core period from ``CORE_PERIOD``, and each level has a
sign-off configuration for each grade over shared settings (``rpe_part``,
``rpe_top`` at 1.188 GHz and ``rpe_part_1300``, ``rpe_top_1300`` at 1.30 GHz,
with the grade's locked limits). The partition closes at the grade as laid
out. At the top the output stage's skid entry loads every accepted beat, so
that ``out_ready`` reaches half the enables it did, the output stage stands
65 um from the interleaver's pins, the clock trunk has a repeater halfway
down, and the routed repair gives the port stages, the test and reset trees
and the partition's reset tree stronger drivers (run record r31,
*Gouda-RPE design review*, rows 75 to 85).

The top's last misses with the crosstalk terms at the grade were port
paths that carried hold buffers which hold at FF did not need. The routed
repair stage now takes such buffers out and its last hold pass repairs
below 2 ps, and the top's setup with the terms at SS went from -5.5 to
+8.0 ps (run record r31, *Gouda-RPE design review*, row 86). Every own
check passes at both clocks.

The bench runs clk at 841.7 ps only, so sign-off cannot run the
workload at the grade, and the grade's ``power`` and ``ir`` items stay in
``tb/pending``; ``checks/grade_power`` bounds both from the 1.188 GHz
sign-off of the same layout. The 1.30 GHz configurations are therefore
SIGNOFF OPEN with those rows only, and the 1.188 GHz ones SIGNOFF PASS with
the release bars (run record r32). Release 2.0 stays buildable from commit
b83b7bb.

Release 2.0
-----------

Release 2.0 is a base-layer respin of release 1.4. The changes of both
metal-only ECOs (``CORE_LIVE`` of release 1.2, the snapshot handshake of
release 1.4) are folded into ``rtl/``, ``model/``, ``tb/`` and
``tests/cases/``, and both levels are laid out anew from them, so the
snapshot register is an ordinary scan flop and both levels carry a full
set of spare cells again (run record r23). The engine is also extracted
flat across both levels, and flat timing and the crosstalk check read that
extraction (run record r24). The crosstalk and noise margins are fixed at
their causes: the output stage's placement, the routed repair's margins and
corners, and the drivers and spacing of the listed nets (run record r25,
*Gouda-RPE signal integrity*, section *Release 2.0 margins*). No RTL
changed beyond the fold, and the gather's structure and the spine latency
are as in release 1.4. Releases 1.2 and 1.4 stay buildable from commits
a484d6d and 343e5ef.

The working sign-off passed at both levels with the own checks (run record
r26). ``make signoff`` from a clean checkout of commit b83b7bb with an empty
build folder gave SIGNOFF PASS at both levels with ``lock`` and ``record``
included, and ``signoff run --release`` then passed at both levels on that
build (run record r27).

Release 1.4
-----------

Release 1.4 is release 1.3's routed top with the snapshot handshake fixed in
metal only, on release 1.3's spare cells. A core reset used to clear the
acknowledge but not the request, so what software saw after a core reset
depended on the parity of the snapshots before it. The behaviour is now
written for every case in *Gouda-RPE specification*, section *Snapshots
across resets*, and in the interface document, section *Requests that
meet*; the model and the bench were extended first, and the new bench fails
on release 1.3's RTL (run record r19). The RTL fix is a patch to ``u_cdc``
that reads synchronized signals only. The top's layout gets it as a
metal-only ECO: fourteen spare gates and a spare flop, three rewired gates
and 37 nets rerouted on M2 to M4, with no cell added, removed, moved or
resized and the masks of V0 and V4 up unchanged (*Gouda-RPE metal-only
ECO*). The partition is release 1.3's.

Release 1.4 also closes release 1.3's review findings: the spacing rules of
the ruled nets are measured on both routed levels (``checks/rule_spacing``),
the worst glitch is reported before and after the patch, and the largest
stage deltas have their aggressors named (*Gouda-RPE signal integrity*).

``make signoff`` from a clean checkout of commit 343e5ef with an empty
build folder gave SIGNOFF PASS at both levels with ``lock`` included, and
``signoff run --release`` then passed at both levels on that build (run
record r22).

.. list-table:: Releases
   :header-rows: 1

   * - release
     - commit that ``make signoff`` ran on
     - contents
   * - 1.0
     - d450408
     - both levels from RTL to GDS, signed off (run records r10, r11)
   * - 1.1
     - 0de9615
     - fewer repair cells at the top, spare cells, balanced scan chains
       (r12, r13); its documents end at 690b16e
   * - 1.2
     - a484d6d
     - ``CORE_LIVE`` as a metal-only ECO on release 1.1's routed top
       (r14, r15)
   * - 1.3
     - 7d82e71
     - crosstalk analysed and closed at both levels, both levels laid out
       anew (r16, r17, r18)
   * - 1.4
     - 343e5ef
     - the snapshot handshake across resets as a metal-only ECO on release
       1.3's routed top, rule spacing measured (r19 to r22); d6854e5 gave
       the same layouts in r21
   * - 2.0
     - b83b7bb
     - both ECOs folded into the sources, both levels laid out anew, the
       engine extracted flat, crosstalk and noise margins fixed at their
       causes (r23 to r27)
   * - 2.1
     - 3ecb3fb
     - a 1.30 GHz grade of the same function and outlines, one layout of
       each level judged at both clocks (r28 to r32)

Release 1.3
-----------

Release 1.3 is release 1.2's design with its crosstalk analysed and closed at
both levels. Sign-off's timing reads every coupling capacitance as a grounded
one and has no glitch analysis, so ``checks/crosstalk`` now times both levels
and flat, in both modes, with the layout program's crosstalk terms, a plain
bound beside them, and a glitch bound against the kit's inverter margin. On
release 1.2's layouts it failed at every level (run record r16). The fixes,
by class, are in *Gouda-RPE signal integrity*, and release 1.3 passes the
check (run records r17 and r18). The RTL, the model, the bench and its cases
are release 1.2's, and ``CORE_LIVE`` stays in the design.

.. list-table:: Releases
   :header-rows: 1

   * - release
     - commit that ``make signoff`` ran on
     - contents
   * - 1.0
     - d450408
     - both levels from RTL to GDS, signed off (run records r10, r11)
   * - 1.1
     - 0de9615
     - fewer repair cells at the top, spare cells, balanced scan chains
       (r12, r13); its documents end at 690b16e
   * - 1.2
     - a484d6d
     - ``CORE_LIVE`` as a metal-only ECO on release 1.1's routed top
       (r14, r15)
   * - 1.3
     - 7d82e71
     - crosstalk analysed and closed at both levels, both levels laid out
       anew (r16, r17, r18)

Laid out anew
~~~~~~~~~~~~~

Every fix needs cells or routing rules that apply before global routing:
drivers sized and paths rebuffered where a path misses with crosstalk in,
hold buffers for the early side, and twice the least spacing on the spine
trunks, the long clock nets and the test controls. A metal-only change on
release 1.2's routed top could give none of the cells, and rerouting the
trunks with their spacing under a ``[frozen]`` table would have changed most
of the top's signal wiring anyway. Both levels were therefore laid out anew.
The partition comes from its unchanged RTL. The top is synthesized from
release 1.2's sources of record, the frozen RTL with the patches of ``eco/``
applied, so ``CORE_LIVE`` is now ordinary synthesized logic, and every spare
cluster is whole again. The ECO stage, its scripts and its ``[frozen]``
table and goals left the top's configuration. Release 1.2 stays buildable
from commit a484d6d.

Changes since release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

* ``checks/crosstalk`` with its glitch part and the kit's inverter margins
  (``checks/noise_margin.py``), run by ``make signoff`` after flat timing.
* The repairs of both levels time with the crosstalk terms from
  timing-driven placement on, except the top's global-route repair. The
  router's blanket repair against crosstalk stays off.
* Routing rules of twice the least spacing: spine trunks on M5 to M7,
  clock nets, and the test controls (``scan_en`` and ``test_mode`` in the
  partition, ``test_mode`` at the top), each for nets of 20 um and more.
* The partition keeps 45 ps of setup margin with crosstalk in, for the
  top's clock path that lands on its registers flat. The hold margins came
  down to 8 ps in the partition and 5 ps at the top.
* The top's routed repair stage reads the vias' resistance, bars the flow's
  cells, and runs as two hold passes and one setup pass.
* The top is synthesized from the patched sources, and the ECO stage left
  the build.
* ``tb/pending``: the ``crosstalk`` row now gives the sign-off's missing
  crosstalk analysis as a fault of the command and names the own check that
  stands in.

.. list-table:: Release 1.2 against release 1.3
   :header-rows: 1

   * - figure
     - release 1.2 (r15, r16)
     - release 1.3 (r18)
   * - partition setup at SS, hold at FF, sign-off (ps)
     - +34.7, +11.0
     - +89.9, +7.8
   * - top setup at SS, hold at FF, sign-off (ps)
     - +67.6, +10.5
     - +79.1, +11.5
   * - flat timing, worst setup at SS, hold at FF (ps)
     - +34.7, +10.5
     - +77.6, +7.8
   * - flat with crosstalk, worst setup at SS, worst hold (ps)
     - −177.4, −18.5
     - +27.1, +6.3
   * - top alone with crosstalk, worst setup at SS, worst hold (ps)
     - −208.5, −24.8
     - +9.4, +4.4
   * - listed nets over the glitch threshold, flat at SS
     - 251
     - 0
   * - partition cells placed, sign-off count
     - 17,097
     - 17,102
   * - top cells placed, sign-off count
     - 16,533
     - 17,047
   * - top wire length (um)
     - 190,575
     - 186,849
   * - top power at TT (mW)
     - 112.83
     - 113.08
   * - static IR drop, partition and top, worst rail
     - 0.168%, 0.987%
     - 0.228%, 0.990%
   * - idle power against full load
     - 1.11%
     - 1.29%
   * - mutants caught at the top (all, control)
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20 (and 4 of 4 planted faults)

Release 1.2
-----------

Release 1.2 is release 1.1 with one functional change made in metal only.
``STATUS`` bit 3 (``CORE_LIVE``) shows the core's live flag through the
fabric-side synchronizer, so firmware that resets the core can poll it in
place of waiting a fixed time (*Gouda-RPE specification*, section *Core
live flag*). The change is wired onto five spare gates of release 1.1's
routed top, and only the twelve nets whose pins changed are routed again,
on M2 to M5. No cell is added, removed, moved or resized, V5 to M9 keep
their masks, and the partition is release 1.1's, byte for byte. How the
patch was derived and made is in *Gouda-RPE metal-only ECO*. The change
and its sign-off are run record r14, and ``make signoff`` from a clean
checkout gave the figures of run record r15.

The commit of each release is in the table of section *Release 1.4*.

Rebuilding the base
~~~~~~~~~~~~~~~~~~~

The RTL, bench, cases, model and flow scripts of release 1.1 are kept as
they were, and ``make`` builds release 1.1's routed top from them as
before. In run record r15 that rebuild gave release 1.1's routed DEF and
GDS byte for byte, and the partition's GDS, DEF, LEF and timing views as
well. ``eco/base.sha256`` holds those checksums, from release 1.1's
manifest, and the ECO stage stops unless the base matches them. The
change itself stands in ``eco/`` as patches to the model, the RTL and the
bench, which ``make eco-sources`` applies to a copy under ``build/eco``.
We kept the frozen sources and patched a copy, rather than a copy of
release 1.1's RTL beside a changed ``rtl/``, because the base must come
from exactly the files and commands that built release 1.1, and the
patches are what a reviewer of the ECO reads. Release 1.1 also stays
buildable from its own commit.

Changes since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

* ``STATUS`` bit 3 (``CORE_LIVE``), in the specification, the interface,
  the model, the RTL patch and the routed top.
* A scripted ECO stage of the top flow (``make eco-final``): the patched
  sources, the reference synthesis, the fan-in comparison, the spare gates
  wired in on release 1.1's routed database, the touched nets routed with
  every other net held, and the flow's final steps.
* The top's sign-off configuration has a ``[frozen]`` table with release
  1.1's routed DEF as its start and goals that no cell is added, removed,
  resized or moved, takes the ECO's DEF, GDS and the patched RTL's
  synthesized netlist, and plants four faults of the new logic.
* The bench checks ``CORE_LIVE`` in the ``core_live`` case, which the
  ``core_reset`` run goes on to, so the bench keeps twelve runs.
* The own checks, the hand-off and CI take the patched top.
* The bench is no longer locked with the specification's limits. Its SRAM
  model, gate checker and ``tb/pending`` still are.
* ``tb/pending`` drops the untried ECO and lists the snapshot toggle that
  a core reset leaves behind (``snapshot_toggle``), which release 1.1 had
  too.

.. list-table:: Release 1.1 against release 1.2
   :header-rows: 1

   * - figure
     - release 1.1 (r13)
     - release 1.2 (r15)
   * - top setup at SS, hold at FF (ps)
     - +67.5, +10.5
     - +67.6, +10.5
   * - flat timing, worst setup at SS, hold at FF (ps)
     - +34.7, +10.5
     - +34.7, +10.5
   * - top cells placed, sign-off count
     - 16,533
     - 16,533
   * - top cells added, removed, resized, moved by the ECO
     -
     - 0, 0, 0, 0 (12 nets rerouted)
   * - top wire length (um)
     - 190,434
     - 190,575
   * - spare gates left, top
     - 160
     - 155
   * - top power at TT (mW)
     - 112.83
     - 112.83
   * - static IR drop, both levels, worst rail
     - 1.16%
     - 1.16%
   * - idle power against full load
     - 1.11%
     - 1.11%
   * - mutants caught at the top (all, control)
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20 (and 4 of 4 planted faults)

Release 1.1
-----------

Release 1.1 is release 1.0 with fewer repair cells at the top, spare cells
at both levels and balanced scan chains. The RTL, the bench and the cases
are those of release 1.0, and every 1.0 target holds. The changes and
their figures are in run record r12, and ``make signoff`` from a clean
checkout gave the figures of run record r13.

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

* The router's own repair against crosstalk is off at the top. It
  buffered every net into or over a partition, no limit asks for it, and
  it took 2,566 buffers at global route and more in placement.
* The spine's broadcast nets run on M6 and M7 and its return nets on M4
  and M5, as the bus plan gives them, and the placement repair estimates
  them at those layers.
* The partition's SRAMs are clocked from two buffer levels above the
  register leaves, about 20 ps earlier, which took the hold buffers that
  fed only SRAM inputs from 315 to 21.
* Both levels carry 160 spare cells in 16 clusters, with a cluster beside
  the AHB-Lite slave, the counters and the output stage at the top
  (*Gouda-RPE integration notes*, section *Spare cells*).
* Placement repair sees the scan enable nets, whose slew the case
  analysis of both modes had hidden from it.
* Each of the 16 scan chains through a partition takes a share of the
  top's ``clk`` flops behind the partition, so every ``clk`` chain holds
  about 1,090 flops. The shift check fails a chain more than 10% over its
  clock's mean.
* Open items are listed in ``tb/pending``, since the bench is locked with
  the specification's limits.
* ``signoff run --release`` passes at both levels (run record r13).

.. list-table:: Release 1.0 against release 1.1
   :header-rows: 1

   * - figure
     - release 1.0 (r10)
     - release 1.1 (r12, r13)
   * - partition setup at SS, hold at FF (ps)
     - +29.4, +12.4
     - +34.7, +11.0
   * - top setup at SS, hold at FF (ps)
     - +41.1, +9.8
     - +67.5, +10.5
   * - flat timing, worst setup at SS, hold at FF (ps)
     - +29.4, +9.8
     - +34.7, +10.5
   * - cells added by layout, partition and top
     - 2,060 and 5,345
     - 1,894 and 2,438
   * - placed cells, partition and top, spare cells aside
     - 17,087 and 19,264
     - 16,921 and 16,357
   * - spare cells and ties, partition and top
     - none
     - 176 and 176
   * - hold buffers, partition and top (``flow/scripts/added_cells.py`` as
       it stands, on both final netlists)
     - 1,201 and 432
     - 1,029 and 449
   * - the top's standard cells at TT (mW)
     - 3.89
     - 3.69
   * - longest scan chain on ``clk`` (flops)
     - 1,949
     - 1,093
   * - static IR drop, both levels, worst rail
     - 1.18%
     - 1.16%
   * - idle power against full load
     - 1.10%
     - 1.11%

Release 1.0
-----------

Release 1.0 is the engine at commit d450408, signed off at both levels
and handed over with the views that ``make handoff`` builds. Its figures
come from run record r10 (the sign-off of each level and the project's own
checks) and were repeated from a clean checkout in run record r11. The
first full pass, which gave SIGNOFF PASS at both levels but missed flat
timing, is run records r04 (partition) and r07 (top).

Changes since the first full pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Every register of the top hangs on the balanced clock tree. The north
  and south branches are gone, so the port budgets count from the mean
  arrival, and the integration notes give the insertion from the ``clk``
  pin to the boundary registers (run records r08, r09).
* Scan chains at both levels are ordered by clock branch and leaf, so that
  each link between leaves launches late and captures early (r08).
* The output and skid registers are no longer behind an inferred clock
  gate. ``out_ready`` is captured at the registers' own clock, which
  removed the flat timing miss on the gate's enable (r10).
* The test-mode reset bypass is an instantiated AND cell, kept by
  synthesis and layout, and the crossing exception of scheme other is gone
  (r10).
* The sign-off configuration no longer names a separate output branch,
  since none exists.
* A bench run in test mode and a checker of the root gates against the
  closing, opening and test-mode rules run in CI (``make ci-gates``).
* The partition's repair keeps 5% of the slew limits in hand.
* The top's inputs are buffered again after timing-driven placement,
  which had taken the buffer off ``out_ready`` (r10).
* CI runs the bench at TAPS = 2 and checks that TAPS = 4 stops at the
  fetch assertion (``make ci-taps``).
* ``make -j`` builds both levels from an empty build folder.
* A scripted ECO stage runs on the routed top ahead of the final stage.
* ``make analyses`` and ``make handoff`` build the final analyses and the
  hand-off views with their manifest. The GDS is written without
  timestamps.
* TAPS = 4 is shown not to hold full rate (model test
  ``FetchWindowTest``), TAPS = 3 stays the built value, and the planned
  size in *Gouda-RPE specification*, section *Engine size*, is corrected
  to the built one.

.. list-table:: First full pass against release 1.0
   :header-rows: 1

   * - figure
     - first full pass (r04, r07)
     - release 1.0 (r10)
   * - partition setup at SS, hold at FF (ps)
     - +37.2, +11.2
     - +29.4, +12.4
   * - top setup at SS, hold at FF (ps)
     - +4.3, +6.8
     - +41.1, +9.8
   * - flat timing, worst setup at SS (ps)
     - -7.9
     - +29.4
   * - placed cells, partition and top
     - 17,565 and 22,006
     - 17,087 and 19,264
   * - hold buffers, partition and top
     - 1,606 and 3,782
     - 1,201 and 450
   * - engine, placed cells
     - 92,266
     - 87,612
