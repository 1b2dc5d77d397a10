r14: release 1.2, CORE_LIVE as a metal-only ECO on release 1.1's routed top
===========================================================================

Release 1.2 adds ``STATUS`` bit 3 (``CORE_LIVE``) to the top without new
base layers. This run record covers the change from its specification
(commit 50a7451) to the sign-off of the patched top (commits 433fa89 to
d2522d5), on the build of release 1.1 in ``build/`` with the ECO stage
added. The partition was not built again, and its sign-off is that of run
record r13.

Deriving the patch
------------------

The patched RTL was synthesized as the top is, in about 2 s, and the
fan-in of ``u_ahb.ahb_hrdata[3]`` compared in the two synthesized
netlists::

    old netlist          build/rpe_top/synth.v: 116 gates, 48 sources
    new netlist          build/rpe_top_eco/synth.v: 119 gates, 49 sources
    added source         register u_cdc.u_sync_fabric.sync_q[2]

The register's next state gains ``hresetn & live_fabric & haddr[11:2] ==
1``. The ``STATUS`` decode exists on one net, but that net and its inverse
run on M6 and M7, so the patch takes three address nets that stay below
M6 and spends five gates (NOR2 twice, NAND2, INV, OAI22) of the
``spare_ahb`` cluster in place of four. The table of connections is in
*Gouda-RPE metal-only ECO*, section *Patch*.

Routing
-------

The twelve nets whose pins changed were routed in a session read from the
patched DEF, with the other 16,628 nets made special::

    ECO held nets 16628, routed nets 12
    [INFO GRT-0018] Total wirelength: 298 um
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

The first build read the routed DEF back into a new database for the
final steps. The review below found that this dropped every dont_touch and
the layout program's stored settings, so from commit ed5aded the wiring is
encoded into the patched database instead. The DEF and GDS of the patched
top came out byte-identical both ways (SHA-256 ``d29e011c...`` and
``fab610d7...``), and the database now keeps dont_touch on 161 cells and 17
nets, as release 1.1's does.

The frozen table
----------------

The first ``[frozen]`` table listed the layers that the patch was meant to
change, M2 to M5 and V1 to V4, and failed with a change on every one of
them::

    FAIL  frozen       7 of 15 items passed, 36 s
            fail layer/M2: 12 changes: _00449_ (VIA23 new at 92.601 373.761), ...

The check holds the listed layers unchanged, so the list must name the
layers to keep. With every layer listed it failed on M1 to M5 and V1 to V4
alone, M1 and V1 only at new ``VIA12`` landings, and the table now holds
V0, V5 to V9, M6 to M9 and the pad layer:

::

    PASS  frozen       18 of 18 items passed, 33 s
    figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 12

Review
------

Before the clean-checkout run, the specification text, the patch, the ECO
stage, the bench and the constraints were reviewed against the RTL and the
routed top (rows 31 to 39 of *Gouda-RPE design review*). The patch was
proved equal to the new RTL's read mux for ``ahb_hrdata[3]``, and only the
five spares and one ``D`` pin differ between the two routed netlists. The
findings and what followed:

* An hclk flop added on the flag (first new value at the fourth edge), a
  flag one or two ``clk`` cycles late, and bit 3 forced to 0 in a write's
  data phase all passed the twelve runs. The bench now wants the new value
  at exactly the third ``hclk`` edge in simulation, the case places the
  flag's edges at set phases and reads ``STATUS`` behind writes, and two
  more faults are planted. All four faults and the hand mutants fail the
  ``core_reset`` run.
* The flag's edges and read latency held in simulation only, the test-mode
  edges were missing, the ``STATUS`` reset value was wrong for bits 0 and
  3, and firmware could take a stale 1 right after asserting ``rst_n``.
  The specification and the interface were corrected.
* The DEF round trip and the unchecked database are above. The path
  report now needs the patched top's extraction.

Sign-off
--------

The top's whole sign-off on the patched top at commit d8d9c08, before the
bench was tightened, and the function checks and faults at commit d2522d5,
after it::

    SIGNOFF PASS rpe_top: 32 passed; not applicable: antenna, rebuilt
    PASS  faults       4 of 4 items passed, 28 s
    PASS  mutants      2 of 2 items passed, 146 s

.. list-table:: Release 1.1 (r13) against the patched top (r14)
   :header-rows: 1

   * - figure
     - r13
     - r14
   * - setup slack at SS, hold at FF (ps)
     - +67.5, +10.5
     - +67.6, +10.5
   * - placed cells, sign-off count
     - 16,533
     - 16,533
   * - wire length (um)
     - 190,434
     - 190,575
   * - power at TT (mW)
     - 112.83
     - 112.83
   * - static IR drop, worst rail
     - 0.987%
     - 0.987%
   * - mutants caught (all, control)
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - faults planted and caught
     - none
     - 4 of 4

The own checks on the patched top with this run's parasitics gave the
figures of release 1.1: flat timing setup +34.7 ps at SS and hold +10.5 ps
at FF in functional mode, shift setup +252.6 ps, no unconstrained
endpoint; idle power 1.11%; every spine bit 2 cycles; every scan chain as
in release 1.1. The new paths have at least +289.3 ps of setup at SS and
+59.0 ps of hold at FF.

Failed on the way
-----------------

* The first ``[frozen]`` table, as above.
* The idle power check could not find the patched cases, since it linked
  only ``tests/`` into its work folder. It now links the folders that the
  design's description names.
* The path report stopped at the inverter, which has paths in more than
  one group. It now takes the worst.
