Gouda-RPE metal-only ECO
========================

Release 1.2 is release 1.1's routed top with one functional change made in
metal only, on the spare gates that release 1.1 placed. No cell was added,
removed, moved or resized, the partition is release 1.1's, and the masks
from V5 up are unchanged. These notes describe the change, how it was
made, and what the next ECO needs.

Release 1.3 lays the top out anew from the same patched sources, because
its crosstalk fixes need cells (*Gouda-RPE release notes*, section
*Release 1.3*). The ECO stage, its scripts and its ``[frozen]`` table
therefore left the build with release 1.3. They stand in release 1.2's
commit, a484d6d, from which ``make eco-final`` and ``make signoff`` still
build release 1.2. The targets and file names below are those of that
commit. The patches in ``eco/`` stay the sources of record of the top.

Change request
--------------

Firmware that has reset the core had to wait a fixed time before it wrote
the configuration. ``STATUS`` bit 3 (``CORE_LIVE``) now shows the core's
live flag, which configuration transfers already wait for, as the fabric
side sees it through its two-flop ``hclk`` synchronizer. It reads 0 while
the core is in reset and after a core reset until the flag rises 32 cycles
after the top's registers leave reset. *Gouda-RPE specification*, section
*Core live flag*, gives the edges at which the flag changes and the read
latency, and *Gouda-RPE interface*, section *Registers*, the bit.

Nothing else in the register map or the data path changes.

Sources
-------

The RTL, flow scripts and database of release 1.1 stay as they are, so
``make`` still builds release 1.1's routed top, which is the ECO's base.
The change stands in ``eco/`` as three patches, which ``make eco-sources``
applies, in this order, to a copy of ``rtl/``, ``tb/``, ``model/`` and
``tests/cases/`` under ``build/eco``:

.. list-table::
   :header-rows: 1

   * - patch
     - contents
   * - ``core_live_model.patch``
     - the reference model's ``CORE_LIVE`` and the ``core_live`` case
       generator
   * - ``core_live_rtl.patch``
     - ``top_cdc`` brings the synchronized live flag out as a port,
       ``top_ahb`` returns it as ``STATUS`` bit 3, ``rpe_top`` joins them
   * - ``core_live_bench.patch``
     - the bench's ``CORE_LIVE`` checks and the generated ``core_live``
       case

The top's design description names the three changed RTL files and the
bench from that copy. We kept the frozen RTL in ``rtl/`` and the change as
patches, rather than a copy of release 1.1's RTL beside a changed
``rtl/``, so that the base is built by exactly the files and commands
that built release 1.1, and the patch is what a reviewer reads.

``eco/base.sha256`` holds the checksums of release 1.1's routed DEF and
GDS of the top and of the partition's GDS, DEF, LEF and timing views, from
release 1.1's manifest. The patch stage stops unless the base matches
them, and unless the routed database that it reads writes that DEF again,
line for line.

Deriving the patch
------------------

The changed RTL is synthesized as the top is (``build/rpe_top_eco/synth.v``)
and serves as the reference netlist of the equivalence proof. It never
goes through placement. ``flow/eco/fanin.py`` compares the fan-in of the
``D`` pin of ``u_ahb.ahb_hrdata[3]`` in the two synthesized netlists:

::

    register             u_ahb.ahb_hrdata[3]
    old netlist          build/rpe_top/synth.v: 116 gates, 48 sources
    new netlist          build/rpe_top_eco/synth.v: 119 gates, 49 sources

    added source         register u_cdc.u_sync_fabric.sync_q[2]

The only new source is the synchronizer's second flop. In the RTL, bit 3
of the read value was 0 at the ``STATUS`` address and is now the live
flag, and no other address changes, so the register's next state gains
one term::

    hrdata3_next = hrdata3_next_old | (hresetn & live_fabric & haddr[11:2] == 1)

``hresetn`` is in the term because the register loads 0 while the fabric
is in reset. The routed top already has every signal of the term, so the
patch needs no new port or net across ``u_cdc``. The flat netlist has no
module boundary there, and the flag is the inverted output of
``sync_q[2]``:

.. list-table::
   :header-rows: 1

   * - signal
     - net in the routed top
     - layers before the patch
   * - fabric reset, active high
     - ``_07370_``
     - M1 to M3
   * - live flag, inverted (``sync_q[2]/QN``)
     - ``_00449_``
     - M1 to M3
   * - ``haddr[11:6]`` not zero
     - ``_10864_``
     - M1 to M5
   * - ``haddr[3:2]`` not ``01``
     - ``_10828_``
     - M1 to M5
   * - ``haddr[5:4]`` not zero
     - ``_10870_``
     - M1 to M5
   * - old next state of ``ahb_hrdata[3]``
     - ``_11052_``
     - M1 to M3

The netlist also holds ``haddr[5:2]`` not ``0001`` on one net
(``_10892_``, and its inverse ``_10893_``), which would have saved a gate
(a NOR2 of it and ``_10864_``, an AOI22 and an INV). Both nets run on M6,
so rerouting either would have changed the M6 mask. We took the two
address nets that ``_10892_`` is made from instead, which stay below M6.

Patch
-----

``flow/eco/core_live.tcl`` wires five of the ten spare gates of the
``spare_ahb`` cluster, the one beside the register slave, at
(93.9, 373.7) um. Their inputs leave the cluster's tie-low net
``spare_ahb_low``, their outputs were open, and the ``D`` pin of
``u_ahb.ahb_hrdata[3]`` moves from ``_11052_`` to the last gate's output.

.. list-table::
   :header-rows: 1

   * - spare cell
     - function
     - inputs
     - output
   * - ``spare_ahb_nor2`` (NOR2x1)
     - ``hresetn & live_fabric``
     - A ``_07370_``, B ``_00449_``
     - ``eco_core_live``
   * - ``spare_ahb_nor2_1`` (NOR2x1)
     - ``haddr[5:2] == 1``
     - A ``_10828_``, B ``_10870_``
     - ``eco_status_low``
   * - ``spare_ahb_nand2`` (NAND2x1)
     - inverse of the term without ``haddr[11:6]``
     - A ``eco_core_live``, B ``eco_status_low``
     - ``eco_status_live_n``
   * - ``spare_ahb_inv`` (INVx2)
     - old next state, inverted
     - A ``_11052_``
     - ``eco_hrdata3_old_n``
   * - ``spare_ahb_oai22`` (OAI22x1)
     - new next state
     - A1 ``eco_status_live_n``, A2 ``_10864_``, B1
       ``eco_hrdata3_old_n``, B2 ``spare_ahb_low`` (still tied)
     - ``eco_hrdata3_next``, to ``u_ahb.ahb_hrdata[3]/D``

The OAI22 gives ``!((!term | haddr_high) & !old)``, which is
``old | (term & !haddr_high)``, the new next state.

Routing
-------

The patch removes the wiring of every net whose pins changed, which is the
six existing nets above, the tie net (its wires still reached the freed
pins) and the five new nets, twelve in all. ``flow/eco/route_touched.tcl``
then routes only those twelve, in a session read from the patched DEF,
with every other net made special and its wiring kept as special wiring.
The router neither moves nor rips up special wiring, so no other net
changes. The routing is limited to M2 to M5 and took under two seconds
with no violation.

``flow/eco/wires.tcl`` encodes the twelve routed nets into the patched
database, which keeps every setting of release 1.1's routed top that a DEF
does not carry (dont_touch on 161 cells and 17 nets, and the layout
program's own settings). The stage then checks that this database writes
exactly the patched DEF with the routed nets put in by text
(``flow/eco/splice_def.py``), and the flow's final steps (parasitics,
reports, netlist and the GDS with the partitions merged) run on it as they
ran on release 1.1. The whole ECO stage takes about 20 seconds from
release 1.1's routed top.

.. figure:: images/rpe_top_eco.png
   :width: 200

   The area of the patch at the top, 21 by 63 um around the ``spare_ahb``
   cluster, with the twelve rerouted nets drawn over the cell outlines.

The changed layers are M1 to M5 and V1 to V4. M1 and V1 change only where
the new routes reach the cells' pins. V0, V5 to V9, M6 to M9 and the pad
layer are unchanged.

What sign-off compared
----------------------

The top's sign-off configuration has a ``[frozen]`` table whose start is
release 1.1's routed DEF. It keeps the ports, pin shapes, pin order,
outline, placement, base layers (the same cells in the same places, fill
included) and the clock tree, and holds V0, V5 to V9, M6 to M9 and the pad
layer unchanged. The check lists, in the other direction, the layers that
must stay as they were, so the smallest set of changed layers is its
complement, M1 to M5 and V1 to V4.

.. list-table:: ``frozen`` at the top (run records r14 and r15)
   :header-rows: 1

   * - figure
     - value
   * - cells added
     - 0
   * - cells removed
     - 0
   * - cells resized
     - 0
   * - cells moved
     - 0
   * - nets rerouted
     - 12
   * - items kept
     - 18 of 18: the seven ``keep`` items and eleven layers

Five goals of the configuration hold these figures: no cell added,
removed, resized or moved, and at most the twelve nets whose pins the
patch changes rerouted.

Adding M1 to the held layers fails the check with 11 changes, all of them
new ``VIA12`` landings on the cells' pins, so the list is the tightest
that passes. The rest of the top's sign-off is as for release 1.1, with
the equivalence checks against the patched RTL and its synthesized
netlist. The new paths meet timing with margin (flat, both levels, on the
sign-off's parasitics):

.. list-table:: Worst path through each gate of the patch, functional mode (``make eco-paths``)
   :header-rows: 1

   * - gate
     - setup at SS (ps)
     - from
     - hold at FF (ps)
     - from
   * - ``spare_ahb_nor2``
     - +939.2
     - ``hresetn``
     - +59.0
     - ``u_cdc.u_sync_fabric.sync_q[2]``
   * - ``spare_ahb_nor2_1``
     - +828.8
     - ``ahb_haddr[4]``
     - +86.2
     - ``ahb_haddr[5]``
   * - ``spare_ahb_nand2``
     - +828.8
     - ``ahb_haddr[4]``
     - +59.0
     - ``u_cdc.u_sync_fabric.sync_q[2]``
   * - ``spare_ahb_inv``
     - +289.3
     - ``u_counters.fills[3]``
     - +128.2
     - ``hresetn``
   * - ``spare_ahb_oai22``
     - +289.3
     - ``u_counters.fills[3]``
     - +59.0
     - ``u_cdc.u_sync_fabric.sync_q[2]``

The tightest setup path through the patch is the existing read of a
snapshot counter into ``ahb_hrdata[3]``, which now passes the inverter and
the OAI22 as well.

Spares left
-----------

Every cluster at both levels had ten spare gates and a tie cell. After
this ECO:

.. list-table::
   :header-rows: 1

   * - cluster
     - spare gates left
   * - ``spare_ahb`` (top)
     - 5: NAND2, BUF, AOI22, XOR2 and the scan flop
   * - the other 15 clusters of the top
     - 10 each: NAND2 and NOR2 twice, INV, BUF, AOI22, OAI22, XOR2 and the
       scan flop
   * - the 16 clusters of the partition
     - 10 each

A further change beside the register slave that needs a NOR2, a second
INV or an OAI22 has to take it from ``spare_counters``, 47 um to the
south, or from ``spare_05``, 24 um to the north.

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
