r15: release 1.2 from a clean checkout, and the release bars
=============================================================

Commit a484d6d was cloned into a new folder, ``build/`` was linked to an
empty folder under ``/var/cache``, and the whole sign-off ran with one
command, in a shell with only ``PATH``, ``HOME``, ``FLOW_HOME``,
``PDK_ROOT`` and ``PYTHON_EXE`` set::

    time make signoff

It built both levels from release 1.1's RTL to GDS at six threads a stage,
ran the metal-only ECO on the top, signed off the partition and then the
patched top at ``-j 8``, and ran the project's own checks and the report
of the patched paths. It started at 23:50 and took 35 min 34 s.

Two earlier starts did not count. On commit 5b1f3ac the top's sign-off
failed at once, because ``make eco-final`` did not build the patched
sources and the reference netlist, which the sign-off reads (they existed
in the working build, so r14 did not show it)::

    FAIL  design       2 of 4 items passed, 0 s
            fail files: 5 named files do not exist: build/eco/rtl/top_cdc.sv, ...
    SIGNOFF FAIL rpe_top (not signed off): 17 passed; failed: design, bench, ...

Commit aee23e4 made ``eco-final`` build them. Its run was stopped after a
minute, so that the ECO's goals could be added to the configuration
first (commit a484d6d).

Verdicts
--------

::

    SIGNOFF PASS rpe_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rpe_top: 32 passed; not applicable: antenna, rebuilt
    floorplan check build/rpe_part/final/rpe_part.def: PASS
    floorplan check build/rpe_top_eco/final/rpe_top.def: PASS
    SPINE LATENCY PASS
    SCAN_SHIFT PASS
    RESET_XSIM PASS
    FLAT_TIMING PASS
    IDLE_POWER ratio 0.0111 limit 0.15 PASS

At the top ``frozen`` passed 18 of 18 items against release 1.1's routed
DEF, ``goals`` 8 of 8, ``faults`` 4 of 4 and ``record`` 21 of 21 (the
partition's ``record`` 20 of 20), and ``lock`` passed at both levels.

The base and the patch
----------------------

The rebuilt base matched release 1.1's manifest, so the ECO stage went
on. Release 1.1's routed top came out byte for byte (DEF ``a15c3e71...``,
GDS ``390c512d...``), and so did the partition's GDS, DEF, LEF and three
timing views. The patched top's DEF (``d29e011c...``), GDS
(``fab610d7...``) and routed netlist are the same bytes as in run record
r14, and so is the fan-in comparison::

    old netlist          build/rpe_top/synth.v: 116 gates, 48 sources
    new netlist          build/rpe_top_eco/synth.v: 119 gates, 49 sources
    added source         register u_cdc.u_sync_fabric.sync_q[2]

.. image:: ../doc/images/rpe_top_eco.png
   :width: 200

The area of the patch, 21 by 63 um around the ``spare_ahb`` cluster, with
the twelve rerouted nets drawn over the cell outlines.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``rpe_part``
     - ``rpe_top``
   * - setup slack, SS (ps)
     - +34.7
     - +67.6
   * - hold slack, FF (ps)
     - +11.0
     - +10.5
   * - placed cells, sign-off count
     - 17,097
     - 16,533
   * - cells added, removed, resized, moved by the ECO
     -
     - 0, 0, 0, 0
   * - nets rerouted by the ECO
     -
     - 12
   * - wire length (um)
     - 138,565
     - 190,575
   * - power at TT (mW)
     - 27.28
     - 112.83
   * - static IR drop, worst rail
     - 0.168%
     - 0.987%
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants caught (all, control)
     - 30 of 30, 20 of 20
     - 27 of 30, 20 of 20

Flat timing on the sign-off's parasitics: setup +34.7 ps at SS, hold +31.7,
+17.9 and +10.5 ps at SS, TT and FF in the functional mode, shift setup
+252.6 ps and hold +10.5 ps, paths across a partition pin at worst
+130.8 ps setup and +26.5 ps hold, no unconstrained endpoint. Idle power
0.610 mW against 54.856 mW at full load (1.11%). Every spine bit 2 cycles
for all four placements. Every ``clk`` scan chain 1,090 or 1,093 flops.

Against release 1.1 (run record r13) the worst hold across a partition
pin moved from +27.8 to +26.5 ps and shift setup from +252.8 to +252.6 ps.
The input budget's reference clock arrival came 1.3 ps earlier, because
the new wires change the coupling of clock nets that run beside them near
the spine (the extraction gives ``clknet_3_1_0_clk_core3288`` 0.07 fF less
and two of its leaves 0.04 to 0.05 fF more). The rerouted nets themselves
carry more wire, most of all ``_11052_`` (0.13 to 5.26 fF), whose path now
runs from the register at y = 343.7 um to the cluster at 373.4 um and
back.

The patched paths (``make eco-paths``)::

    ECO SS setup spare_ahb_nor2/Y     slack 939.2 ps from hresetn
    ECO SS setup spare_ahb_nor2_1/Y   slack 828.8 ps from ahb_haddr[4]
    ECO SS setup spare_ahb_nand2/Y    slack 828.8 ps from ahb_haddr[4]
    ECO SS setup spare_ahb_inv/Y      slack 289.3 ps from u_counters.fills[3]$_DFFE_PP_/QN
    ECO SS setup spare_ahb_oai22/Y    slack 289.3 ps from u_counters.fills[3]$_DFFE_PP_/QN
    ECO FF hold spare_ahb_nor2/Y     slack 59.0 ps from u_cdc.u_sync_fabric.sync_q[2]$_DFF_P_/QN
    ECO FF hold spare_ahb_nor2_1/Y   slack 86.2 ps from ahb_haddr[5]
    ECO FF hold spare_ahb_nand2/Y    slack 59.0 ps from u_cdc.u_sync_fabric.sync_q[2]$_DFF_P_/QN
    ECO FF hold spare_ahb_inv/Y      slack 128.2 ps from hresetn
    ECO FF hold spare_ahb_oai22/Y    slack 59.0 ps from u_cdc.u_sync_fabric.sync_q[2]$_DFF_P_/QN

Release bars
------------

On the same build, each level ran the release bars, the partition first
and then the top, at ``-j 8``::

    signoff run signoff/rpe_part.toml --release    SIGNOFF PASS rpe_part: 29 passed   5 min 39 s
    signoff run signoff/rpe_top.toml --release     SIGNOFF PASS rpe_top: 32 passed    16 min 39 s

No bar failed, so ``tb/pending`` lists no bar. ``make analyses`` gave the
SLVT shares of release 1.1 (partition 4.3%, top 5.2%, engine 4.5%), and
``make handoff`` wrote the views and the manifest that
``doc/release_manifest.txt`` holds. In it the partition's GDS, DEF, LEF,
Liberty views and netlists are release 1.1's, byte for byte, and the top's
GDS, DEF and netlists are the ECO's.

Not checked
-----------

* No simulation has cell delays, so the chip's range for the first read
  of a new ``CORE_LIVE`` value is not simulated.
* The handoff's constraint and netlist files were built once and not
  compared with another build.
