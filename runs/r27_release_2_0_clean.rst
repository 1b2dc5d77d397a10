r27: release 2.0 from a clean checkout, with the release bars at both levels
============================================================================

Commit b83b7bb was cloned into a new folder with the locked specification
beside it, so sign-off's ``lock`` check applied, and both levels were built
and signed off from an empty build folder::

    make -j2 all top-all     21:39:11 to 21:45:54
    make signoff             21:45:54 to 22:43:55

Against the working run r26, commit b83b7bb adds only the pending list and
run record r25. The layouts came out byte for byte as in r26: top DEF
``ecb67d3d...``, top GDS ``724552d3...``, partition DEF ``10964329...``,
partition GDS ``e3b03e81...``, although r26 laid the partition out on four
threads and this run on six.

Verdicts of ``make signoff``
----------------------------

::

    SIGNOFF PASS rpe_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rpe_top: 31 passed; not applicable: frozen, antenna, rebuilt
    floorplan check build/rpe_part/final/rpe_part.def: PASS
    floorplan check build/rpe_top/final/rpe_top.def: PASS
    SPINE LATENCY PASS
    SCAN_SHIFT PASS
    RESET_XSIM PASS
    FLAT ENGINE PASS
    FLAT SPEF PASS
    flat_engine: self-test PASS
    FLAT_TIMING PASS
    IDLE_POWER ratio 0.0121 limit 0.15 PASS
    CROSSTALK PASS (levels part top flat stitched, modes func shift)
    RULE SPACING PASS (rpe_part.def): 134 ruled nets, none under its rule
    RULE SPACING PASS (rpe_top.def): 652 ruled nets, none under its rule
    RULE SPACING FAIL (moved.def): 1 places under the rule on 1 ruled nets
    RULE SPACING SELF-TEST PASS
    CDC SS order margin 849.2 ps
    CDC FF order margin 843.5 ps

The ``moved.def`` line is the rule spacing check's self-test, which plants
one violation and must see it fail. At the top ``lock`` passed 3 of 3,
``equiv`` 6 of 6, ``rtl`` 6 of 6, ``crossings`` 7 of 7, ``faults`` 13 of
13, ``goals`` 3 of 3 and ``record`` 21 of 21, against the figures that r26
recorded; the partition's ``record`` passed 20 of 20. Coverage at the top is
827 of 827 lines and 362 of 362 branches, and the mutant scores are 90%
and 100% at the top and 100% and 100% in the partition, with the three
survivors of every release since 1.0.

Figures
-------

Every figure equals run record r26's: partition setup +91.4 ps, hold
+8.2 ps, 27.35 mW, IR drop 0.228%; top setup +90.3 ps, hold +12.5 ps,
113.27 mW, IR drop 0.990%; flat timing on the flat extraction +90.0 ps
setup at SS and +8.2 ps hold at FF; crosstalk, byte for byte the same
summary:

.. code-block:: text

   level    mode   corner check      plain     terms     bound
   part     func   SS     setup       91.4      72.1      81.5
   top      func   SS     setup       89.8      40.0      66.3
   top      shift  FF     hold        12.5       4.5       8.1
   flat     func   SS     setup       89.9      28.4      71.0
   flat     shift  FF     hold         8.2       5.2       5.7
   stitched shift  FF     hold         8.1       4.2       9.3
   glitch: 0 nets over the threshold

Release bars
------------

Both release runs read the build above, each with its own output folder,
one after the other once ``make signoff`` had ended::

    signoff run signoff/rpe_top.toml --release -j 8 --out build/release_top     22:46:04 to 23:06:17
    SIGNOFF PASS rpe_top: 31 passed; not applicable: frozen, antenna, rebuilt      (1,213 s)
    signoff run signoff/rpe_part.toml --release -j 8 --out build/release_part   23:06:17 to 23:13:53
    SIGNOFF PASS rpe_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (456 s)

The hand-off manifest was then made on this build (``make handoff
release-manifest``), with only the regenerated pictures differing from the
commit in the work tree.

Pictures
--------

.. image:: ../doc/images/rpe_top_routed.png
   :width: 180

.. image:: ../doc/images/rpe_top_spine.png
   :width: 400

The routed top and a window of the spine's routed tracks, from this build.
