r13: release 1.1 from a clean checkout, and the release bars
==============================================================

Commit 0de9615 was cloned into a new folder, ``build/`` was linked to an
empty folder under ``/var/cache``, and the whole sign-off ran with one
command, in a shell with only ``PATH``, ``HOME``, ``FLOW_HOME``,
``PDK_ROOT`` and ``PYTHON_EXE`` set::

    time make signoff

It built both levels from their RTL to GDS at six threads a stage, ran the
sign-off of the partition and then of the top at ``-j 8``, and then the
project's own checks on the routed netlists with the sign-off's
parasitics. It started at 20:29 and took 38 min 16 s, with nothing else
running on the machine but, in its last seconds, the start of the
partition's release run below. Two earlier starts, on commits a7fb4a7 and
3054a26, were stopped after a few minutes, so that the open items of
``tb/pending`` and the rule that counts the tracks over a spare cell could
be committed first. The first of them reached SIGNOFF PASS for the
partition before it was stopped.

Verdicts
--------

::

    SIGNOFF PASS rpe_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rpe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    floorplan check build/rpe_part/final/rpe_part.def: PASS
    floorplan check build/rpe_top/final/rpe_top.def: PASS
    SPINE LATENCY PASS
    SCAN_SHIFT PASS
    RESET_XSIM PASS
    FLAT_TIMING PASS
    IDLE_POWER ratio 0.0111 limit 0.15 PASS

The ``record`` check passed at both levels (20 of 20 and 21 of 21 figures
within 2% of ``runs/signoff.csv``, which run record r12 wrote), and the
``lock`` check passed with the locked bench, cases and SRAM model and the
open items of ``tb/pending``.

Against r12
-----------

The GDS, DEF and routed netlist of both levels and the partition's LEF
and Liberty views are byte-identical to those of run record r12, and every
figure of the sign-off reports came out the same:

.. list-table::
   :header-rows: 1

   * - figure
     - ``rpe_part``
     - ``rpe_top``
   * - setup slack, SS (ps)
     - +34.7
     - +67.5
   * - hold slack, FF (ps)
     - +11.0
     - +10.5
   * - placed cells, sign-off count
     - 17,097
     - 16,533
   * - power at TT (mW)
     - 27.28
     - 112.83
   * - static IR drop, worst rail
     - 0.168%
     - 0.987%
   * - mutants caught (all, control)
     - 30 of 30, 20 of 20
     - 27 of 30, 20 of 20

The own checks gave the figures of run record r12: flat timing setup
+34.7 ps at SS and hold +31.7, +17.9 and +10.5 ps at SS, TT and FF in the
functional mode, shift setup +252.8 ps and hold +10.5 ps, no
unconstrained endpoint; idle power 0.610 mW against 54.856 mW at full
load; every spine bit 2 cycles for all
four placements; every ``clk`` chain within 0.2% of the mean.

Release bars
------------

``signoff run --release`` then ran on the same build at both levels, each
with its own ``--out``, the partition first.

::

    SIGNOFF PASS rpe_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rpe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry ``"release": true``. The partition took 6 min and the
top 16 min, and their figures are those of the runs above. No bar failed,
so ``tb/pending`` lists none. The same bars passed on the release 1.0
build before the changes, in 9 and 31 min at ``-j 8`` and ``-j 6``.

Not run
-------

* The spare cells were not used in a trial ECO.
* Crosstalk was not analysed.

``make handoff`` then built the hand-off views in the same checkout, and
``make release-manifest`` wrote ``doc/release_manifest.txt``. Its header
notes that the pictures in ``doc/images`` differed from the commit in
that checkout, because ``make signoff`` draws them again. They are
byte-identical to the ones committed with release 1.1.
