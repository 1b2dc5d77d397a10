r35: release 2.2, the configuration request in a fabric reset and the top laid out again
==========================================================================================

Two faults remained in release 2.2's mends of the top (*Gouda-RPE design
review*, rows 92 and 93). A fabric reset that started in the two ``hclk``
cycles between the live flag's rise and the fabric side seeing it set the
configuration request to 0, a toggle that the live core took with the
configuration from before the resets. The assertion
``bank_hidden_at_change`` asked the bank to be hidden in the ``hclk`` cycle
before its change too, which the copy does not give at 769.2 ps. The RTL
mend (commit dd0fff1) keeps the request through a fabric reset but for a
fall to 0 while the fabric side does not see the live flag and the
synchronized acknowledge reads 0. The assertion asks only for the change
cycle and the next. The bench gains ``transfer_reset`` and
``snapshot_phase``, and a planted fault puts the old request line back.

The top is synthesized and laid out again from the mended RTL, once for
both grades, at the 1.30 GHz grade's core period. The partition is
release 2.1's, byte for byte. The routed repair changes as this record
describes, because run record r34's cause of the crosstalk miss lay in it.

Bench
-----

``transfer_reset`` runs 44 points at both parities of the request toggle.
The fabric reset starts at each ``hclk`` edge from 5 before to 6 after the
live flag's rise, and from 3 before to 4 after the fall of a core reset
of 2 to 12 cycles. On the RTL before the mend, 4 of the 44 points fail
(parity 1, the edges at and just after the flag's rise), with ``src_ready``
high 293 edges after ``rst_n`` rose and 543 ns before ``hresetn`` rose and
the frame rendered with the programmed values. All 44 pass on the mended
RTL, where ``src_ready`` rose 7.5 to 8.3 ns after ``hresetn``. With
``clk`` at 769.2 ps in ``make ci-gates``, ``snapshot_phase`` fails
``bank_hidden_at_change`` at its third snapshot on the RTL before the mend,
and passes on the mended RTL. At 841.7 ps in sign-off it passes on both.
*Gouda-RPE verification* gives the cases.

Layout
------

Run record r34 traced its miss to two causes. Every repairing pass of the
routed repair took the four partitions, whose placement status is firm,
for changed cells, and routed every net on their pins again, the clock
trunk among them. The data registers' hold at the port also rests within a
few ps on the register that the hand-off constraints take as the clock's
mean arrival. The new synthesis moves every cell, so the repair was judged
on the new layout. Each row below is a layout built by ``make top-final``
in the working build, read by ``checks/crosstalk`` at 1.30 GHz in probe
sessions outside the repository: at the top on the layout's own final
extraction (which read r34's layout 3.7 ps worse in setup than the check
did on sign-off's extraction), and flat on the flat extraction with the
grade's hand-off constraints (ps, setup at SS in func mode, hold at FF in
shift mode, both with the terms).

.. list-table::
   :header-rows: 1

   * - change to the routed repair
     - top, setup / hold
     - flat, setup / hold
   * - only new, resized or moved cells' nets routed again
     - not read; sign-off's own timing at 1.30 GHz read +16.6 ps of
       setup plain (r34: +48.6 ps)
     - not read
   * - the last hold pass leaves the control registers and ``out_ready``'s
       repeater tree, the gate left on the moved gates' wire gets drive
       four, data registers repaired to 16 ps of hold at 25 ps of setup a
       buffer
     - -7.3 / +3.4
     - +3.6 / +4.0
   * - data registers at 10 ps and 45 ps a buffer, every buffer off the
       control branches
     - -7.0 / +3.3
     - +1.2 / +4.0
   * - control hold uncertainty 14 ps in place of 16 (kept, commit 1810de8)
     - +7.1 / +3.3
     - +14.0 / +4.0

In the first layout the last hold pass at FF found the valid register at
0.03 ps and put 49 buffers in, one of them (``BUFx2``, 41 ps at SS) on
``out_ready``'s input net, ahead of every port path, and another as the
seventh hold buffer on ``src_data[34]``'s path into the input stage. That
pass cannot see setup at SS. The control passes after it mend the control
registers, so it now leaves them out and keeps the port's repeater tree.

In the second, the twelve data registers that took a buffer at their D pin
read -7.3 to -1.8 ps of setup with the terms at the top. The buffer costs
about 16 ps at SS, and the net into a data register's D pin carries about
22 ps of crosstalk terms whatever drives it, so a register takes a buffer
only with 45 ps of setup at SS to spare. Flat, the data registers' hold
from ``out_ready`` read more than the worst hold (+4.0 ps, a scan hop into
``u_output.out_data[1]``) without any such buffer. The hand-off
constraints of this layout refer the port to ``u_gather.storage[6][58]``.

In the third, the setup buffer ``rebuffer3876`` left beside the skid
register came out, and the skid register took three hold buffers in series
at 16 ps of uncertainty, -7.0 ps of setup with the terms at the top. At
14 ps it takes two. On the kept layout the control registers keep at least
+10.1 ps of hold with the terms at the top (skid register, shift mode, FF),
and no port path into the output stage is among the 200 worst hold paths
flat, which end at +10.1 ps.

Sign-off
--------

The sign-off is ``SIGNOFF_RELEASE=1 make signoff`` in the working build on
commit 44f501f, 05:55 to 08:07 (2 h 12 min), and exited 0. ``make`` reused the layouts as built
(top DEF ``195690c4...``, the same bytes as the build of the same scripts
before the last comment changes; partition DEF ``92feef8c...``, release
2.1's)::

    SIGNOFF PASS rpe_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rpe_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF OPEN rpe_part_1300 (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN rpe_top_1300 (not signed off): 28 passed; open: power, ir, levels; not applicable: frozen, antenna, rebuilt
    GRADE PASS
    SPINE LATENCY PASS
    SCAN_SHIFT PASS        (partition, then top)
    RESET_XSIM PASS
    FLAT_TIMING PASS at core period 769.2 ps (1.300 GHz)
    FLAT_TIMING PASS at core period 841.7 ps (1.188 GHz)
    IDLE_POWER ratio 0.0135 limit 0.15 PASS at core period 769.2 ps (1.300 GHz)
    IDLE_POWER ratio 0.0140 limit 0.15 PASS at core period 841.7 ps (1.188 GHz)
    CROSSTALK PASS at core period 769.2 ps (1.300 GHz) (levels part top flat stitched, modes func shift)
    CROSSTALK PASS at core period 841.7 ps (1.188 GHz) (levels part top flat stitched, modes func shift)
    RULE SPACING PASS (rpe_top.def): 700 ruled nets, none under its rule
    RULE SPACING SELF-TEST PASS
    CDC SS order margin 741.1 ps
    CDC FF order margin 755.4 ps
    track grid build/rpe_top/final/rpe_top.def against build/rpe_part/final/rpe_part.def: PASS

Before it, the figures of both top configurations were recorded again with
``signoff run --record`` on this layout (commit 44f501f). The top's power
counts each partition with its own run's power only when that run passed on
the same RTL, and the partition's bench takes in the top's RTL, so the
partition was signed off first and the top's power recorded after it.

.. list-table:: Sign-off of each configuration (ps, mW, % of the supply), r34's in parentheses
   :header-rows: 1

   * - configuration
     - setup, SS
     - hold, FF
     - power
     - IR drop
   * - ``rpe_part`` (841.7 ps)
     - +108.2 (+108.2)
     - +9.0 (+9.0)
     - 27.45 (27.45)
     - 0.225% (0.225%)
   * - ``rpe_part_1300`` (769.2 ps)
     - +79.2 (+79.2)
     - +9.0 (+9.0)
     - open
     - open
   * - ``rpe_top`` (841.7 ps)
     - +119.1 (+121.1)
     - +6.2 (+10.3)
     - 113.95 (113.74)
     - 0.993% (0.993%)
   * - ``rpe_top_1300`` (769.2 ps)
     - +46.6 (+48.6)
     - +6.2 (+10.3)
     - open
     - open

``rpe_top`` passes ``record`` (21 of 21), ``faults`` 21 of 21 with the new
planted fault ``config_request_cleared``, and ``mutants`` at 90% (all) and
100% (control), with the same three survivors. The 1.30 GHz configurations
are open on ``power`` and ``ir`` as in r34, and the top also on ``levels``,
which waits for the partition's 1.30 GHz run. The bench now runs ``clk`` at
769.2 ps when asked, but these configurations pass no period to the
workload, so sign-off still runs it at 841.7 ps.

``checks/grade_power`` bounds the grade at 29.93 mW and 124.69 mW and the
drops at 0.246%, 1.087% and 1.333% in all. Idle power is 0.848 mW against
62.998 mW (1.35%) at 1.30 GHz and 0.808 mW against 57.597 mW (1.40%) at
1.188 GHz. Flat timing on the flat extraction, func: setup +55.6 ps at
1.30 GHz and +128.1 ps at 1.188 GHz, hold +20.1, +13.0 and +6.2 ps at SS,
TT and FF, paths across a partition pin at worst +130.2 and +180.9 ps of
setup and +47.0 ps of hold; shift setup +211.7 and +284.2 ps; stitched
within 2.6 ps of these; no unconstrained endpoint. The top places 17,072
cells besides its 176 spare cells and ties, 364 more than release 2.1's
layout added, and 14.6% of the top's cells are SLVT (``make analyses``).

Crosstalk
---------

.. list-table:: Setup at SS in func mode and worst hold with the terms (ps), r34's in parentheses
   :header-rows: 1

   * - level
     - setup, 841.7 ps
     - setup, 769.2 ps
     - worst hold, both grades
   * - part
     - +98.7 (+98.7)
     - +69.4 (+69.4)
     - +8.0 (+8.0)
   * - top
     - +80.3 (+79.7)
     - +2.6 (+4.0)
     - +2.3 (+1.5), shift, FF, ``u_output.out_data[1]``, SI pin
   * - flat
     - +88.8 (+91.6)
     - +14.0 (+14.1)
     - +4.0 (-4.1)
   * - stitched
     - +87.8 (+91.1)
     - +14.5 (+14.1)
     - +4.0 (-4.1)

The check passes at both grades. At 769.2 ps the top's worst setup with the
terms is the valid register's port path from ``out_ready``, and sign-off's
extraction read it 4.5 ps worse than the layout's own, where the probe had
read +7.1 ps. The worst listed net is the spine trunk ``_09898_``, at
84.6%, 80.9% and 77.6% of the inverter margin at SS, TT and FF (31.2%,
30.0% and 28.3% of the supply).

What was not run
----------------

* ``make signoff`` from a clean checkout.
* ``signoff run --release`` on the two 1.30 GHz configurations, which are
  open.
* The workload at 769.2 ps in sign-off: the 1.30 GHz configurations would
  need the period in their power workload, and the rows of ``tb/pending``
  that keep their ``power`` and ``ir`` open are left as they stand.
* The four-state simulator on the two new cases.
