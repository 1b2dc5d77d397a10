r26: release 2.0 signed off in the working build
=================================================

Both levels of release 2.0 were laid out from the folded sources (run record
r23) with the fixes of run record r25, the partition on four threads and the
top on six, from the settings of commit 7199ae1, and signed off in the
working build. The own checks ran on commit d1f699e, which has the flat
extraction merged in. Both sign-off runs took ``--record``, which wrote
release 2.0's figures into ``runs/signoff.csv`` for the ``record`` check of
later runs::

    signoff run signoff/rpe_part.toml -j 8 --record    21:00 to 21:07
    signoff run signoff/rpe_top.toml -j 8 --record     21:12 to 21:31
    make signoff-checks (the own checks, sign-off not run again)   21:32 to 22:04

Verdicts
--------

::

    SIGNOFF PASS rpe_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rpe_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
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
    RULE SPACING SELF-TEST PASS
    CDC SS order margin 849.2 ps
    CDC FF order margin 843.5 ps

``record`` is not applicable in a run that writes the file. ``faults``
passed 13 of 13 and ``mutants`` kept the three survivors of every release
since 1.0. The top has 20 scan chains: 16 of 1,090 flops through the
partitions, three of 1,093 and the hclk chain of 333, which now holds
``u_cdc.snapshot_sent``.

Figures
-------

::

    rpe_part   setup +91.4 ps, hold +8.2 ps, power 27.35 mW, IR drop 0.228% (VDD), wire 140,581 um
    rpe_top    setup +90.3 ps, hold +12.5 ps, power 113.27 mW, IR drop 0.990% (VDD), wire 197,698 um,
               13,899 synthesized cells, 27,485 timed endpoints
    idle       0.674 mW against 55.943 mW over a tile period of full load at TT (1.21%)

Flat timing (``checks/flat_timing``), in ps, worst and through a partition
pin:

.. code-block:: text

   reading   mode   corner check   worst   crossing
   stitched  func   SS     setup    91.4      171.8
   stitched  func   SS     hold     23.1       65.0
   stitched  func   TT     hold     13.9       56.1
   stitched  func   FF     hold      8.2       44.4
   stitched  shift  SS     setup   282.6
   stitched  shift  FF     hold      8.2       29.9
   flat      func   SS     setup    90.0      171.3
   flat      func   SS     hold     23.1       68.2
   flat      func   TT     hold     14.0       58.4
   flat      func   FF     hold      8.2       45.4
   flat      shift  SS     setup   282.6
   flat      shift  FF     hold      8.2       30.2

Crosstalk (``build/crosstalk/summary.txt``, 686 s), the rows that bind:

.. code-block:: text

   level    mode   corner check      plain     terms     bound
   part     func   SS     setup       91.4      72.1      81.5
   top      func   SS     setup       89.8      40.0      66.3
   top      shift  FF     hold        12.5       4.5       8.1
   flat     func   SS     setup       89.9      28.4      71.0
   flat     shift  FF     hold         8.2       5.2       5.7
   stitched func   SS     setup       91.4      28.8      71.0
   stitched shift  FF     hold         8.1       4.2       9.3
   glitch: 0 nets over the threshold

The worst listed net at every level is a test net at 30.9% of the supply
at SS (90% of the SLVT margin is 33.2%), and the worst spine trunk reads
28.1% flat. Flat setup with the terms is set by a partition's internal
path, ``u_part3/_00944_``, whose launch clock path the top adds; the top's
own worst is the gather's read path into ``u_output.out_data``.

Not run
-------

``signoff run --release`` was not run on this build. The partition was laid
out on four threads here and on six in the clean run r27, which gave the
same layouts byte for byte.
