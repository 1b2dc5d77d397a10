r21: release 1.4 from a clean checkout, and the release bars
============================================================

Commit d6854e5 was cloned into a new folder, ``build/`` was linked to an
empty folder under ``/var/cache``, and both levels were built and signed
off with::

    make all top-all eco-final
    make signoff

The builds ran from 10:05 to 11:57 at six threads a stage, beside other
work on the machine, and rebuilt release 1.3's routed top and partition,
which ``eco/base.sha256`` checks against release 1.3's manifest before the
patch. The patched top's DEF, GDS and netlist are those of run record r20
byte for byte (DEF ``397b359d...``, GDS ``8e319108...``, netlist
``4d7100f1...``). ``make signoff`` started at 14:13. The clone had no
locked specification beside it, so sign-off's ``lock`` check was not
applicable in this run; ``signoff lock`` passed in the clone once it was
there, and ``lock`` passed at both levels in run record r20.

Verdicts
--------

::

    SIGNOFF PASS rpe_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rpe_top: 31 passed; not applicable: lock, antenna, rebuilt
    floorplan check build/rpe_part/final/rpe_part.def: PASS
    floorplan check build/rpe_top_eco/final/rpe_top.def: PASS
    SPINE LATENCY PASS
    SCAN_SHIFT PASS                       (partition, then top)
    RESET_XSIM PASS
    FLAT_TIMING PASS
    IDLE_POWER ratio 0.0129 limit 0.15 PASS

At the top ``frozen`` passed 20 of 20, ``goals`` 8 of 8 (nets rerouted 37,
no cell added, removed, resized or moved), ``faults`` 13 of 13 and
``record`` 21 of 21, and the mutants kept the three survivors of every
release since 1.0. The sign-off figures equal run record r20's: partition
setup +89.9 ps and hold +7.8 ps, top setup +78.8 ps and hold +11.5 ps,
top power 113.08 mW, wire 187,190 um. Flat, plain: func setup +80.8 ps at
SS (crossing paths +206.0 ps), shift setup +277.7 ps, hold +7.8 ps at FF.

The own checks that follow idle power in ``make signoff`` (crosstalk, rule spacing, the patch paths and ``cdc-order``) were still
running when this record was written; their figures for the same bytes
are those of run record r20.

Release bars
------------

``signoff run signoff/rpe_part.toml --release -j 8`` ran on the same build
with its own output folder, with the locked specification beside the
clone::

    SIGNOFF PASS rpe_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (13 min 4 s)

The top's release run (about 40 minutes, most of it the DRC deck) was not
made in this release's time, and stays open.

Hand-off
--------

``make handoff release-manifest`` ran on the working build of run record
r20, whose files are those of this run byte for byte, and wrote
``doc/release_manifest.txt``.
