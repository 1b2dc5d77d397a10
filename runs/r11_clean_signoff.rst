r11: make signoff from a clean checkout
======================================

Commit d450408 was cloned into a new folder, ``build/`` was linked to an
empty folder under ``/var/cache``, and the whole sign-off ran with one
command::

    time make signoff

It built both levels from their RTL to GDS at six threads a stage, ran
the sign-off of the partition and then of the top at ``-j 8``, and then
the project's own checks on the routed netlists with the sign-off's
parasitics. It started at 15:08 and took 56 min 49 s. For about 30 minutes of
that a second sign-off ran beside it on the same machine, started by
``make handoff`` in another checkout whose bench had changed since its
last sign-off. That run was stopped, and it does not change any figure
below, but the wall time is longer than a run alone.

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
    IDLE_POWER ratio 0.0110 limit 0.15 PASS

The ``record`` check passed at both levels (20 of 20 and 21 of 21
figures within 2% of ``runs/signoff.csv``, which r10 wrote).

Against r10
-----------

Every figure that the README quotes came out the same as in r10:

.. list-table::
   :header-rows: 1

   * - figure
     - r10
     - r11
   * - partition setup at SS, hold at FF (ps)
     - +29.4, +12.4
     - +29.4, +12.4
   * - top setup at SS, hold at FF (ps)
     - +41.1, +9.8
     - +41.1, +9.8
   * - placed cells, partition and top
     - 17,087 and 19,264
     - 17,087 and 19,264
   * - power at TT, partition and top (mW)
     - 27.24 and 112.86
     - 27.24 and 112.86
   * - static drop, partition and top, VDD (%)
     - 0.197 and 0.986
     - 0.197 and 0.986
   * - flat timing, func setup at SS, hold at FF (ps)
     - +29.4, +9.8
     - +29.4, +9.8
   * - flat timing, shift setup at SS, hold at FF (ps)
     - +271.8, +9.8
     - +271.8, +9.8
   * - idle against full load
     - 0.0110
     - 0.0110
   * - spine latency, down and up
     - 2 and 2 cycles
     - 2 and 2 cycles

The layouts are the same files. Between the r10 build and this one the
GDS, DEF, routed netlist and final SPEF of both levels, the partition's
LEF and its three Liberty views, and both synthesized netlists have the
same SHA-256. The sign-off's SPEF of each level differs only in its
``*DATE`` line.

Hand-off
--------

After the run, ``make handoff`` ran in the same checkout in 10 s. It found
every sign-off input unchanged and signed nothing off again, and its
manifest records a clean work tree at commit d450408. ``make
release-manifest`` copied the manifest to ``doc/release_manifest.txt``.
The layout pictures that the run wrote into ``doc/images`` were the
committed ones, byte for byte.

Not run
-------

* The sign-off's ``--release`` bars.
* ``make analyses`` in this checkout. The analyses of run record r09 read
  the r10 build, whose layout files are the same as these.
