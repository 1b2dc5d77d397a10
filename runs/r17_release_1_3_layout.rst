r17: release 1.3's layouts, fixed for crosstalk by class
========================================================

Both levels were laid out anew, the top from release 1.2's patched sources,
and each fix of *Gouda-RPE signal integrity* was judged on the layout it
gave. Layouts ran at six threads a stage. Intermediate layouts were judged
with the crosstalk terms in single-corner sessions on the flow's own or
sign-off's extraction. The final layouts were signed off in the working
build (partition SIGNOFF PASS; top 30 passed with only ``record`` failing,
since ``runs/signoff.csv`` still held the first layout's figures), and the
clean-checkout run of run record r18 gave the same layouts again.

Partition
---------

.. list-table::
   :header-rows: 1

   * - step
     - cells (buffers)
     - setup SS, plain / with terms (ps)
     - hold FF with terms (ps)
   * - release 1.2
     - 17,017 (1,585)
     - +28.1 / −26.1
     - +0.6
   * - terms in every repair from global placement, margins 15 / 5 ps
     - 18,339 (2,718)
     - +53.7 / +35.7
     -
   * - hold margin 8 ps
     - 16,972 (1,389)
     - +51.8 / +31.1
     - +7.1
   * - clock nets of 20 um and more at twice the spacing
     - 17,059 (1,490)
     - +51.5 / +25.1
     - +6.7
   * - setup margin 45 ps
     - 17,041 (1,445)
     - +89.5 / +67.4
     - +7.6
   * - test controls at twice the spacing
     - 17,001 (1,414)
     - +89.6 / +70.0
     - +7.1
   * - return pins at drive four (final)
     - 17,022 (1,426)
     - +89.8 / +70.3
     - +7.1

With the terms in its repairs and the hold margin of 15 ps, the partition's
clock tree stage reported the margin paid twice and inserted 1,736 hold
buffers::

    [INFO RSZ-0046] Found 1595 endpoints with hold violations.
    [INFO RSZ-9967] 1512 of them meet hold and miss the margin alone. Under set_signoff_aim slacks hold what switching neighbours take, so a margin that was set for that is paid twice (-hold_margin, HOLD_SLACK_MARGIN).

At 8 ps the partition took fewer cells than release 1.2.

Timed flat, the partition's internal paths read 20 to 40 ps worse with the
terms than the partition alone, in every one of the four (−6.0, −5.8, −7.8
and −6.6 ps against +31.1 alone). The clock arrivals were the same with and
without the terms; the launching register's clock-to-output arc grew
instead (``prod[0][5]`` to ``sum[20]``: 75.5 ps plain, 80.7 ps alone with
the terms, 100.3 ps flat). Without the top's parasitics the flat reading
came back to the partition's own (+25.4 ps), and with the top's couplings
removed it stood between (+14.9 ps). The terms therefore carry the top's
clock path into every partition path flat, with no credit for the shared
clock. The partition keeps 45 ps of setup margin with the terms for it,
which cost no cells.

Top
---

.. list-table::
   :header-rows: 1

   * - step
     - cells
     - global route overflow
     - result
   * - terms in every repair, hold margin 10 to 5 ps
     - 17,637
     - 1
     - global-route hold repair put 985 buffers on 20 endpoints
   * - terms off in the global-route repair
     - 17,378
     - 0
     - 382 buffers there, 344 in the routed repair
   * - spine rule at twice the spacing on every layer
     - 
     - 23,134 tracks in the first routes
     - overflow beside the stations
   * - spine rule on M4 to M7
     - 
     - 9,203 tracks in the first routes, 1 at the end
     - 
   * - first sign-off (02:13)
     - 17,378
     - 0
     - SIGNOFF: only ``record`` and ``levels`` failed; with the terms,
       setup −8.8 ps at the top, ``test_mode`` branch 315 mV
   * - test rule, spine rule on M5 to M7, routed repair with vias and
       barred cells
     - 17,120
     - 4
     - routed repair sees −12.5 ps before, +34.1 ps after
   * - spine rule by repeater chains (review)
     - 17,201
     - 7
     - top −5.5 ps setup, flat hold −9.5 ps with the terms
   * - routed repair margins 25 / 20 ps
     - 20,786
     - 7
     - 3,992 cells added, setup −28.5 ps: discarded
   * - two passes, both corners for hold, slow alone for setup
     - 17,201
     - 7
     - top +0.1 ps setup, shift hold at FF −0.4 ps
   * - a third, shift-mode hold pass
     - 
     - 
     - 469 hold buffers on functional paths, setup −170 ps: discarded
   * - two passes of one corner each, margins 5 / 5 ps
     - 17,210
     - 7
     - top −6.7 ps setup, every hold met
   * - setup margin 20 ps
     - 17,210
     - 7
     - top +9.3 ps, flat +23.4 ps setup, hold at least +2.3 ps; glitch:
       6 trunk nets over the SLVT margin (up to 39.9%)
   * - inverters on trunks at drive two
     - 17,210
     - 7
     - 251 inverters resized; 2 nets still over (37.5% and 37.8%)
   * - buffers on trunks at drive four, return pins at drive four in the
       partition (final)
     - 17,047
     - 5
     - top +9.4 ps, flat +27.1 ps setup, hold at least +4.4 ps, no net over
       the margin (worst 36.9% of the supply, under 232.5 mV)

The global-route hold repair with the terms on estimated coupling went round
18 times at a worst slack of −1.15 ps while it added buffers, most of them
on the return trunks into the up station (``added_by_class.py``: 470 on the
return lanes at global route, against none in release 1.2)::

       20 |      51 |     478 |            0 |    +0.1% |  -1.155 |  -2.930 | u_gather.storage\[13\]\[40\]$_DFFE_PP_/D
       38 |     140 |     981 |            0 |    +0.1% |  -1.154 |  -2.929 | u_gather.storage\[13\]\[40\]$_DFFE_PP_/D
    final |     140 |     985 |            0 |    +0.1% |   6.174 |   0.000 | u_output.out_data\[19\]$_DFFE_PP_/D

The routed repair stage had read no via resistance and no barred cells. Its
hold repair put ``HB1xp67`` cells, which the flow bars, on a scan input's
long net, whose slew reached 307 ps (−51.1 ps of setup on
``scan_in[18]``). It also timed both corners in one session, where setup
with the terms read up to 10 ps better than with the slow corner alone
(+7.5 against −2.3 ps on the same layout), and hold about 4 ps better. The
stage now runs a hold pass at FF and a setup pass at SS, each alone, and the
setup pass keeps 20 ps, since its own database and extraction still read
setup 14 ps better than the check reads sign-off's extraction. The setup
pass only sizes cells (364 in the final layout, 345 of them the trunk
drivers below).

Trunk drivers
~~~~~~~~~~~~~

With the SLVT margin, six short trunk nets beside the stations stayed over
it, each behind an inverter of drive one or an ``INVxp33`` (up to 27.6 kOhm
of holding resistance) with 20 to 105 neighbours. The setup pass now gives
every inverter on a trunk drive two and every buffer drive four, and the
partition drives its ``rt_*`` pins with buffers of drive four, since the
top's return trunk behind the partition's BUFx2 still read 37.5%. The
final check read::

    glitch: 0 nets over the threshold
    CROSSTALK PASS (levels part top flat, modes func shift)

The global route of the final top ends with 5 gcell edges one track over,
at the die center beside the root gates and in the gather's rows, after 30
rounds of its congestion repair; the detailed router closed them with no
violation.

Flat port hold
~~~~~~~~~~~~~~

Flat, hold with the terms on ``out_ready`` into the skid registers read
−9.5 ps at SS while the top read +8.3 ps. The top's constraints take each
port's delay from the register nearest the mean clock arrival, and flat that
mean took in the partitions' registers too: 401.5 ps at SS against 420.4 ps
over the top's own registers, which sign-off averages. The check's flat
sessions now read the top's hand-off constraints, which name the reference
register that sign-off's top picked for each port. On the same layout flat
hold then read +4.6 ps at worst. ``checks/flat_timing`` keeps the top's own
constraints, as in every earlier release.

The review's cases
~~~~~~~~~~~~~~~~~~

The check stopped on release 1.2's partition SPEF read with release 1.3's
netlist::

    crosstalk: cannot check: part_func_SS: 528 drivers with loads have no parasitics and 3327 only some, so the SPEF is not this layout's, see .../part_func_SS.log

The kit's three inverter flavours (``checks/noise_margin.py``) give:

.. code-block:: text

   SS L  0.63 V   100 C  VIL 0.2583  VIH 0.3522  threshold 0.2583 V (41.0% of the supply)
   SS R  0.63 V   100 C  VIL 0.2856  VIH 0.3552  threshold 0.2748 V (43.6% of the supply)
   SS SL 0.63 V   100 C  VIL 0.2325  VIH 0.3548  threshold 0.2325 V (36.9% of the supply)
   TT SL 0.70 V    25 C  VIL 0.2594  VIH 0.3878  threshold 0.2594 V (37.1% of the supply)
   FF SL 0.77 V     0 C  VIL 0.2810  VIH 0.4310  threshold 0.2810 V (36.5% of the supply)

The spine rule by repeater chains finds 984 nets on the routed top, 481 of
20 um and more, where the earlier rule had taken 645 ruled nets, 61 of them
in the ``scan_en`` tree.
