r18: release 1.3 from a clean checkout, and the release bars
============================================================

Commit 7d82e71 was cloned into a new folder, ``build/`` was linked to an
empty folder under ``/var/cache``, and the whole sign-off ran with one
command, in a shell with only ``PATH``, ``HOME``, ``FLOW_HOME``,
``PDK_ROOT`` and ``PYTHON_EXE`` set::

    time make signoff

It built both levels from their RTL to GDS at six threads a stage, the top
from the patched sources, signed off the partition and then the top at
``-j 8``, and ran the project's own checks on the routed design, the
crosstalk check last. It started at 04:54 and took 43 min 20 s. The
layouts are those of run record r17, byte for byte (top DEF ``96e4706b...``,
top GDS ``31cca1fd...``, partition GDS ``c519eb0a...``, as in the release
manifest). The first version of this record gave two other checksums
(``9dbb199a...``, ``abe6e62c...``), which match no file of the build and
were wrong.

Verdicts
--------

::

    SIGNOFF PASS rpe_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rpe_top: 31 passed; not applicable: frozen, antenna, rebuilt
    floorplan check build/rpe_part/final/rpe_part.def: PASS
    floorplan check build/rpe_top/final/rpe_top.def: PASS
    SPINE LATENCY PASS
    SCAN_SHIFT PASS
    RESET_XSIM PASS
    FLAT_TIMING PASS
    IDLE_POWER ratio 0.0129 limit 0.15 PASS
    CROSSTALK PASS (levels part top flat, modes func shift)

At the top ``faults`` passed 4 of 4 (the planted faults of ``CORE_LIVE``),
``equiv`` and ``rtl`` passed against the patched RTL, ``record`` 21 of 21,
and ``lock`` passed at both levels. The top's mutants keep the three
survivors of every release since 1.0.

Timing
------

.. code-block:: text

   sign-off      partition  setup +89.9 ps  hold +7.8 ps     top  setup +79.1 ps  hold +11.5 ps

   flat, plain   mode   corner check    worst (ps)  crossing (ps)  unconstrained
                 func   SS     setup          77.6          202.8              0
                 func   FF     hold            7.8           47.8              0
                 shift  SS     setup         277.9         6612.5              0
                 shift  FF     hold            7.8           47.8              0

Crosstalk (``build/crosstalk/summary.txt``, 361 s):

.. code-block:: text

   level mode   corner check      plain     terms     bound
   part  func   SS     setup       89.8      70.3      78.9
   part  func   FF     hold         7.8       7.1       6.4
   top   func   SS     setup       77.8       9.4      58.8
   top   func   FF     hold        11.5       9.4      11.1
   top   shift  SS     hold        33.0       4.4      32.2
   flat  func   SS     setup       81.2      27.1      58.8
   flat  func   FF     hold         7.8       6.8       9.8
   flat  shift  FF     hold         7.8       6.3       9.8
   Worst stage delta of each class on the worst 20 paths a side (ps):
     spine trunk        none
     clock                 +0.0 u_part3/clknet_leaf_79_clk (flat func SS setup)
     SRAM pin           none
     over a partition   none
     channel              +88.9 _00713_ (top shift SS setup)
     partition internal   +63.6 net363 (part shift SS setup)
   glitch: 0 nets over the threshold

The worst listed net at the top, a spine trunk, peaks at 36.9% of the supply
at SS, just under the SLVT margin of 232.5 mV. The partition's test trees
came down from 40.2% in release 1.2 to 17.0% under their spacing rule.

Release bars
------------

``signoff run --release`` then ran on the same build, each level with its
own output folder::

    SIGNOFF PASS rpe_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (5 min 42 s)
    SIGNOFF PASS rpe_top: 31 passed; not applicable: frozen, antenna, rebuilt                    (15 min 2 s)

No bar failed, so ``tb/pending`` lists no bar.

Analyses and hand-off
---------------------

``make analyses`` and ``make handoff`` ran on the same build, and
``doc/release_manifest.txt`` is the hand-off's manifest::

    level     stage      die (um)         core (um)          cells  placed    SLVT    cell um2   macro um2      util
    rpe_part  final      82.08 x 198.72   77.76 x 194.40     17102   17102   10.6%      2821.7      5617.9     55.8%
    rpe_top   final      190.51 x 414.72  186.19 x 409.32    17047   17047    7.0%      3494.7     65243.8     90.2%
    engine SLVT share                              9.9%
    rail        partition (% / mV)             top (% / mV)    sum (%) margin (%)
    VDD             0.228 /  1.59           0.990 /  6.93      1.217      1.283
    VSS             0.174 /  1.22           0.979 /  6.85      1.153      1.347

The SLVT share rose from 4.5% to 9.9% of the engine, since the repairs that
see crosstalk swap thresholds to close it, against the specification's 32%.
Idle power rose from 1.11% to 1.29% of full load, against 15%. The channels
stay at 11.88 um between the pairs.

Not checked
-----------

The coupling between the top's wires over a partition and the partition's
own wires is in neither SPEF. The spacing of the ruled nets is the router's;
sign-off's routing check holds them to the LEF's spacing only, and no own
check measures it.
