r22: release 1.4 from a clean checkout, with the release bars at both levels
============================================================================

Commit 343e5ef was cloned into a new folder with the locked specification
beside it, so sign-off's ``lock`` check applied, and both levels were built
and signed off from an empty build folder::

    make all top-all eco-final     16:09:29 to 16:18:12
    make signoff                   16:18:12 to 17:09:59

Against commit d6854e5 of run record r21, commit 343e5ef hashes every file
under ``tests/cases`` for the source copies (the planted faults' patches
were left out of the hash before) and words the crosstalk row of
``tb/pending`` for releases 1.3 and 1.4. Nothing else ran on the machine.
The base passed ``sha256sum -c eco/base.sha256`` against release 1.3's
manifest before the patch, and the patched top came out byte for byte as in
run records r20 and r21: DEF ``397b359d...``, GDS ``8e319108...``, netlist
``4d7100f1...``; the partition's GDS is ``c519eb0a...``.

Verdicts of ``make signoff``
----------------------------

::

    SIGNOFF PASS rpe_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rpe_top: 32 passed; not applicable: antenna, rebuilt
    floorplan check build/rpe_part/final/rpe_part.def: PASS
    floorplan check build/rpe_top_eco/final/rpe_top.def: PASS
    SPINE LATENCY PASS
    SCAN_SHIFT PASS
    RESET_XSIM PASS
    FLAT_TIMING PASS
    IDLE_POWER ratio 0.0129 limit 0.15 PASS
    CROSSTALK PASS (levels part top flat, modes func shift)
    RULE SPACING PASS (rpe_part.def): 134 ruled nets, none under its rule
    RULE SPACING PASS (rpe_top.def): 545 ruled nets, none under its rule
    RULE SPACING FAIL (moved.def): 1 places under the rule on 1 ruled nets
    RULE SPACING SELF-TEST PASS
    CDC SS order margin 787.3 ps
    CDC FF order margin 817.7 ps

The ``moved.def`` line is the rule spacing check's self-test, which plants
one violation and must see it fail. At the top ``lock`` passed 3 of 3,
``frozen`` 20 of 20, ``goals`` 8 of 8, ``faults`` 13 of 13, ``record`` 21
of 21, ``equiv`` 6 of 6, ``rtl`` 6 of 6 and ``crossings`` 7 of 7. The
mutants kept the three survivors of every release since 1.0:

.. code-block:: text

   survivor 12 (all): build/fix/rtl/rpe_top.sv:67: u_reset.u_bypass.test_mode inverted in 'test_mode || scan_en', in the logic of u_gate_part0.test_enable
   survivor 19 (all): rtl/top_idle.sv:40: 'quiet_count != '0' stuck at 0, in the logic of u_idle.wake
   survivor 23 (all): rtl/part_scatter.sv:85: bit 1 of '(29'(prod[3]) <<< 12) + (29'(prod[2]) <<< 8)' stuck at 0, in the logic of u_part1.g_view[1].u_scatter.rounded

Figures
-------

Every figure equals run record r20's:

.. code-block:: text

   sign-off    partition setup +89.9 ps, hold +7.8 ps, power 27.35 mW, 15,027 cells synthesized
               top setup +78.8 ps, hold +11.5 ps, power 113.08 mW, IR drop 0.990% (6.93 mV),
               wire 187,190 um, clock slew 30.8 ps, 27,483 timed endpoints
   flat        func setup +80.8 ps at SS (crossing +206.0 ps), shift setup +277.7 ps,
               hold +7.8 ps at FF in both modes, no unconstrained endpoint

Crosstalk (``build/crosstalk/summary.txt``, 466 s), the top and flat rows:

.. code-block:: text

   level mode   corner check      plain     terms     bound
   top   func   SS     setup       78.3       9.3      58.8
   top   func   FF     hold        11.5       9.4      11.1
   top   shift  SS     hold        33.0       4.9      32.2
   flat  func   SS     setup       81.6      27.1      58.8
   flat  func   FF     hold         7.8       6.8       9.8
   flat  shift  FF     hold         7.8       6.3       9.8
   glitch: 0 nets over the threshold

The worst glitch is again the spine trunk ``_09982_`` at SS, 232.4999 mV
against the margin of 232.5 mV (36.9% of the supply), at the top and flat.

The patch's paths (``make eco-paths``): setup at SS at worst +407.9 ps
plain and +271.5 ps with crosstalk terms (``u_cdc.core_live`` to
``u_cdc.snapshot_ack``); hold at FF at worst +40.5 ps plain and +29.9 ps
with terms (``spare_ahb_flop`` to itself).

Release bars
------------

Both release runs read the build above, each with its own output folder,
one after the other once ``make signoff``'s own sign-off runs had ended::

    signoff run signoff/rpe_top.toml --release -j 8 --out build/release_top     16:53:02 to 17:14:25
    SIGNOFF PASS rpe_top: 32 passed; not applicable: antenna, rebuilt      (1,283 s)

    signoff run signoff/rpe_part.toml --release -j 8 --out build/release_part   17:28:37 to 17:36:16
    SIGNOFF PASS rpe_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (459 s)

The top's release run ran beside the own checks of ``make signoff``
(crosstalk, rule spacing, patch paths, ``cdc-order``), which are not
sign-off runs. Its ``drc`` passed 3 of 3 in 1,124 s; the deck ran on 168 of
the die's 840 windows, as in every top run, with 83,244 markers in the 14
rules that stock blocks break too, which sign-off does not judge.

Hand-off
--------

``make handoff release-manifest`` on this build wrote
``doc/release_manifest.txt``. Every DEF, GDS, netlist, SDC, LEF and Liberty
view has the checksum of the manifest of run record r20. The six SPEF files
have the same sizes and other checksums: they carry the extraction's date
in their ``*DATE`` line, and r20's files no longer exist, so the rest of
them was not compared.
