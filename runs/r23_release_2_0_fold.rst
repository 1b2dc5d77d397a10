r23: release 2.0's sources with both ECOs folded in
====================================================

Releases 1.2 and 1.4 were metal-only ECOs, so their changes to the model,
the RTL, the bench and the cases stood as patches in ``eco/``, and make
applied them to copies of the sources (``build/eco`` for the top's layout,
``build/fix`` for the bench, the reference netlist and the equivalence
checks). Release 2.0 lays both levels out anew, so we applied the patches
once to the sources of record, in the order that ``make fix-sources``
applies them, and removed the copies, the ECO stage, its ``[frozen]``
table, the ECO goals and ``eco/base.sha256`` from the build (commit
c44e93b)::

    for patch in core_live_model core_live_rtl core_live_bench \
            snapshot_model snapshot_rtl snapshot_bench; do
        patch -s -p1 < eco/$patch.patch
    done

The bench's default case folder was then set back to ``tests/cases``.
Both levels now build from ``rtl/``, and the top's design description
names ``rtl/``, ``tb/``, ``tests/cases`` and ``model/`` only.

Folded files against release 1.4's fixed copy
---------------------------------------------

Release 1.4's fixed copy was made from a checkout of commit 9d57a84 in a
scratch folder, and every folded folder was compared with it::

    REF=/tmp/fold_r14
    git archive 9d57a84 | tar -x -C $REF
    (cd $REF && mkdir build && make fix-sources)
    for folder in rtl tb model tests/cases; do
        diff -r $folder $REF/build/fix/$folder
    done

Both sides hold 87 files. The comparison printed this difference in
``tb/rpe_tb.sv`` and a difference in each of the 13 fault patches, and
nothing else:

.. code-block:: text

   diff -r tb/rpe_tb.sv /tmp/fold_r14/build/fix/tb/rpe_tb.sv
   147c147
   <   string        case_dir = "tests/cases";  // other TAPS builds read cases generated for them
   ---
   >   string        case_dir = "build/fix/tests/cases";  // other TAPS builds read cases generated for them

.. list-table::
   :header-rows: 1

   * - files
     - against ``build/fix``
     - reason
   * - ``rtl/`` (23 files), ``model/`` (3), ``tests/cases/*.hex`` (45,
       the six of ``core_live`` and ``snapshot_reset`` new)
     - equal byte for byte
     -
   * - ``tb/rpe_tb.sv``, ``tb/rpe_gate_check.sv``, ``tb/pending``
     - equal but for line 147 of ``tb/rpe_tb.sv``
     - the default case folder named the copy, and the cases are now in
       ``tests/cases``. Every run of sign-off and CI gives the folder or
       reads the default from the project's root.
   * - ``tests/cases/faults/*.patch`` (13)
     - different
     - each was a patch of a patch in ``eco/``, and is now a patch of
       ``rtl/`` with the same first line

Each new fault patch gives release 1.4's faulty RTL exactly. Every old
fault was applied to the patches of ``eco/`` in a copy of commit 9d57a84,
the patches then applied as ``make fix-sources`` applies them, and the
result compared with a copy of ``rtl/`` under the new patch::

    PATCHES="core_live_model core_live_rtl core_live_bench snapshot_model snapshot_rtl snapshot_bench"
    for fault in $REF/tests/cases/faults/*.patch; do
        name=$(basename $fault .patch)
        old=/tmp/fold_faults/$name new=/tmp/fold_check/$name
        mkdir -p $old/tests $new
        cp -r $REF/rtl $REF/tb $REF/model $REF/eco $old/
        cp -r $REF/tests/cases $old/tests/
        patch -s -p1 -d $old < $fault
        for patch in $PATCHES; do patch -s -p1 -d $old < $old/eco/$patch.patch; done
        cp -r rtl $new/
        patch -s -p1 -d $new < tests/cases/faults/$name.patch
        diff -r -q -x '*.orig' $new/rtl $old/rtl && echo "$name: equal"
    done

All 13 printed ``equal``. The only other file in the old copies is
``rtl/top_cdc.sv.orig`` of ``core_live_unsynchronized``, a backup that
``patch`` leaves where a hunk lands with an offset.

Layout from the folded sources
------------------------------

The layout settings of both levels are those of release 1.4. ``make all``
and then ``make top-all`` ran one after the other at six threads. The
partition came out byte for byte as in release 1.4's manifest (GDS
``c519eb0a...``, DEF ``eceaab43...``, LEF and the three timing views). The
top took 419 s from synthesis to GDS. Figures from the flow's own reports,
against the build of run record r22, whose top was release 1.3's layout
before the metal-only patch:

.. list-table::
   :header-rows: 1

   * - figure
     - run record r22
     - this run
   * - synthesized cells, registers
     - 13,953, 6,185
     - 13,903, 6,186
   * - placed cells (no taps, fill or macros), buffers
     - 17,018, 2,205
     - 17,139, 2,379
   * - global route overflow, router violations
     - 5, 0
     - 13, 0
   * - final setup at SS, hold at FF
     - +24.9 ps, +10.0 ps
     - +22.9 ps, +9.5 ps

The extra register is ``u_cdc.snapshot_sent``, which is now an ordinary
scan flop (``SDFHx1``) on ``hclk``.

Planted faults
--------------

::

    signoff run signoff/rpe_top.toml --only faults -j 6 --out /var/cache/gouda-rpe/fold-faults
    PASS  faults       13 of 13 items passed, 167 s

The bench's faults no longer need a build or a ``needs`` entry, since the
bench compiles ``rtl/`` and reads the cases in the project's own copy. The
crossing fault builds ``build/rpe_top/reference.def`` (the top's
synthesized netlist of the faulty RTL, written unplaced) and puts it where
the routed DEF stands. The first error of each bench run:

.. code-block:: text

   core_live_late            ERROR 19784.728 ns: CORE_LIVE 1 in a STATUS read ending at 19782.228 ns, hclk edge 3 after the live flag went from 1 to 0
   core_live_stuck           ERROR 17654.387 ns: read of 004: expected 00000008 (mask 00000008), got 00000001
   core_live_unsynchronized  ERROR 19779.727 ns: CORE_LIVE 0 in a STATUS read ending at 19777.227 ns, hclk edge 1 after the live flag went from 1 to 0
   core_live_write_phase     ERROR 25408.128 ns: read of 004: expected 00000008 (mask fffffff8), got 00000001
   snapshot_ack_reset        ERROR 19832.236 ns: STATUS bit 1 reads 1 with no snapshot pending
   snapshot_repeat           ERROR 23755.363 ns: STATUS bit 1 fell with CORE_LIVE at 0
   snapshot_pending_toggles  ERROR 19787.229 ns: STATUS bit 1 reads 1 with no snapshot pending
   snapshot_request_dropped  ERROR 72288.127 ns: read of 100: expected 0000036f (mask ffffffff), got 00000188
   snapshot_clear_reset      ERROR 87568.072 ns: read of 004: expected 00000000 (mask 00000004), got 0000000c
   snapshot_lost_live        ERROR 41765.745 ns: snapshot still pending after 2000 STATUS reads   (workload run)
   snapshot_ack_inverted     ERROR 19832.236 ns: STATUS bit 1 reads 1 with no snapshot pending
   snapshot_ack_no_clear     checks/reset_xsim: UNKNOWN hclk cycle 122: STATUS = 0000000000000000000000000000000X
   snapshot_unsynchronized   crossings:synchroniser/u_cdc.config_request: u_cdc.snapshot_request to u_cdc.snapshot_ack:
                             stage 1 of 2 (u_cdc.snapshot_ack) must feed one flip-flop of its own clock and nothing else

Bench and own checks on the folded top
--------------------------------------

::

    signoff run signoff/rpe_top.toml --only lock,design,bench -j 6 --out /var/cache/gouda-rpe/fold-bench
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 10 s
    figures: bench_view_pixels_per_cycle=3.9935 bench_load_start_ns=2045.8 bench_load_end_ns=10653
             bench_idle_start_ns=12458 bench_idle_end_ns=29292 bench_cycles=35934

The figures equal the top's rows of ``runs/signoff.csv``. On the routed
top of this run:

.. code-block:: text

   floorplan check build/rpe_top/final/rpe_top.def: PASS
   SPINE LATENCY PASS
   SCAN_SHIFT PASS                  (20 chains, the hclk chain 333 flops against 332 in release 1.4)
   RESET_XSIM PASS
   IDLE_POWER ratio 0.0118 limit 0.15 PASS   (0.653 mW idle against 55.374 mW, release 1.4: 1.29%)

CI
--

``.ci/run`` in a clean clone of commit 8b27c30 printed ``CI PASS`` in
9 min 22 s. The partition's bench now runs the folded bench and top RTL
around the partition and passed 14 of 14 with the figures of
``runs/signoff.csv``. The top kept full line and branch coverage (827 of
827, 362 of 362) and the mutant scores of release 1.4 (90% at the top with
the same three survivors, 100% in the partition). The root gate checker,
the TAPS runs, the partition's equivalence proof and floorplan check, both
early checks and the spine latency check passed.

What was removed, and what was not run
--------------------------------------

* ``make eco-paths`` timed the paths through the gates of the metal-only
  patch. Without a patch it has nothing to judge and left the build with
  the ECO stage. The order of the live flag and the acknowledge
  (``make cdc-order``) stays and reads the routed top.
* No whole sign-off ran on this build, so flat timing, crosstalk, rule
  spacing and ``cdc-order``, which read sign-off's parasitics, were not run,
  and neither were ``equiv``, ``rtl``, ``crossings`` and the layout checks
  of sign-off.
* ``make top-all`` rewrote the four pictures of the top in ``doc/images``
  from this layout. They were put back to release 1.4's and are not part
  of this change.
