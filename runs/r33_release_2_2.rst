r33: release 2.2, the boundary mends laid out and signed off
=============================================================

Release 2.2 mends four defects of the top's reset and clock-domain
boundaries (*Gouda-RPE design review*, rows 87 to 90). The partition is
unchanged, and its layout came out byte for byte as release 2.1's (DEF
``92feef8c...``). The top was synthesized and laid out again from the
mended RTL with release 2.1's scripts (DEF ``9ebcbc72...``). The sign-off
below is ``SIGNOFF_RELEASE=1 make signoff`` in the working build on commit
94ef4a2, 18:54 to 20:56 (2 h 2 min), which exited with an error because
the crosstalk check failed::

    SIGNOFF PASS rpe_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rpe_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF OPEN rpe_part_1300 (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN rpe_top_1300 (not signed off): 28 passed; open: power, ir, levels; not applicable: frozen, antenna, rebuilt
    GRADE PASS
    floorplan check build/rpe_part/final/rpe_part.def: PASS
    floorplan check build/rpe_top/final/rpe_top.def: PASS
    SPINE LATENCY PASS
    SCAN_SHIFT PASS        (partition, then top)
    RESET_XSIM PASS
    FLAT_TIMING PASS at core period 769.2 ps (1.300 GHz)
    FLAT_TIMING PASS at core period 841.7 ps (1.188 GHz)
    IDLE_POWER ratio 0.0128 limit 0.15 PASS at core period 769.2 ps (1.300 GHz)
    IDLE_POWER ratio 0.0133 limit 0.15 PASS at core period 841.7 ps (1.188 GHz)
    CROSSTALK FAIL at core period 769.2 ps (1.300 GHz) (levels part top flat stitched, modes func shift)
    CROSSTALK FAIL at core period 841.7 ps (1.188 GHz) (levels part top flat stitched, modes func shift)
    crosstalk: self-test PASS
    RULE SPACING PASS (rpe_part.def): 139 ruled nets, none under its rule
    RULE SPACING PASS (rpe_top.def): 496 ruled nets, none under its rule
    RULE SPACING SELF-TEST PASS
    CDC SS order margin 738.2 ps
    CDC FF order margin 754.4 ps
    track grid build/rpe_top/final/rpe_top.def against build/rpe_part/final/rpe_part.def: PASS

The 1.30 GHz configurations are open on the same rows as release 2.1's
(``rpe_*_1300:power:period/clk`` and ``rpe_*_1300:ir``). No clean-checkout
run was made for this release.

Tests of the mends
------------------

Each new bench case was run on release 2.1's RTL and failed there, and
passes on the mended RTL:

.. list-table::
   :header-rows: 1

   * - defect
     - case (chained to)
     - on release 2.1's RTL
   * - D1, second ``SNAPSHOT`` write
     - ``snapshot_merge`` (``config``)
     - ``read of 004: expected 00000004 (mask 00000004), got 00000008``
   * - D2, ``rst_n`` across one edge
     - ``core_pulse`` (``frames``)
     - ``src_ready high at clk edge 4 after rst_n fell``, then no beats
   * - D3, fabric reset after a write
     - ``fabric_write_reset`` (``flat``)
     - beat mismatches from beat 2048, the frame rendered with the reset
       values
   * - D4, reads across a core reset
     - ``bank_reads`` (``depth``)
     - the bus checks pass without delays; with the two bank assertions
       added to release 2.1's RTL, ``bank_hidden_at_change`` fires at every
       core reset of the case, and in the ``core_reset`` and
       ``fabric_reset`` runs

The five planted faults that put each release 2.1 line back are caught:
``snapshot_merge_never`` by ``snapshot_merge``, ``ready_reset_copy_dropped``
by ``core_pulse``, ``config_request_withdrawn`` by ``fabric_write_reset``,
``bank_core_reset`` by the bank assertions in ``core_reset``, and
``bank_read_ungated`` by ``crossings`` (``u_ahb.ahb_hrdata[10] takes
u_counters.fills with no select, enable or clock gate that follows from a
listed synchroniser``). ``faults`` passes 20 of 20. Coverage is 100% of
lines and branches at both levels. The top's mutant score is 90% (27 of 30)
and 100% (control). The first draw on the new RTL caught 26 of 30, and the
bank's hold path of ``HOLES[6]`` bit 13 survived, because no snapshot had
that bit set. The ``counters`` case now reads every bit from 0 to 16 of every
counter as 1, and catches it. The three survivors are the two gated-clock
mutants of ``tb/pending`` and a ``part_scatter`` mutant that cannot change
the function (*Gouda-RPE verification*, section *Not covered*).

A directed simulation of the mended top, outside the repository, measured
``STATUS`` bits 0 and 1 after the last write, with reads back to back and
after idle stretches. A ``SNAPSHOT`` write that brings the only clear while
a request is in flight reads 0 at the latest 10 ``hclk`` edges after the
data phase, and a configuration write reads 0 at the latest 8 edges after
it, against the 16 of the interface.

Figures
-------

.. list-table:: Sign-off of each configuration (ps, mW, % of the supply)
   :header-rows: 1

   * - configuration
     - setup, SS
     - hold, FF
     - power
     - IR drop
   * - ``rpe_part`` (841.7 ps)
     - +108.2
     - +9.0
     - 27.45
     - 0.225%
   * - ``rpe_part_1300`` (769.2 ps)
     - +79.2
     - +9.0
     - open
     - open
   * - ``rpe_top`` (841.7 ps)
     - +120.1 (+116.8)
     - +10.3 (+7.2)
     - 113.74 (113.74)
     - 0.993% (0.993%)
   * - ``rpe_top_1300`` (769.2 ps)
     - +47.6 (+44.3)
     - +10.3 (+7.2)
     - open
     - open

Release 2.1's top figures are in parentheses. ``checks/grade_power``
bounds the grade at 29.93 mW and 124.46 mW, and the drops at 0.246%,
1.087% and 1.333% in all, as in release 2.1. Idle power is 0.798 mW against
62.465 mW (1.28%) at 1.30 GHz and 0.760 mW against 57.108 mW (1.33%) at
1.188 GHz, at TT. Flat timing on the flat extraction, func: setup +47.2 ps
at 1.30 GHz and +119.7 ps at 1.188 GHz, hold +22.4, +15.6 and +9.0 ps at
SS, TT and FF, paths across a partition pin at worst +140.0 and +190.8 ps,
shift setup +217.2 and +289.7 ps, stitched within 0.2 ps of these, and no
unconstrained endpoint.

Crosstalk
---------

.. list-table:: Setup at SS in func mode with the terms (ps), release 2.1's in parentheses
   :header-rows: 1

   * - level
     - 841.7 ps
     - 769.2 ps
   * - part
     - +98.7 (+98.7)
     - +69.4 (+69.4)
   * - top
     - +78.9 (+84.2)
     - +3.1 (+8.0)
   * - flat
     - +88.2 (+92.2)
     - +11.2 (+15.5)
   * - stitched
     - +88.1 (+92.3)
     - +11.2 (+15.6)

Setup meets its bars at both grades. Hold with the terms does not: at FF
in shift mode it reads -0.7 ps at the top and -0.1 ps flat and stitched,
from ``out_ready`` into ``u_output.valid_q``, at both grades, since hold
does not depend on the period. In func mode the same path keeps +0.5 ps
at the top and +1.1 ps flat. The worst listed net is now the test net
``net1275`` in a channel, 78.2%, 72.0% and 66.6% of the inverter margin at
SS, TT and FF (28.9%, 26.7% and 24.3% of the supply); the spine trunk
``_09891_`` reads 74.0%.

The path runs 67 um from the south pins to the output stage, whose
registers stand 47 um north of the logic behind ``out_ready``. Its last
gate, an ``OA21x2`` that feeds the valid register alone, drives a 60 um
wire to it. At FF the terms hasten that gate by 12 ps and the data path by
20 ps, and the register's hold time grows by 5 ps with the slew. Read with
the layout program on sign-off's extraction in a session of its own, which
runs about 3 ps harsher than the check, the register had +15.0 ps of setup
at SS at 769.2 ps and -2.5 ps (func) and -3.7 ps (shift) of hold at FF.
We tried three changes on copies of the routed top, and none is kept:

.. list-table::
   :header-rows: 1

   * - change
     - setup, SS, 769.2 ps
     - hold, FF, shift
   * - none
     - +15.0
     - -3.7 (check -0.7)
   * - last hold pass with 16 ps of hold uncertainty on the register
     - 23 hold buffers; sign-off setup at 841.7 ps fell from +120.1 to
       +91.8 ps
     - not read
   * - twice the least spacing on the register's D net, rerouted
     - +15.0
     - -4.4
   * - the ``OA21x2`` placed beside the register
     - +27.8, but the skid register -21.8
     - -3.9
   * - one buffer before the gate's input from ``out_ready`` (estimate,
       without a route)
     - -9.7 (``BUFx2`` RVT), -0.3 (SLVT)
     - +4.0, +1.1

Every buffer costs about 2.5 times as much setup at SS as it gains hold at
FF on this path, so the window of about 11 ps cannot be split into margin
on both sides by delay. Release 2.1's worst hold with the terms was +3.8 ps (top, shift, FF).
A fix needs the output stage's logic and registers placed together, which
is a floorplan change of the top and is left open.

What was not run
----------------

* ``make signoff`` from a clean checkout. The run above reused the working
  build, which ``make`` built from the committed files of that commit; the
  partition's layout equals release 2.1's byte for byte, and the top's
  layout was built twice from the same scripts with the same DEF.
* ``signoff run --release`` on the two 1.30 GHz configurations.
