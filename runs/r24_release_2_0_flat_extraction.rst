r24: the engine extracted flat, on release 1.4's layouts
=========================================================

Until now the top and the partition were extracted apart, and flat timing
and the crosstalk check stitched the two SPEFs together, the partition's at
each of ``u_part0`` to ``u_part3``. The top routes M6 and M7 over the
partitions, which route M1 to M5, so the coupling between the two levels was
in no file. Release 2.0 extracts the engine as one layout.

We ran the new stage on release 1.4's routed layouts, the files of run record
r22 byte for byte (top DEF ``397b359d...``, netlist ``4d7100f1...``,
partition DEF ``eceaab43...``), on commit 4b921f6, with at most four
threads at any time. The stitched readings use sign-off's extraction of each
level of release 1.4, and the crosstalk check's flat sessions use the top's
hand-off constraints of run r22.

Assembly and extraction
-----------------------

``flow/scripts/flat_engine.py`` writes one DEF of the engine from the
routed top and the partition's routed DEF. Each partition's cells, wiring,
blockages and supply wiring are moved by its instance's place and
orientation, with each cell's orientation composed with the instance's. Its
names take the instance path (``u_part1/_00001_``). Each port net joins the
top net on the instance's pin and keeps that top net's name, and the port's
own shapes stay in the net as wiring, so that the top's wire and the
partition's wire meet on metal. The supply wiring of the four partitions
joins the top's ``VDD`` and ``VSS``. The partition instances leave the
design. A via that an orientation does not map onto itself gets a mirrored
copy, but every via of both levels is symmetric, so none was needed.

``flow/scripts/flat_extract.tcl`` extracts the DEF as sign-off extracts
each level: the platform's ``rcx_patterns.rules``, the cut resistances of
``setRC.tcl``, one process corner, and the default coupling threshold of
0.1 fF. The same script on each level's own DEF gave sign-off's SPEF of
that level byte for byte, the date line aside. SS, TT and FF get the same
file, as sign-off's do.

.. code-block:: text

   components                         252772
   nets                               91008
   top components                     50772
   partition components               50501
   nets compared with the netlists    90984
   pins reached by the top            391
   boundary connections               400
   pins without a wire on one side    13
   top shapes inside partitions       20941
   partition shapes compared          455948
   supply pin shapes fed from the top 120 of 120
   FLAT ENGINE PASS
   [INFO RCX-0045] Extract 91008 nets, 939864 rsegs, 939864 caps, 1259898 ccs
   nets      90687, time 6.2 s
   FLAT SPEF PASS

The component count is the top's 50,772 less the four partition instances
plus four times the partition's 50,501. Every net with pins has exactly the
leaf pins that the hierarchical netlists give it, so no net was split or
merged. The top's wire reaches every partition pin that has a wire on both
sides (the 13 others are unused outputs and inputs, such as ``rt_data[32]``
of three partitions and ``bc_data[44]`` inside the partition). No top shape
inside a partition touches a partition shape of another net, and every
supply strap of every partition takes a via of its own supply from the top.
In the SPEF every routed net of the DEF is present with all its pins, and
its resistors join them.

The self-test turns ``u_part1`` from FN to N, which gives 97 pins that the
top's wires miss, 1,471 shorts and 30 straps without their supply, and cuts
``bc_cfg``'s port from its net, which leaves the top net without the
partition's pins and fails the netlist comparison. A SPEF net with one
resistor taken out reads as open.

Readings
--------

Flat timing now times each mode and corner on both readings. Every figure is
in ps.

.. list-table::
   :header-rows: 1

   * - mode
     - check
     - stitched
     - flat
     - crossing, stitched
     - crossing, flat
   * - func
     - setup SS
     - +80.8
     - +75.3
     - +206.0
     - +200.7
   * - func
     - hold SS / TT / FF
     - +22.8 / +13.6 / +7.8
     - +22.7 / +13.7 / +7.9
     - +64.7 / +54.5 / +47.8
     - +66.3 / +55.7 / +48.7
   * - shift
     - setup SS
     - +277.7
     - +277.7
     - +6,613.2
     - +6,613.4
   * - shift
     - hold SS / TT / FF
     - +22.8 / +13.6 / +7.8
     - +22.7 / +13.7 / +7.9
     - +64.7 / +54.5 / +47.8
     - +66.3 / +55.7 / +48.7

No endpoint is unconstrained in either reading, and both pass. The stitched
figures are those of run r22. The worst setup path, from ``out_ready`` to
``u_output.out_data[44]``, has the same data delays in both readings. Its
input delay counts from the mean clock arrival over every register of the
engine, which is 5.5 ps later flat (420.2 against 425.7 ps), because the
partitions' clock trees read more capacitance.

The crosstalk check, with the flat level on the flat SPEF and the stitched
level beside it:

.. code-block:: text

   level    mode   corner check      plain     terms     bound
   flat     func   SS     setup       81.6      26.2      58.8
   flat     func   FF     hold         7.8       6.8       6.5
   flat     shift  FF     hold         7.8       6.3       6.5
   stitched func   SS     setup       81.6      27.1      58.8
   stitched func   FF     hold         7.8       6.8       9.8
   stitched shift  FF     hold         7.8       6.3       9.8
   glitch: 0 nets over the threshold
   CROSSTALK PASS (levels flat stitched, modes func shift)

The worst glitch is the spine trunk ``_09982_`` in both readings, 232.49 mV
flat against 232.50 mV stitched at SS. The hold bound, which removes every
coupling, reads lower flat (6.5 against 9.8 ps at FF). We take this to be the
ground capacitance that the flat file holds in place of the small couplings
under the top's wires, which the bound cannot remove. The bound is printed for
comparison only and judges nothing.

Coupling across the levels
--------------------------

``make level-coupling`` compares the flat SPEF with the stitched one. It
also extracts the four partitions alone, each at its place, and the whole
engine at a coupling threshold of 0.005 fF.

.. code-block:: text

   Couplings between a top net and a partition net, at sign-off's threshold:
   class                               pairs   flat fF  stitched    change
   boundary net, partition's own        1355     48.93     49.64     -0.72
   top M7 over partition M4                3      0.31      0.00     +0.31

   The same in the extraction with the lower coupling threshold:
   boundary net, partition's own        1380     50.85     49.78     +1.07
   top M6 over partition M3              239      6.24      0.00     +6.24
   top M6 over partition M5              122      4.80      0.00     +4.80
   top M7 over partition M4               14      1.97      0.00     +1.97
   no wires within reach                  53      1.39      0.00     +1.39

   Partition nets, stitched, alone at the partition's place, and flat (fF):
   partition   nets   stitched      alone       flat     place       top
   u_part0    18379    22435.2    22437.3    22497.5      +2.1     +60.1
   u_part1    18379    22435.2    22873.5    22906.4    +438.3     +32.8
   u_part2    18379    22435.2    22431.6    22469.6      -3.7     +38.0
   u_part3    18379    22435.2    22869.4    22902.1    +434.2     +32.7

Three pairs of a top net and a net inside a partition reach the 0.1 fF
threshold, all of ``net3352`` on M7 over ``u_part3``'s M4. Every crossing of
a top wire over a partition wire is far smaller, so the extraction grounds
it on both nets. The 91 top nets over a partition gain 85.8 fF, the most
``ahb_hwdata[2]`` (+2.60 fF of 10.88 fF) on M6 over ``u_part0``. The
partition nets gain 164 fF from the top, the clock trees 5 to 7 fF of their
573 fF in each partition.

The larger change in the partitions is not coupling. The extraction of one
partition depends on where it stands: alone at its place, ``u_part1`` (FN)
and ``u_part3`` (S) read 2% more capacitance than the partition's own
extraction, and their clock trees 4%. We placed the partition alone at the
origin in every orientation and at small offsets:

.. list-table:: The partition extracted alone, against its own extraction (fF, all nets)
   :header-rows: 1

   * - place
     - change
     - nets changed by more than 0.01 fF
   * - N at 0 0
     - -0.1
     - 1
   * - N at 9 0 (nm)
     - -1.8
     - 78
   * - N at 0 18
     - -8.5
     - 864
   * - N at 18 0
     - +272.9
     - 6,374
   * - N at 36 0
     - +229.2
     - 5,329
   * - FN
     - +440.4
     - 7,943
   * - FS
     - +213.2
     - 5,800
   * - S
     - +656.0
     - 9,272

So the extraction is neither mirror nor shift invariant, by up to 3% of a
partition's capacitance, which is more than the top's coupling adds. The
stitched reading carries the same error, taken at the partition's own
origin for all four instances. We read this as a fault of the extractor, not
of the layout, and do not correct for it.

Times
-----

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - assembly with its checks against the netlists and the layout
     - 24 s
   * - extraction, one thread, 520 MB
     - 39 s
   * - check of the SPEF
     - 6 s
   * - ``make flat-extract`` with the self-test
     - 1 min 56 s
   * - flat timing, both readings, 12 sessions four at a time (each about 165 s and 1.75 GB)
     - 7 min 10 s
   * - crosstalk check, flat and stitched levels, four at a time
     - 8 min 44 s
   * - ``make level-coupling``
     - 2 min 15 s
   * - self-tests of flat timing and of the crosstalk check
     - 5 min 13 s and 1 min 21 s

Not run or not checked
----------------------

* ``make signoff`` was not run with the new stage. The figures come from the
  stage, flat timing, the crosstalk check and the report run one by one on
  the same inputs.
* The crosstalk check's part and top levels were not run, since nothing
  changed for them.
* The timing change of 5.5 ps is not split between the extractor's place
  dependence and the top's coupling. A reading of the partitions alone at
  their places beside the top's SPEF annotates each boundary net twice, so
  it was left out.
* No DRC or LVS ran on the flat DEF. It serves extraction only.
