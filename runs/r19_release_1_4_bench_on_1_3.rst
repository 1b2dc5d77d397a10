r19: release 1.4's bench on release 1.3's RTL
=============================================

Release 1.4 fixes the snapshot handshake across resets, as *Gouda-RPE
specification*, section *Snapshots across resets*, gives it (commits
7b03d60 and 02623dd). The model and the bench were extended from that
section before the RTL changed (commits 3620e76 and 73c0463), and the new
bench was first run on release 1.3's RTL, that is with the model and bench
patches but without ``eco/snapshot_rtl.patch``::

    FIX_PATCHES="eco/core_live_model.patch eco/core_live_rtl.patch eco/core_live_bench.patch \
        eco/snapshot_model.patch eco/snapshot_bench.patch" make fix-sources
    signoff run signoff/rpe_top.toml --only design,bench -j 8 --out build/so_r13

It failed, in the two runs that hold the new checks, and the other ten runs
passed::

    PASS  design       14 of 14 items passed, 0 s
    FAIL  bench        14 of 16 items passed, 7 s
            fail run/test=core_reset,verilator+seed+3,next=core_live: BENCH FAIL, ...
            fail run/test=fabric_reset,next=snapshot_reset: BENCH FAIL, ...

The first lines of each failing run::

    run core_live, seed 1
    ERROR 19784.728 ns: STATUS bit 1 reads 1 with no snapshot pending, STATUS read ending at hclk edge 7912 (19782.228 ns)

    run snapshot_reset, seed 1
    snapshot case 9 at 11624.298 ns, parity open, error clear 0
    ERROR 11640.925 ns: STATUS bit 1 reads 1 with no snapshot pending, STATUS read ending at hclk edge 4655 (11638.425 ns)
    ...
    snapshot case 3 at 49799.530 ns, parity odd, error clear 0
    ERROR 49819.533 ns: STATUS bit 1 fell with CORE_LIVE at 0, STATUS read ending at hclk edge 19924 (49817.033 ns)

The ``core_live`` case no longer leaves bit 1 out across its core resets,
and its first reset after an odd number of snapshots shows the defect that
``tb/pending`` listed as ``snapshot_toggle``. The bench stops a run at 12
errors. A scratch copy of the bench with the limit raised (not committed,
same plusargs) gave every finding of the ``snapshot_reset`` schedule:

.. list-table:: Findings on release 1.3's RTL by case (149 mismatches)
   :header-rows: 1

   * - case
     - parities
     - finding
   * - none pending; written in reset; written before ``CORE_LIVE`` reads 1
     - odd
     - bit 1 reads 1 through the reset with no snapshot pending, and an
       unrequested copy follows
   * - both resets, none pending or written in reset
     - open, even
     - bit 1 reads 1 with no snapshot pending
   * - in flight; both resets in flight; copied just before the reset
     - odd
     - bit 1 falls in a read with ``CORE_LIVE`` at 0, so the request is
       taken as done and never made after the reset
   * - copied just before the reset
     - even
     - bit 1 reads 1 after the copy and an unrequested copy follows
   * - fabric reset alone, request already sent
     - both
     - the registers keep the older copy (32 to 34 reads differ), because
       the reset takes the request back
   * - fabric reset alone, request not yet sent
     - odd
     - one register read differs

The parity in a case's label is that of the request toggle as the
specified handshake leaves it. On release 1.3 the toggles drift from it
after the first lost request, so from there a label gives the place in the
schedule rather than release 1.3's own parity.

The RTL change (commit e0b519a) was written against these failures. With
it the same bench passes, and so do the design check and full line and
branch coverage::

    PASS  design       14 of 14 items passed, 0 s
    PASS  bench        16 of 16 items passed, 8 s
    PASS  coverage     3 of 3 items passed, 9 s

    coverage: lines 827 of 827, branches 362 of 362

In every schedule, bit 1 read 0 four ``hclk`` edges after the first read
of ``CORE_LIVE`` as 1, against the specification's bound of eight. Sixteen
other seeds of the case generator also passed. The four-state reset check
and the root gate checker passed on the fixed RTL.

What the bench cannot see
-------------------------

* The acknowledge holds in the first cycle of a core reset, so that the
  fabric side sees the live flag fall no later than the acknowledge's
  clear. Without delays the two reach the fabric through the same
  synchronizer edge, so a bench without delays passes with the
  acknowledge cleared in the first cycle too. That rule rests on the
  specification's argument, not on a test.
* The fabric reset cases assume that a request is sent in the ``hclk``
  cycle after its write's data phase, and that its acknowledge takes more
  than one further cycle, which the specification does not state.
* After a fabric reset, bit 1 at 1 until the acknowledge returns is judged
  through the copy's contents and through bit 1 never rising again, not at
  the first read after the reset.
