r34: release 2.2, the output stage's control gates beside their registers
=========================================================================

Run record r33 left the crosstalk check failing on one path: hold with the
terms at FF in shift mode, -0.7 ps at the top and -0.1 ps flat and
stitched, from ``out_ready`` into ``u_output.valid_q``. This record tries
the fix at its cause, the place of the register's next-state gate, and
signs the result off. The RTL, the constraints and the partition are
unchanged. The top's routed repair stage gains two last passes (commit
fdcd00c, *Gouda-RPE design review*, row 91); the five passes before them
give release 2.2's first database byte for byte, since their report lines
are the same as in r33.

The sign-off is ``SIGNOFF_RELEASE=1 make signoff`` in the working build on
commit fdcd00c, 00:17 to 02:18 (2 h 1 min). ``make`` laid the top out again from the
ECO stage on (DEF ``2b445ebe...``, the same as a build of the same scripts
before it), and the partition was reused as it stands (DEF ``92feef8c...``,
release 2.1's). It exited with an error, because the crosstalk check
fails::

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

Cause
-----

The valid register's next-state gate, ``_17082_``, an ``OA21x2`` of the
synthesized netlist, stood at y = 23 um with the logic behind
``out_ready``, 47 um south of the register, whose row the floorplan fixes
at 64.8 to 70.5 um. It drove a 60 um wire into the D pin. On the layout's
own extraction with the crosstalk terms at 1.30 GHz, that stage took
75.5 ps and the wire 26.1 ps at SS, out of a data path of 215 ps against
the port's 349 ps, and at FF the terms hastened it by 12.5 ps. The window
between setup at SS and hold at FF on the path was about 14 ps, and each
buffer tried in r33 spent about 2.5 to 3 ps of setup for each ps of hold.

The port paths also lose on the clock: the input delay is referred to a
register at the clock's mean arrival, whose launch takes the late derate
at SS and the early one at FF, while the output stage's capture takes the
opposite, with no common path credited. At SS the capture came 60 ps
before the reference, at FF 35 ps after it. No change here touches the
clock tree.

Changes tried
-------------

Each row is a layout of the top built by ``make top-final`` in the working
build, read with the layout program on the layout's own final extraction
(``final/rpe_top.spef``) in sessions of their own, with
``checks/crosstalk_design.tcl`` and ``tools/crosstalk_terms.tcl`` at the
top level and the 1.30 GHz hand-off constraints of r33: setup at SS in func
mode and hold at FF in shift mode (ps). These sessions are outside the
repository. On r33's layout they read the valid register at +15.9 and
-0.9 ps, where the check read -0.7 ps of hold.

.. list-table::
   :header-rows: 1

   * - change
     - valid register, setup / hold
     - skid register, setup / hold
     - data registers, worst setup / hold
   * - none (r33)
     - +15.9 / -0.9
     - not read
     - +0.1 / +3.5
   * - first hold pass moves the gates whose loads are only the control
       registers, also off ``out_ready``'s paths
     - +42.8 / +7.1
     - not read
     - -4.1 / +5.4: the hold repair put a buffer on the net shared with
       the enable trees
   * - the same, moves only on ``out_ready``'s paths, shared nets and
       gates kept in the hold passes
     - +47.4 / +2.9
     - +45.4 / +4.4
     - +2.6 / +2.5; the slow hold pass put 103 buffers on the up station
   * - the same with 14 ps of hold uncertainty on the control registers,
       the moves in a pass of their own first
     - +28.8 / +8.3
     - not read
     - +2.3 / -0.1, -2.1 at SS
   * - the control registers' D-pin gates locked beside them in the
       floorplan (a new placement)
     - +48.3 / -1.3
     - not read
     - +17.7 / -5.6
   * - the two control passes last, the gate fed by the shared net moved
     - +30.3 / +12.5
     - +21.1 / +18.8
     - -7.0 / +2.9: that gate's wire added 1.9 fF to the shared net
   * - the same, that gate kept in place, the general hold repair with
       14 ps
     - +1.6 / +12.3
     - -2.6 / +17.5
     - +0.1 / +3.3
   * - the same, the old hold buffers on the control branches taken out,
       10 ps
     - +26.5 / +1.6
     - +36.4 / -0.7
     - +0.3 / +3.5
   * - the same, 16 ps, general hold repair: one RVT buffer ahead of both
       gates and 20 more elsewhere
     - -6.5 / +11.0
     - -0.8 / +10.0
     - +0.4 / +3.3
   * - the same, 16 ps, an SLVT drive-two buffer before each D pin that is
       short (kept, commit fdcd00c)
     - +10.2 / +9.7
     - +20.4 / +8.0
     - +0.2 / +3.4

Every change that moved the repairs before the control passes also moved
the data registers' port paths, whose windows are a few ps wide at
1.30 GHz, so the control passes come last. The kept layout moves
``_17082_`` and ``_17081_`` beside their registers, takes out the hold
buffers ``hold4482`` and ``hold5517``, and puts one ``BUFx2`` SLVT before
each D pin (the pass read the valid register at -0.3 ps and the skid
register at -2.5 ps with the 16 ps of uncertainty).

Crosstalk
---------

.. list-table:: Setup at SS in func mode and worst hold with the terms (ps), r33's in parentheses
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
     - +79.7 (+78.9)
     - +4.0 (+3.1)
     - +1.5 (-0.7), shift, FF, ``u_output.out_data[67]``
   * - flat
     - +91.6 (+88.2)
     - +14.1 (+11.2)
     - **-4.1** (-0.1), shift, FF, ``u_output.out_data[67]``
   * - stitched
     - +91.1 (+88.1)
     - +14.1 (+11.2)
     - **-4.1** (-0.1), the same

Flat and stitched, hold with the terms also reads -3.0 ps in func mode at
FF, and -1.5 (shift) and -0.1 ps (func) at TT, on the same registers
(``out_data[67]``, ``[127]`` and ``[69]``). The control registers keep at
least 9.4 ps at every level, mode and corner: they are no longer among the
worst paths. Setup meets its bars at both grades. The worst listed net is
the test net ``net1275`` in a channel, at 78.8%, 72.5% and 67.2% of the
inverter margin at SS, TT and FF (29.1%, 26.9% and 24.5% of the supply),
and no listed net is over 90%. The check fails at both grades.

What went wrong
---------------

The check now passes at the top level on hold, and the control registers
keep at least 9.4 ps of hold with the terms at every level. It fails on
the data registers' port paths, at the flat and stitched levels:
``u_output.out_data[67]`` reads -4.1 ps in shift mode at FF; at the top
the same path reads +1.5 ps, against +4.2 ps in r33. Its data path is r33's
cell for cell. Two things moved it:

* Every pass of the routed repair that changes anything takes the four
  partitions, which are fixed and so never in its list of kept cells, as
  changed, and routes every net on a partition pin again, the clock trunk
  among them (293 nets in each new pass). The two new passes did so twice
  more after the setup pass: 17 clock nets differ from r33's routed DEF,
  and the capture clock of ``out_data[67]`` at FF came 2.3 ps later (244.2
  against 241.9 ps at the top), on a leaf that the passes did not touch.
* The hand-off constraints are written again for every layout, and the
  register at the clock's mean arrival, to which the port delays are
  referred, is now ``u_gather.storage[28][104]`` instead of
  ``u_gather.gather_data[41]``. Flat, the launch at that register reads
  196.1 ps at FF in shift mode, 9.1 ps earlier than at the top with the
  partitions' views (205.2 ps).

The first is a fault of the repair stage that release 2.1's passes share;
the control passes need only the nets of the gates they move or add routed
again. The second shows that the data registers' hold at the port rests on
the choice of reference register within a few ps, and needs margin of its
own. Neither was tried in this record.

Figures
-------

.. list-table:: Sign-off of each configuration (ps, mW, % of the supply), r33's in parentheses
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
     - +121.1 (+120.1)
     - +10.3 (+10.3)
     - 113.74 (113.74)
     - 0.993% (0.993%)
   * - ``rpe_top_1300`` (769.2 ps)
     - +48.6 (+47.6)
     - +10.3 (+10.3)
     - open
     - open

``rpe_top`` passes ``record`` (21 of 21) against the rows of r33, ``faults``
20 of 20 and ``mutants`` at 90% (all) and 100% (control), with the same
three survivors. ``checks/grade_power`` bounds the grade at 29.93 mW and
124.46 mW and the drops at 0.246%, 1.087% and 1.333% in all. Idle power is
0.798 mW against 62.470 mW (1.28%) at 1.30 GHz and 0.760 mW against
57.113 mW (1.33%) at 1.188 GHz. Flat timing on the flat extraction, func:
setup +48.7 ps at 1.30 GHz and +121.2 ps at 1.188 GHz, hold +22.4, +15.6 and
+9.0 ps at SS, TT and FF, paths across a partition pin at worst +136.5 and
+187.3 ps; shift setup +218.1 and +290.6 ps; stitched setup +51.1 and
+123.6 ps; no unconstrained endpoint. The top keeps 16,884 placed cells,
12.9% SLVT (``make analyses``).

What was not run
----------------

* ``make signoff`` from a clean checkout.
* ``signoff run --release`` on the two 1.30 GHz configurations.
* The control passes without the register touch, and any margin on the
  data registers' hold at the port.
