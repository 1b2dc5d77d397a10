r10: final sign-off of both levels and the own checks
=====================================================

Both levels were laid out again from an empty build folder with
``make -j2 all top-all`` (six threads a stage), which took 3 min 4 s. The
partition is the layout of commit 09486e3 and the top that of commit
50d53ba. Each level then ran the whole sign-off with ``--record`` at
``-j 8``, the partition first, and the project's own checks ran on the
routed netlists with the sign-off's parasitics.

Port buffer on ``out_ready``
----------------------------

The first top run failed one item::

    FAIL  electrical   12 of 13 items passed, 230 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: out_ready
    SIGNOFF FAIL rpe_top (not signed off): 28 passed; failed: electrical

Port buffering had put 100 buffers on the inputs, ``out_ready`` among
them, but the timing-driven passes of global placement keep their repairs,
and one of them removed that buffer, since the 420 ps input budget leaves
``out_ready`` the least setup slack of any top path. Run alone on the
same database, port buffering gives ``out_ready`` its buffer. The global
placement hook now buffers the inputs again (commit 02aa58d), which adds
that one buffer and leaves the others alone. A first try that buffered
the outputs again too put a second buffer on every one of the 182 outputs
and was not kept. The buffer costs the path 15.8 ps at sign-off (+56.9
to +41.1 ps), and it stays the top's worst setup path.

Verdicts
--------

::

    SIGNOFF PASS rpe_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rpe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's run took 10 min 22 s and its figures lie within 2% of the
recorded ones (``record`` passed, 20 of 20). The top's took 25 min 28 s,
most of it in ``drc``. The top's run wrote its figures to
``runs/signoff.csv``, so its ``record`` check had nothing to compare.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rpe_part``
     - ``rpe_top``
   * - setup slack, SS (ps)
     - +29.4
     - +41.1
   * - hold slack, SS / TT / FF (ps)
     - +32.4 / +22.0 / +12.4
     - +9.8 at FF
   * - placed cells (sign-off count)
     - 17,087
     - 19,264
   * - synthesized cells
     - 15,027
     - 13,919
   * - utilization, routed
     - 56.2%
     - 90.6% (partitions counted as macros)
   * - power, TT (mW)
     - 27.24 (22.85 of it the SRAMs, estimate)
     - 112.86 (each partition at 27.24)
   * - static IR drop, VDD / VSS
     - 0.197% / 0.183% (limit 1.0%)
     - 0.986% / 0.975% (limit 1.5%)
   * - router violations, DRC
     - 0, 0
     - 0, 0
   * - mutants caught (all, control)
     - 30 of 30, 20 of 20
     - 27 of 30, 20 of 20

The partition's drop adds to the top's at its pins, so the engine's worst
static drop is 0.986 + 0.197 = 1.18% against the 2.5% of the rail budget.

Notes from the runs that qualify a figure:

* ``drc`` at the top ran on 168 of the die's 840 windows, which the tool
  draws. Markers in 14 stock rules that the kit's own blocks break too are
  not judged.
* ``rtl`` in the partition is not a full proof: 3 of 11,789 compare
  points rest on 20,000 random cycles.
* ``lvs`` traces metal and vias to the cells' pins, since the kit has no
  LVS deck. The SRAMs are taken as their LEF pins.
* Power and drop that involve the SRAMs are estimates.

Worst paths
-----------

From each level's ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``, in
ps::

    rpe_part, func, setup at SS
      +29.4  g_render[0].u_fetch.tap_frac[2]$_DFF_P_ -> g_render[0].u_fetch.g_spline.product_a[14]$_DFF_P_
      +30.2  g_render[0].u_fetch.tap_frac[0]$_DFF_P_ -> g_render[0].u_fetch.g_spline.product_a[47]$_DFF_P_
      +31.5  g_render[0].u_fetch.tap_frac[2]$_DFF_P_ -> g_render[0].u_fetch.g_spline.product_c[31]$_DFF_P_
      +33.2  g_render[0].u_fetch.tap_frac[0]$_DFF_P_ -> g_render[0].u_fetch.g_spline.product_a[48]$_DFF_P_
      +34.7  g_render[0].u_fetch.tap_frac[2]$_DFF_P_ -> g_render[0].u_fetch.g_spline.product_c[30]$_DFF_P_
    rpe_part, func, hold at FF
      +12.4  g_render[0].u_median.out_depth[11]$_DFF_P_ -> g_render[0].u_fetch.diff[11]$_DFF_P_
      +13.6  g_render[0].u_median.compare_depth[57]$_DFF_P_ -> g_render[0].u_median.compare_depth[13]$_DFF_P_
      +13.7  g_render[1].u_median.out_pos[9]$_DFF_P_ -> g_view[0].u_scatter.read_depth[5]$_DFF_P_
      +13.7  g_render[1].u_median.window_pos[7]$_DFF_P_ -> g_render[0].u_median.out_depth[5]$_DFF_P_
      +13.8  g_render[1].u_fetch.diff_marks[0]$_DFF_P_ -> g_render[0].u_fetch.prod_marks[0]$_DFF_P_
    rpe_part, shift, setup at SS
      +6767.3  g_view[1].g_bank[1].u_port.sram_addr[4]$_DFF_P_ -> scan_out[3]
      +6774.7  g_render[1].u_median.right[32]$_DFFE_PP_ -> scan_out[0]
      +6812.8  scan_in[1] -> g_render[1].u_median.right[35]$_DFFE_PP_
      +6816.8  g_render[1].u_fetch.prod[3][9]$_DFF_P_ -> scan_out[1]
      +6818.6  scan_in[2] -> g_render[1].u_fetch.prod[2][15]$_DFF_P_
    rpe_part, shift, hold at FF
      the same five paths as in func

    rpe_top, func, setup at SS
      +41.1  out_ready -> u_output.out_data[112]$_DFFE_PP_
      +45.7  out_ready -> u_output.out_data[25]$_DFFE_PP_
      +47.1  out_ready -> u_output.out_data[115]$_DFFE_PP_
      +49.3  out_ready -> u_output.out_data[27]$_DFFE_PP_
      +49.4  out_ready -> u_output.out_data[107]$_DFFE_PP_
    rpe_top, func, hold at FF
       +9.8  u_output.out_data[39]$_DFFE_PP_ -> u_output.skid_data_q[37]$_DFFE_PP_
      +10.2  u_output.out_data[118]$_DFFE_PP_ -> u_output.skid_data_q[118]$_DFFE_PP_
      +10.3  u_gather.storage[12][61]$_DFFE_PP_ -> u_gather.storage[2][61]$_DFFE_PP_
      +10.4  u_input.entry_data[1][22]$_DFFE_PP_ -> u_input.entry_data[1][28]$_DFFE_PP_
      +10.4  u_output.out_data[47]$_DFFE_PP_ -> u_output.out_data[42]$_DFFE_PP_
    rpe_top, shift, setup at SS
      +271.8  rst_n -> src_ready
      +413.5  u_counters.fills[48]$_DFFE_PP_ -> u_ahb.ahb_hrdata[16]$_SDFFE_PP0P_
      +414.6  u_counters.fills[74]$_DFFE_PP_ -> u_ahb.ahb_hrdata[10]$_SDFFE_PP0P_
      +416.2  u_counters.fills[30]$_DFFE_PP_ -> u_ahb.ahb_hrdata[30]$_SDFFE_PP0P_
      +416.3  u_counters.fills[29]$_DFFE_PP_ -> u_ahb.ahb_hrdata[29]$_SDFFE_PP0P_
    rpe_top, shift, hold at FF
      the same five paths as in func

Surviving mutants
-----------------

The top keeps three survivors out of 30 drawn, above the bar of 26:

* 12, ``test_mode`` inverted in the test enable of ``u_gate_part0``, and
  19, the quiet count dropped from the idle wake condition. Both change
  only the gated clocks. The gate checker fails every run on either
  (``make ci-gates``), but sign-off's benches may observe only the ports.
* 23, bit 1 of ``(prod[3] <<< 12) + (prod[2] <<< 8)`` in the scatter
  stuck at 0. Both terms have their low eight bits at zero, so that bit is
  0 for every input and the mutant is equivalent. The tool's proof did
  not settle it in its time, and no test can catch it.

Own checks
----------

Run by hand with the commands of ``make signoff-checks`` on the same
netlists and parasitics.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - ``checks/flat_timing``
     - PASS
     - functional: setup +29.4 ps at SS (inside a partition), hold +24.3,
       +17.5 and +9.8 ps at SS, TT and FF; paths across a partition pin
       +102.3 ps setup and +63.2 ps hold at worst. Shift: setup
       +271.8 ps, hold +9.8 ps at FF. No unconstrained endpoint. 405 s.
   * - ``checks/idle_power``
     - PASS
     - 0.601 mW idle against 54.832 mW over a tile period of full load at
       TT, a ratio of 0.0110 (limit 0.15); the SRAMs' 106.7 mW and
       4.1 mW are left out
   * - ``checks/spine_latency.py``
     - PASS
     - every broadcast and return bit 2 cycles for all four placements
   * - ``checks/scan_shift``
     - PASS
     - partition chains of 929, 930, 929 and 930 flops; top chains 16 to
       18 of 1,949 flops and 19 of 332, chains 0 to 15 through the
       partitions
   * - ``checks/reset_xsim``
     - PASS
     - bank clear ended at cycle 253, ``src_ready`` rose at 284
   * - ``checks/floorplan_check.py``
     - PASS
     - partition die 82.08 x 198.72 um, core 1:2.50, 54.6% at the start
       with the final synthesis, 55.8% after placement; top channels
       11.88 um between the pairs and 2.16 um to the die edge

The partition outline was drawn at 52.6% from the first synthesis
(run record r02). The final synthesis has grown the cell area by scan and
clock gating, so the same outline starts at 54.6%.

Hold buffers
------------

From ``flow/scripts/added_cells.py`` on the final netlists.

.. list-table::
   :header-rows: 1

   * - level
     - r07
     - r08
     - r10
   * - top: hold buffers (port, scan hop, register, other)
     - 3,782 (480, 2,543, 702, 3)
     - 481 (225, 170, 86, 0)
     - 450 (253, 121, 74, 2)
   * - top: slew and load buffers
     - 2,222
     - 2,548
     - 2,566
   * - partition: hold buffers (scan hop, register, port)
     - 1,606 (1,184, 418, 4)
     - 1,025 (719, 302, 4)
     - 1,201 (706, 493, 2)

The partition's register hold buffers rose from 302 to 493 when its repair
began to keep 5% of the slew limits in hand (commit c34eeef); most sit in
front of the SRAM pins, which need about 50 ps of hold at every corner.

Not run
-------

* ``make analyses`` and ``make handoff`` on this build are run record r09
  and the hand-off of the release.
* The sign-off's ``--release`` bars were not run.
