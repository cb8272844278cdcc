Design review
=============

The plan was checked before design work by working concrete cases through it:
areas and pin counts against the floorplan, timing budgets across the two
levels, the clock and power plans, and the hazards of the design itself.
Findings R1 to R9 were made on the first plan and R10 to R13 on the revised
one. Every fix is now part of the plan or the interface specification, and
every finding has a test or a run that covers it.

Severity is high where the case gives a wrong result, a hang or a missed
target in normal use, and medium where it does so only in a corner case or in
the implementation flow. Bench runs are named by their plusargs
(``+test=NAME``). Tile names such as ``skewed_r1`` are those of the queueing
model's tile set.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Slice 0 holds 900 voxels whose x-1 neighbours are in other slices
       (about 1,012 entries). The other generators start offset k+1 while
       generator 0 still walks k. 512 hits of k+1 fill store half 1 while
       queries of k for slice 0 are still queued. The ROB head is a k+1 pair,
       k never completes and the merge never reaches k+1.
     - high
     - Offset barrier at each owner's crossbar output, VOQs kept in offset
       order, merge strictly in offset order.
     - ``+test=overflow``: the skewed tile with 1,024 entries in slice 0,
       which is flagged for a split and an overflow and must complete and
       match the model. Tile ``skewed_r1`` in the queueing model runs, which
       completes in about 685,000 cycles, too long for the bench.
   * - R2
     - Two-voxel tile with A (index 0) in slice 3 and B = A + (0,0,+1)
       (index 1) in slice 6. The query for B is still in the crossbar when
       every ROB is empty and the generators are done, so the offset looks
       done and the pair is lost or leaves under a later tag.
     - high
     - End-of-offset marker from each generator, copied into all eight VOQs
       of its input and retired through each owner's ROB. An owner is done
       with an offset after eight markers.
     - ``+test=small`` with that tile and a tile whose last listed voxel
       has all its neighbours in other slices. Tile ``two_voxel_r2`` in the
       queueing model runs.
   * - R3
     - The kit's SRAM models OR each write into the old word and read X
       without ``ce_in``. The clear writes X, the next tile sees old slots as
       valid, and a store half holds offsets 0 and 2 ORed together.
     - high
     - Our own behavioural models behind the ``rbb_sram_*`` wrappers, used by
       every simulation and named as the macro models in the sign-off
       configuration.
     - ``+test=shared`` with tiles that share coordinates and wrap the
       store halves. The four-state reset simulation runs on the same models.
   * - R4
     - With the first plan, a query of k+1 that reached slice 6 at cycle 100
       left before a query of k that arrived at cycle 103.
     - medium
     - Removed by the barrier of R1.
     - Every bench run checks the order of pairs per slice across offsets
       against the model.
   * - R5
     - ``rb_ready`` is held low for 6,000 cycles with 300 pairs of offset 25
       left. The next tile's pairs queue behind them with no boundary and
       leave under the old tile, and the old split flag is read after the new
       tile has reset the counts.
     - medium
     - A tile's first query waits for the previous tile-last beat. Split and
       overflow are latched per tile at the end of ingest.
     - ``+test=shared`` and ``+test=overflow`` with ``rb_ready`` held low
       across the boundary and the next tile taken in, checking tags and
       flags of both tiles.
   * - R6
     - An unflagged tile with 768 entries in one slice. Its generator alone
       needs 26 x 768 = 19,968 cycles, its probes about 30,000 window cycles
       at load 0.75, and the tile about 34,000 cycles.
     - high
     - The interface specification states the heaviest load that meets
       24,000 cycles (632 entries) and 6 queries a cycle (584). Queues and
       credits are sized for the hottest slice. The model showed a margin of
       -5.7% without per-window overflow bits, so the slices have them.
       Heavier tiles are a known limit.
     - Queueing model runs (hottest slice load and margin).
       ``+test=workload`` prints ``heaviest_slice`` beside ``tile_cycles``.
       ``+test=lowhit`` records the cycles of a tile with 700 entries in
       one slice as ``heavy_tile_cycles``.
   * - R7
     - A VOQ write pointer behind a clock gate enabled by push. In reset push
       and ``scan_en`` are 0, the gated clock never pulses, and the pointer,
       the empty flag and the grant stay X after reset.
     - medium
     - ``rbb_clock_gate`` opens while the reset is asserted.
     - ``+test=resets`` with each reset in mid-traffic. The four-state
       reset simulation (Icarus) finds no unknown control output after
       reset, and fails on a clock gate without the reset term.
   * - R8
     - About 3,100 flops and 12,000 cells give 1,800 um2 and a core of
       152 x 76 um, but the SRAM row with six 8 um pin channels needs 153 um.
     - medium
     - Width from the SRAM row, height from 54% utilisation, pin channels
       sized from the pin count. ``ROB_DEPTH`` set within 16 to 48 after
       synthesis and the planned size corrected if still off.
     - First synthesis run (runs/first_synthesis.rst: cell counts and the
       chosen depth). The floorplan target checks (``make targets-slice``,
       tests/cases/target_checks) hold utilisation, aspect and channel
       widths, and each fails on its own bad input.
   * - R9
     - The first outline was 364 um tall, but 5 + 4 x 82 + 3 x 10 + 5 =
       368 um.
     - medium
     - Outline stated as about 368 x 368 um and recomputed from the
       synthesised partition.
     - The top placement run (runs/rbb_top_place.rst), which recomputes the
       outline from the synthesised partition. At RTL freeze the die areas of
       both levels became sign-off goals (``die_area_um2``: 149,613 um2 at the
       top, 14,211 um2 for the slice), judged in every full sign-off run.
   * - R10
     - A flat ground tile with the offsets in raster order. The eight
       offsets with dz = 0 came one after another, each giving nearly one
       pair per query against four pairs a beat, which held the block to
       about 5.4 queries a cycle.
     - high
     - Offset numbering of the interface specification, in which no two
       consecutive offsets lie in one axis plane.
     - Tiles ``flat_xy``, ``wall_xz`` and ``wall_yz`` in the queueing model
       runs. ``+test=planar`` with planar tiles in the three orientations.
   * - R11
     - A merge that drains slices one after another waits for slice a while
       slice b holds more than 512 pairs of the same offset. Slice b's store
       half fills and its credits stop, and a generator whose next query
       goes to slice b never sends its last queries and marker to slice a.
     - high
     - The merge serves the current offset from any slice with a ready row,
       round-robin, and never waits for one slice while another has a row.
     - ``+test=overflow``, whose tile sends over 800 pairs to slice 0 in one
       offset. The queueing model runs, with the hot slice moved to slice 7.
   * - R12
     - A short next tile finished its ingest and latched its split and
       overflow flags before the previous tile-last beat had left, so that
       beat carried the wrong flags.
     - medium
     - A drain copy of the flags, loaded when the tile's queries start.
     - ``+test=overflow``: a one-voxel tile taken in behind the overflow
       tile's stalled drain must carry split = 0, and the overflow tile 1.
   * - R13
     - The tile-last beat must carry the overflow flag, but ``rb_data`` had
       no bit for it.
     - medium
     - ``rb_data[108]`` is the overflow flag on the tile-last beat.
     - ``+test=overflow`` checks the bit.
   * - C1
     - No stage applies the routed match that the plan relies on (section
       Matching the spine to the partitions). ``top-final`` follows the route
       with no clock step, and ``balance_regions``
       (flow/scripts/top_clock_measure.tcl) can only add delay. The two
       routed runs moved taps and spine by 80 and 9 ps, then by 18 and 17 ps,
       and the spine's leaf nets are estimated with M6 resistance
       (``set_wire_rc -clock -layer M6``) but routed on M2 to M5. A region
       that lands late can then only be matched by padding its partition tap,
       which the plan rules out. The plan's remark that the ECO may add delay
       at the spine taps has the sign reversed, because taps that gain more
       than the spine leave the spine late.
     - high
     - A scripted clock ECO stage in make between route and finish. It reads
       the SPEF at both corners, removes delay cells as well as adding them,
       and legalises and routes what it changes. Leaf nets are estimated with
       the signal layers' resistance at the tree. The remark in the plan is
       corrected.
     - The next routed top's clock report at both corners and in both modes
       (``make top-clock-check``), taken after the ECO stage. ``make
       flat-timing``. The stage is written (``make top-eco``) and the plan's
       remark corrected. Rerouting only the changed nets stopped the router
       in four trials, so the stage now routes the whole top again, and make
       signoff runs it between the route and the finish.
   * - C2
     - Hold is repaired only under the functional constraints, where the APB
       registers run on ``pclk`` and their paths to the core are crossings
       with no hold check. No stage repairs the paths that ``clk`` opens
       through the clock mux in shift mode. The plan's tree run shows this in
       its shift report, which the plan's table leaves out. Hold is -37.0 ps
       at SS and -52.2 ps at FF from ``u_apb_regs/snap_ack`` into
       ``u_sync_core/stage1`` and into ``clear_request``. The test input is
       matched to the spine's mean, but these partners hang on the middle
       channel's taps. At FF with OCV the launch comes at 213 ps and the
       capture at 292 ps, and only ``clock_port_buffer`` is common to both.
     - high
     - A second hold repair under shift.sdc after the functional one, in
       flow/scripts/top_repair_cts.tcl and after global route. Match the test
       input at both corners to the registers that the APB side exchanges
       data with, rather than to the spine's mean. Add shift hold to the
       plan's table.
     - The next top tree run's clock report in shift mode
       (clock_4_cts_shift). Signoff run of the top, hold in shift at SS, TT
       and FF. Repair added (flow/scripts/top_hold_repair.tcl, third pass with
       ``scan_mode`` at 1) after the tree and at global route. On the tree
       database of commit ``b9fe0f2``, global route's pass took the worst
       path from -27.9 ps to +2.0 ps (runs/rbb_top_route.rst). The routed
       tops still missed shift hold from the reset and APB ports (presetn
       -30.1 ps at 74c489b, -32.2 ps after the routed ECO of trial 5),
       because every repair ran under the functional constraints, which cut
       the resets' hold and time the APB ports on pclk. From commit
       ``0276d44`` the flow SDC also holds those ports against clk as shift
       mode does, and a fourth class repairs the port paths with
       ``scan_mode`` at 1 (40 ps after the tree and at global route, 8 ps in
       the routed ECO). Closed by the routed, signed-off tops of commits
       ``8ca3c42`` and ``ee74abc`` and by the make signoff run at
       ``a1d2db9`` (shift hold +8.9 / +1.0 ps at SS / FF at sign-off).
   * - C3
     - The plan (section Clock tree) holds that the taps differ only by the
       loads on their side nets. The first routed top went from 20.4 ps of
       tap spread at the tree to 28.9 ps routed at SS, and the second reached
       32.9 ps, because the north and south halves of the trunk routed
       differently. The scripts still leave the trunk to the router. The
       worst tap pair then falls between rows 1 and 2, where the feature bus
       passes from one half to the other and only ``clock_root`` is common.
     - medium
     - Route the trunk by script as fixed wires with the same layers and
       length to every tap. Otherwise check each tap's routed wire after
       global route and fail on a mismatch. Trim the taps equally on both
       halves in the routed clock ECO.
     - The next routed top's clock report at both corners (tap spread).
       ``make flat-timing``, feature-bus hold between rows 1 and 2 at FF with
       OCV. Not done as proposed: the trunk is still left to the router, and
       no script compares the taps' routed wires. What stands in is the
       clock report's CHECK tap_spread_* on the routed, extracted top, which
       fails beyond 25 ps. Since the tree's redesign the taps sit at the ends
       of one balanced H-tree, and the top run started at ``d427e48`` read
       6.7 / 6.5 ps routed (SS / FF) and a feature-bus hold of +73.8 ps at FF
       in flat timing.
   * - C4
     - The shift-mode clock report of the plan's tree run counts 1,620
       registers (82 in region 0 and 83 behind the clock mux). The functional
       report counts 15,514 on ``clk``. The shift CHECK lines therefore pass
       without the 13,977 spine registers behind clock gates or the gated APB
       registers. flow/scripts/top_clock_report.tcl never checks how many
       registers it read.
     - medium
     - Find why the gated registers drop out with ``scan_en`` at 1. The report
       fails when a mode's register count differs from the netlist's (15,792
       flops on ``clk`` in shift), and is seen to fail once on a database
       that misses them.
     - ``make top-clock-check`` on the next routed top, shift report. Done in
       flow/scripts/top_clock_report.tcl: shift mode measures the clock with
       ``scan_en`` released, and CHECK registers_MODE fails on any register
       without an arrival. The tree database of commit ``b9fe0f2`` now reads
       15,788 registers in shift, and the same database with one clock pin
       cut fails in both modes.
   * - C5
     - The nearest-tap rule (flow/scripts/top_clock_tree.tcl, REGIONS)
       splits the middle channel at y = 190.1 um, which is 47.6 um from
       spine taps 1 and 2 (and 5 and 6) alike. On the release placement
       ``u_offset_seq`` (219 sinks north, 164 south), ``u_ingest`` (42 and
       34), ``u_apb_regs`` (5 and 8) and ``u_merge`` (18 and 9) hang on both
       halves of the trunk. Bits of one counter (``u_offset_seq/duplicates``
       29 and 30, 1.4 um apart) share only ``clock_root``. Their paths, a few
       um long, see the difference between the two halves and the OCV of
       about 290 ps of clock path that is not common to both, at SS.
     - medium
     - Hang each unit in the channels on one tap, for example all the middle
       channel's sinks of one side on one channel tap, so that neighbouring
       registers share the tree down to a side net.
     - The next top tree run's region lines (FLW-0822), with each unit on
       one tap. ``make flat-timing`` and the hold-buffer count of ``make
       targets-top``. Done in flow/scripts/top_clock_tree.tcl: one channel
       tap a side, and each unit's spine sinks beside the middle channel on
       the region that holds most of them (FLW-0825). The tree run at commit
       ``8affc09`` moved u_offset_seq to region 2, u_merge to 6 and u_ingest
       to 1; the crossbar keeps the nearest tap. On that routed top the
       functional hold closed at every corner, flat at FF too, but sign-off
       read 94.3 ps of clock slew at TT (limit 60) on five pins of
       u_offset_seq, whose far sinks had stretched a leaf net of region 2
       over 88 um; a sink now moves only within 60 um of its new tap
       (``TOP_UNIT_REACH_UM``), which on that placement keeps 6 of the 54
       sinks it moved before. Closed by the routed tops of commits
       ``8ca3c42``, ``ee74abc`` and ``a1d2db9`` (clock slew 52.9 ps on the first and 37.1 ps on the last, at
       TT at sign-off).
   * - C6
     - The plan gives no hold-buffer figure for the new tree, although the
       release missed the target (11,773 buffers, 10.9% against under 10%).
       The plan's tree run inserted 4,853 hold buffers on scan inputs and 399
       on functional paths before global route added its own. The chains are
       still stitched by location before the tree (``POST_GLOBAL_PLACE_TCL``),
       across regions that the plan's own budget lets lie up to 85 ps apart.
     - medium
     - Stitch or re-stitch the chains after the tree, by region and leaf.
       Report the hold-buffer area at the tree, after global route and at
       the end, in the run record and the plan's table.
     - ``make targets-top`` (``hold_buffers_top``) on the next routed top.
       The tree run's repair log. The chains are still stitched before the
       tree; the re-stitch is not done. The target is met without it on the
       top run started at ``d427e48``: hold buffers inserted 6,023 after the
       tree, 603 at global route and 2,412 in the routed ECO, 9,038 at the
       end, 8.58% of the standard-cell area (``make targets-top``), against
       10.9% at the release.
   * - C7
     - The test-input loop in flow/scripts/top_repair_cts.tcl stops after
       round 3 whatever the error. The latency match also stops after round 3
       when that round still adds cells (4 in the plan's tree run). In the
       make signoff run the three rounds left the APB registers 36 ps late.
       The script went on, and shift hold failed by 130 ps.
     - medium
     - ``utl::error`` when the last round leaves the APB registers 10 ps or
       more from their target, or when the latency match is still adding
       cells. Each case is seen to fail once on a bad input.
     - The next top tree run (``make top-cts``). Its log must show FLW-0842
       within 10 ps and a last latency round with no cells. Done in
       flow/scripts/top_repair_cts.tcl (FLW-847, FLW-848, up to eight latency
       rounds, ``TOP_LATENCY_ROUNDS``). The tree run at commit ``8affc09``
       converged in seven rounds (135, 91, 38, 11, 2, 2, 0 cells) and its
       second test-input round left the APB registers 2.9 ps from the spine's
       mean. On the same placement, ``TOP_APB_MATCH_PS=0.01`` stopped the
       step with FLW-848 (4.3 ps after three rounds) and
       ``TOP_LATENCY_ROUNDS=1`` with FLW-847 (135 cells in the last round).
   * - C8
     - The plan's skew bound (section Budget, 25 + 60 = 85 ps) needs every
       spine register within 30 ps of its partition's middle at both corners.
       The balance works on the means of leaf nets at SS and never pulls a
       late leaf in. The plan's table and the report give only each region's
       mean, and no CHECK line tests it.
     - low
     - State the bound per register. Add CHECK lines for each region's
       earliest and latest register against its partition's middle at both
       corners.
     - The next routed top's clock report at both corners. Done as figures
       in flow/scripts/top_clock_report.tcl: each region's line gives its
       earliest, mean and latest spine register against its partition's
       middle at both corners (on the routed top at 8affc09/736c424, region 2
       at SS: -8.5 / -3.7 / +21.5 ps). They are not CHECK lines: the
       requirement bounds the skew across both levels (100 ps), which
       ``CHECK skew_*`` tests, and the 30 ps a register is the plan's own
       split of it.
   * - C9
     - The match targets and the report add the slice's flop arrivals to the
       tap's arrival at the partition pin. Those arrivals are counted from the
       clk port's load behind a BUFx2 driver, which the clock reaches at
       52.4 ps at SS. The routed slice's wire from pin to load (1.73 kohm and
       10.4 fF in its SPEF, roughly 8 ps by Elmore) is counted nowhere, and
       neither is the sharper input slew from the BUFx12f tap.
     - low
     - Measure the slice's flop arrivals from the clk pin, with a BUFx12f
       driving cell on ``clk`` in the slice's targets run. Check the report's
       partition arrivals against flat timing once.
     - ``make flat-timing``, the partitions' register arrivals compared with
       the top clock report. Compared once on the top run started at
       ``d427e48`` (SS, u_slice0): flat timing puts the slice's flops 338.1
       to 361.0 ps midway between early and late, 126.0 to 148.9 ps behind
       the arrival at its first clock buffer (212.1 ps), while the clock
       report put them at 374.7 to 400.7 ps (tap 219.5 ps plus the targets
       report's 155.2 to 181.2 ps, late arrivals behind the SDC's BUFx2):
       37 ps late, so the latency match had hung the spine about that much
       after the partitions, and flat timing read 93.7 ps of skew across both
       levels where the report read 57.2 ps. From commit ``6015b54`` the
       slice's targets report also gives ``clock_tap_earliest`` and
       ``clock_tap_latest``, midway between early and late and counted from
       the clk net's loads with the tap buffer (BUFx12f) driving the pin:
       134.5 to 157.4 ps at SS and 79.2 to 101.1 ps at FF on the same slice,
       and the top's tree, routed ECO and clock report use them. What is
       left is 8.5 ps in the slice's figures and 7.4 ps in the top's own tap
       arrival (219.5 ps against 212.1 ps flat), about 16 ps late in all.
       Top run 5 (scripts of commit ``ee74abc``, same placement) balanced to
       them with 17 delay cells where the run at ``d427e48`` took 513, passed
       sign-off, and its clock report read 77.3 ps of skew across both levels
       at SS against flat timing's 93.1 ps (runs/rbb_top_route.rst).
   * - C10
     - The plan (section Budget) says the tree buffers are sized so that the
       slow corner also meets the 60 ps clock-pin slew. No script reads
       clock-pin slew at SS, and ``CTS_ARGS`` sets no slew target. The slew
       after an HB4 is given as 58 ps in the plan and as 60 ps in
       flow/rbb_top/config.mk.
     - low
     - Drop the claim for SS, or have the clock report give the worst
       clock-pin slew at SS in each mode. Give one figure for the HB4.
     - The next routed top's clock report at SS. Signoff run of the top,
       clocks (slew at TT). Done: the plan no longer claims the slow corner,
       the HB4 figure is 60 ps in both places, and the clock report gives the
       worst register clock-pin slew at SS in each mode (99.5 ps on
       u_offset_seq on the routed top at 8affc09/736c424, where sign-off read
       94.3 ps at TT).
   * - C11
     - The shift clock's path through ``rbb_clock_mux`` is whatever synthesis
       makes of its ternary (INVx1, AND2x2_SL and AO21x2_SL on the release
       top). The test-pin search in flow/scripts/top_clock_tree.tcl expects
       ``clk`` to pass one cell before it meets ``pclk``. A mapping into one
       AO22 or MUX2 stops the tree step (FLW-823), and the clock cells stay
       open to the resizer's VT swaps.
     - low
     - Instantiate the mux cell in the wrapper, as ``rbb_clock_gate`` does
       with its ICG, and find the test pin by that cell's pin name.
     - The next top synthesis and tree run (``make top-cts``). Not done: it
       is an RTL change after the freeze, with the bench, mutants and reset
       simulation to run again. Until then a mapping other than the one the
       search expects stops the tree step (FLW-823) rather than passing
       unseen.
   * - E1
     - Interrupt plan. ``presetn`` for its minimum 4 cycles in mid-traffic,
       with a tile-last beat during it. The snapshot handshake stalls in
       the reset, the first snapshot after the release holds the core's
       values from before it, and the second one shows TILES advanced, so
       TILE_DONE is set, where the specification says that an event during
       ``presetn`` raises no interrupt.
     - high
     - Keep the specification and correct the RTL in a second patch
       (eco/irq/rtl_snapshot.patch): after ``presetn`` the APB side
       acknowledges the request that waited through the reset without taking
       it, so that the first snapshot is one the core took after the
       release. The same patch closes E11.
     - The interrupt run (``+test=irq``), whose presetn-events case failed
       with 7 errors on the first patch alone and passes with the second.
   * - E2
     - Interrupt plan. Software clears the last enabled IRQ_STATUS bit. The
       registers take a write on the edge that raises ``pready``, so ``irq``
       falls on the edge that completes the access, one cycle before the
       first draft said.
     - medium
     - The specification gives the edge at which a write to IRQ_STATUS or
       IRQ_ENABLE takes effect and the one at which ``irq`` follows
       (section Interrupt).
     - The source and register cases of ``+test=irq``, which check ``irq``
       on the completing edge of the write; a second register stage on
       ``irq`` fails them.
   * - E3
     - Interrupt plan. A tile-last beat less than two ``pclk`` cycles before
       ``rst_n`` falls. The core reset cuts the snapshot in flight, and no
       later snapshot shows the old TILES, so TILE_DONE is never set, against
       the latency of 17 ``pclk`` cycles that the first draft promised.
     - medium
     - The specification says that an event in the 16 ``pclk`` cycles before
       ``rst_n`` falls may be lost with the core's state (section Resets).
     - The core-reset case of ``+test=irq``.
   * - E4
     - Interrupt plan. Software clears STATUS.SPLIT by CLEAR and the next
       tile splits before the following snapshot. The snapshots show 1, 0
       unseen, then 1, so no rise is seen, the sticky bit stays set, and no
       later split raises an interrupt either.
     - medium
     - The sources stay rise-detected as the plan fixes them. The
       specification states the case and the software rule: read STATUS
       again 24 ``pclk`` cycles after a CLEAR and treat a bit found set as a
       new event (section Interrupt).
     - Not tested: the case hangs on snapshot times that the ports do not
       show, and the bench treats such bits as not determinable. A core-side
       count of rises, carried in the snapshot, would close the case in
       hardware; it is not built.
   * - E5
     - Interrupt plan. The four-state reset simulation builds ``rtl/`` and
       its bench connects the top with ``.*``, so it never sees ``irq``, and
       on the patched top it does not elaborate.
     - medium
     - The ECO's patch extends the four-state simulation to the patched
       copy, with ``irq`` among the outputs that must be known after reset.
     - The four-state simulation of the patched copy, with its self test.
   * - E6
     - Interrupt plan. Chain 66 grows by 45 flops and the project's own
       checks read release 1.0's chain list and databases, so the shift
       simulation and the other own checks would judge the wrong top.
     - medium
     - The ECO writes its own chain list, and the own checks take the ECO
       top as a variant (eco/irq/checks.mk).
     - ``make irq-scan-sim``, ``make irq-targets``, ``make
       irq-clock-check`` and ``make irq-flat-timing`` in make signoff.
   * - E7
     - Interrupt plan. ``irq`` has no output delay in the top's
       constraints, and adding it to the shared APB file breaks release
       1.0's sign-off, which has no such port.
     - medium
     - constraints/rbb_top_irq holds the functional and flow constraints of
       the ECO top: release 1.0's, with ``irq`` at 5 ns on ``pclk``.
     - The ECO top's sign-off (``sdc``, ``constrained``, ``slack``).
   * - E8
     - Interrupt plan. The frozen table names only the new pin as an
       exception, but the ECO takes out the fill cells under its new cells.
     - medium
     - The run record lists the fill cells taken out and put back, and the
       sign-off's ``frozen`` check reads what it counts.
     - The ECO top's sign-off (``frozen`` and its goals).
   * - E9
     - Interrupt plan. The budget paragraph names the port-register margin
       at ``u_apb_regs/snap_core[60]``, a ``clk`` register, as the one the
       new ``pclk`` registers could take. The margin that the ECO can really
       touch is hold on the snapshot's gated clock (+5.9 ps at FF on the
       ``snap_apb`` scan hops), which the new ``snap_prev`` flops share.
     - medium
     - The before-and-after table of the run record gives the port-register
       clock of both clocks and hold at FF on the new flops.
     - The ECO top's sign-off and timing report (``make irq-timing``).
   * - E10
     - Interrupt plan. CI checks only release 1.0's RTL, so a patch that no
       longer applies or a broken interrupt bench would land unseen.
     - medium
     - CI lays the patched copy and runs the lock, design, bench, coverage
       and mutant checks of ``rbb_top_irq``.
     - .ci/run.
   * - E11
     - Release 1.0, found while the interrupt tests were written. A
       ``presetn`` longer than one snapshot handshake while the core runs.
       The request that waited through the reset carries values from before
       it, and reads of STATUS and the counters in the cycles until the next
       snapshot return values older than the 16 ``pclk`` cycles that the
       specification allows (section APB registers).
     - medium
     - The second patch of E1, in release 1.1. Release 1.0 keeps the
       deviation.
     - No test of its own yet (one would read TILES in the first cycles
       after a long ``presetn`` while tiles complete). Found by reasoning on
       the RTL.
   * - E12
     - Release 1.0, found in simulation of release 1.1. A reset falls while
       a voxel is offered at full rate, a beat is offered with ``rb_ready``
       at 1, or an APB access is in its access phase. ``vox_ready``,
       ``rb_valid`` and ``pready`` are registers that clear on the edge at
       which their logic resets, so each still completes a transfer on that
       edge (the third after the fall, the first in scan mode).
     - high
     - The third patch of release 1.1 holds each port at 0 by its domain's
       synchronised reset. The specification states the rule in the Resets
       table and under Ports. Release 1.0 keeps the deviation.
     - The reset-edge test of the interrupt run (``+test=irq``) and of the
       scan-mode run (``+test=test_mode``), which check every transfer and
       completion from the edge at which the reset acts. Both fail on the
       first two patches alone (12 and 13 errors) and pass with the third.

R10, R12 and R13 are fixed in the interface specification (sections Offsets,
Tile sequence and throughput, and Rulebook stream) and R11 in the slice
interface (section Flow control). The deadlock argument of the plan, section
Offset barrier and store, includes the merge rule of R11.

C1 to C11 come from a review of the changed clock plan (plan, section Clock
tree) against the requirements, read on the tree run on the placed top of the
make signoff run. Each names the run that covers it and what has been done.
The top run started at d427e48 (runs/rbb_top_route.rst) is the first routed
run with all of them in its scripts: its clock report passes every CHECK in
both modes (tap spread 6.7 / 6.5 ps, skew across both levels 57.2 / 51.5 ps
functional and 68.2 / 57.8 ps in shift), the worst register clock-pin slew
at SS is 53.3 ps, sign-off passes clocks and reads hold +11.3 ps at SS in
both modes with no miss from the resets or the APB ports, and its one hold
miss is a scan input between neighbouring crossbar registers at FF
(-0.26 ps), which the touch-up stage mends.

E1 to E10 come from a review of the interrupt plan of release 1.1 (plan,
section Release 1.1: interrupt ECO, and the interface specification's
additions) against the requirements, by working its reset, snapshot, pin,
scan, clock and placement cases through the draft RTL in a bench of
``rbb_apb_regs`` alone and through release 1.0's routed top. The placement
room (398 free slots of a scan flop's width beside ``u_apb_regs``), the pin
track above ``pslverr``, the clock leaves and the chain balance passed. E11 came
up while the interrupt tests were written from the specification, and E12 in a
simulation of release 1.1 that checked the edge at which each reset acts.
