Gouda-RPE design review
=======================

The plan was reviewed before design work by reviewers who had no part in
it and had only the statement of work and the plan. They worked concrete
cases through it at full rate, at its limits and in its error and mode
changes, recomputed its budgets, and reported the faults they could show.
Rows 1 to 13 are their findings. Rows 14 to 18 came from a second reading
of the plan, and each is settled in *Gouda-RPE specification* in the
section named. Rows 19 to 25 came from a review of the first full pass
(documents, constraints, flow scripts, run records and pictures), and rows
26 to 28 from a review of release 1.0 with one clean-checkout sign-off.
Rows 29 and 30 are release 1.2's change request and its method, and rows 31
to 39 came from a review of release 1.2 (specification text, patch, ECO
stage, bench and constraints) before its clean-checkout sign-off. Rows 40
to 47 are release 1.3's crosstalk analysis and its fixes by class, and rows
48 to 53 came from a review of release 1.3 (check, glitch model, routing
rules, flow and documents) before its clean-checkout sign-off. Rows 54
to 63 are release 1.4's change request, its method, the three findings
of release 1.3's review that it closes, and what its own work found. Rows
64 to 74 are release 2.0's respin: the folded sources, the flat extraction,
the margins fixed at their causes and the smaller findings of release 1.4's
review. Rows 75 to 86 are release 2.1's speed grade at 1.30 GHz and release
2.0's review findings, rows 87 to 90 are the four defects at the
top's reset and clock-domain boundaries that release 2.2 mends, row 91
is the crosstalk hold miss of release 2.2's first top layout, and rows 92
to 94 are the two faults left in those mends and the crosstalk miss of the
second layout. The plan
was changed as the table says.

The budget pass found no fault in the partition outline, the partition pin
count on its edge, the read-modify-write path at SS or the two cycles of
each spine crossing. The IR split and the idle power could not be shown to
fail from the plan's numbers.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 30 22 8

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - test or run
     - bench run
   * - 1
     - Full load with ``out_ready`` high. A credit is held for about 22
       cycles (drain decision, spine, partition, FIFO and the way back
       north), but only about 20 exist, so drain runs at about 91% and
       ``src_ready`` drops.
     - high
     - The FIFO covers the whole loop, with the credit return and the
       registered ``out_ready``, which is about 24 entries. The loop is
       counted in cycles in the bus plan.
     - Sustained workload, at least 3.96 view pixels per cycle.
     - ``workload``
   * - 2
     - Last fill step of a tile. Scatter's read and write land two to three
       slots later, behind the multiplier, while drain's reads of columns
       0 and 1 start at once, so the single port is asked three times in
       one slot.
     - high
     - A bank changes owner at the macro. Every access is at a fixed delay
       from its command, with drain padded to follow fill's last write,
       and the RTL asserts one access per macro per cycle.
     - The assertion in every run, and a tile that ends at the largest
       positive and negative disparity.
     - ``flat``
   * - 3
     - The first word of tile t+2 is written into a color pair about two
       slots after tile t's last drain step, while tile t's fetches still
       read both banks of that pair in both cycles of the slot.
     - high
     - ``part_color`` holds the new tile's first words in a four-word write
       buffer until the old tile's last fetch.
     - The same assertion, and a tile whose last source positions fall on
       odd columns.
     - ``flat``
   * - 4
     - A flat scene at a disparity of +20. Source columns 236 to 255 target
       256 to 275 and are dropped, so columns 0 to 18 of every tile are
       holes, a seam every 256 columns.
     - high
     - None in hardware, because each bank holds exactly one tile and has
       no room for spill. Rendering is specified as tile-local with
       clamped fetch, edge holes are flagged and counted, and the model
       does the same.
     - Flat disparity of +20 and -20 over several tiles, edges compared
       with the model.
     - ``flat``
   * - 5
     - Foreground at source columns 100 to 139 at +10 over background at
       0. Holes 101 to 108 take the left neighbour's disparity and fetch
       foreground, which doubles the object's edge.
     - medium
     - None in hardware, because a correct fill needs the next valid pixel
       up to 126 columns ahead. The engine fills cracks only, and holes go
       out flagged for the interleaver side.
     - Depth steps in both directions compared with the model, and the
       hole flag checked on every lane.
     - ``depth``
   * - 6
     - A reset during fill leaves valid entries of the old tile, which the
       next tile's min-depth merge keeps. At power-up the four-state
       simulation shows X in hole flags and counters.
     - high
     - After every core reset the partition clears all 256 words of its
       four warped-depth banks in parallel, with ``src_ready`` low for that
       time plus the spine latency.
     - Four-state reset simulation, and a core reset in mid-traffic
       followed by frames compared with the model.
     - ``core_reset``, ``padded``
   * - 7
     - Scales programmed, frames running, then ``rst_n`` pulses with the
       fabric up. No AHB write follows, so no configuration word is sent
       and later frames render with reset values.
     - high
     - The whole configuration is sent ahead of every frame (row 15
       completes this fix).
     - Core reset alone in mid-traffic, then frames checked against the
       programmed scales.
     - ``core_reset``
   * - 8
     - ``hresetn`` rises on an ``hclk`` edge and a NONSEQ write follows at
       once. A two-stage synchronizer keeps the slave in reset for two
       more edges with ``ahb_hreadyout`` high, so the write is lost with
       an OKAY response.
     - high
     - The slave takes ``hresetn`` directly as its synchronous reset,
       since AHB releases it on an ``hclk`` edge. Only its crossings into
       ``clk`` are synchronized.
     - A write in the first cycle after ``hresetn`` rises, then a read
       back.
     - ``fabric_reset``
   * - 9
     - A frame is cut off at position 300 of a tile without a frame-end
       flag, and the next pixel carries frame start. The offset then
       persists in later frames, or the open tile is never closed.
     - medium
     - A frame start at a nonzero position closes the open tile with pad
       steps while ``src_ready`` is low, sets the error bit and restarts
       at position 0.
     - A truncated frame followed by a good one, compared with the model.
     - ``frames``, ``padded``
   * - 10
     - Between the centre station and the south pair about 262 signal
       wires and the clock nets need about 271 tracks, against 234 on M7
       in a 15 um spine.
     - high
     - Spine widened to 22 um, broadcast on M7 and return lanes on M5,
       supply via columns kept off the trunk tracks, and M6 and M7 over
       the partitions held in reserve.
     - Top global route with no overflow in the spine, and the track use
       of each stretch in the bus plan.
     -
   * - 11
     - Panel in self-refresh with the root gates stopped. A snapshot
       request never gets its acknowledge, and a configuration write
       crosses only at wake-up and races the first frame.
     - high
     - The core side of ``top_cdc`` is on the ungated branch, and a pending
       request opens the gates as a pixel does.
     - A snapshot and a configuration write during an idle stretch of
       20,000 cycles, both completing, the root gates seen to open before
       each completes, and the idle power run.
     - ``workload``, ``config``
   * - 12
     - The skid buffer sits behind the spine gate. When the gate stops,
       ``src_ready`` stays high and the source hands over a pixel that no
       register captures.
     - medium
     - ``top_input``, with the source registers and ``src_ready``, is on
       the ungated branch.
     - Idle, then a pixel offered in the first cycle, compared with the
       model, with the root gates' first edge and the first command after
       it checked.
     - ``config``
   * - 13
     - The top carries about 4,700 scan flops, the longest nets and five
       root branches. Hold repair alone adds about 1,250 cells, so the top
       lands near 13,000 placed cells, not 11,000.
     - low
     - The top is planned at 13,000 placed cells, with 2,000 for buffers,
       the clock tree and repair. All figures are placed cells.
     - Cell counts at the first synthesis and after placement, against
       the plan.
     -
   * - 14
     - A core reset arrives while the root gates are stopped, so the gated
       flops never see the synchronous reset. Gates that close again
       before the post-reset clear ends leave random words in the banks.
     - high
     - The root gates are held open from the assertion of the core reset
       until it has reached every region and the bank clear has ended
       (section *Idle and clock gating*).
     - A core reset during an idle stretch, then frames compared with the
       model, the root gates checked open through the reset and the clear,
       and the four-state reset simulation.
     - ``core_reset``
   * - 15
     - A core reset alone clears the core copy of the configuration. With
       no register written afterwards, every later frame is sent reset
       values.
     - high
     - The whole register set is transferred after every core reset, and
       no frame starts until the core copy is valid (section
       *Configuration per frame*).
     - Core reset alone in mid-traffic with no AHB write after it, frames
       checked against the programmed scales.
     - ``core_reset``
   * - 16
     - ``out_*`` registers balanced with the partitions sit about 400 ps
       (estimate) after the ``clk`` pin. Seen from the pin, the interleaver
       leaves 841.7 - 420 - 25 = 396.7 ps for insertion, clock-to-output
       and the output path, so nothing is left. Sign-off counts port
       budgets from the mean arrival and would not show it.
     - medium
     - The ``out_*`` registers have their own branch from the entry buffer,
       at 150 to 250 ps at SS. The FIFO-to-output setup path and the
       ``out_ready`` hold are budgeted for the skew. The ``src_*``
       registers, with 476.7 ps, are treated alike (section *Clocks*).
     - Insertion to both boundary groups in the report of the built tree,
       then setup and hold at SS and FF in sign-off.
     - superseded by row 22: every register of the top is on the balanced
       tree, the parent balances against the insertion that the
       integration notes give, and the early branches are gone (run
       record r08)
   * - 17
     - A core reset in mid-frame while the source keeps sending. The
       position restarts on a pixel that is not a frame start, so the rest
       of the frame is rendered at an arbitrary offset.
     - medium
     - After a core reset, pixels are taken and discarded until a frame
       start (section *Tiles and position*).
     - A core reset in mid-frame with the source running on, compared with
       the model.
     - ``core_reset``
   * - 18
     - A frame ends at position 700 of a tile. The padded positions 701 to
       1023 fetch color words that still hold the previous tile, or random
       data after power-up, and output them as valid pixels.
     - medium
     - A pad writes zero color and no depth, and padded positions are
       rendered like any other (section *Tiles and position*).
     - A frame that ends inside a tile after a tile of other colors,
       compared with the model.
     - ``frames``, ``padded``
   * - 19
     - A derivative asks for TAPS = 4. The RTL stops at an assertion, and
       at TAPS = 3 the engine is 92,266 placed cells against the planned
       99,000.
     - medium
     - Not built. A 4-tap window with an even index spans three words, two
       of them in one bank, and a fetch cycle gives one read per bank. On
       a tile whose depth changes at every pixel, 359 of 1,024 positions
       need a third read that no register of the previous window supplies,
       and the pipeline has no stall (section *Fetch*). TAPS = 3 is the
       largest value at full rate, and the planned size is corrected to
       the built one (section *Engine size*).
     - Model test ``FetchWindowTest``; short bench runs at TAPS = 2 and
       the stop at TAPS = 4 in ``make ci-taps``; cell counts in run record
       r10.
     - ``workload``, ``depth``, ``mixed`` at TAPS = 2
   * - 20
     - The top gains about 8,200 cells after synthesis (13,758 to 22,006),
       3,782 of them hold buffers, which takes area and margin from the
       spine.
     - high
     - Scan chains ordered by clock (latest leaves first, one leaf's flops
       together) and the early branches removed (row 22). Hold buffers fell
       to 450 at the top and to 1,201 in the partition, with the rest
       listed by path class (section *Scan*, run record r10).
     - Breakdown by stage and path class before and after, from
       ``flow/scripts/added_cells.py``.
     - run records r08, r10
   * - 21
     - ``out_ready`` feeds the enable of the output registers' clock gate,
       whose clock pin is earlier than the registers. Flat timing missed by
       7.9 ps at SS.
     - medium
     - The output and skid registers keep their enable multiplexers, so
       ``out_ready`` is captured at the registers' own clock (section
       *Clocks*).
     - Flat timing of both levels in both modes at SS, TT and FF.
     - run record r10
   * - 22
     - The sign-off configuration listed the output registers as clocked
       apart for the interleaver's budget, while they sat at the mean
       arrival. The early source branch was up to 157 ps at FF ahead of
       the registers it feeds.
     - medium
     - Both offsets removed. Port budgets count from the mean arrival, and
       the integration notes give the insertion from the ``clk`` pin to the
       ``src_*`` and ``out_*`` registers at SS, TT and FF.
     - Clock insertion per group and corner on the routed top.
     - run records r08, r09
   * - 23
     - Synthesis merged the test-mode reset bypass into an OA222 whose
       redundant term kept ``rst_n``, so crossings needed an exception of
       scheme other.
     - low
     - The bypass is an instantiated AND cell, kept by synthesis and by
       layout from global placement on, and the exception is gone (section
       *Scan*).
     - Sign-off crossings without the exception.
     - run record r10
   * - 24
     - Two top mutants survive: a root gate's test enable and the idle
       count's term in the wake condition.
     - low
     - Neither changes the ports. The gate checker follows every root
       gate's clock against the closing, opening and test-mode rules and
       catches both, but sign-off's benches may observe only the ports, so
       its score still counts them as survivors.
     - ``make ci-gates``; sign-off mutants.
     - ``test_mode``, gate checker
   * - 25
     - ``make signoff`` had never run from a clean checkout.
     - low
     - Run once with an empty build folder on the release commit.
     - Wall time, verdicts and figures in the run record.
     - run record r11
   * - 26
     - The top synthesizes to 13,919 cells and places 19,264, so layout
       adds 5,345 while the top's own cells fill a third of the core outside
       the partitions.
     - medium
     - The added cells were broken down by net class and stage. 2,566 of
       them were the router's crosstalk repair on every net into or over a
       partition, which no limit asks for, and it is turned off. The spine
       trunks keep to the bus plan's layers, and the repair estimates them
       there. Layout now adds 2,438 cells at the top and 1,894 in the
       partition, whose SRAMs are clocked one level earlier (section
       *Top*).
     - ``flow/scripts/added_by_class.py`` on each stage's DEF, before and
       after; sign-off placed cells.
     - run record r12
   * - 27
     - Neither level has spare cells, so a fix after tape-out needs new
       base layers.
     - medium
     - 160 spare cells in 16 clusters at each level, inputs tied, outputs
       open, kept by layout, with clusters beside the AHB-Lite slave, the
       counters and the output stage (section *Spare cells*).
     - Spare count in every stage report, free tracks over one spare on
       M2 to M5, sign-off structure and equivalence.
     - run record r12
   * - 28
     - The top's three ``clk`` chains hold 1,949 flops each against a mean
       of 1,090 over all 19 ``clk`` chains, so a pattern takes nearly twice
       the shift cycles it needs.
     - medium
     - The top's ``clk`` flops are spread over all 19 chains, a share ahead
       of each partition chain, in the same clock order. The longest chain
       is 1,093 flops, 0.2% over the mean.
     - Shift check on the routed netlists, which fails a chain more than
       10% over its clock's mean; flat shift timing.
     - run record r12

   * - 29
     - Firmware that resets the core must wait a fixed time before it
       writes the configuration, since nothing shows when the core can take
       a transfer again.
     - medium
     - ``STATUS`` bit 3 (``CORE_LIVE``) shows the core's live flag through
       the fabric-side synchronizer (section *Core live flag*), made in
       metal only on the top's spare gates (*Gouda-RPE metal-only ECO*).
     - Bench case ``core_live``, two planted faults, sign-off ``equiv`` and
       ``rtl`` against the patched RTL.
     - ``core_reset`` then ``core_live``; run records r14, r15
   * - 30
     - A change after tape-out that needs new base layers costs a full mask
       set, and one routed afresh moves every net.
     - medium
     - The change is wired onto five spare gates of release 1.1's routed
       top. Only the twelve nets whose pins change are routed, with the
       rest held, so no cell is added, removed, moved or resized and V5 to
       M9 keep their masks.
     - Sign-off ``frozen`` against release 1.1's routed DEF; the ECO stage
       stops unless the base matches release 1.1's checksums.
     - run records r14, r15
   * - 31
     - An hclk flop added on the flag, or a flag one or two ``clk`` cycles
       late, still passed every bench run, since the window allowed the
       fourth ``hclk`` edge and every reset met the same phase.
     - medium
     - In simulation without delays the first new value must come at
       exactly the third ``hclk`` edge. The ``core_live`` case places each
       edge of the flag at set leads on the next ``hclk`` edge, so a flag
       one cycle late or early moves in at least one window.
     - Hand mutants; planted fault for the added flop.
     - ``core_reset`` then ``core_live``; run record r15
   * - 32
     - No ``STATUS`` read with the checks on was in the data phase of a
       write, so a bit 3 forced to 0 there passed.
     - medium
     - The case reads ``STATUS`` right behind writes, with the flag at 0
       and at 1.
     - Planted fault for that mutant.
     - ``core_reset`` then ``core_live``; run record r15
   * - 33
     - The flag's edges and the read latency held only in simulation
       without delays. At the chip's pins, clock insertion moves the read of
       the new value to the fourth ``hclk`` edge in some phases, and the
       flag's edges by one ``clk`` edge.
     - low
     - The specification gives the exact edges in simulation and the
       ranges at the pins.
     - Review of the text against the routed top's clock arrivals.
     - none
   * - 34
     - In test mode the flag falls at the second ``clk`` edge and rises at
       the 33rd, which the specification did not say.
     - low
     - Stated, and the bench counts those edges when ``test_mode`` is high.
     - Test-mode resets in the ``core_live`` case.
     - ``core_reset`` then ``core_live``
   * - 35
     - The interface gave ``STATUS`` a reset value of 0, but after
       ``hresetn`` bit 0 reads 1 until the transfer of the reset values,
       and bit 3 shows the flag.
     - low
     - The reset column describes the fields.
     - Bench reads after a fabric reset.
     - ``fabric_reset``, ``core_live``
   * - 36
     - Firmware that polls ``CORE_LIVE`` for 1 right after it asserts
       ``rst_n`` can take the stale 1, and 1 was not said to mean anything
       less than a ready core.
     - low
     - The specification tells firmware to wait for a 0 first, and says
       the bit is not the end of the bank clear or ``src_ready``.
     - none (firmware rule)
     - none
   * - 37
     - Reading the patched top back from a DEF dropped every dont_touch
       (161 cells, 17 nets) and the layout settings stored in the database,
       so the next ECO's repair could change the kept reset bypass cell or
       repair against crosstalk again.
     - medium
     - The routed wiring is encoded into the patched database, which keeps
       them. The database's DEF must equal the patched DEF with the routed
       nets put in by text.
     - dont_touch counts of both databases; the stage's own DEF comparison.
     - run record r14
   * - 38
     - The base checksums covered release 1.1's DEF and GDS, but the patch
       reads the routed database.
     - low
     - The database must write release 1.1's DEF, line for line.
     - ECO stage.
     - run record r14
   * - 39
     - The report of the patched paths could read parasitics extracted
       before the ECO.
     - low
     - It stops unless the SPEF holds the patch's nets, and ``make
       signoff`` runs it after the top's sign-off.
     - ``make eco-paths``.
     - run record r15
   * - 40
     - Sign-off's timing reads every coupling capacitance as grounded and
       has no glitch analysis, so release 1.2 was signed off with no
       reading of crosstalk. With the layout program's crosstalk terms its
       flat setup at SS was −177.4 ps and its hold at FF −16.0 ps, and 251
       listed nets read more coupled noise than the kit's inverter margin,
       flat at SS.
     - high
     - ``checks/crosstalk`` times both levels and flat in both modes with
       the terms, a plain bound beside them, and a glitch bound against the
       kit's own margin, from sign-off's extraction, which keeps the
       couplings. It runs in ``make signoff`` (*Gouda-RPE signal
       integrity*).
     - ``checks/crosstalk`` and its self-test (tripled couplings).
     - run record r16
   * - 41
     - The spine trunks, driven by single inverters of drive one and two
       through 15 to 17 fF beside the next trunk, slowed by up to 132 ps a
       stage, and 244 trunk nets read more coupled noise than the threshold
       flat at SS.
     - high
     - Trunk nets of 20 um and more keep twice the least spacing on M5 to
       M7, the repairs see crosstalk, inverters on trunks get drive two and
       buffers drive four, and the partition drives its ``rt_*`` pins at
       drive four.
     - ``checks/crosstalk``, class *spine trunk*; the spine picture.
     - run records r17, r18
   * - 42
     - Repair that reads coupling as ground cannot see the channel and
       partition-internal paths that crosstalk takes below zero (up to
       138 ps a stage).
     - high
     - The crosstalk terms are on in every repair from timing-driven
       placement on, at both levels. The router's blanket repair of nets
       into or over a partition stays off.
     - ``checks/crosstalk``, classes *channel* and *partition internal*.
     - run record r17
   * - 43
     - Timed flat, the partition's internal paths lost another 20 to 40 ps
       with crosstalk (partition alone +25.1 ps, flat −17.1 ps), because
       the terms put the crosstalk of the top's long clock path onto the
       launching register's output arc, with no credit for the path that
       launch and capture share.
     - high
     - The partition keeps 45 ps of setup margin with crosstalk in.
     - ``checks/crosstalk``, flat.
     - run record r17
   * - 44
     - With the terms on estimated global routes, the top's global-route
       hold repair put 985 buffers on 20 endpoints, most on the return
       trunks, without moving its worst slack for 18 rounds.
     - medium
     - That stage's repair runs without the terms. The routed repair stage
       closes crosstalk on extracted wires.
     - Cell counts by stage and class (``added_by_class.py``).
     - run record r17
   * - 45
     - The routed repair stage read no via resistance, barred no cell, and
       timed setup in a session with both corners, which read setup with
       crosstalk up to 10 ps better than one corner. It put ``HB1xp67``
       cells on a scan input path (−51 ps) and left setup at the top at
       −8.8 ps with crosstalk.
     - medium
     - The stage sets the platform's via resistances as sign-off does, bars
       the flow's cells, and runs as a hold pass in each mode with both
       corners, then a setup pass with the slow corner alone.
     - ``checks/crosstalk``, top.
     - run record r17
   * - 46
     - The top's ``test_mode`` branch to the partitions (BUFx3, 18 of 28 fF
       coupled) read 315 mV of coupled noise at SS.
     - medium
     - The ``test_mode`` nets of 20 um and more at the top, and the
       ``scan_en`` and ``test_mode`` nets in the partition, keep twice the
       least spacing.
     - ``checks/crosstalk``, glitch class *test*.
     - run record r17
   * - 47
     - The spine rule on M4 to M7 overflowed global routing beside the
       partitions' pins, where M4 holds them and the return branches.
     - low
     - The rule covers M5 to M7.
     - Global route overflow in the top's stage summary.
     - run record r17
   * - 48
     - Every flop of the partition is LVT and the top has SLVT receivers,
       but the glitch threshold was the RVT inverter's (274.8 mV at SS
       against 232.5 mV for SLVT).
     - medium
     - The threshold is the lowest of the three flavours' margins at each
       corner.
     - ``checks/noise_margin.py``.
     - run record r18
   * - 49
     - The trunk rule counted any station pin but the clock, so it also
       spaced 61 nets of the ``scan_en`` tree and 57 nets of side logic,
       and the check and the glitch analysis each classed trunks by rules
       of their own.
     - medium
     - One rule in all three: the repeater chains forward from a station's
       output or an ``rt_*`` pin and backward from a station's D pin or a
       ``bc_*`` or ``sync_rst_n`` pin, without scan hops.
     - ``checks/crosstalk``, victims by class.
     - run record r18
   * - 50
     - A SPEF of another layout timed without an error (855 loaded drivers
       without parasitics), and one without couplings passed the glitch
       analysis.
     - medium
     - The check stops on a loaded driver without parasitics, a partly
       annotated one, or a SPEF without couplings.
     - A run with release 1.2's partition SPEF on release 1.3's netlist
       stops with exit 2.
     - run record r17
   * - 51
     - Flat, the top's constraints took their port delays from the mean
       clock arrival over every register of the engine, 19 ps earlier at SS
       than over the top's own registers that sign-off uses, and flat hold
       on ``out_ready`` read −10.3 ps with crosstalk.
     - medium
     - The flat sessions of the crosstalk check read the top's hand-off
       constraints, which name sign-off's reference register for each port.
       ``checks/flat_timing`` keeps the top's own constraints, as in every
       release before.
     - ``checks/crosstalk``, flat.
     - run record r17
   * - 52
     - The coupling report of a victim is a command of the layout program
       alone, and stood in the check's own script.
     - low
     - It is in a hook in ``tools/``.
     - none
     - none
   * - 53
     - The README still described the removed ECO targets, and the signal
       integrity notes cited a release note that did not exist yet.
     - low
     - Both were written for release 1.3.
     - none
     - none
   * - 54
     - A core reset cleared the snapshot acknowledge but not the request, so
       STATUS bit 1 and the snapshot after a core reset depended on the
       parity of the snapshots taken before it, and a snapshot in flight
       could be dropped.
     - high
     - The behaviour is written for every case in *Gouda-RPE
       specification*, section *Snapshots across resets*, and fixed in
       ``u_cdc`` (``eco/snapshot_rtl.patch``), reading synchronized signals
       only.
     - bench case ``snapshot_reset`` at both parities, ``core_live`` with
       bit 1; it fails on release 1.3's RTL
     - run records r19, r20
   * - 55
     - The fix had to reach release 1.3's routed top without a base-layer
       change.
     - high
     - A metal-only ECO on fourteen spare gates and a spare flop, with
       three gates rewired and 37 nets rerouted on M2 to M4, judged by
       ``[frozen]`` and the ECO goals (*Gouda-RPE metal-only ECO*).
     - ``frozen`` 20 of 20, goals 8 of 8, ``equiv``, ``rtl``
     - run record r20
   * - 56
     - The doubled spacing of the ruled nets was unmeasured: sign-off holds
       them to the LEF's spacing only.
     - medium
     - ``checks/rule_spacing`` measures each rule on both routed levels in
       ``make signoff``, with a self-test that plants a violation
       (*Gouda-RPE signal integrity*, section *Spacing of the ruled
       nets*). The spine picture is redrawn at track scale.
     - ``make rule-spacing``
     - run record r20
   * - 57
     - The worst spine trunk peaked at 36.9% of the supply, just under the
       SLVT margin, and the patch could raise it.
     - medium
     - Reported before and after the patch: 232.37 mV in release 1.3,
       232.50 mV after it, under the margin of 232.5 mV by less than
       0.001 mV. It passes at the margin and stays a weakness for the next
       layout of the spine.
     - ``checks/crosstalk`` glitch bound
     - run records r18, r20
   * - 58
     - The two largest stage deltas (``_00713_``, +88.9 ps; ``net363``,
       +63.6 ps) were unexplained.
     - low
     - Their aggressors and why they stay are in *Gouda-RPE signal
       integrity*, section *Largest stage deltas*.
     - ``checks/crosstalk``, coupling report
     - run record r20
   * - 59
     - The four-state reset check read STATUS once per reset only and could
       not see an acknowledge left unknown by a missing clear.
     - medium
     - ``checks/reset_xsim`` reads STATUS in back-to-back transfers once the
       live flag is set and requires every bit known.
     - planted fault ``snapshot_ack_no_clear``
     - run record r20 (``faults`` 13 of 13)
   * - 60
     - Sign-off's copy of a large build left out the snapshot case's beat
       file, and the clean bench of a planted fault failed for that alone.
     - low
     - The bench faults name the file in ``needs``.
     - ``faults``
     - run record r20
   * - 61
     - The fabric side takes a changed acknowledge as a snapshot's end only
       while it sees the live flag; the order of the two at its
       synchronizer is not something the bench can show.
     - medium
     - ``make cdc-order`` measures both arrivals at the synchronizer on
       sign-off's parasitics and fails where the live flag's fall does not
       come first: margin 787.3 ps at SS, 817.7 ps at FF, both on one leaf
       clock.
     - ``make cdc-order``
     - run record r20
   * - 62
     - The release 1.3 clean-checkout record quoted two checksums that
       match no file of its build.
     - low
     - Corrected to the build's and the manifest's (top DEF
       ``96e4706b...``, partition GDS ``c519eb0a...``); the ECO's base
       manifest holds them.
     - ``sha256sum -c eco/base.sha256`` in the ECO stage
     - run records r18, r20
   * - 63
     - The first routing of the patch put new wires at the LEF's spacing
       beside ruled clock wires of the base: 17 places under the rule on
       7 clock nets.
     - medium
     - The ECO routing covers each ruled shape on M2 to M4 with an
       obstruction grown by the rule's extra spacing, and judges only the
       routed nets' violations.
     - ``make rule-spacing`` on the patched top
     - run record r20
   * - 64
     - Release 1.4's sources of record were ``rtl/``, ``model/``,
       ``tb/`` and ``tests/cases/`` plus two sets of patches in ``eco/``,
       applied to copies at build time.
     - medium
     - Both ECOs are folded into the sources. Each folded file equals
       release 1.4's fixed copy byte for byte but for the bench's default
       case folder. The copies, the ECO stage, ``[frozen]``, the ECO goals
       and the base checksums leave the build; ``doc/eco.rst`` keeps both
       ECOs as history with the commits that rebuild them.
     - ``diff -r`` against ``make fix-sources`` of commit 9d57a84
     - run record r23
   * - 65
     - The planted faults of CORE_LIVE and of the snapshot fix were
       patches of patches.
     - low
     - All 13 are patches of the folded ``rtl/`` and give release 1.4's
       faulty RTL exactly; each fails its check as before.
     - ``faults`` 13 of 13
     - run records r23, r26, r27
   * - 66
     - The snapshot register sat on a spare flop with its scan input tied,
       outside the scan chains, and the spare clusters were partly used.
     - medium
     - With the fold, ``u_cdc.snapshot_sent`` is synthesized and swapped
       like any register, so the hclk chain holds 333 flops; the chains
       are balanced as in release 1.1 and the spare clusters are placed
       anew to release 1.1's plan at both levels.
     - ``checks/scan_shift`` through every chain
     - run records r23, r27
   * - 67
     - The coupling between the top's wires over a partition and the
       partition's own wires was in no SPEF, although the specification
       asks for flat timing with extracted parasitics across both levels.
     - high
     - ``flow/scripts/flat_engine.py`` assembles the engine as one layout
       from the routed top and the four placed partitions, with a
       self-test that turns a partition the wrong way and leaves a
       boundary net unjoined, and sign-off's extractor extracts it
       (``make flat-extract``). Flat timing and the crosstalk check read
       that SPEF beside the stitched one.
     - ``make flat-extract``, ``checks/flat_timing``, ``checks/crosstalk``
     - run records r24, r26, r27
   * - 68
     - The flat extraction showed the extractor giving one partition up
       to 3% more or less capacitance with its place and orientation.
     - medium
     - Not corrected, since the extractor is sign-off's. The layout is not
       the cause, because every partition pin lands on the top's tracks and
       no top wire lies inside a partition. The partition alone reads 1.94%
       more mirrored in place and 1.21% more moved by 18 nm, whatever the
       design's tracks. Listed in ``tb/pending`` (``extraction_place``) and
       in *Gouda-RPE signal integrity*, section *Not covered*.
     - ``make track-grid``, ``make place-extraction``
     - run records r24, r28
   * - 69
     - The worst spine trunk read 232.4999 mV against the SLVT margin of
       232.5 mV, and an SRAM's ``ce_in`` net 34.9% of the supply.
     - high
     - Fixed at the driver by class: spine trunk drivers at drive eight,
       drivers in the test and reset trees and on the SRAMs' control pins
       at drive four, reset trees of 20 um and more at twice the spacing.
       Every listed net now stays under 90% of the margin at each level
       and on the flat extraction.
     - ``checks/crosstalk`` glitch bound at SS, TT and FF
     - run records r25, r27
   * - 70
     - Setup with crosstalk at the top was +9.3 ps, set by the gather's read
       multiplexers, which ran from FIFO entries north of the middle channel
       to output registers 180 um south on drive-two wires.
     - high
     - The output stage's registers are placed across the spine at the
       middle of the FIFO's half before global placement, and the routed
       setup repair keeps 45 ps by its own reading, which is 14 to 17 ps
       above the check's. No RTL, gather structure or spine latency
       changed, so the plan needed no review.
     - ``checks/crosstalk`` at the top and flat
     - run records r25, r27
   * - 71
     - Placement regions for the gather and the output stage were tried
       first.
     - low
     - The placer placed each region apart, HPWL rose 4.5 times and global
       routing failed. Discarded.
     - global route of the top
     - run record r25
   * - 72
     - Hold with crosstalk at SS missed by 2.8 ps on the output stage's
       paths from ``out_ready``, which the fast-corner hold pass does not
       see.
     - medium
     - A hold pass at SS follows the one at FF in the routed repair. A
       larger margin at FF instead doubled the hold buffers and was
       discarded.
     - ``checks/crosstalk`` hold at SS, TT and FF in both modes
     - run record r25
   * - 73
     - The top's hold buffers (874) and the gather's repair cells were not
       explained by class.
     - low
     - ``flow/scripts/added_by_class.py`` now counts hold buffers by class.
       Release 2.0 places 845 hold buffers (scan 392, ports 218, return
       lanes 146) and keeps 871 gather repair cells, which stay in
       ``tb/pending``.
     - ``added_by_class.py`` on both releases' final DEFs
     - run record r25
   * - 74
     - The spine picture's caption read as a spacing under the rule, the
       README gave the top's setup with crosstalk as +9.4 ps against the
       record's +9.3 ps, and ``runs/signoff.csv`` held release 1.3's
       figures.
     - low
     - The caption names the LEF's spacing and the ruled nets' spacing;
       the README takes release 2.0's figures from its clean run; the
       record file holds release 2.0's figures from the working sign-off.
     - ``record`` in the clean run
     - run records r26, r27
   * - 75
     - Release 2.1 asks for a 1.30 GHz grade (769.2 ps) of the same layouts,
       judged at both clocks. The constraints held 841.7 ps as a number.
     - high
     - The constraints read the core period from ``CORE_PERIOD``. Synthesis
       and layout run at 769.2 ps, and each level has a configuration for
       each grade over shared settings. The grade's locked limits are
       included as they stand.
     - sign-off of all four configurations
     - run records r31, r32
   * - 76
     - The locked bench runs clk at 841.7 ps only and fails a run asked for
       another period, so sign-off cannot run the workload at the grade and
       its ``power`` and ``ir`` items at 1.30 GHz cannot pass.
     - high
     - Listed in ``tb/pending`` (``rpe_*_1300:power:period/clk`` and
       ``rpe_*_1300:ir``). ``checks/grade_power`` bounds the grade's power
       and each level's drop and their sum from the 1.188 GHz sign-off of
       the same layout, every dynamic term scaled by the clock ratio, which
       a linear grid cannot exceed. The idle power check runs a run-time
       copy of the bench with clk at the grade's period.
     - ``checks/grade_power`` with its planted-drop self-test
     - run record r32
   * - 77
     - Release 2.0's layouts read -46.7 ps at the top, -65.7 ps flat and
       -2.7 ps in the partition with the crosstalk terms at 769.2 ps, and
       the terms grow as the period shrinks.
     - high
     - Both levels laid out at 769.2 ps. The partition closes with room at
       the grade. The top's changes follow in rows 78 to 80.
     - ``checks/crosstalk`` at both grades
     - run records r30, r31
   * - 78
     - The top's worst path with the terms ran from ``out_ready`` into the
       output stage, whose skid entry made ``out_ready`` reach 256
       enables. The gather's FIFO read paths held +81 ps.
     - high
     - The skid entry loads every accepted beat, so ``out_ready`` reaches
       the output register's 128 enables. No behaviour at the port and no
       structure of the gather changed, so no architecture review was
       needed. Two planted faults of the skid enable fail the bench.
     - ``faults`` (``skid_loads_never``, ``skid_loads_always``); bench,
       coverage and mutants at the top
     - run record r31
   * - 79
     - The output stage stood 100 um from the interleaver's pins, and both
       port paths there (budgets of 420 ps, fixed in ns) crossed it inside
       349 ps at the grade.
     - high
     - The output stage stands 65 um north of the pins, where the FIFO's
       read paths and the port paths come out about even. The routed setup
       pass gives drive eight behind ``out_ready`` and drive two to the
       output stage's enable multiplexers, and a last hold pass at FF
       follows it.
     - ``checks/crosstalk``, top, func, all corners
     - run record r31
   * - 80
     - Flat, a partition's internal path took the terms of the top's clock
       trunk (207 um of the least width, 2.9 kOhm) at launch and capture
       with no common-path credit.
     - high
     - A repeater halfway down the trunk, both halves under the trunk rule
       and dont_touch. Flat setup with the terms went from -65.7 ps on
       release 2.0's layouts to a top port path being the worst.
     - ``checks/crosstalk``, flat and stitched
     - run records r29, r31
   * - 81
     - Laid out at 1.30 GHz, a branch of the partition's reset tree behind
       the reset pipeline register reached 91.5% of the SLVT inverter's
       margin.
     - medium
     - Every inverter and buffer of the tree from ``sync_rst_n`` and from
       ``u_ports.rst_n`` has drive eight and dont_touch before global
       routing; the partition's worst listed net became a test net at
       54.1%. The change moved the partition's views and with them the
       top's layout (row 82).
     - ``checks/crosstalk``, glitch, partition
     - run record r31
   * - 82
     - After the partition's change the top's setup with the terms at SS
       at 1.30 GHz fell to -5.2 ps, on port paths from ``src_valid`` and
       ``out_ready`` whose budgets are fixed in ns.
     - high
     - Three attempts at the routed setup pass (drive eight behind the
       source inputs and drive two into both port stages' registers, the
       same after the repair's own buffers, and the latter alone) read
       -8.2, -10.2 and -5.4 ps. A fourth, at the hold buffers on the
       path, closed it (row 86).
     - ``checks/crosstalk``, top, func, SS
     - run records r31, r32
   * - 83
     - Release 2.0's review: the crosstalk check failed a net only over
       100% of the inverter margin, and the 90% bar was tabulated at SS
       only.
     - medium
     - The 90% bar is the check's own at every corner and level, the
       summary prints the worst net of each corner, level and class, and a
       self-test plants a net between 90% and 100% and must fail.
     - ``make crosstalk`` self-tests
     - run records r30, r32
   * - 84
     - Release 2.0's review: whether the partitions' tracks of M1 to M5
       land on the top's tracks.
     - medium
     - Three of the four placements cannot land (no place serves both the
       36 and the 48 nm grids when mirrored). The top reaches a partition
       only through its pins, all on the top's tracks, and the extractor
       moves the same wiring's capacitance with the die corner alone.
       ``extraction_place`` stays as a ``tool:`` row with that evidence.
     - ``make track-grid`` with its self-test, ``make place-extraction``
     - run record r28
   * - 85
     - Release 2.0's review: the README and the signal-integrity note gave
       the glitch at SS only, and the note described the terms as coupling
       to neighbours.
     - low
     - Both give the worst net at SS, TT and FF as a share of the margin
       and of the supply. The terms follow each net's wire RC and edges and
       read no coupling, which the note now says.
     - ``checks/crosstalk`` summaries
     - run records r29, r30, r32
   * - 86
     - After the three attempts of row 82, the top's worst path with the
       terms at 1.30 GHz (-5.5 ps, from ``src_valid`` into
       ``u_input.ready_q``) spent 145 ps at SS in five hold buffers that
       the repairs before routing had put in, while hold into that
       register kept +53.9 ps at FF on sign-off's extraction. The last hold
       pass, at a margin of 5 ps, took one endpoint at 4.7 ps as a miss and
       inserted 72 buffers.
     - high
     - The routed repair stage gains a trim pass at FF: hold buffers on
       paths under 30 ps of setup at SS come out where hold with the terms
       keeps 15 ps after twice their delay (23 of 173). The last hold pass
       repairs below 2 ps, which still catches hold that the setup pass's
       resizing takes below zero. The top's setup with the terms at SS
       went from -5.5 to +8.0 ps, and ``crosstalk_1300`` left
       ``tb/pending``.
     - ``checks/crosstalk`` at every level, mode and corner at both grades
     - run records r31, r32
   * - 87
     - ``SNAPSHOT`` written with 0x3 and then with 0x1 in the next data
       phase, after a frame that set the error bit. The second write made
       a second request once the first was acknowledged, so the copy that
       firmware read was taken after the first one's clear and bit 2 read
       0.
     - high
     - A write merges with a request being sent or in flight, and its clear
       joins a request being sent. A clear that a request in flight lacks
       is sent as one more request after it, because the core may be
       reading the held flag.
     - bench ``snapshot_merge``; planted fault ``snapshot_merge_never``
     - run record r33
   * - 88
     - ``rst_n`` low across one ``clk`` edge with a frame start offered.
       ``src_ready`` was high again in the cycle that ends at the reset of
       the top's registers, so the word taken there was lost, and with it
       the frame.
     - high
     - ``src_ready`` also takes a copy of the top's registered reset of its
       own, kept off the large reset tree, so it is low from the
       synchronizer output's fall until the bank clear ends. No minimum
       width for ``rst_n`` is added.
     - bench ``core_pulse``; planted fault ``ready_reset_copy_dropped``
     - run record r33
   * - 89
     - A configuration write two ``hclk`` edges before ``hresetn`` falls,
       and a frame whose configuration words go out inside the fabric
       reset. The reset withdrew a request that the core may have seen and
       loaded the transfer word with the reset values, so the frame used
       the reset values, and the core copy could be taken while it changed.
     - high
     - A fabric reset keeps a request while it sees the live flag and loads
       no transfer word. The core side's acknowledge follows the request
       while the live flag is low and the core takes a transfer only with
       the flag set, so a core reset cannot make it load a word that the
       fabric side is changing either. The crossing reasons now hold under
       each reset alone.
     - bench ``fabric_write_reset``; planted fault
       ``config_request_withdrawn``; sign-off ``crossings``
     - run record r33
   * - 90
     - ``HOLES``, ``FILLS`` and ``STATUS`` read back to back while ``rst_n``
       falls. The core reset cleared the snapshot registers at an edge with
       no phase relation to ``hclk`` while the bus read them through an
       ungated multiplexer.
     - high
     - A core reset leaves the snapshot registers as they stand. The
       fabric side reads them as 0 from the time it sees the live flag
       fall until a snapshot has been sent and completed, and while a
       request is in flight. Two assertions in ``rpe_top`` check that they
       change only while so gated, and their crossing is judged as
       qualified.
     - bench ``bank_reads`` with the assertions; planted faults
       ``bank_core_reset`` and ``bank_read_ungated``; sign-off
       ``crossings``
     - run record r33
   * - 91
     - Release 2.2's first top layout, crosstalk check: hold with the terms
       at FF in shift mode -0.7 ps from ``out_ready`` into
       ``u_output.valid_q``. The register's next-state gate, an
       ``OA21x2``, stood 47 um from it, halfway to the port, and drove a
       60 um wire into its D pin. At SS that stage took about 100 ps of the
       port's 349 ps at 1.30 GHz, and at FF the terms hastened it by 12 ps,
       so no delay on the path closed both.
     - high
     - The routed repair stage gains two last passes at FF. The control
       pass moves the gates on ``out_ready``'s paths whose loads are only
       the two control registers beside them, leaves the gate fed by the
       net shared with the data registers' enable trees, and takes out the
       hold buffers placed for the long wire. The control hold pass puts an
       SLVT drive-two buffer before each control register's D pin that is
       short of 2 ps with 16 ps of hold uncertainty. The five passes before
       are unchanged, so the data registers' port paths keep their
       repairs.
     - ``checks/crosstalk`` at every level, mode and corner at both grades
     - run record r34
   * - 92
     - A fabric reset sampled low from the first or second ``hclk`` edge
       after the live flag rises at the end of a core reset, with the
       configuration request toggle at 1. The fabric side, not yet seeing
       the flag, set the request to 0, a toggle that the live core took with
       the configuration from before the resets, so ``src_ready`` rose inside
       the fabric reset and the first frame used that configuration.
     - high
     - A fabric reset keeps the request but for a fall to 0 while the
       fabric side does not see the live flag and the synchronized
       acknowledge reads 0. A request at 1 meets an acknowledge at 0 there
       only after a core reset has cleared it, while the core is not live,
       and the acknowledge follows the fall before the flag is set. The
       request only falls, so the toggles cannot chase each other while the
       acknowledge follows, whatever the overlap of the two resets.
     - bench ``transfer_reset``; planted fault ``config_request_cleared``;
       sign-off ``crossings``
     - run record r35
   * - 93
     - ``bank_hidden_at_change`` with ``clk`` at 769.2 ps: the snapshot copy
       can land within one ``hclk`` period of the request edge, and the
       assertion also asked that the bank be hidden in the cycle before the
       change, in which ``bank_readable`` was still high.
     - medium
     - The assertion asks that the bank be hidden in the ``hclk`` cycle in
       which it changes and in the next, which is what the crossing needs
       at any phase and ratio of the clocks. The RTL is unchanged.
     - bench ``snapshot_phase`` with ``clk`` at 769.2 ps in ``make
       ci-gates``, and at 841.7 ps in sign-off
     - run record r35
   * - 94
     - Release 2.2's second top layout, crosstalk check: hold with the terms
       -4.1 ps flat and stitched at FF from ``out_ready`` into
       ``u_output.out_data[67]``. Each repairing pass of the routed repair
       took the partitions, whose placement is firm, for changed cells and
       routed every net on their pins again, the clock trunk among them, so
       the last passes moved the clock of registers whose hold the passes
       before had set. The data registers' hold at the port also rests
       within a few ps on the register that the hand-off constraints take
       as the clock's mean arrival.
     - high
     - The repair routes again only the nets of new, resized or moved cells
       and the nets left on a removed buffer's neighbours. The last hold
       pass leaves the control registers to the control passes and keeps
       ``out_ready``'s repeater tree, where on the new layout it had put a
       41 ps buffer. The control pass takes every buffer off the control
       branches and gives the gate left on the moved gates' wire drive
       four. The control hold pass repairs the control registers with 14 ps
       of hold uncertainty, and the data registers to 10 ps of hold where
       their setup at SS keeps 45 ps for each buffer.
     - ``checks/crosstalk`` at every level, mode and corner at both grades
     - run record r35

The bench runs are described in *Gouda-RPE verification*, section
*Runs*, and the root gates are checked by the gate checker of section
*Root clock gates*, outside sign-off. Rows without a bench run are covered
by a flow run or a timing check, as the row says.
