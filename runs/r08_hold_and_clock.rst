r08: where the added cells came from, and the clock and scan fixes
==================================================================

The first full pass (r07, commit 6c39d2b) placed 22,006 cells at the top
against 13,758 from synthesis. We broke the routed netlists down with
``flow/scripts/added_cells.py``, which groups the layout's new cells by
their name prefix and follows every hold buffer chain to the pin it ends
on and back to its launch. The trials below ran on the partition views of
r04, and the r08 column of the tables is the build of commit 1ccd27a at
both levels.

Cause
-----

At the top, 2,543 of the 3,782 hold buffers sat on scan links. The chains
were stitched by location alone, so consecutive flops hung on different
leaves of the tree, among 1,029 inferred clock gates, and a link from an
early leaf to a late one needs the skew in delay. Another 641 sat on paths
from the early source branch (about 60 ps below the entry buffer) into
the broadcast register on the balanced tree, and 480 on the ``out_*``
ports, whose registers sat on the early output branch and met a minimum
output delay of 0 counted from the mean arrival. The repair ran at both
corners with the functional constraints (the scan-in pins are checked in
that mode too), 2,957 buffers after the tree and 810 after global route.
The hold margin was not the cause: 4 ps in place of 10 ps saved 35 of
1,928 buffers.

.. code-block:: text

   r07 top, final netlist                  r07 partition, final netlist
   hold buffers: 3782 in 1935 chains       hold buffers: 1606 in 1469 chains
     scan hop         2543                   scan hop         1184
     register          702                   register          418
     port              480                   port                4
     crossing            3

Trials at global route
----------------------

All trials start from one synthesis with the output registers ungated
(commit 981fb7a) and differ in one setting each.

.. list-table::
   :header-rows: 1

   * - trial
     - chain order
     - early branches
     - hold margin (ps)
     - hold buffers (tree, global route)
     - setup WNS at global route (ps)
   * - a
     - clock
     - kept
     - 10
     - 1,226 + 702
     - -39.0 (``out_ready`` into the early output registers)
   * - b
     - clock
     - kept
     - 4
     - 1,209 + 684
     - not kept
   * - c
     - location
     - kept
     - 4
     - 1,470 + 1,044
     - not kept
   * - d
     - clock
     - removed
     - 10
     - 259 + 182
     - +37.7

In trial a the source registers were clocked up to 157 ps at FF ahead of
the broadcast register, and 1,039 of its 1,918 buffers reached that
register. Trial d is what landed.

Fixes
-----

* Chains are ordered by clock (``SCAN_ORDER = clock``): flops behind an
  inferred gate first, then those behind a root gate, then ungated ones,
  each leaf's flops together and the leaves by location. Every link
  between leaves then launches late and captures early.
* The north and south branches are gone, and every top register hangs on
  the balanced tree. Port budgets count from the mean arrival, and the
  integration notes give the insertion from the ``clk`` pin.
* The partition takes the same chain order (commit 1ccd27a).

.. list-table::
   :header-rows: 1

   * - figure
     - r07
     - r08
   * - top: synthesized cells
     - 13,758
     - 13,923
   * - top: cells after placement, tree, global route
     - 15,914, 19,114, 21,993
     - 16,219, 16,693, 19,228
   * - top: hold buffers (scan hop, register, port)
     - 3,782 (2,543, 702, 480)
     - 481 (170, 86, 225)
   * - top: repair buffers for slew, load and length
     - 2,222
     - 2,548
   * - top: setup buffers
     - 1,854
     - 1,867
   * - top: flow setup and hold at the final stage (ps)
     - +10.1, +7.4
     - +57.0, +9.6
   * - partition: cells after global route
     - 17,565
     - 16,837
   * - partition: hold buffers (scan hop, register, port)
     - 1,606 (1,184, 418, 4)
     - 1,025 (719, 302, 4)
   * - partition: flow setup and hold at the final stage (ps)
     - +32.0, +10.1
     - +21.5, +10.5

What remains at the top is mostly the hold of the ``src_*`` inputs, whose
minimum input delay of 0 counts from the mean arrival (225 buffers on 49
nets), and links that cross from the gated to the ungated part of a chain.
In the partition, 302 buffers are on register paths, 220 of them into the
SRAM pins, which need about 50 ps of hold at every corner.

The 2,548 repair buffers at global route are for nets into or over the
partitions, which the router flags as needing sharper edges; they were not
reduced in this pass.

ECO stage
---------

A scripted ECO stage now runs between routing and the final stage. It
extracts the routed top, reads the parasitics into both corners and
repairs only where a slack is under 5 ps. On the final top it reads setup
+58.9 ps and hold +9.6 ps at FF and leaves the database unchanged. To see
the repair path work, we ran it once in a scratch build with a hold margin
of 15 ps:

.. code-block:: text

   before  setup SS 38.1 ps  hold SS 29.1 ps  hold FF 9.8 ps
   cells   4084 new, resized or moved; 883 nets rerouted
   after   setup SS 37.8 ps  hold SS 38.5 ps  hold FF 17.3 ps
   cells   676 added, router violations 0

A first version extracted once and annotated only the slow corner, and
read hold at FF as +0.9 ps. It then resized and moved 8,721 cells. The
stage now writes the SPEF and reads it into each corner.

Not done
--------

* The slew and load buffers at global route were counted, not reduced.
* The bypass AND cell is kept with ``set_dont_touch`` from global
  placement on. Set at the floorplan, it kept the port buffer off
  ``rst_n``, and sign-off failed ``port_buffers`` on that layout.
