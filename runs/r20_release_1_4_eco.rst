r20: release 1.4's patched top, working sign-off
================================================

Release 1.4 is release 1.3's routed top with the metal-only patch of
*Gouda-RPE metal-only ECO*. This run is the whole sign-off of the working
build at commit 6397811, after the ECO routing gained its rule keep-outs
(commit 2def3de)::

    make signoff

The base was first rebuilt from its sources of record, and its checksums
are those of release 1.3's manifest (``sha256sum -c eco/base.sha256``: top
DEF ``96e4706b...``, top GDS ``31cca1fd...``, partition GDS ``c519eb0a...``
and DEF ``eceaab43...``, LEF and views). The ECO stage then patched,
routed and finished the top (``make eco-final``, about 80 s). ``make
cdc-order`` ran afterwards on the same build at commit d6854e5, which adds
it to ``make signoff``.

The rule spacing check on an earlier routing of the patch
-----------------------------------------------------------

The first ``make signoff`` of release 1.4 (commit 2f1ca7e, without the keep-outs)
passed sign-off at both levels and failed ``make rule-spacing`` on the
patched top::

    RULE SPACING FAIL (rpe_top.def): 17 places under the rule on 7 ruled nets

The places were new patch wires (``eco_clear_hold_next``, ``_07372_``,
``_07645_``, ``_10831_``, ``_07367_``, ``_00003_``, ``_00498_``) at 18 nm on M3
and 24 nm on M4 beside clock wires of the base, against rules of 36 and
48 nm: the ECO router held the base as special wiring and kept only the
LEF's spacing to it. The keep-outs of commit 2def3de fixed it, and this run
passes the check.

Verdicts
--------

::

    SIGNOFF PASS rpe_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rpe_top: 32 passed; not applicable: antenna, rebuilt
    floorplan check build/rpe_part/final/rpe_part.def: PASS
    floorplan check build/rpe_top_eco/final/rpe_top.def: PASS
    SPINE LATENCY PASS
    SCAN_SHIFT PASS                       (partition 4 chains, top 20 chains)
    FLAT_TIMING PASS
    IDLE_POWER ratio 0.0129 limit 0.15 PASS
    CROSSTALK PASS (levels part top flat, modes func shift)
    RULE SPACING PASS (rpe_part.def): 134 ruled nets, none under its rule
    RULE SPACING PASS (rpe_top.def): 545 ruled nets, none under its rule
    RULE SPACING SELF-TEST PASS

At the top ``frozen`` passed 20 of 20 (seven ``keep`` items and thirteen
layers), ``goals`` 8 of 8 (cells added, removed, resized and moved 0 each,
nets rerouted 37), ``faults`` 13 of 13, ``equiv`` 6 of 6 and ``rtl`` 6 of 6
against the fixed RTL, ``crossings`` 7 of 7, ``record`` 21 of 21 and
``lock`` 3 of 3. The mutant scores are release 1.3's: 90% at the top (27 of
30, the three survivors of every release since 1.0) and 100% in the
partition, and 100% of the control mutants at both levels.

Timing and figures
------------------

.. code-block:: text

   sign-off      partition  setup +89.9 ps  hold +7.8 ps     top  setup +78.8 ps  hold +11.5 ps
                 top shift setup +277.7 ps
   top           power 113.08 mW, IR drop 0.990%, wire 187,190 um, 17,047 cells placed,
                 worst slew spare_10_aoi22/B2 249.1 ps (limit 320 ps)

   flat, plain   mode   corner check    worst (ps)  crossing (ps)  unconstrained
                 func   SS     setup          80.8          206.0              0
                 func   FF     hold            7.8           47.8              0
                 shift  SS     setup         277.7         6613.2              0
                 shift  FF     hold            7.8           47.8              0

Crosstalk (``build/crosstalk/summary.txt``, 869 s):

.. code-block:: text

   level mode   corner check      plain     terms     bound
   part  func   SS     setup       89.8      70.3      78.9
   part  func   FF     hold         7.8       7.1       6.4
   top   func   SS     setup       78.3       9.3      58.8
   top   func   FF     hold        11.5       9.4      11.1
   top   shift  SS     hold        33.0       4.9      32.2
   flat  func   SS     setup       81.6      27.1      58.8
   flat  func   FF     hold         7.8       6.8       9.8
   flat  shift  FF     hold         7.8       6.3       9.8
   Worst stage delta of each class on the worst 20 paths a side (ps):
     channel              +88.9 _00713_ (top shift SS setup)
     partition internal   +63.6 net363 (part shift SS setup)
   glitch: 0 nets over the threshold

The worst glitch is on the spine trunk ``_09982_`` at the top and flat, at
SS: 232.50 mV, 36.9% of the supply, against the SLVT margin of 232.5 mV
(release 1.3: 232.37 mV). It passes by less than 0.001 mV.

Patch paths (``make eco-paths``), worst slack through each group of gates,
functional mode, plain and with crosstalk terms:

.. code-block:: text

   ECO SS setup spare_10_xor2/Y        plain   407.9 ps terms   271.5 ps from u_cdc.core_live to u_cdc.snapshot_ack
   ECO SS setup spare_ahb_aoi22/Y      plain   846.7 ps terms   742.9 ps from hresetn to spare_ahb_flop/D
   ECO FF hold spare_ahb_inv/Y         plain    40.5 ps terms    29.9 ps from spare_ahb_flop/QN to spare_ahb_flop/D
   ECO FF hold _16933_/Y               plain    51.4 ps terms    35.0 ps from hresetn to u_cdc.snapshot_wait

Order of the live flag and the acknowledge at the fabric's synchronizer
(``make cdc-order``)::

    CDC SS live arrival 222.5 ps, acknowledge arrival 168.1 ps, order margin 787.3 ps
    CDC FF live arrival 100.2 ps, acknowledge arrival 76.2 ps, order margin 817.7 ps
    both captured on clknet_leaf_7_hclk

Patched nets
------------

.. figure:: ../doc/images/rpe_top_eco.png
   :width: 200

   The area of the patch, with the 37 rerouted nets drawn over the cells
   (``make eco-final``).

Not run
-------

``signoff run --release`` was not run on this build; see the clean-checkout
record of release 1.4.
