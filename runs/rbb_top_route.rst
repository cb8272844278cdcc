Top scan, clock tree and routing
================================

The top was run from the placement onward against the routed slice's hand-off
views (``TOP_SLICE_SOURCE=final``), with the slice left as it stood
(``TOP_BUILD_SLICE=no``). The views were refreshed once during the run, so the
top was synthesised and placed again on them, and the later stages read a copy
with the same timestamps (``TOP_SLICE_VIEWS=build/rbb_top/slice_final``)::

    make top-place TOP_SLICE_SOURCE=final TOP_BUILD_SLICE=no
    make top-cts   TOP_SLICE_SOURCE=final TOP_BUILD_SLICE=no TOP_SLICE_VIEWS=build/rbb_top/slice_final
    make top-grt   (same settings)
    make top-final (same settings; detailed route, fill, GDS, clock reports, picture)

Scan
----

Global placement is followed by flow/scripts/top_scan_stitch.tcl, which cuts
the spine's 15,792 flops into four chains of 3,948 (``scan_in[64]`` to
``scan_in[67]``). Each band of the spine runs away from the die's middle along
the spine's west half and back along its east half, so both ends of a chain lie
near the scan ports. The 278 APB flops head chain 66 and are followed by one
lockup latch (``scan_lockup_66``, DLLx1) on the last APB flop's clock. No chain
ends on the first stage of a synchroniser. The order is written to
reports/.../scan_chains.txt::

    [INFO FLW-0991] 15514 flops on clk, 278 on the APB clock.
    [INFO FLW-0995] 15792 flops in 4 chains of 3948 to 3948, the APB registers in chain 66.

Clock tree
----------

flow/scripts/top_clock_tree.tcl builds the H-tree before the tree builder:
``clock_port_buffer`` at the clk pin, a repeater half-way along the middle
channel, the root in the spine's centre at (196.788, 190.092) um, a branch
buffer in the channels between rows 0 and 1 and rows 2 and 3, one buffer at
each spine edge and one tap buffer beside each partition's clk pin. Every trunk
net is a straight line or two, the trunk has a double width and spacing rule
on M6 and M7, and every net that drives only buffers is routed on M6 and M7.
The tree builder then grows the spine's own tree below ``clock_root``, and
flow/scripts/top_repair_cts.tcl joins the branches, matches the spine's mean
register arrival to the taps plus the middle of the slice's own insertion
(150 to 220 ps at SS in its Liberty view) with a shared delay chain, and
repairs timing. The report is written by flow/scripts/top_clock_report.tcl.

From reports/.../clock_4_cts_func.txt of the first run (placement parasitics)::

    slow: tap spread 20.1 ps, tap arrival 346.7 to 366.8 ps
    slow: spine registers 506.4 to 600.3 ps, mean 551.2 ps, 15514 registers
    slow: insertion delay 600.3 ps, register skew across both levels 103.3 ps
    fast: tap spread 15.3 ps, tap arrival 210.8 to 226.1 ps
    fast: insertion delay 384.2 ps, register skew across both levels 81.6 ps

What the first attempts showed, and the fixes that followed:

- With ``clock_tree_synthesis -clk_nets`` on the spine's net, the gated nets
  got no tree: an ICGx1 drove 34 to 196 flops directly (180 ps), and the spine's
  registers spread from 358 to 1,432 ps. The builder now starts from clk and
  reaches ``clock_root`` through the trunk's single-load nets, which it skips.
  The branch buffers join ``clock_root`` only after the tree is built, because
  the builder grew trees on the branch nets otherwise, and dont_touch keeps its
  long-wire repair off the rest of the trunk. Repeaters that the repair had put
  on one branch only had spread the taps over 76 ps.
- Clustering clock gates up to 335 um apart on one leaf, the default, let one
  far gate set the latency that the builder then balanced every branch to. At
  eight gates within 30 um, the mean fell from 623 to 577 ps on the same
  placement.
- The clock mux's test input made the builder balance the APB tree with the
  core's. It is held off during the tree and joins the spine's tree afterwards
  where the arrivals match in shift mode (``clknet_3_3_0_clock_root``).
- ``rb_ready`` reached its port buffer 150 ps late, because global placement
  had drawn the buffer 170 um towards the merge, and missed the merge's clock
  gates by 146 ps. Every input buffer now stands at its pin (50 moved), and the
  worst setup after the tree went from -73.9 to -5.7 ps.
- Hold repair after the tree inserted 11,939 BUFx2 and stopped at its buffer
  limit with -54.9 ps at SI pins, where chain neighbours hang on leaves up to
  100 ps apart. The top now frees the HB1xp67 to HB4xp67 hold cells.

Results
-------

The views were refreshed once more while the global route ran, and the power
grid script changed, so the run went again from the power grid to GDS on the
same settings. The figures below are from that run. From
reports/.../clock_6_final_func.txt (extracted parasitics, read a corner at a
time)::

    slow: tap spread 28.9 ps, tap arrival 296.7 to 325.6 ps
    slow: spine registers 506.9 to 630.9 ps, mean 563.8 ps, 15514 registers
    slow: partition registers 447.0 to 545.1 ps (slice insertion 150.3 to 219.5 ps)
    slow: insertion delay 630.9 ps, register skew across both levels 183.9 ps
    fast: tap spread 22.2 ps, tap arrival 189.4 to 211.5 ps
    fast: insertion delay 392.7 ps, register skew across both levels 106.8 ps
    slow: setup WNS 4.7 ps, TNS 0.0 ps; hold WNS -34.0 ps, TNS -2075.6 ps
    fast: setup WNS 162.6 ps, TNS 0.0 ps; hold WNS -23.8 ps, TNS -3106.5 ps

=================================== ============ ============== =============== ================
figure                              target       placed (ideal) tree (estimate) routed (extracted)
=================================== ============ ============== =============== ================
setup WNS at SS, func               0            +43.4 ps       +3.9 ps         +4.7 ps
hold WNS at FF, func                0            +4.2 ps        -48.5 ps (SI)   -23.8 ps
hold WNS at SS / FF, shift          0            --             --              -102.0 / -67.0 ps
tap spread SS / FF                  25 ps        --             20.4 / 15.6 ps  28.9 / 22.2 ps
insertion SS / FF                   600 ps       --             636.8 / 403.2   630.9 / 392.7 ps
register skew, both levels, SS / FF 100 ps       --             --              183.9 / 106.8 ps
scan chains                         within 10%   4 x 3,948      4 x 3,948       4 x 3,948
global route overflow               0            --             --              0 (13.5% used)
detailed route violations           0            --             --              0
antenna violations (check_antennas) 0            --             --              0 nets, 0 pins
=================================== ============ ============== =============== ================

Global route repaired hold to +8.0 ps and setup to +11.5 ps on its own
parasitics (782,928 um of wire). Detailed route ended with no violations in
50 minutes. 6_final.odb, .def, .v, .spef and 6_final.gds (the eight slice GDS
merged, 141 MB) are in build/rbb_top/results, and runs/rbb_top_route.png is the
routed picture (``make top-route-picture``).

Open
----

- The partitions' registers come 60 to 100 ps ahead of the spine's on the
  extracted layout, where the estimates had them matched: the extracted trunk
  on double-width M6 and M7 is faster than the M6 estimate, and the spine's
  leaf nets are slower. This gives the SS skew of 184 ps and the func hold
  misses at FF (-23.8 ps, slice outputs into ``u_ingest/credit_return`` and the
  crossbar queues). The fix is about five more stages on the branch chain,
  measured on the extracted layout, as an ECO on 6_final.odb; it was not run.
- Insertion at SS is 631 ps against 600, because the builder pads every
  spine branch to its slowest clock-gate branch (340 to 430 ps below the root).
- Shift-mode hold misses by up to 102 ps at SS and 67 ps at FF. The chains are
  stitched by location before the tree, so neighbours hang on leaves up to
  100 ps apart; re-stitching each chain by leaf after the tree is the fix.
- The tap spread at SS is 28.9 ps after extraction (20 on estimates): the
  north and south halves of the trunk route differently.
- The flow's static IR analysis in the final report first stopped at PSM-0021
  (no resistance on M8 and M9), after the databases and the SPEF were written.
  With flow/scripts/top_final_report.tcl, which gives both layers the
  extraction rules' resistance, it ran: 22.9 mV worst and 2.3 mV average drop
  on VDD, with the flow's own sources rather than the bump plan. This is not
  the sign-off figure.
- The delay stages and the lockup latch had nets named like their cells, which
  the SPEF reader cannot tell apart (STA-1652 on ``clock_branch_delay_4_0`` and
  ``scan_lockup_66``), so those few nets are not annotated in the figures
  above. The scripts now name the nets apart; the database predates that.
- ``make signoff`` and ``signoff run`` were not run. All figures rest on the
  fakeram SRAM models inside the partition and are estimates.

Second run (make signoff)
-------------------------

The top was built again from RTL by ``make signoff`` at commit ``2f187ef``
(runs/make_signoff.rst) on that run's slice (before its routed ECO), with:

- the latency match moved by ``TOP_TRUNK_EXTRACTION_GAIN`` = 71 ps at SS,
  what the first run's taps gained from the tree's estimates to extraction;
- the clock mux's test input placed by the APB registers' measured arrival
  in shift mode (three rounds) instead of the pclk latency alone;
- slew and capacitance margins of 30% and 10% (the first run had 53 slew
  misses up to 407 ps at SS).

Global route had no overflow (13.5% used) and detailed route ended with no
violation in 60 minutes on 8 threads. From
reports/.../clock_6_final_func.txt and clock_6_final_shift.txt of that run::

    slow: tap spread 32.9 ps, tap arrival 370.6 to 403.4 ps
    slow: spine registers 452.2 to 571.8 ps, mean 504.7 ps, 15514 registers
    slow: partition registers 517.8 to 607.5 ps (slice insertion 147.3 to 204.0 ps)
    slow: insertion delay 607.5 ps, register skew across both levels 155.3 ps
    fast: tap spread 27.5 ps, tap arrival 223.2 to 250.7 ps
    fast: insertion delay 394.4 ps, register skew across both levels 119.8 ps
    func  slow: setup WNS -12.2 ps, TNS -20.8 ps; hold WNS -9.3 ps, TNS -31.5 ps
    func  fast: setup WNS 173.9 ps, TNS 0.0 ps; hold WNS -3.4 ps, TNS -18.9 ps
    shift slow: hold WNS -130.3 ps, TNS -507.4 ps
    shift fast: hold WNS -102.9 ps, TNS -452.1 ps

=================================== ============ ================== ==================
figure                              target       first run          second run
=================================== ============ ================== ==================
setup WNS at SS, func               0            +4.7 ps            -12.2 ps
hold WNS at SS / FF, func           0            -34.0 / -23.8 ps   -9.3 / -3.4 ps
hold WNS at SS / FF, shift          0            -102.0 / -67.0 ps  -130.3 / -102.9 ps
tap spread SS / FF                  25 ps        28.9 / 22.2 ps     32.9 / 27.5 ps
insertion SS / FF                   600 ps       630.9 / 392.7 ps   607.5 / 394.4 ps
register skew, both levels, SS / FF 100 ps       183.9 / 106.8 ps   155.3 / 119.8 ps
detailed route violations           0            0                  0
=================================== ============ ================== ==================

What the second run shows:

- The trunk's gain was not the same twice. The first run's taps came 80 ps
  earlier after extraction than at the tree; the second's came 18 ps earlier
  and its spine registers 17 ps earlier, so the 71 ps allowance left the
  partitions' registers late instead of early (mean 563 against 505 ps). The
  func hold misses shrank (-9.3 ps at SS), but the skew across both levels is
  still 155 ps, and a fixed allowance is no fix: the match has to be judged on
  parasitics closer to the routed ones.
- The spine's own registers still spread over 120 ps (452 to 572 ps at SS),
  which alone breaks the 100 ps target. The extremes are crossbar slot gates,
  whose branches the tree builder does not balance. A script that moves each
  gate to a tree buffer that balances its branch
  (flow/scripts/top_balance_gates.tcl) narrowed the spread at the tree on one
  placement and widened it on another (105.8 against 93.5 ps), so it is off
  (``TOP_GATE_BALANCE`` = 0).
- The test input's placement by measured shift arrival did not settle: its
  three rounds put the APB registers 77 ps early, then 35 and 36 ps late, and
  shift hold at SS got worse (-130 ps, ``scan_in[66]`` into the APB reset
  synchroniser and the crossbar's SI pins).
- The tap spread grew to 32.9 ps at SS; the north and south halves of the
  trunk still route differently.
- The trunk's double-width wires broke the deck's rule that M6 and M7 wires may
  not be an even multiple of the minimum width (14 markers in the first run's
  sign-off); the trunk rule is now triple width (commit ``fc9bbcc``), not yet
  run to GDS.

The routed picture, runs/rbb_top_route.png, is this run's. All figures rest on
the fakeram SRAM models inside the partition and are estimates.

Clock tree with spine taps
--------------------------

The clock plan changed (plan, section Clock tree). Each partition tap has a
spine tap beside it on the same side net, every spine sink goes to the nearest
tap (sinks far out in the channels to a channel tap), clock gates sit at their
registers' centroid, and each region is matched to its partition's flops by
measured delay cells. The fixed extraction allowance is gone. Reading the old
tree's placement showed a second cause of its tap spread: the taps found no row
beside their pins (the spine's rows start 26 nm east of the spot) and went to
the channels and edge strips, up to 91 um from their pins.

Two runs judged it at the tree, on placement estimates:

- on the make signoff run's placed top (old RTL, old slice), the tree step of
  the flow alone, four attempts: the first three stopped in hold repair
  (RSZ-0060, the buffer limit), with the APB tree's branches 92 ps apart and
  13,351 scan inputs under the 8 ps hold margin; the fourth balanced the APB
  tree and repairs scan inputs to 2 ps in a pass of their own;
- a top built again from RTL at commit ``b9fe0f2`` (``make top-place`` and
  ``make top-cts`` on 10 threads, on the drain-select slice's final views and
  with the new top grid), whose route was still running when this record was
  written.

From reports/.../clock_4_cts_func.txt and clock_4_cts_shift.txt of the second::

    slow: tap spread 3.6 ps, tap arrival 237.2 to 240.8 ps
    slow: spine registers 397.3 to 437.5 ps, mean 413.2 ps, 15510 registers
    slow: partition registers 395.4 to 425.8 ps
    slow: insertion delay 437.5 ps, register skew across both levels 42.0 ps
    fast: tap spread 3.1 ps, insertion delay 281.2 ps, register skew across both levels 40.7 ps
    func  slow: setup WNS 14.1 ps; hold WNS 6.4 ps    fast: hold WNS 1.5 ps
    shift slow: hold WNS -22.3 ps    fast: hold WNS -48.7 ps

====================================== ============ ========================= ==============================
figure                                 target       make signoff run, tree    spine taps, tree (b9fe0f2)
====================================== ============ ========================= ==============================
tap spread SS / FF                     25 ps        20.4 / 15.7 ps            3.6 / 3.1 ps
insertion SS / FF                      600 ps       619.8 / --                437.5 / 281.2 ps
register skew, both levels, SS / FF    100 ps       144.5 / 113.9 ps          42.0 / 40.7 ps
setup WNS at SS, func                  0            +13.1 ps                  +14.1 ps
hold WNS at SS / FF, func              0            -5.2 / -43.1 ps           +6.4 / +1.5 ps
hold WNS at SS / FF, shift             0            --                        -22.3 / -48.7 ps
====================================== ============ ========================= ==============================

The same top's global route, with the new grid (the first run of it through
the flow), ended with no overflow::

    Total          8336417       1136301           13.63%             0 /  0 /  0
    M5 27.76%, M6 1.93%, M7 1.76% used

Repair at global route then found 17 setup and 7,174 hold endpoints below
their margins (10 and 8 ps) on global-route parasitics, and was still
inserting hold buffers (2,720 after 40 minutes) when this record was written,
so the route, its extraction and its clock reports are not yet available.

These are estimates before routing. The first routed tops moved taps and spine
apart by up to 80 ps on extraction, so the match must be measured again on the
routed, extracted database (design review, C1). Shift hold misses from the APB
snapshot registers into the core's synchronisers (C2): the head latch of chain
66 removed the miss from ``scan_in[66]``, which no longer appears. The shift
report counts only the 1,616 registers that OpenSTA times with SE at 1 (C4).

Hold by path class at global route
----------------------------------

The 7,174 endpoints at global route were scan inputs: the stock repair there
applies the flow's 8 ps to every endpoint, where the tree stage had repaired
the scan inputs to 2 ps in a pass of their own. Global route now repairs by the
same classes as the tree (flow/scripts/top_hold_repair.tcl), and both stages
add a third pass with ``scan_mode`` at 1, where the APB registers run on
``clk``. The same tree database, routed globally again with 4 threads::

    setup: 17 endpoints, -17.6 ps -> +16.3 ps
    hold, functional (8 ps):        66 endpoints, 59 buffers
    hold, scan inputs (2 ps):       489 endpoints, 489 buffers
    hold, scan_mode at 1 (2 ps):    14 endpoints, 14 buffers, from -27.9 ps
                                    (u_apb_regs/u_sync_core/stage1[0])

The step took 34 minutes, against over 40 minutes for 2,720 of the 7,174 buffers
before. Its detailed route was stopped to give the make signoff run the cores.
With the tree's repair (347 functional and 5,263 scan-input buffers) the top
carries about 6,200 hold buffers, against 11,773 in the make signoff run at
commit ``2f187ef``.

Routed ECO stage, trials on the release top
-------------------------------------------

``make top-eco`` (flow/scripts/top_eco.tcl) reads the routed top's SPEF at
both corners, matches each region's spine to its partition (design review, C1),
repairs setup and then hold by the classes above, legalises the new cells with
every other cell locked, and reroutes the nets on new or resized cells inside
guides of their own. It was tried on a copy of the routed top of the make
signoff run at commit ``2f187ef`` (old clock tree, so the clock match had no
region to move)::

    ECO before, slow: setup WNS -12.2 ps, TNS -20.8 ps; hold WNS -9.3 ps
    ECO before, fast: setup WNS 173.9 ps; hold WNS -37.7 ps, TNS -1628.0 ps
    setup: 11 endpoints repaired, 8 cells resized, 1 cloned
    hold: 617 functional endpoints under 8 ps, 38 scan inputs under 2 ps,
          7 with scan_mode at 1 (from -130.3 ps into u_apb_regs/clear_request)
    ECO: 543 new or resized cells, 1,078 nets rerouted

The slack before the ECO equals sign-off's at SS (-12.2 and -9.3 ps). The
functional hold miss at FF (-37.7 ps) is larger than sign-off's -3.6 ps,
because the flow SDC now carries the slice's per-output hold table, which
exposes the partitions' early launches.

================ ===================================== ================================================
trial            what happened                         change
================ ===================================== ================================================
1                signal 11 in the global router's      ``global_route -start_incremental`` before any
                 callback on the first VT swap         cell changes
2                over a million router markers at 30%  extraction moved to a session of its own,
                 of the first pass                     because extract_parasitics drops the
                                                       router's patches from the database
3                36 markers after the main passes,     guides of the rerouted nets on M2 to M5 only
                 then the router stopped in its guide  (they were on M2 to M7)
                 tile pass (vector<bool> fill, 25 GB)
4                30 markers after the main passes,     open: the guide boxes of long nets are the
                 then the guide tile pass grew to      likely cause; keep the global router's own
                 30 GB and the kernel ended it         guides for nets that only gained a buffer
================ ===================================== ================================================

Trial 2 also called the incremental global route after legalisation; in a new
session it knows no routes, and the stage no longer calls it.

Trial 5: the whole top routed again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From commit ``b9e2fd6`` the stage no longer reroutes the changed nets on
guides of their own. It writes its placed result, and a second session
(flow/scripts/top_eco_route.tcl) takes every signal wire and guide off, routes
the whole top globally with the flow's own arguments into ``5_1_grt.odb``,
and the flow's detailed route and fill steps run on that. It was tried on a
copy of the routed top of the make signoff run at commit ``74c489b`` (6
threads, beside another top run)::

    ECO before, slow: setup WNS -13.3 ps, TNS -26.8 ps; hold WNS 7.0 ps
    ECO before, fast: setup WNS 234.7 ps; hold WNS -7.9 ps, TNS -92.5 ps
    FLW-849: u_xbar/g_output[7].g_queue[4].g_slot[2].u_gate/u_icg/CLK was open;
             joined clknet_leaf_3_clock_spine_tap_7 (0.4 um away)
    clock: every region's spine within -1.1 to +6.3 ps of its partition's middle
           at SS, no delay cell moved
    slew: 108 violations, 75 buffers, 8 resized
    setup: 16 endpoints, 18 resized, 1 cloned
    hold: 289 functional (16 ps), 366 scan inputs, 1 with scan_mode at 1,
          320 from input ports in shift (40 ps)
    ECO after, slow: setup WNS 27.7 ps; hold WNS 9.3 ps
    ECO after, fast: setup WNS 236.8 ps; hold WNS 2.0 ps (scan inputs)
    ECO: 1,069 new or resized cells
    global route: 61,501 nets, no overflow, 782,900 um (777,760 um before)
    detailed route: 19,282 / 2,614 / 1,832 / 26 / 6 / 6 / 0 violations,
                    1 h 33 min, 12.6 GB (the first route of that top:
                    19,046 / 2,646 / 1,773 / 20 / 5 / 5 / 0, 55 min on 10 threads)

The re-route converged like the first route. The stage is part of make
signoff from commit ``86bc7cd`` (make top-route, top-eco, top-final).

Run at 8affc09: one channel tap a side, units whole, margins from the losses
----------------------------------------------------------------------------

The top's tree, route and routed ECO again, on the placement and the signed-off
slice of the make signoff run at ``74c489b`` (the placement scripts did not
change), in a clone of commit ``8affc09`` with 8 threads beside other runs.
What changed against that run: one channel tap a side and each unit beside the
middle channel on one region (design review C5), open clock pins joined
(FLW-849), setup and hold margins of 25 and 16 ps, and a 40 ps hold class for
input ports in shift mode.

Tree (25 min)::

    FLW-825 units hung on one middle region: u_offset_seq to 2, u_merge to 6,
            u_ingest to 1
    FLW-849 the same slot gate as at 74c489b left open by the tree builder,
            joined 0.4 um away
    latency match: 135, 91, 38, 11, 2, 2, 0 cells (seven rounds)
    test input: APB registers 400.7 ps in shift mode against the spine's 403.6
    hold: 705 functional endpoints (502 buffers), 4,897 scan inputs (4,899),
          7 with scan_mode at 1, 328 from input ports in shift (328)
    worst slack: setup +28.2 ps, hold +1.5 ps
    clock (placement estimates, func): tap spread 2.5 / 2.1 ps, insertion
          441.6 / 283.4 ps, skew across both levels 48.0 / 43.7 ps (SS / FF);
          shift: skew 52.7 / 58.7 ps

Global route (25 min): 96 slew violations (48 buffers), 31 setup endpoints,
hold 82 functional (68 buffers), 412 scan inputs, 4 with scan_mode at 1; no
overflow. Detailed route (64 min): 19,788 / 2,404 / 1,550 / 29 / 4 / 3 / 2 / 2
/ 0 violations.

On the extracted route the ECO read setup +22.3 ps at SS and hold -3.1 ps at
FF (scan inputs), against -13.3 and -7.9 ps at 74c489b. Its first try (margins
25 / 16 / 2 / 40 ps) added 507 cells; the last class put 12 buffers on port
paths on wire load models (EST-0027), the first of them on rb_ready into
u_merge, the path that trial 5 had broken. It was stopped in its re-route and
the ECO run again with its own margins (commit ``7b8f6db``).

Static IR drop of the top at sign-off
-------------------------------------

``signoff run signoff/rbb_top.toml`` on the top of trial 5 (the routed top of
the make signoff run at ``74c489b`` after the routed ECO), whose grid is the
one in use since then. The workload gives 381.2 mW; the partitions draw their
own sign-off run's power. The ``ir`` check reads::

    VDD 12.05 mV (1.72%), worst at u_slice7; VSS 12.70 mV (1.81%), at u_slice2
    against 1.5% (locked); the spine's cells read at most 6.8 mV (0.97%)

Every one of the eight partitions is worse than any spine cell, and the
largest currents of the solution flow in the M9 straps next to the bumps. An
experiment with the bump plan alone (40 um instead of 46 um, 45 bumps a rail
instead of 36, pads kept inside the die; the layout unchanged, sources
regenerated in a scratch clone) read VDD 10.41 mV (1.49%) and VSS 11.07 mV
(1.58%): 14% less, not enough, so the bump plan stays at 46 um. The grid
itself must carry more: wider M9 straps (2.0 um at 6.0 um now), a denser M8
over the partitions, or more stacks into each partition's M5 pins, each
judged with the sign-off ``ir`` check before a run. Not yet done.

The ECO again with its own margins (commit ``736c424``, the extraction of the
route kept; a try at ``7b8f6db`` with 6 ps on the scan inputs asked for 5,559
hold buffers and was stopped)::

    slew: 113 violations, 86 buffers in 107 nets
    setup: 2 endpoints, 2 resized
    hold: no functional endpoint under 8 ps; 2,499 scan inputs under 4 ps;
          1 with scan_mode at 1; ports in shift none under 8 ps
    ECO after, slow: setup +22.3 ps, hold +12.4 ps; fast: hold +4.0 ps
    ECO: 2,597 new or resized cells
    global route: 62,911 nets, 787,158 um; detailed route (55 min, 9 threads):
          20,160 / 2,661 / 1,657 / 36 / 1 / 1 / 0 violations

Finish and the routed clock report (``make top-final``, extracted)::

    func:  tap spread 6.6 / 6.3 ps, insertion 430.7 / 279.9 ps, skew across
           both levels 57.0 / 51.9 ps (SS / FF), every CHECK passes
    shift: insertion 432.0 / 279.9 ps, skew 58.2 / 63.3 ps, every CHECK passes
    func:  setup -73.1 ps (TNS -557.2) at SS; hold +8.0 ps at SS, +0.2 ps at FF
    shift: hold -23.7 ps at SS

Functional hold now closes on the top alone. The setup miss is the ECO's own:
its slew repair put an HB1xp67 (``u_xbar/wire18727``) on a 13.9 fF net into a
crossbar slot gate's enable, read on wire load models, which took 186 ps after
the re-route. The shift miss is presetn and rst_n, which no repair saw (design
review C2). Both causes are fixed in the scripts after this run: the ECO
estimates every net from placement before it reads the SPEF (commit
``5a7eaae``), and the flow SDC holds the reset and APB ports in shift mode
(commit ``0276d44``); neither has run to a routed top yet.

H-tree report of the run at 8affc09 / 736c424
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Excerpt of the routed, extracted clock report (flow/scripts/top_clock_report.tcl,
written by ``make top-final``), functional mode; times in ps from the clk port::

    registers with a clock arrival: 15787 of 15787
    slow: taps 220.6 222.9 225.1 218.6 221.4 222.2 223.0 221.9 ps
    slow: tap spread 6.6 ps, tap arrival 218.6 to 225.1 ps
    slow: slice flops 155.2 to 181.2 ps behind the tap (slice's targets report); its Liberty clock tree path 141.2 to 198.7 ps
    slow: spine registers 374.1 to 430.7 ps, mean 389.8 ps, 15510 registers
    slow: partition registers 373.8 to 406.3 ps
    slow: insertion delay 430.7 ps, register skew across both levels 57.0 ps
    fast: taps 142.5 144.9 147.1 140.8 143.2 144.0 144.3 143.3 ps
    fast: tap spread 6.3 ps, tap arrival 140.8 to 147.1 ps
    fast: slice flops 87.2 to 111.5 ps behind the tap (slice's targets report); its Liberty clock tree path 92.6 to 145.6 ps
    fast: spine registers 230.1 to 279.9 ps, mean 241.9 ps, 15510 registers
    fast: partition registers 228.0 to 258.6 ps
    fast: insertion delay 279.9 ps, register skew across both levels 51.9 ps

Shift mode (same report, scan_mode at 1, scan_en released)::

    registers with a clock arrival: 15787 of 15787
    slow: tap spread 6.6 ps, tap arrival 218.6 to 225.1 ps
    slow: insertion delay 432.0 ps, register skew across both levels 58.2 ps
    fast: tap spread 6.3 ps, tap arrival 140.8 to 147.1 ps
    fast: insertion delay 279.9 ps, register skew across both levels 63.3 ps

Sign-off and checks of the run at 8affc09 / 736c424
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/rbb_top.toml`` without ``drc`` (35 min; a drc-only run
beside it was stopped, since it could not end inside the session)::

    SIGNOFF FAIL rbb_top (not signed off): 23 passed; failed: ir, slack,
    clocks, electrical, record; open: levels; not run: drc

- slack: func setup -73.1 ps at SS (10 endpoints, ``u_slice0/qo_dest`` into
  crossbar slot gates through the ECO's HB1xp67 slew buffer) and output setup
  -37.2 ps to ``rb_data``; functional hold is met at SS, TT and FF; shift hold
  -29.8 ps at SS from ``presetn``.
- electrical: 53 slew pins at SS (worst 562 ps) and one capacitance pin, all
  on the ECO's slew buffers.
- clocks: five clock pins of ``u_offset_seq`` at 94.3 ps of slew at TT (limit
  60), on a leaf net of region 2 stretched over 88 um (the tree step's
  unit-per-region rule; now limited to 60 um).
- ir: the run's build held no sign-off run of the slice, so each partition
  counted with no power (``power_mw=13.7``, a note only); the check then found
  nothing under the pending row. That figure does not count. With the slice's
  sign-off run of the make signoff run at ``74c489b`` copied beside the build,
  ``--only power,ir,levels`` read 383.95 mW and VDD 12.1 mV (1.73%) at
  u_slice7, VSS 12.8 mV (1.83%) at u_slice2, as on the trial-5 top.
- levels: open: the slice's run beside the build is the make signoff run's,
  which failed on its stale slew row; its PASS came from a later run of the
  same databases in another folder.
- record: the figures differ from the record of the run at ``2f187ef``.
- passed among others: structure, crossings, equiv, bench, coverage,
  mutants, rtl, gatesim, lvs, routing, parasitics, corners, constrained, sdc,
  exceptions, power.

Own checks of the same run: ``make scan-sim-top`` passes (68 chains, 49,931
scan flops, 75,008 shift cycles); ``make targets-top`` passes every target but
the own IR share (hold-buffer area 8.33%, 8,725 buffers; SLVT 11.5%; scan
chains 3,946 to 3,947 flops; the clock targets at both corners); ``make
flat-timing``::

    session     setup     hold      skew   ft_hold  result
    func/slow   -66.3     +8.0      93.5   177.0    FAIL
    func/fast   +187.6    +0.2      69.4   75.1     PASS
    shift/slow  +2685.1   -54.6     93.5   177.0    FAIL
    shift/fast  +2851.7   -13.8     69.4   75.1     FAIL

Every placement's boundary holds (worst +14.0 ps at FF); the one boundary
setup miss is ``u_slice0`` out (-31.5 ps), the ECO's buffer again. The
functional mode at FF closes flat across both levels for the first time.

The ECO once more, with the fixes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed ECO of commit ``5a7eaae`` (every net estimated from placement
before the SPEF is read; the flow SDC of ``0276d44``) on a copy of the
finished top of this run, with the final SPEF as its extraction::

    ECO before, slow: setup -73.1 ps (TNS -557.2); hold +8.0 ps
    ECO before, fast: hold +0.2 ps
    slew: 67 buffers in 87 nets; no EST-0027 warning
    hold: 1 functional, 463 scan inputs under 4 ps, 1 with scan_mode at 1,
          2 from ports in shift (presetn and rst_n now seen)
    ECO after, slow: setup +13.4 ps, hold +8.0 ps; fast: hold +4.0 ps
    ECO: 582 new or resized cells

Its re-route was started and stopped in the first detailed-route pass, because it could not
end with a sign-off inside the session. It is the first step of the next top
run.

The bump plan at sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~

The drop of the top is set by the stretch of each partition's 0.12 um M5 strap
pin between its middle, where the solver draws the partition's current, and
the nearest via stacks, and by the path on M8 and M9 from there to a bump.
The first cannot shrink from the top: the M8 straps already stand at the least
spacing that M8.S.8 allows (1.0 um between long edges) with their gap on the
pins' middle, and a stack holds the most cut rows that M6.W.2 allows. Our own
run of the solver (OpenROAD's analyze_power_grid with sign-off's per-instance
power and layer resistances, on the final database of this run; it gives
sign-off's 1.73% / 1.83% with the old feed points) compared bump plans on the
unchanged grid: a 40 um checkerboard with 20 um pads 1.50% / 1.59%, 30 um pads
on the 46 um grid 1.35% / 1.50%, and bump rows over the partitions' middle rows
and over the channels (47.4 um apart, columns 40 um apart and symmetric about
the die's centre line, each 26 um pad centred on a strap of its own rail)
1.24% / 1.33%. The last is the new plan (commit ``ea06032``): 45 bumps a rail,
every pad on the die, so the old east column past the die edge is gone.

``signoff run signoff/rbb_top.toml --only ir`` on this run's top with the new
feed points (the layout unchanged; the slice's sign-off run beside the build
for its power; 17 minutes)::

    power 384 mW; VDD 1.24%, VSS 1.33% against 1.5%
    FAIL ir  2 of 3 items passed
      fail pending/drop/*: nothing fails under the pending row rbb_top:ir:drop/*: remove the row

The row is removed. The next routed top carries the same grid.

Top run started at d427e48: every fix together
----------------------------------------------

Tree, route, routed ECO and finish on the placement of the make signoff run at
``74c489b`` and its signed-off slice (between that placement and this run, the
synthesis and placement scripts changed only in lines that hold-repair reads:
the flow SDC's shift-mode port lines and the hold margins). The run carries the
fixed routed ECO (``5a7eaae``), the flow SDC's shift-mode port lines
(``0276d44``), the tree step's 60 um reach, and from the ECO on the clock
report of ``3df8a69`` and the ECO's own loading (``f044f5e``). 10 threads,
in a clone under /var/cache with the slice's build and the slice's passing
sign-off run beside it.

Tree (``make top-cts``, 22 min)::

    FLW-0825 u_offset_seq to region 2 (5 sinks moved within 60 um), u_merge to 6
             (0 moved), u_ingest to 1 (1 moved)
    FLW-0849 one crossbar slot gate open after the tree builder, joined to its
             neighbour's leaf net (as in every run)
    latency match: 209, 196, 82, 20, 4, 2, 0 delay cells in seven rounds
    func: tap spread 2.5 / 2.1 ps, insertion 441.8 / 283.5 ps, skew 48.0 / 43.8 ps
    slow: setup +28.2 ps, hold +9.1 ps; fast: hold +1.5 ps

Route (``make top-route``, 60 min): global route with no overflow (M2 to M5 at
20 to 31%, M6 and M7 under 2%), 603 hold buffers by class; detailed route
42 min, 0 violations.

The first routed ECO stopped at once with a segmentation fault in the timer's
reference-pin input delays, twice, where the flow SDC is read over
5_1_grt.sdc. A session that loaded the same database and SDCs in the same
order stopped the same way, also with the flow SDC's new shift-mode lines
left out; the ECO now loads the routed top without 5_1_grt.sdc (commit
``f044f5e``). Then (``make top-eco``, 47 min)::

    ECO before, slow: setup +24.9 ps, hold +7.1 ps; fast: hold -2.9 ps
    ECO clock: every region's spine mean within 5.2 ps of its partition's middle; no cell
    slew: 82 buffers in 98 nets, 20 resized
    hold: 2,411 scan inputs under 4 ps, 1 more in a second pass
    ECO after, slow: setup +24.9 ps, hold +14.1 ps; fast: hold +4.0 ps
    ECO: 2,514 new or resized cells; re-route 39 min, 0 violations

Finish (``make top-final``, 12 min), routed and extracted clock report::

    func:  tap spread 6.7 / 6.5 ps, insertion 430.8 / 279.1 ps, skew across both
           levels 57.2 / 51.5 ps (SS / FF); every CHECK passes
    shift: insertion 441.8 / 279.1 ps, skew 68.2 / 57.8 ps; every CHECK passes
    worst register clock-pin slew at SS 53.3 ps (was 99.5 ps on u_offset_seq)
    func:  setup +12.6 ps at SS, hold +11.3 ps at SS, -0.3 ps at FF (one scan input)
    shift: hold +18.3 ps at SS, +3.5 ps at FF

``signoff run signoff/rbb_top.toml -j 10 --record`` (55 min, drc included)::

    SIGNOFF FAIL rbb_top (not signed off): 27 passed; failed: slack, electrical;
    not applicable: frozen, antenna, rebuilt, faults, record

- slack: hold -0.26 ps at FF in both modes, one endpoint of 34,641: the scan
  input of ``u_xbar/g_output[2].g_queue[2].g_slot[1].stored[9]``, fed straight
  from its neighbour's QN (the ECO's 4 ps margin on scan inputs, lost in the
  re-route). Setup +13.0 ps at SS; hold +11.3 ps at SS and +5.1 ps at TT;
  shift hold as functional.
- electrical: one pin, ``input674/A`` at 320.8 ps against 320 ps at SS: the
  input buffer of ``vox_data[9]`` stands 112 um from its port on the west edge,
  beside its loads in u_ingest in the middle channel (25.9 fF on the port's
  net). repair_design does not buffer a net that a port drives.
- passed: clocks (clock slew 48.1 ps at TT, skew 67.6 ps, latency 389.5 ps),
  ir (VDD 1.23%, VSS 1.32%, 9.2 mV, at 381.2 mW), drc (312 of 1,560 windows; 148,871 markers
  in 16 rules that stock blocks break too), lvs, routing (0 violations,
  663,922 um), gatesim, equiv, mutants, bench, coverage, crossings, levels
  (the slice's passing run beside the build), goals (die area 149,613 um2 and
  the bench's throughput), and the rest.

Own checks of the same run: ``make targets-top`` passes every target
(hold-buffer area 8.58%, 9,038 buffers; SLVT 11.4%; scan chains 3,946 to
3,947 flops; taps 7.1 / 6.9 ps; skew of clk 75.3 / 62.3 ps and of pclk 12.8 /
10.2 ps); ``make top-clock-check`` passes; ``make flat-timing``::

    session     setup     hold      skew   ft_hold  result
    func/slow   +21.8     +11.3     93.7   175.6    PASS
    func/fast   +193.1    -0.3      69.0   73.8     FAIL
    shift/slow  +2662.9   +11.3     93.7   175.6    PASS
    shift/fast  +2840.6   -0.3      69.0   73.8     FAIL

The one flat miss is the same scan input; every placement's boundary holds.

The touch-up on that top
~~~~~~~~~~~~~~~~~~~~~~~~

``make top-touchup`` (flow/scripts/top_touchup.tcl) on a copy of the finished
top, with its own extraction (6_final.spef)::

    Touch-up before, slow: setup +12.6 ps, hold +11.3 ps; fast: hold -0.3 ps
    stored[9] (slot 0 of output 2, queue 2)  SDFHx1 L -> R: hold -0.26 -> +7.06 ps, its setup +512.8 ps
    stored[31] (slot 3 of output 6, queue 4) SDFHx1 L -> R: hold +0.01 -> +7.59 ps, its setup +662.5 ps
    u_xbar/g_output[4].passed[5]             SDFHx1 L -> R: hold +0.95 -> +10.32 ps, its setup +44.5 ps
    vox_data[9] at 320.8 ps: touchup_port_buffer_0 (BUFx4f) at (1.188, 200.070) um

The swaps need no routing. The port buffer's net does: in each run the first
detailed route stopped on a pin of an untouched scan-enable net without an
access point (DRT-1231), and the second attempt rerouted that net too. The
first run gave each rerouted net one guide box on every layer from M2 to M7,
and the router took the new net across u_slice1 on M2 and M3: 117 markers,
111 of them shorts with the partition, and the stage stopped (FLW-909). The
second cut the guides below M6 around the partitions: 11 markers left, where
the new net ran along the channel on M4 beside two feedthrough nets
(``feed_in[574]``, ``feed_in[594]``) that were not rerouted. The stage now runs
up to three rounds, each on the nets that the last round's markers name, and
gives each pin a guide piece of its own, so that a net into a partition's edge
pin can be rerouted. Its third run (commit ``27499e8``) kept the same 11
markers after its first round and after a second round that rerouted the two
feedthrough nets with the new one, and was stopped in its third round: the
port buffer's net cannot pass between the feedthrough wires at u_slice1's
south edge on guides of its own. The register swaps need no routing and are
kept; the port buffer belongs in the routed ECO ahead of its whole-top
re-route, which global-routes every net again (next run). No touch-up result
has been signed off.

H-tree report of the top run started at d427e48
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Excerpt of the routed, extracted clock report (flow/scripts/top_clock_report.tcl,
written by ``make top-final``), functional mode; times in ps from the clk port;
each region line gives its spine registers earliest / mean / latest, and their
distance from the middle of the partition's flops::

    registers with a clock arrival: 15787 of 15787
    slow: taps 219.5 221.2 225.1 218.4 221.6 219.5 221.4 220.9 ps
    slow: tap spread 6.7 ps, tap arrival 218.4 to 225.1 ps
    slow: slice flops 155.2 to 181.2 ps behind the tap (slice's targets report); its Liberty clock tree path 141.2 to 198.7 ps
    slow: region 0: tap 219.5 ps, 1392 spine registers 381.4 / 388.5 / 398.6 ps, partition registers 374.7 to 400.7 ps (spine earliest / mean / latest -6.3 / +0.8 / +10.9 ps from their middle)
    slow: region 1: tap 221.2 ps, 2929 spine registers 377.2 / 390.1 / 430.8 ps, partition registers 376.4 to 402.4 ps (spine earliest / mean / latest -12.2 / +0.7 / +41.4 ps from their middle)
    slow: region 2: tap 225.1 ps, 1906 spine registers 380.9 / 393.1 / 409.4 ps, partition registers 380.3 to 406.3 ps (spine earliest / mean / latest -12.4 / -0.2 / +16.1 ps from their middle)
    slow: region 3: tap 218.4 ps, 1679 spine registers 374.2 / 385.0 / 399.4 ps, partition registers 373.6 to 399.6 ps (spine earliest / mean / latest -12.4 / -1.6 / +12.8 ps from their middle)
    slow: region 4: tap 221.6 ps, 1300 spine registers 378.3 / 391.6 / 401.7 ps, partition registers 376.8 to 402.8 ps (spine earliest / mean / latest -11.5 / +1.8 / +11.9 ps from their middle)
    slow: region 5: tap 219.5 ps, 2615 spine registers 376.4 / 386.4 / 401.2 ps, partition registers 374.7 to 400.7 ps (spine earliest / mean / latest -11.2 / -1.2 / +13.5 ps from their middle)
    slow: region 6: tap 221.4 ps, 1915 spine registers 386.1 / 395.4 / 403.0 ps, partition registers 376.6 to 402.6 ps (spine earliest / mean / latest -3.5 / +5.8 / +13.4 ps from their middle)
    slow: region 7: tap 220.9 ps, 1774 spine registers 376.0 / 385.6 / 402.6 ps, partition registers 376.1 to 402.1 ps (spine earliest / mean / latest -13.1 / -3.5 / +13.4 ps from their middle)
    slow: spine registers 374.2 to 430.8 ps, mean 389.4 ps, 15510 registers
    slow: partition registers 373.6 to 406.3 ps
    slow: insertion delay 430.8 ps, register skew across both levels 57.2 ps
    fast: taps 141.3 143.1 146.8 140.3 143.9 141.8 143.2 142.9 ps
    fast: tap spread 6.5 ps, tap arrival 140.3 to 146.8 ps
    fast: slice flops 87.2 to 111.5 ps behind the tap (slice's targets report); its Liberty clock tree path 92.6 to 145.6 ps
    fast: region 0: tap 141.3 ps, 1392 spine registers 234.6 / 239.4 / 245.4 ps, partition registers 228.5 to 252.8 ps (spine earliest / mean / latest -6.1 / -1.3 / +4.7 ps from their middle)
    fast: region 1: tap 143.1 ps, 2929 spine registers 232.2 / 244.0 / 279.1 ps, partition registers 230.3 to 254.6 ps (spine earliest / mean / latest -10.3 / +1.5 / +36.6 ps from their middle)
    fast: region 2: tap 146.8 ps, 1906 spine registers 236.4 / 244.1 / 253.3 ps, partition registers 234.0 to 258.3 ps (spine earliest / mean / latest -9.7 / -2.0 / +7.2 ps from their middle)
    fast: region 3: tap 140.3 ps, 1679 spine registers 230.3 / 237.1 / 245.8 ps, partition registers 227.5 to 251.8 ps (spine earliest / mean / latest -9.4 / -2.6 / +6.1 ps from their middle)
    fast: region 4: tap 143.9 ps, 1300 spine registers 234.7 / 243.0 / 249.3 ps, partition registers 231.1 to 255.4 ps (spine earliest / mean / latest -8.5 / -0.3 / +6.0 ps from their middle)
    fast: region 5: tap 141.8 ps, 2615 spine registers 232.1 / 239.1 / 251.6 ps, partition registers 229.0 to 253.3 ps (spine earliest / mean / latest -9.0 / -2.0 / +10.4 ps from their middle)
    fast: region 6: tap 143.2 ps, 1915 spine registers 236.3 / 244.0 / 250.0 ps, partition registers 230.4 to 254.7 ps (spine earliest / mean / latest -6.3 / +1.4 / +7.5 ps from their middle)
    fast: region 7: tap 142.9 ps, 1774 spine registers 232.0 / 238.8 / 248.9 ps, partition registers 230.1 to 254.4 ps (spine earliest / mean / latest -10.2 / -3.5 / +6.7 ps from their middle)
    fast: spine registers 230.3 to 279.1 ps, mean 241.3 ps, 15510 registers
    fast: partition registers 227.5 to 258.3 ps
    fast: insertion delay 279.1 ps, register skew across both levels 51.5 ps
    worst register clock-pin slew, slow corner: 53.3 ps at u_xbar/g_output[6].data_out[0]$_DFF_P_/CLK

The one region past the plan's 30 ps a register is region 1
(+41.4 ps at SS, +36.6 ps at FF, the middle channel's units hung on it); the skew
across both levels, which the requirement bounds, is 57.2 / 51.5 ps.

Second routed ECO on the top run started at d427e48: signed off
---------------------------------------------------------------

The routed ECO now buffers input ports whose nets pass 300 ps of slew at SS,
ahead of its whole-top re-route, and the touch-up keeps only its register
swaps (commit ``2200067``). Both pending rows were removed (commit
``8ca3c42``), and the routed top of the run started at ``d427e48`` went through
the stages again in a clone of ``8ca3c42`` (10 threads): routed ECO (46 min),
finish (17 min), touch-up (4 min), then sign-off with ``--record`` beside the
own checks.

Routed ECO, on the extraction of the routed top::

    ECO before, slow: setup WNS 12.6 ps, TNS 0.0 ps; hold WNS 11.3 ps, TNS 0.0 ps
    ECO before, fast: setup WNS 178.8 ps, TNS 0.0 ps; hold WNS -0.3 ps, TNS -0.3 ps
    ECO clock: 0 delay cells removed, 0 added.
    ECO after, slow: setup WNS 13.0 ps, TNS 0.0 ps; hold WNS 14.9 ps, TNS 0.0 ps
    ECO after, fast: setup WNS 193.4 ps, TNS 0.0 ps; hold WNS 4.0 ps, TNS 0.0 ps
    ECO: 499 new or resized cells (0 port buffers), 0 clock delay cells removed.

No port reached 300 ps after the repair: the shift-mode hold class had put a
buffer on ``vox_data[9]``'s net ahead of ``input674``, which split the 112 um
net. The re-route ended with 0 markers (5 in its last pass but one). The
touch-up found no hold endpoint under 1 ps at FF (hold +1.8 ps at FF, setup
+15.5 ps at SS in its own timing) and changed nothing.

Sign-off (``signoff run signoff/rbb_top.toml -j 10 --record``, 67 min, drc on
312 of the 1,560 windows)::

    SIGNOFF PASS rbb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

- setup +15.5 ps at SS (``u_core_reset/stage2`` into a crossbar slot's
  clock-gate enable), hold +13.8 / +6.3 / +1.8 ps at SS / TT / FF in both
  modes (scan inputs of the crossbar's slots);
- slew: worst 263 ps at SS against 320; capacitance 17.0 fF against 23.0;
- clocks: slew 52.9 ps at TT against 60, port skew 33.6 ps at SS against 50;
- static IR drop 1.23% (VDD) / 1.32% (VSS), 8.6 / 9.2 mV, against 1.5%;
- DRC 0 markers, LVS, routing, equivalence, gate simulation, levels and goals
  pass; 214,039 cells across both levels, 61,132 placed in the top.

Own checks of the same databases: scan shift simulation of the final netlist
passes (68 chains, 49,931 scan flops, 75,008 shift cycles); ``make
targets-top`` passes every target (hold buffers 9,492, 8.97% of the
standard-cell area); ``make top-clock-check`` passes both modes (tap spread
6.1 / 5.9 ps, insertion 430.0 / 279.2 ps, skew across both levels 55.0 / 50.2
ps in the functional mode, 63.0 / 60.7 ps in shift; worst register clock-pin
slew at SS 58.0 ps); ``make flat-timing`` passes all four sessions (setup
+17.5 ps at SS, hold +13.8 / +1.8 ps at SS / FF, feature-bus hold +73.7 ps at
FF). Flat timing reads the skew across both levels midway between early and
late as 91.6 ps at SS and 67.7 ps at FF; the clock report's 55.0 ps counts
the slice's flops late and behind a BUFx2, 37 ps later than flat timing puts
them (design review C9, changed after this run).

This is the first top to pass sign-off. It is not the output of one ``make
signoff`` from a clean clone: its placement comes from the run at ``74c489b``,
its tree and first route from the run started at ``d427e48``, and its routed
ECO ran twice. The scripts of commit ``8ca3c42`` made it; later commits change
the slice's tap figures (design review C9), the delay-chain rule and the
schedule of ``make signoff``.
