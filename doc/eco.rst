Gouda-RPE metal-only ECO
========================

Release 1.4 is release 1.3's routed top with one functional change made in
metal only, on the spare cells that release 1.3 placed. No cell was added,
removed, moved or resized, the partition is release 1.3's, and the masks
from V4 up are unchanged. These notes describe the change, how it was
made, and what the next ECO needs.

Release 1.2 made the first ECO of the project in the same way, on release
1.1's routed top. Release 1.3 laid the top out anew from release 1.2's
patched sources, because its crosstalk fixes needed cells, and release 1.4
restored release 1.2's ECO stage on top of it.

Release 2.0 lays both levels out anew, so both changes are now part of the
sources of record (``rtl/``, ``model/``, ``tb/`` and ``tests/cases/``, run
record r23), and the ECO stage, its patches in ``eco/``, the copies of the
sources and the ``[frozen]`` table have left the build. Each ECO is rebuilt
from its own commit:

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - command
     - run records
   * - 1.2, ``STATUS`` bit 3 on release 1.1's routed top
     - a484d6d
     - ``make eco-final``
     - r14, r15
   * - 1.4, the snapshot handshake on release 1.3's routed top
     - 343e5ef
     - ``make all top-all eco-final``
     - r20 to r22

The rest of these notes describe release 1.4's ECO as it was built at
commit 343e5ef.

Change request
--------------

Up to release 1.3 a core reset cleared the snapshot acknowledge and left the
request, so the outcome of a snapshot across a core reset depended on the
number of snapshots taken before it. Release 1.4 makes it independent of
that number, as *Gouda-RPE specification*, section *Snapshots across
resets*, gives it. The fabric side gains one register,
``u_cdc.snapshot_sent``, and new next states for ``snapshot_request``,
``snapshot_wait``, ``clear_hold`` (which loses its reset) and ``STATUS``
bit 1, which ``u_ahb.ahb_hrdata[1]`` loads. The core side's
``snapshot_ack`` gets a new next state and no new register. With both
resets high the handshake behaves as in release 1.3.

Sources
-------

The RTL, flow scripts and database of release 1.3 stayed as they were, so
``make`` still built release 1.3's routed top, which was the ECO's base. The
change stood in ``eco/`` as patches to the model, the RTL and the bench,
which ``make fix-sources`` applied after release 1.2's patches to a copy
under ``build/fix``. The top's layout was still built from release 1.2's
copy under ``build/eco``.

``eco/base.sha256`` held the checksums of release 1.3's routed DEF and GDS
of the top, the partition's GDS, DEF and LEF, from the release manifest,
and the partition's three timing views. The patch stage stopped unless the
base matched them, and unless the routed database that it read wrote
that DEF again, line for line. Note that run record r18 quotes two
checksums (top DEF ``9dbb199a...``, partition GDS ``abe6e62c...``) that
match no file of that build. The manifest's are the right ones.

Deriving the patch
------------------

The fixed RTL is synthesized as the top is (``build/rpe_top_eco/synth.v``)
and serves as the reference netlist of the equivalence proof. It never goes
through placement. ``flow/eco/fanin.py`` compares the fan-in of the ``D``
pin of each register of the handshake in the two synthesized netlists
(``make eco-synth``):

.. list-table::
   :header-rows: 1

   * - register
     - release 1.3 (gates, sources)
     - release 1.4 (gates, sources)
     - sources added
   * - ``u_cdc.snapshot_request``
     - 9, 5
     - 10, 5
     - none
   * - ``u_cdc.snapshot_wait``
     - 14, 17
     - 16, 18
     - ``u_cdc.snapshot_sent``
   * - ``u_cdc.snapshot_sent``
     - no such register
     - 11, 6
     - all six
   * - ``u_cdc.clear_hold``
     - 11, 7
     - 9, 7
     - none
   * - ``u_cdc.snapshot_ack``
     - 4, 3
     - 8, 5
     - ``u_cdc.core_live``, ``u_cdc.u_sync_core.sync_q[1]``
   * - ``u_ahb.ahb_hrdata[1]``
     - 125, 52
     - 130, 54
     - ``u_cdc.snapshot_sent``, ``u_cdc.u_sync_fabric.sync_q[2]``

No new port or net across ``u_cdc`` is needed, since the routed top already
has every source. In the terms below, ``H`` is ``hresetn``, ``L`` the live
flag as the fabric side sees it, ``busy`` the request and the synchronized
acknowledge differing, and ``start`` the start of a request. On the core
side ``R`` is the core reset, high when released, and ``live`` the core's
live flag. The next states are:

* ``snapshot_request``: ``H ? request ^ start : (L ? request : acknowledge)``
* ``snapshot_wait``: ``H & (wait & !start | write | sent & !L)``
* ``snapshot_sent``: ``H & (start | sent & busy & L)``
* ``clear_hold``: ``H & start ? clear_wait : clear_hold``
* ``STATUS`` bit 1: ``wait | write | (L ? busy : sent)``
* ``snapshot_ack``: ``(R & (live ? snapshot : request)) ^ (live & acknowledge)``

The last form holds the acknowledge in the first cycle of a core reset,
while ``live`` is still set, clears it from the second, and makes it follow
the synchronized request until the flag is set again.

The routed top already computes ``H & !start`` (``_10155_``) and its
inverse (``_10156_``), ``busy`` (``_10154_``), and the old next states of
``snapshot_request`` and ``clear_hold``. Three of its gates had an input
that the new logic can take, so they are rewired rather than rebuilt:

* ``_16929_`` (AO32) selected the acknowledge during a fabric reset. Its
  ``B2`` input now takes ``L ? request : acknowledge``.
* ``_16933_`` (AO32) gave ``snapshot_wait`` its held term on ``A2`` and
  ``A3``, which now take ``wait | sent & !L``.
* ``_17715_`` (OR3) gave ``STATUS`` bit 1 as ``write | busy | wait``. Its
  ``B`` input now takes ``L & busy`` and its ``C`` input the net of
  ``_16933_``, so it gives the new bit.

The old next state of ``clear_hold`` is right while ``H`` is high, so the
patch adds the held value during a fabric reset to it. Every touched net
lay on M1 to M4 before the patch. The inverted fabric reset is taken from
``_07372_``, 11 um north of ``spare_ahb``, because the two nets nearer to
``u_cdc`` that carry it reach M5. The core reset is taken from ``_07367_``,
one of its buffered copies, which passes over ``spare_10``.

Patch
-----

``flow/eco/snapshot.tcl`` wires eight spare gates and the scan flop of the
``spare_ahb`` cluster at (93.9, 373.7) um, 10 um north of ``u_cdc``, and six
spare gates of ``spare_10`` at (93.9, 347.8) um, 16 um south of it. Their
inputs leave the cluster's tie-low net and their outputs were open.

.. list-table::
   :header-rows: 1

   * - spare cell
     - function
     - inputs
     - output, to
   * - ``spare_ahb_oai22`` (OAI22x1)
     - ``L ? request : acknowledge``
     - A1 ``_00003_``, A2 ``_00494_``, B1 ``_07428_``, B2 ``_00002_``
     - ``eco_reset_request``, ``_16929_/B2``
   * - ``spare_ahb_flop`` (SDFHx1, ``hclk``)
     - ``snapshot_sent``
     - D ``eco_sent_next``
     - ``eco_sent_n`` (QN)
   * - ``spare_ahb_inv`` (INVx2)
     - ``sent``
     - A ``eco_sent_n``
     - ``eco_sent``
   * - ``spare_ahb_nand2`` (NAND2x1)
     - ``!(sent & !L)``
     - A ``eco_sent``, B ``_00003_``
     - ``eco_lost_n``
   * - ``spare_ahb_nand2_1`` (NAND2x1)
     - ``wait | sent & !L``
     - A ``_00495_``, B ``eco_lost_n``
     - ``eco_wait_or_lost``, ``_16933_/A2``, ``_16933_/A3``, ``_17715_/C``
   * - ``spare_ahb_xor2`` (XOR2x1)
     - ``!busy``
     - A ``_10062_``, B ``_00002_``
     - ``eco_busy_n``
   * - ``spare_ahb_nor2`` (NOR2x1)
     - ``L & busy``
     - A ``_00003_``, B ``eco_busy_n``
     - ``eco_live_busy``, ``_17715_/B``
   * - ``spare_ahb_aoi22`` (AOI22x1)
     - ``!(!H | start | L & busy & sent)``
     - A1 and A2 ``_10156_``, B1 ``eco_live_busy``, B2 ``eco_sent``
     - ``eco_sent_hold_n``
   * - ``spare_ahb_nor2_1`` (NOR2x1)
     - next state of ``snapshot_sent``
     - A ``_07372_``, B ``eco_sent_hold_n``
     - ``eco_sent_next``, ``spare_ahb_flop/D``
   * - ``spare_10_aoi22`` (AOI22x1)
     - inverse of the new next state of ``clear_hold``
     - A1 and A2 ``_10831_``, B1 ``_07372_``, B2 ``_10827_``
     - ``eco_clear_hold_n``
   * - ``spare_10_inv`` (INVx2)
     - next state of ``clear_hold``
     - A ``eco_clear_hold_n``
     - ``eco_clear_hold_next``, ``u_cdc.clear_hold/D``
   * - ``spare_10_oai22`` (OAI22x1)
     - ``live ? snapshot : request``
     - A1 ``_00535_``, A2 ``_00498_``, B1 ``_07645_``, B2 ``_00467_``
     - ``eco_ack_select``
   * - ``spare_10_nand2`` (NAND2x1)
     - ``!(R & select)``
     - A ``_07367_``, B ``eco_ack_select``
     - ``eco_ack_toggle_n``
   * - ``spare_10_nand2_1`` (NAND2x1)
     - ``!(live & acknowledge)``
     - A ``_07645_``, B ``_07644_``
     - ``eco_live_ack_n``
   * - ``spare_10_xor2`` (XOR2x1)
     - next state of ``snapshot_ack``
     - A ``eco_ack_toggle_n``, B ``eco_live_ack_n``
     - ``eco_ack_next``, ``u_cdc.snapshot_ack/D``

The old next states of ``snapshot_request``, ``snapshot_wait`` and
``STATUS`` bit 1 keep their gates, and those of ``snapshot_ack``
(``_17544_``) and the inverted wait of ``_16931_`` now drive no load. Both
gates stay in place with their inputs connected.

The spare flop keeps its scan input and scan enable on the tie net, as
release 1.3 left it, so it is in no scan chain and every chain is unchanged.
``checks/scan_shift`` shifts all 20 chains of the patched top, the hclk
chain with its 332 flops as before. The new register is therefore not
reached by scan.

Register names
--------------

The new register keeps the spare's instance name, ``spare_ahb_flop``,
while the reference netlist and the RTL call it ``u_cdc.snapshot_sent``. The
sign-off's ``equiv`` and ``rtl`` checks pair registers by name, and pair
the registers left over by their next states. We tried both ways on the
patched top:

* With the spare's name, both checks pass, 6,190 and 6,193 registers proved
  equal, with no configuration entry.
* With the patch made wrong on purpose (``snapshot_sent`` loading ``L &
  busy``), both fail. The flop and ``u_cdc.snapshot_sent`` are then listed
  as registers without a partner, and the registers that read them,
  ``snapshot_wait`` and ``ahb_hrdata[1]``, as different.
* With the flop renamed to the reference netlist's name, ``equiv`` and
  ``rtl`` pass, but ``frozen`` fails. Its placement item counts
  ``spare_ahb_flop`` as removed, and its clock tree item the flop as removed
  and ``u_cdc.snapshot_sent`` as added (one cell added and one removed).

So the flop keeps the spare's name. Nothing in the sign-off configuration
names it, and ``[[retimed]]`` is not needed.

Routing
-------

The patch removes the wiring of every net whose pins changed, which is 22
nets of the base (the two tie nets among them) and 15 new ones. Two nets of the
base, ``_10159_`` and ``_10772_``, keep their drivers alone and have no wire
after the patch. ``flow/eco/route_touched.tcl`` routes the 37 nets in a
session read from the patched DEF, with every other net made special and its
wiring kept as special wiring, which the router neither moves nor rips up.
The routing is limited to M2 to M4, the lowest that serves, since with M2 and
M3 alone the global router stops at the partitions' pins, which have no
shape below M4.

The router keeps only the LEF's spacing to special wiring, so the held
clock nets, whose rule doubles that spacing, would get patch wires at the
LEF's spacing beside them. The first routing did exactly that: the rule
spacing check of *Gouda-RPE signal integrity* (section *Spacing of the
ruled nets*) found 17 places under the rule on 7 clock nets, at 18 nm on M3
and 24 nm on M4. The session therefore covers each shape of a ruled net on
M2 to M4 with an obstruction grown on every side by the rule's spacing less
the LEF's (6,461 obstructions), which stay in that session only. The
router's own final check counts the obstructions against their own nets and
against the held wiring (8,546 such markers), so the stage keeps the
router's full report beside the one that it judges, which lists only the
violations of the 37 routed nets and is empty. The routing took about 10
seconds, with 450 um of new wire (77 um on M2, 317 um on M3, 55 um on M4),
and the patched top has no shape under its rule (run record r20).

``flow/eco/wires.tcl`` encodes the routed wiring into the patched database,
which keeps every setting of release 1.3's routed top that a DEF does not
carry. The stage checks that this database writes exactly the patched DEF
with the routed nets put in by text, and the flow's final steps
(parasitics, reports, netlist and the GDS with the partitions merged) run on
it as they ran on release 1.3. The whole ECO stage takes about 80 seconds
from release 1.3's routed top, pictures included.

.. figure:: images/rpe_top_eco.png
   :width: 200

   The area of the patch at the top, 16 by 44 um from ``spare_10`` to the
   AHB-Lite slave, with the rerouted nets drawn over the cells.

None of the touched nets is a clock net, a test control net or a spine
trunk, and none has a non-default rule. Every patch wire lies in the spine,
between x = 87.9 and 99.5 um, clear of the partitions, which end at 84.2 um
and start at 106.3 um. The changed layers are M1 to M4 and
V1 to V3. M1 changes only where new routes land on the cells' pins. V0, V4
to V9, M5 to M9 and the pad layer are unchanged.

What sign-off compared
----------------------

The top's sign-off configuration has a ``[frozen]`` table whose start is
release 1.3's routed DEF. It keeps the ports, pin shapes, pin order,
outline, placement, base layers (the same cells in the same places, fill
included) and the clock tree, and holds V0, V4 to V9, M5 to M9 and the pad
layer unchanged.

.. list-table:: ``frozen`` and ``goals`` at the top (``make signoff``, run record r20)
   :header-rows: 1

   * - figure
     - value
   * - cells added, removed, resized and moved
     - 0 each
   * - nets rerouted
     - 37
   * - items kept
     - 20 of 20: the seven ``keep`` items and thirteen layers

Five goals hold these figures: no cell added, removed, resized or moved,
and at most the 37 nets whose pins the patch changes rerouted. On the first routing of the patch, before the rule keep-outs, adding any
one more layer failed: M4 and V3 with 25 changes each (new ``VIA34``), M1
with 35 (new ``VIA12`` landings on the cells' pins). The equivalence checks
pass against the fixed RTL and its synthesized netlist, and so do
``structure`` and ``crossings``. The two goals of the limits file, the
bench's throughput and the die area, need the bench and the placement
checks, which that run left out, so ``goals`` reports them as not measured.

On sign-off's own extraction the patched top meets timing as release 1.3
did. The figures of release 1.4 are those of ``make signoff`` in run
record r20, where every check passes.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run record r18)
     - release 1.4
   * - setup at SS
     - +79.1 ps
     - +78.8 ps
   * - hold, worst corner (FF)
     - +11.5 ps
     - +11.5 ps
   * - flat setup at SS, func (``checks/flat_timing``)
     - +77.6 ps
     - +80.8 ps
   * - flat hold at SS, TT and FF, func
     - +22.8, +13.6, +7.8 ps
     - +22.8, +13.6, +7.8 ps
   * - wire length
     - 186,849 um
     - 187,190 um
   * - router violations, opens, shorts
     - 0
     - 0

The worst slew at SS is now on ``spare_10_aoi22/B2`` (249.1 ps in run record r20, against the
limit of 320 ps). That pin reads the inverted ``clear_hold`` 16 um away from
its driver, an ``INVxp33``. The floorplan check and the spine latency check
also pass on the patched top.

Patch paths
-----------

``make eco-paths`` (run record r20) times the worst path through each gate of the patch,
flat across both levels on sign-off's parasitics, with the hand-off
constraints of the patched top. Each path is timed by the layout program
without and with the crosstalk terms that ``checks/crosstalk`` uses, and
again without them, which must give the first figure.

.. list-table:: Worst path through the patch, functional mode (slack in ps)
   :header-rows: 1

   * - gates
     - setup at SS
     - with crosstalk
     - hold at FF
     - with crosstalk
   * - ``spare_10`` gates of ``snapshot_ack``
     - +407.9
     - +271.5
     - +54.8
     - +38.4
   * - ``spare_10`` gates of ``clear_hold``
     - +731.2
     - +570.1
     - +73.1
     - +45.9
   * - ``spare_ahb`` gates and flop of ``snapshot_sent``
     - +846.7
     - +742.9
     - +40.5
     - +29.9
   * - ``spare_ahb`` gates of ``snapshot_wait`` and ``STATUS`` bit 1
     - +1,834.4
     - +1,562.0
     - +57.9
     - +39.8
   * - ``spare_ahb_oai22`` (``snapshot_request``)
     - +2,064.1
     - +1,827.9
     - +70.4
     - +53.5
   * - rewired ``_16929_``, ``_16933_``, ``_17715_``
     - +794.1
     - +658.7
     - +51.4
     - +35.0

The tightest setup path is on the core clock, from ``u_cdc.core_live``
through ``spare_10_oai22``, ``spare_10_nand2`` and ``spare_10_xor2`` to
``u_cdc.snapshot_ack``. The tightest hold path is the new register's own
loop through ``spare_ahb_inv``, ``spare_ahb_aoi22`` and
``spare_ahb_nor2_1``. Each gate's line, with both ends of its path, is in
``build/rpe_top_eco/paths_SS.txt`` and ``paths_FF.txt``.

Spares left
-----------

Every cluster at both levels had ten spare cells and a tie cell. After this
ECO:

.. list-table::
   :header-rows: 1

   * - cluster
     - spare cells left
   * - ``spare_ahb`` (top)
     - 1: BUF
   * - ``spare_10`` (top)
     - 4: NOR2 twice, BUF and the scan flop
   * - the other 14 clusters of the top
     - 10 each: NAND2 and NOR2 twice, INV, BUF, AOI22, OAI22, XOR2 and the
       scan flop
   * - the 16 clusters of the partition
     - 10 each

A further change beside the register slave has to take its gates from
``spare_04`` at (93.9, 397.4) um, 24 um north of ``spare_ahb``, or from the
NOR2 gates of ``spare_10``. No other cluster has a scan flop on ``hclk``,
since every other cluster's flop is on the gated core clock.

What was not run
----------------

Every check of ``make signoff`` ran on the patched top in run record r20.
The ECO stage was not run twice for these notes, so its repeatability at a
fixed thread count is shown only by the clean-checkout run of release 1.4,
which rebuilds it.

A change in the partition
-------------------------

The method carries over to ``rpe_part``, with these differences:

* The partition is placed four times from one GDS, so a patch changes all
  four placements. Its sign-off configuration gets the ``[frozen]`` table,
  with its own release's routed DEF as the start.
* The partition routes on M1 to M5 and holds its power straps on M5, so
  the patch can only keep M5's mask by routing on M2 to M4. The held
  wiring keeps the straps in place either way.
* The partition's LEF and timing views must be written again, one corner
  a session. The LEF is unchanged when no pin moves. The top then takes
  the new views and GDS, and its ``levels`` check, flat timing and its own
  ``[frozen]`` table (no change at the top) confirm the new partition.
* A change that needs the scan flop of a partition cluster also changes
  that partition's scan chain, which the shift check must see.
