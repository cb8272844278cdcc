make signoff
============

``make signoff`` (flow/scripts/make_signoff.sh) builds both levels from RTL to
GDS, runs ``signoff run`` on each level, and the own checks: scan shift
simulation of both levels, the target scripts, the top's clock targets and flat
timing. It writes build/make_signoff/summary.txt.

One run was made on a clean clone of commit ``2f187ef``, with an empty HOME,
``NUM_CORES=10 TOP_CORES=8 SIGNOFF_JOBS=10 SIGNOFF_RECORD=1``, started at
15:47 UTC. runs/signoff.csv holds the figures it recorded. Its summary (the
run ended at 21:55 UTC, after about 6 hours 10 minutes)::

    make signoff at commit 2f187ef, 2026-12-24 15:47 UTC
    slice_place            exit 0     23 min  
    slice_cts              exit 0      5 min  
    slice_final            exit 0     49 min  
    slice_views            exit 0      4 min  
    slice_picture          exit 0      0 min  
    top_place              exit 0     36 min  
    top_cts                exit 0     20 min  CHECK insertion_slow FAIL 619.8 ps (at most 600 ps) CHECK skew_slow FAIL 144.5 ps (at most 100 ps) CHECK skew_fast FAIL 113.9 ps (at most 100 ps) 
    top_final              exit 0     94 min  CHECK skew_slow FAIL 173.9 ps (at most 100 ps) CHECK tap_spread_fast FAIL 27.5 ps (at most 25 ps) CHECK skew_fast FAIL 117.7 ps (at most 100 ps) 
    signoff_slice          exit 1     17 min  SIGNOFF FAIL rbb_slice (not signed off): 21 passed; failed: routing, lvs, slack, electrical; open: mutants, parasitics; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record 
    signoff_top            exit 1     74 min  SIGNOFF FAIL rbb_top (not signed off): 6 passed; failed: gatesim, equiv, rtl, crossings, placement, macros, grid, routing, antenna, power, lvs, corners, parasitics, clocks, electrical, sdc, constrained, exceptions, record; open: structure, ir, drc, slack, levels; not applicable: lock, frozen, rebuilt, faults 
    scan_sim_slice         exit 0      1 min  SCAN PASS: 8 chains, 4268 scan flops, longest chain 534, 8559 shift cycles, 14 state checks 
    targets_slice          exit 0      2 min  TARGETS PASSED 
    scan_sim_top           exit 2     13 min  SCAN FAIL: 1 of 68 chains failed 
    targets_top            exit 2      8 min  TARGETS FAILED: hold_buffers scan_chains clock_taps_slow clock_insertion_slow clock_skew_slow clock_taps_fast clock_skew_fast ir_VDD ir_VSS  
    clock_targets_top      exit 2      6 min  CHECK skew_slow FAIL 173.9 ps (at most 100 ps) CHECK tap_spread_fast FAIL 27.5 ps (at most 25 ps) CHECK skew_fast FAIL 117.7 ps (at most 100 ps) 
    flat_timing            exit 2     15 min  flat timing: 849 s for 4 sessions 
    make signoff: some steps failed (see above)

What the steps found:

- slice: four M4 shorts of ``ft_in[2]`` and ``ft_in[24]`` with an SRAM and its
  supply, and ``bank_wdata[25]`` open at the mirrored hash-table SRAM; setup
  -24.7 ps at SS from the ``dr_ready`` budget; hold -0.9 ps at FF on one
  feedthrough register; mutants 25 of 30. The routed ECO stage added after this
  run clears the shorts and the open (runs/rbb_slice_route.rst).
- top: see runs/rbb_top_route.rst (second run) for the clock and timing
  figures; sign-off failed beyond stale pending rows on setup (-12.2 ps), hold
  (-9.3 ps func, -130 ps shift, at SS), IR drop (2.33% / 2.38%), the trunk's
  double-width wires (M6.W.3, M7.W.3) and three structures not yet listed as
  allowed.
- scan_sim_top failed only in comparing the stitcher's recorded order, which
  lists the lockup latch of chain 66, with the traced flops; with the latch
  left out of that comparison (tests/scan/scan_check.py, later commit), the
  same netlists pass: 68 chains, 49,936 scan flops, 75,027 shift cycles.
  After that change the slice's self-test passed in full (good, cut, swap,
  exchange, report); the top's self-test gave good, cut and swap as they
  should, and its exchange and report cases were not finished: the run was
  stopped at a 30-minute limit, so they are not judged for the changed check.
- targets_top: hold-buffer area 10.9%, the clock targets, and the own IR share
  (3.62% / 3.22%); its scan-balance and skew figures are wrong at the lockup
  latch and the APB registers (signoff/pending).
- flat_timing: the same slack figures as the run with the fixed script
  (runs/flat_timing.rst), and 4,439 loaded nets counted without parasitics,
  all but the eight open slice nets being nets across a partition's edge,
  which the script before the fix counted wrongly.
- lock was not applicable: the clone had no locked limits beside it.

Later commits add the routed ECO stage of the slice (``make slice-eco``, run on
this run's slice in build/, runs/rbb_slice_route.rst), the top's per-output
hold table and flow SDC, and the triple-width trunk rule; none of them was in
this run. The run's flat-timing step uses the annotation count from before the
fix in runs/flat_timing.rst, which also has this run's flat timing with the fix.

Run at commit 74c489b
---------------------

A second run was made on a clean clone of commit ``74c489b``, with an empty
HOME and the locked limits beside it, ``SIGNOFF_RECORD=1`` and the script's
pinned thread counts (12 for the slice, 10 for the top, sign-off with 4 and 8
jobs), started at 05:18 UTC. Other runs shared the machine for most of it, so
its step times are long. Its summary::

    make signoff at commit 74c489b, 2026-12-25 05:18 UTC
    slice_place            exit 0     25 min  ended 05:44
    slice_cts              exit 0      6 min  ended 05:49
    slice_route            exit 0     74 min  ended 07:03
    slice_eco              exit 0     21 min  ended 07:24
    slice_final            exit 0      8 min  ended 07:32
    slice_views            exit 0      5 min  ended 07:37
    targets_slice          exit 2      2 min  ended 07:39  TARGETS FAILED: ir_VDD ir_VSS
    slice_picture          exit 0      0 min  ended 07:40
    signoff_slice          exit 1     28 min  ended 08:07  SIGNOFF FAIL rbb_slice (not signed off): 27 passed; failed: electrical; ...
    scan_sim_slice         exit 0      1 min  ended 08:08  SCAN PASS: 8 chains, 4268 scan flops, longest chain 534, 8559 shift cycles, 14 state checks
    top_place              exit 0     34 min  ended 08:14
    top_cts not run: a step it needs failed
    ...

- The slice's sign-off failed only on the pending row of its slew miss, which
  this run closed (runs/rbb_slice_route.rst, fourth run).
- The script held the top's tree back until every slice target passed, and
  the slice's own IR script failed, so the top was left unbuilt after its
  placement. The gate now waits for the slice's targets report alone (commit
  ``b8118fd``). The top's tree, route, sign-off and checks were continued in
  the same clone by a short script that runs the same step commands.

With the stale row removed (commit ``a173916``), the slice was signed off on
this run's databases, from a clone of that commit with build/ pointing at this
run's::

    signoff run signoff/rbb_slice.toml --record -j 4    (28 min)
    SIGNOFF PASS rbb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    signoff run signoff/rbb_slice.toml --release -j 4   (31 min)
    SIGNOFF PASS rbb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run compared the figures with the record (14 of 14) and counted
the slice's own testbench alone for mutants: 28 of 30 and 16 of 20.

The top of this run, continued in the same clone (tree 14 minutes, route and
finish 86 minutes, with 10 threads)::

    top_cts                exit 0     14 min  ended 08:28
    top_final              exit 0     86 min  ended 09:55

Its clock reports on the routed, extracted top (``make top-clock-check`` of the
run's commit) meet every clock target in both modes:

====================================== ======== ===================== =====================
figure                                 target   func, SS / FF         shift, SS / FF
====================================== ======== ===================== =====================
tap spread                             25 ps    3.5 / 3.3 ps          3.5 / 3.3 ps
insertion                              600 ps   440.3 / 286.7 ps      440.6 / 282.9 ps
register skew across both levels       100 ps   64.5 / 54.9 ps        62.2 / 61.1 ps
setup WNS (flow report)                0        -13.3 ps / +234.7 ps  --
hold WNS (flow report)                 0        +7.0 / -7.9 ps        -20.7 / -13.0 ps
====================================== ======== ===================== =====================

The shift figures of this commit's report cover only the registers that
OpenSTA clocks with ``scan_en`` at 1 (design review C4, fixed after this
commit). The setup miss is again a crossbar slot's clock-gate enable
(``u_xbar/g_output[3].g_queue[7].g_slot[0].u_gate/u_icg/ENA``, four gates of
one queue); the shift hold miss runs from ``rst_n`` into the core reset
synchroniser, which scan mode bypasses.

The top's sign-off found a fault of the tree stage: the clock gate
``u_xbar/g_output[7].g_queue[4].g_slot[2].u_gate/u_icg`` has no clock on its
CLK pin, so its slot's 34 registers are unclocked (structure: one undriven
pin; crossings: 34 registers with no clock). The pin is connected in
3_place.odb and open in 4_cts.odb, and the tree script had placed every sink
of ``clk`` on a tap (1,931 sinks, FLW-0822). The tree builder also counted
every one of them, taking the clock gates apart as macro sinks (clustered by
``-macro_clustering_size 8 -macro_clustering_max_diameter 30``), so the pin
was lost in the tree builder's macro trees or in the repairs after them. The
tree run of commit
``b9fe0f2`` on another placement left no gate open. The register count that
now ends the clock report (commit ``e066991``) fails on such a database, but
this run's commit predates it. The cause is not yet found; until it is, the
top is not a correct netlist.

The top's scan shift simulation of the final netlist fails on the chain that
holds those registers and passes on the other 67::

    chain 67  scan_in[67] to scan_out[67]  flops traced/recorded 3946/3946  inverting no   shift fail  state fail  FAIL
    SCAN FAIL: 1 of 68 chains failed

The top's sign-off of this run (``signoff run signoff/rbb_top.toml -j 8
--record`` in the clone) failed. Most of its failures follow from the
unclocked slot: structure (the undriven CLK pin), crossings, constrained (34
clock pins without a clock), equiv and rtl (34 registers whose clocks differ
from the synthesised netlist and the RTL), and gatesim (the top's bench hangs
on the final netlist, its watchdog ends every run). Apart from them:

- setup -13.3 ps at SS, four endpoints, from the core reset synchroniser into
  the clock-gate enables of one crossbar queue's slots;
- hold -7.9 ps at FF in the functional mode (41 endpoints, ``u_ingest``
  buffer registers among themselves), and in shift mode -30.1 ps at SS from
  ``presetn`` and -19.3 ps at FF from ``rst_n`` into the reset synchronisers
  (against -130 ps at commit ``2f187ef``);
- slew: one pin at 329.7 ps against 320 at SS;
- routing, LVS, clocks, SDC, exceptions, parasitics and corners pass; the
  0.16 um trunk wires routed without a marker.

The hold-buffer area of this top is 6.02% (6,154 buffers, ``make
targets-top``), against 10.9% at commit ``2f187ef``, and its own IR share
1.93% / 2.08%.

Schedule from commit de6942d
----------------------------

The runs above took about 6 hours from a clean clone, since every step waited
for the one before it. From commit ``de6942d`` the script runs side by side
what does not depend on each other:

- The top is synthesised and placed on views written from the slice's tree
  (``TOP_SLICE_SOURCE=abstract TOP_SLICE_STAGE=4_cts``, 4 threads) while the
  slice is routed (11 threads). The abstract LEF of the slice's tree database
  is the same file as the final view's (compared on the slice of the run at
  ``74c489b``), so once the final views are written and ``cmp`` finds the two
  LEFs equal, the placed top is kept: its results up to placement are marked
  newer than the views, and the flow's steps from the tree on read the final
  views. If the LEFs differ, the top is synthesised and placed again.
- The slice's detailed route stops after pass 16 (``DETAILED_ROUTE_END_ITERATION``).
  In the run at ``74c489b`` it reached 3 markers in pass 12 and kept them
  through pass 64, about 25 minutes; the slice's routed ECO reroutes the nets
  with markers.
- The touch-up extracts the re-routed top itself, so the top's finish runs
  once instead of twice.
- The top's tree, route and ECO take 11 threads beside the slice's sign-off (4
  jobs), and the top's sign-off 12 jobs beside its own checks.

Estimated from the step times of the runs at ``74c489b`` and of the top run
started at ``d427e48``: slice to its views about 2 hours (place 25, tree 6,
route about 50, ECO 21, finish and views 13 minutes), the top's tree to its
finish about 2 hours 20 minutes (tree 22, route 60, ECO 47, touch-up 10,
finish 12), and the top's sign-off about 45 minutes: about 5 hours in all,
against the 4 hours aimed at. Not yet measured end to end.

First half of the new schedule, commit 51fcd3d
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` was started on a clean clone of commit ``51fcd3d`` at 03:22
UTC, under ``nice -n 19`` beside a top run that held 12 threads, so its step
times are upper bounds. It had to be stopped before the session's end, during
the top's route. Its summary up to there::

    make signoff at commit 51fcd3d, 2026-12-26 03:22 UTC
    slice_place            exit 0     16 min  ended 03:38
    slice_cts              exit 0      4 min  ended 03:42
    top_place_early        exit 0     40 min  ended 04:21
    slice_route            exit 0     41 min  ended 04:23
    slice_eco              exit 0     19 min  ended 04:42
    slice_final            exit 0      8 min  ended 04:50
    slice_views            exit 0      4 min  ended 04:54
    targets_slice          exit 0      1 min  ended 04:54  TARGETS PASSED
    top_place              exit 0      0 min  ended 04:54
    slice_picture          exit 0      0 min  ended 04:54
    signoff_slice          exit 0     18 min  ended 05:12  SIGNOFF PASS rbb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    scan_sim_slice         exit 0      1 min  ended 05:13  SCAN PASS: 8 chains, 4268 scan flops, longest chain 534, 8559 shift cycles, 14 state checks
    top_cts                exit 0     21 min  ended 05:15

- The top's placement on the slice's post-tree views ran beside the slice's
  route and was kept: the final LEF was the same file, and the flow then
  took the placed top as it stood (``top_place``, 0 min) and built the tree
  on the final views.
- The slice's detailed route stopped after pass 16 with the same 3 markers as
  before, and its routed ECO left none. The slice came out as in the run at
  ``74c489b`` (the same clock figures, 155.2 to 181.2 ps at SS) and passed
  sign-off from this clean clone.
- The top reached its tree 1 h 53 min after the start, against 2 h 56 min to
  its placement in the run at ``74c489b``.

Closure run, commit a1d2db9
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` was started on a clean clone of commit ``a1d2db9`` at 07:07
UTC, alone on the machine (15 cores), with an empty HOME, the locked limits
in signoff/ and ``SIGNOFF_RECORD=1``, and ``make handoff`` after it. Its
summary::

    make signoff at commit a1d2db9, 2026-12-26 07:07 UTC
    slice_place            exit 0     11 min  ended 07:18
    slice_cts              exit 0      3 min  ended 07:21
    slice_route            exit 0     30 min  ended 07:51
    top_place_early        exit 0     31 min  ended 07:52
    slice_eco              exit 0     15 min  ended 08:05
    slice_final            exit 0      4 min  ended 08:09
    slice_views            exit 0      3 min  ended 08:12
    targets_slice          exit 0      0 min  ended 08:12  TARGETS PASSED
    top_place              exit 0      0 min  ended 08:12
    slice_picture          exit 0      0 min  ended 08:12
    top_cts                exit 0     14 min  ended 08:26
    signoff_slice          exit 0     14 min  ended 08:26  SIGNOFF PASS rbb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    scan_sim_slice         exit 0      1 min  ended 08:27  SCAN PASS: 8 chains, 4268 scan flops, longest chain 534, 8559 shift cycles, 14 state checks
    top_route              exit 0     47 min  ended 09:13
    top_eco                exit 0     46 min  ended 10:00
    top_touchup            exit 0      6 min  ended 10:05
    top_final              exit 0     14 min  ended 10:19
    scan_sim_top           exit 0     10 min  ended 10:29  SCAN PASS: 68 chains, 49931 scan flops, longest chain 3947, 75008 shift cycles, 17 state checks
    targets_top            exit 0      2 min  ended 10:31  TARGETS PASSED
    clock_targets_top      exit 0      7 min  ended 10:37
    flat_timing            exit 0     22 min  ended 10:59  flat timing: 1316 s for 4 sessions
    signoff_top            exit 1     59 min  ended 11:18  SIGNOFF FAIL rbb_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record
    make signoff: some steps failed (see above)

- Time: 4 h 11 min from the clean clone to the top's verdict (aim: about 4
  hours; the run at ``74c489b`` took 6 h 10 min). The top's tree started 1 h
  19 min in. ``make handoff`` then wrote every view of both levels in 4
  minutes.
- ``rbb_slice``: ``SIGNOFF PASS`` (28 checks; ``record`` is not applicable
  when the run writes the figures). Its figures equal those of the run at
  ``74c489b``: setup +48.9 ps at SS, hold +3.6 ps at FF, 14,210 um2.
- ``rbb_top``: ``SIGNOFF FAIL`` on one item of ``clocks``:
  ``port_skew/func/FF/clk``, 51.9 ps against 50 (``scan_lockup_in_66/CLK`` at
  288.4 ps, mean 236.6 ps; 1 of 318 port registers over). The same latch
  reads 48.1 ps at TT, and ``u_apb_regs/snap_core[60]`` 46.8 ps at SS. Every
  other check passes: setup +5.9 ps at SS (``rb_ready`` into
  ``u_merge/beat0[84]``), hold +8.9 / +5.4 / +1.0 ps at SS / TT / FF in both
  modes, slew 308.9 ps at SS, capacitance 14.3 fF, clock slew 37.1 ps at TT,
  IR drop 1.23% (VDD) and 1.32% (VSS), power 380.8 mW, DRC 0 on 312 of 1,560
  windows, LVS, equivalence, gate simulation, the bench goals (20,879 cycles,
  6.38 queries a cycle) and the die area goal.
- Own checks, all passed on the same databases: scan shift simulation of both
  levels, ``make targets-slice`` and ``make targets-top`` (hold buffers 8.26%,
  8,622; SLVT 11.7%; chains 3,946 to 3,947), the top's clock targets in both
  modes, and flat timing in all four sessions (below).
- The top's stamp reads "tree modified (1 files)": the slice's sign-off had
  written runs/signoff.csv (``--record``) before the top was finished.

Cause of the miss. The latch captures ``scan_in[66]`` ahead of the APB chain
(top scan, section lockup latches) and is placed with the first APB register
in the west edge strip, 170 um from the spine. The tree builder hung it on
the latest leaf of region 1's channel tap: the leaf's subtree starts with a
61 ps stage (the wire from the channel tap) and ends in a leaf buffer loaded
by a dummy load cell, and its registers come 40 to 60 ps after the region's
others. The routed ECO's latency match moves whole regions only, and region
1's spine mean (+22.8 ps at SS from its partition's middle) had no delay
cells in front of its taps to remove. In top run 5 the same latch read 46.0
ps.

First fix tried (next section): in the routed ECO, move the clock pin of each
port register that lies more than 35 ps after the mean up its own clock path.
It failed sign-off's clock slew and was taken out again.

H-tree report
^^^^^^^^^^^^^

From build/rbb_top/reports/asap7/rbb_top/base/clock_6_final_func.txt of this
run (``make top-clock-check``, functional mode, extracted, midway between
early and late arrivals; the partitions' flops at their tap plus the slice's
own flop arrivals)::

    slow: taps 224.5 221.1 220.7 219.6 219.7 219.9 223.6 222.7 ps
    slow: tap spread 5.0 ps, tap arrival 219.6 to 224.5 ps
    slow: slice flops 134.5 to 157.4 ps behind the tap (slice's targets report); its Liberty clock tree path 141.2 to 198.7 ps
    slow: region 1: tap 221.1 ps, 2818 spine registers 371.3 / 387.1 / 429.2 ps, partition registers 355.6 to 378.5 ps (spine earliest / mean / latest +4.3 / +20.1 / +62.2 ps from their middle)
    slow: spine registers 354.9 to 429.2 ps, mean 380.0 ps, 15510 registers
    slow: partition registers 354.1 to 381.9 ps
    slow: insertion delay 429.2 ps, register skew across both levels 75.1 ps
    fast: taps 146.4 143.3 143.5 142.4 141.9 142.2 145.2 144.1 ps
    fast: tap spread 4.5 ps, tap arrival 141.9 to 146.4 ps
    fast: spine registers 219.4 to 288.4 ps, mean 236.6 ps, 15510 registers
    fast: partition registers 221.1 to 247.5 ps
    fast: insertion delay 288.4 ps, register skew across both levels 69.0 ps
    worst register clock-pin slew, slow corner: 41.2 ps at u_merge/row_lanes[18]$_SDFF_PN0_/CLK
    CHECK tap_spread_slow PASS 5.0 ps (at most 25 ps)
    CHECK insertion_slow PASS 429.2 ps (at most 600 ps)
    CHECK skew_slow PASS 75.1 ps (at most 100 ps)
    CHECK tap_spread_fast PASS 4.5 ps (at most 25 ps)
    CHECK insertion_fast PASS 288.4 ps (at most 600 ps)
    CHECK skew_fast PASS 69.0 ps (at most 100 ps)

The other regions' spine means lie +8.2 to +15.7 ps (SS) and -0.3 to +3.2 ps
(FF) from their partitions' middles; region 1's latest registers (the
channel tap's far leaves, with the latch above) set the insertion and the
skew. ``make targets-top`` reads the same tree from the clock pins: taps 5.3
/ 4.9 ps apart, insertion 453.9 / 297.4 ps and skew 81.1 / 67.1 ps at SS /
FF, ``pclk`` within 8.4 / 8.2 ps.

Flat timing
^^^^^^^^^^^

build/flat/final/summary.txt of this run (both levels' final netlists, every
instance's SPEF, times in ps)::

    session     setup     setup_tns    viol    hold      hold_tns     viol    insertion  skew    ft_hold  ft_setup  time_s  result
    func/slow   29.1      0.0          0       8.9       0.0          0       463.1      91.0    176.1    524.6     648     PASS
    func/fast   195.8     0.0          0       1.0       0.0          0       302.2      69.8    74.8     741.7     688     PASS
    shift/slow  2695.0    0.0          0       8.9       0.0          0       463.1      91.0    176.1    9524.6    627     PASS
    shift/fast  2864.7    0.0          0       1.0       0.0          0       302.2      69.8    74.8     9741.7    628     PASS

The worst boundary slack of the eight placements in the functional mode:
setup in / out 100.0 / 70.6 ps at SS, hold in / out 12.9 / 11.3 ps at FF,
every placement positive in every session (doc/port_slack.rst, regenerated
from this run). The top alone, timed on the partition's views at sign-off,
read setup +5.9 ps (SS) and hold +1.0 ps (FF); flat timing read +29.1 and
+1.0 ps on the same netlists, so the views hide no hold miss that the flat
netlist shows. The top's worst setup path starts at the input port
``rb_ready``; why flat timing reads 23 ps more there was not analysed.

Port registers' clock
^^^^^^^^^^^^^^^^^^^^^

The fix was run as a second routed ECO on the closure run's finished top (a
copy of its build, scripts of commit ``fc0410b``): ``make top-eco``,
``make top-touchup`` and ``make top-final``, 8 threads. The ECO's new step
read::

    [INFO FLW-0942] ECO port clock: u_apb_regs/snap_core\[60\]$_DFF_P_ (from scan_in[65]) +46.8 / +41.3 ps from the mean at SS / FF; clock pin to clknet_0_u_apb_regs\/snap_core_clk, estimated -10.7 / +5.0 ps.
    [INFO FLW-0942] ECO port clock: scan_lockup_in_66 (from scan_in[66]) +41.1 / +51.9 ps from the mean at SS / FF; clock pin to clknet_1_0_0_clock_spine_channel_1_regs, estimated -6.6 / +17.0 ps.
    [INFO FLW-0943] ECO port clock: 2 register clock pins moved.

Its first try stopped in the repair after the move (EST-0104, inconsistent
parasitics state): a netlist change ahead of the repair needs the placement
estimate and the extraction read again. The ECO now does that after any clock
change (the latency match's delay-cell removal, which no run had used, needs
it too). After the repairs the ECO read setup +19.8 ps at SS and hold +4.0 ps
at FF; the whole top was routed again, the touch-up swapped three registers
(setup +3.9 ps at SS, hold +1.2 ps at FF after it), and the clock report read
insertion 421.2 / 275.4 ps and skew across both levels 68.1 / 55.4 ps at SS /
FF (before: 429.2 / 288.4 and 75.1 / 69.0).

Sign-off of that top (``signoff run signoff/rbb_top.toml -j 12``) failed
``clocks`` on a new item: the latch's clock-pin slew read 89.6 ps at TT
(limit 60), in both modes; the port skew items were no longer among the
failures. Every other check up to ``ir`` passed; the run was stopped during
DRC at the session's end, so it printed no verdict line. The net one level up (``clknet_1_0_0_clock_spine_channel_1_regs``)
is driven from (41.3, 188.7) um and already loads 13 pins across 63 um; the
latch at (1.5, 161.5) um hangs 67 um from that buffer. Moving a far register
up its tree brings it earlier only by hanging it on a long stub, and a buffer
at the register would pay back most of the gain on the same stub. The step
was taken out of the routed ECO; the re-estimate after clock changes stays.

What limits the item: region 1's channel tap serves the middle channel's
units and the APB core side up to 170 um west of the spine, and its far
leaves come 40 to 60 ps after the region's other registers (the spine mean
itself sits +20 ps from the partitions' middle there). A register on a port
path at that far end lands near the 50 ps bound. Two ways remain that act at
the cause: balance the channel tap's tree so that its near leaves are not
early (the builder builds each listed net alone), or give the far west
sinks a tap of their own on the H-tree's feed from the west edge, which
passes 196 um along the middle channel.

Release attempt, commit 7341471
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` was started on a clean clone of commit ``7341471`` (the
lockup latch on ``scan_in[66]`` at the spine's edge, the pending list empty)
at 13:37 UTC, alone on the machine (15 cores), with an empty HOME, the locked
limits in signoff/, ``SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1``, and ``make
handoff`` after it. It is not the release: its top was built again from its
tree on at a later commit (below), and it did not end in ``SIGNOFF PASS`` at
the top.

- Both sign-off steps stopped at once with ``SIGNOFF ERROR: CI and releases
  compare figures with the record; write it in a run of your own``: the
  command refuses ``--record`` with ``--release``. ``make signoff`` now stops
  on that pair itself (commit ``369a7e5``). The slice's sign-off was run again
  by hand with the step's own command less ``--record`` (``-j 4``, the same
  ``--out``): ``SIGNOFF PASS rbb_slice: 29 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults``, the ``record`` check among the passes
  (figures equal to runs/signoff.csv: setup +48.9 ps at SS, hold +3.6 ps at
  FF, 45.9 mW).
- The latch's clock after the tree (placement estimates, FF libraries, read
  with the same script on both trees): 259.3 ps against the spine's mean of
  260.3 ps; in the tree of the run at ``a1d2db9`` it read 288.4 ps against
  260.3.
- The same tree hung ``u_offset_seq/pairs[12]`` (at 109.7, 186.6 um) on a
  leaf buffer at the west die edge, 128 um away: 112 ps of slew at its clock
  pin and 326.5 ps of arrival at FF, estimated, where no register of the tree
  at ``a1d2db9`` came later than 302.5 ps. The top's global route was stopped
  at 15:12, and commit ``bfbbd56`` joins a register pin on a tap's tree that
  lies more than 50 um from its leaf buffer to its nearest neighbour's net
  (plan, section Clocking). The top was built again from its tree on in the
  same build, with make signoff's own commands and thread counts
  (``TOP_CORES=11``, sign-off ``-j 12`` with ``--release``), the placement
  of ``7341471`` kept: the commits between change no input of the placement.
  The new step joined that one pin (FLW-856); the tree's clock report then
  read tap spread 2.5 / 2.1 ps, insertion 440.0 / 282.8 ps and skew across
  both levels 67.0 / 52.6 ps at SS / FF.

The summary of the resumed part::

    resumed at commit bfbbd56, 2026-12-26 15:13 UTC: the top from its tree on; sign-off with --release
    top_cts                exit 0     18 min  ended 15:31
    top_route              exit 0     54 min  ended 16:24
    top_eco                exit 0     49 min  ended 17:13
    top_touchup            exit 0      6 min  ended 17:19
    top_final              exit 0     14 min  ended 17:33
    scan_sim_top           exit 0     11 min  ended 17:44  SCAN PASS: 68 chains, 49931 scan flops, longest chain 3947, 75008 shift cycles, 17 state checks
    targets_top            exit 0      2 min  ended 17:45  TARGETS PASSED
    clock_targets_top      exit 0      8 min  ended 17:53
    flat_timing            exit 0     21 min  ended 18:14  flat timing: 1267 s for 4 sessions
    signoff_top            exit 1     64 min  ended 18:37  SIGNOFF FAIL rbb_top (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults
    handoff exit 2

- ``rbb_top`` with ``--release``: ``SIGNOFF FAIL`` on one item of ``slack``:
  ``setup/func/SS`` -2.4 ps, from ``rb_ready`` to
  ``u_merge/u_beat1_gate/u_icg/ENA``, 2 of 34,848 endpoints, -2.9 ps in all.
  The routed ECO had left +16.8 ps at SS on its estimates, and its re-route
  of the whole top read -2.2 ps after extraction; the touch-up mends hold
  only. The path runs from the port's buffer through a BUFx6f of the L
  flavour that drives about 90 ps of wire, into the gate's enable (setup
  70.6 ps at a 52 ps slew).
- Every other check passes, ``record`` included (every figure within its
  bound of runs/signoff.csv). ``clocks``: the port registers' clock at most
  47.8 / 44.0 / 42.1 ps from the mean at SS / TT / FF
  (``u_apb_regs/snap_core[60]``, head of chain 65, in the west channel; the
  latch is no longer the worst), clock slew 34.5 ps at TT. Hold +9.5 / +5.9 /
  +1.2 ps at SS / TT / FF in both modes; slew 299.9 ps at SS; capacitance
  13.6 fF; IR drop 1.23% (VDD) and 1.32% (VSS); power 380.8 mW; DRC 0 on
  the command's sample of windows; bench goals 20,879 cycles and 6.38
  queries a cycle.
- Own checks on the same databases, all passed: scan shift simulation of the
  top (68 chains, 49,931 flops), ``make targets-top`` (hold buffers 8.23%,
  8,585; SLVT 11.6%; 4 chains of 3,946 to 3,947 flops and 2 lockup latches),
  the clock targets in both modes (functional: tap spread 3.6 / 2.9 ps,
  insertion 428.8 / 281.0 ps, skew across both levels 76.0 / 63.6 ps at SS /
  FF; shift: insertion 438.6 ps and skew 85.8 ps at SS), and flat timing
  (below).
- ``make handoff`` stopped: ``HANDOFF FAIL: rbb_slice comes from commit
  7341471, rbb_top from bfbbd56``. The check does what it is for: the slice's
  databases of this build were stamped at ``7341471``.

Flat timing of this run (build/flat/final/summary.txt)::

    session     setup     setup_tns    viol    hold      hold_tns     viol    insertion  skew    ft_hold  ft_setup  time_s  result
    func/slow   20.3      0.0          0       9.5       0.0          0       462.7      91.8    176.1    525.7     600     PASS
    func/fast   171.6     0.0          0       1.2       0.0          0       301.7      70.6    75.0     742.0     559     PASS
    shift/slow  2790.0    0.0          0       9.5       0.0          0       462.7      91.8    176.1    9525.7    634     PASS
    shift/fast  2858.4    0.0          0       1.2       0.0          0       301.7      70.6    75.0     9742.0    667     PASS

The same netlists read setup +20.3 ps at SS flat and -2.4 ps in the top's
sign-off on the partition's views; the worst path of the top alone starts at
an input port, whose budget is counted from a crossbar register's clock, and
why the two differ by 23 ps there (25 ps in the closure run) was not
analysed.

Setup touch-up
^^^^^^^^^^^^^^

Commit ``04c61dc`` gives the touch-up a setup step: every endpoint under
``TOP_TOUCHUP_SETUP_PS`` (3 ps) at SS gets the data cells of its worst path
swapped to the next faster flavour (R to L, L to SL) in the same layout, one
at a time, undone when the endpoint gains nothing or hold at FF through the
cell falls under 1 ps; registers and clock gates keep their flavour. It was
run on a copy of this build's top (``make top-touchup`` and ``make
top-final``, then ``signoff run signoff/rbb_top.toml -j 8``, without
``--release``)::

    [INFO FLW-0906] Touch-up: u_merge/wire17781 BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL; setup to u_merge/u_beat1_gate/u_icg/ENA -2.21 -> 3.26 ps, its worst hold at FF 88.128326 ps.
    [INFO FLW-0906] Touch-up: u_merge/_2986_ OA211x2_ASAP7_75t_R -> OA211x2_ASAP7_75t_L; setup to u_merge/beat0[84]$_SDFF_PN0_/D 4.89 -> 19.50 ps, its worst hold at FF 35.716290 ps.
    [INFO FLW-0906] Touch-up: u_merge/_3509_ AO21x1_ASAP7_75t_R -> AO21x1_ASAP7_75t_L; setup to u_merge/u_beat0_gate/u_icg/ENA 6.19 -> 15.50 ps, its worst hold at FF 125.284897 ps.
    [INFO FLW-0906] Touch-up: u_merge/_3510_ OA21x2_ASAP7_75t_R -> OA21x2_ASAP7_75t_L; setup to u_merge/u_beat0_gate/u_icg/ENA 15.50 -> 22.31 ps, its worst hold at FF 123.300400 ps.
    [INFO FLW-0900] Touch-up after, slow: setup WNS 3.2 ps; hold WNS 9.5 ps
    [INFO FLW-0900] Touch-up after, fast: setup WNS 171.0 ps; hold WNS 1.2 ps

(The hold swap of the release attempt's own touch-up was already in the copy,
so this run swapped no register.) Sign-off of that top::

    SIGNOFF PASS rbb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with setup +3.1 ps at SS, hold +1.2 ps at FF, the port registers within
47.8 / 44.0 / 42.1 ps of the mean at SS / TT / FF, clock slew 34.5 ps at TT,
IR drop 1.32% (VSS), 380.8 mW, DRC 0 on 312 of 1,560 windows, and every
figure within its bound of runs/signoff.csv. It was run without
``--release`` and is not part of one ``make signoff``; the release needs a
clean-clone run of the current scripts.

Release 1.0, commit 64ed41d
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` was started on a clean clone of commit ``64ed41d`` at 20:12
UTC on 2026-12-26, at the start of a session, alone on the machine (15
cores), with an empty HOME, the locked limits in signoff/, an empty pending
list and ``SIGNOFF_RELEASE=1`` (each level's sign-off with ``--release``,
without ``--record``), followed by ``make handoff``. It is release 1.0.

The run's summary (build/make_signoff/summary.txt)::

    make signoff at commit 64ed41d, 2026-12-26 20:12 UTC
    slice_place            exit 0     11 min  ended 20:23
    slice_cts              exit 0      3 min  ended 20:26
    slice_route            exit 0     27 min  ended 20:53
    top_place_early        exit 0     28 min  ended 20:53
    slice_eco              exit 0     15 min  ended 21:08
    slice_final            exit 0      5 min  ended 21:13
    slice_views            exit 0      3 min  ended 21:16
    targets_slice          exit 0      1 min  ended 21:16  TARGETS PASSED
    top_place              exit 0      0 min  ended 21:16
    slice_picture          exit 0      0 min  ended 21:17
    top_cts                exit 0     15 min  ended 21:31
    signoff_slice          exit 0     15 min  ended 21:31  SIGNOFF PASS rbb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    scan_sim_slice         exit 0      1 min  ended 21:32  SCAN PASS: 8 chains, 4268 scan flops, longest chain 534, 8559 shift cycles, 14 state checks
    top_route              exit 0     47 min  ended 22:18
    top_eco                exit 0     42 min  ended 23:01
    top_touchup            exit 0      6 min  ended 23:06
    top_final              exit 0     13 min  ended 23:19
    scan_sim_top           exit 0      9 min  ended 23:29  SCAN PASS: 68 chains, 49931 scan flops, longest chain 3947, 75008 shift cycles, 17 state checks
    targets_top            exit 0      1 min  ended 23:30  TARGETS PASSED
    clock_targets_top      exit 0      6 min  ended 23:36
    flat_timing            exit 0     19 min  ended 23:55  flat timing: 1130 s for 4 sessions
    signoff_top            exit 0     54 min  ended 00:13  SIGNOFF PASS rbb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    make signoff: every step passed

Both levels are signed off in one run: 4 h 1 min from the clean clone.

- ``rbb_slice``, ``--release``: ``SIGNOFF PASS rbb_slice: 29 passed``, the
  ``record`` check among them (14 of 14 figures within their bounds of
  runs/signoff.csv). Setup +48.9 ps at SS (``qi_valid`` into ``u_probe``),
  hold +26.6 / +14.7 ps at SS / TT and +3.6 ps at FF, port registers within
  12.0 ps of the mean, clock slew 24.3 ps at TT, slew 255.5 ps at SS, IR
  drop 0.50% (VDD) and 0.47% (VSS), 45.9 mW, DRC 0 on 36 of 153 windows,
  die area 14,210 um2 against the goal of 14,211; coverage 100% of lines
  and 99.5% of branches; mutants 28 of 30, control 16 of 20. Every figure
  equals the slice of the closure run and the release attempt.
- ``rbb_top``, ``--release``: ``SIGNOFF PASS rbb_top: 30 passed``, the
  ``record`` check among them (22 of 22). Setup +3.1 ps at SS (``rb_ready``
  into ``u_merge/u_beat1_gate/u_icg/ENA``), +115.6 ps at TT, +171.0 ps at
  FF; hold +9.5 / +5.9 / +1.2 ps at SS / TT / FF in both modes; the port
  registers' clock within 47.8 / 44.0 / 42.1 ps of the mean at SS / TT / FF
  (``u_apb_regs/snap_core[60]``, limit 50), clock slew 34.5 ps at TT; slew
  299.9 ps at SS, capacitance 13.6 fF; IR drop 1.23% (VDD) and 1.32% (VSS),
  380.8 mW; DRC 0 on 312 of the die's 1,560 windows (the command's sample);
  goals 20,879 cycles (worst tile) and 6.38 queries a cycle, die area
  149,613 um2 against the goal; coverage 100% of lines and branches; mutants
  29 of 30, control 19 of 20.
- The top's tree, routed ECO and touch-up repeated the release attempt's top
  (built from its tree on at ``bfbbd56``) line for line: the far-pin join of
  ``u_offset_seq/pairs[12]`` (FLW-856), 14 latency delay cells, 2,771 new or
  resized cells in the routed ECO (setup +16.8 ps at SS on its estimates),
  then -2.2 ps after the re-route and extraction, which the touch-up's setup
  step (commit ``04c61dc``) mended with the same four faster cells as on the
  copy (FLW-906; +3.2 ps at SS, hold +1.2 ps at FF) and one register swap
  for hold (FLW-904).
- ``make handoff`` after it: ``HANDOFF PASS: build/handoff (commit
  64ed41d)`` in 4 minutes, both levels' databases of commit ``64ed41d`` with
  clean trees (the slice stamped at 21:13, the top at 23:15), every view of
  the manifest present.
- Own checks on the same databases, all passed: scan shift simulation of both
  levels; ``make targets-slice`` and ``make targets-top`` (hold buffers
  8.23%, 8,585; SLVT 11.6%; 4 chains of 3,946 to 3,947 flops, 2 lockup
  latches); the clock targets in both modes (below); flat timing in all four
  sessions (below).

- A second DRC draw on the release top after the run, ``signoff run
  signoff/rbb_top.toml --only drc --seed 2 -j 8`` with its own ``--out``
  (71 minutes)::

      PASS  drc          3 of 3 items passed, 4275 s
              note: the deck ran on 312 of the die's 1560 windows; --seed draws others
              note: 147562 markers lie in 17 rules that stock blocks break too, and are not judged

  0 violations there too. The overlap between the two draws was not
  computed; the remaining windows were not run.

H-tree report
^^^^^^^^^^^^^

From build/rbb_top/reports/asap7/rbb_top/base/clock_6_final_func.txt of this
run (``make top-clock-check``, functional mode, extracted, midway between
early and late arrivals)::

    slow: taps 220.2 219.4 220.0 219.1 218.6 218.3 221.9 221.2 ps
    slow: tap spread 3.6 ps, tap arrival 218.3 to 221.9 ps
    slow: slice flops 134.5 to 157.4 ps behind the tap (slice's targets report); its Liberty clock tree path 141.2 to 198.7 ps
    slow: region 1: tap 219.4 ps, 2819 spine registers 369.9 / 385.4 / 428.8 ps, partition registers 353.9 to 376.8 ps (spine earliest / mean / latest +4.5 / +20.0 / +63.4 ps from their middle)
    slow: spine registers 353.5 to 428.8 ps, mean 378.2 ps, 15510 registers
    slow: partition registers 352.8 to 379.3 ps
    slow: insertion delay 428.8 ps, register skew across both levels 76.0 ps
    fast: taps 142.6 142.0 142.3 141.5 140.9 140.6 143.6 142.6 ps
    fast: tap spread 2.9 ps, tap arrival 140.6 to 143.6 ps
    fast: spine registers 217.4 to 281.0 ps, mean 234.9 ps, 15510 registers
    fast: partition registers 219.8 to 244.7 ps
    fast: insertion delay 281.0 ps, register skew across both levels 63.6 ps
    worst register clock-pin slew, slow corner: 37.7 ps at u_apb_regs/snap_core[18]$_DFF_P_/CLK
    CHECK tap_spread_slow PASS 3.6 ps (at most 25 ps)
    CHECK insertion_slow PASS 428.8 ps (at most 600 ps)
    CHECK skew_slow PASS 76.0 ps (at most 100 ps)
    CHECK tap_spread_fast PASS 2.9 ps (at most 25 ps)
    CHECK insertion_fast PASS 281.0 ps (at most 600 ps)
    CHECK skew_fast PASS 63.6 ps (at most 100 ps)

In shift mode (clock_6_final_shift.txt) the same checks read insertion
438.6 ps and skew 85.8 ps at SS, tap spread 3.6 / 2.9 ps, and insertion
281.0 ps and skew 63.6 ps at FF. The other regions' spine means lie +7.6 to
+14.2 ps (SS) and -0.5 to +3.1 ps (FF) from their partition's middle; region
1 (+20.0 / +10.0 ps), whose channel tap reaches the west edge strip, sets
insertion and skew.

Flat timing of this run (build/flat/final/summary.txt)::

    session     setup     setup_tns    viol    hold      hold_tns     viol    insertion  skew    ft_hold  ft_setup  time_s  result
    func/slow   25.7      0.0          0       9.5       0.0          0       462.7      91.8    176.1    525.7     540     PASS
    func/fast   181.1     0.0          0       1.2       0.0          0       301.7      70.6    75.0     742.0     563     PASS
    shift/slow  2790.0    0.0          0       9.5       0.0          0       462.7      91.8    176.1    9525.7    544     PASS
    shift/fast  2858.4    0.0          0       1.2       0.0          0       301.7      70.6    75.0     9742.0    566     PASS

Worst slack of the paths into and out of each placement, functional mode::

    session     check      u_slice0  u_slice1  u_slice2  u_slice3  u_slice4  u_slice5  u_slice6  u_slice7  worst
    func/slow   setup_in   99.7      325.5     334.3     261.2     98.8      341.3     331.9     236.6     98.8
    func/slow   setup_out  112.8     88.1      157.9     131.5     146.9     175.2     120.5     42.6      42.6
    func/fast   hold_in    19.2      19.0      18.5      17.0      21.0      19.4      16.3      17.1      16.3
    func/fast   hold_out   38.0      26.4      29.5      39.3      42.6      19.6      30.2      41.3      19.6

One partition configuration closes in all eight placements; the table of each
port group is doc/port_slack.rst (budgets, section Measured slack at the
ports). The top's own sign-off reads +3.1 ps at SS on the worst path, from
the input ``rb_ready``; flat timing of the same netlists reads +25.7 ps. The
top alone times that input from its budget against the mean clock arrival,
and the flat session from the clocks at both ends; the 22 ps between them was
not analysed further.

Mutants of release 1.0
----------------------

Release 1.0's sign-off left eight mutants of its draw alive. The draw depends
only on the RTL, so the same mutants were drawn again at ``7fefc36``, where the
benches gained a test for each (tb/rbb_bench_tests.sv, tb/rbb_slice_tb.sv,
tests/gen_cases.py)::

    signoff run signoff/rbb_top.toml   --only bench,coverage,mutants -j 4
    signoff run signoff/rbb_slice.toml --only bench,coverage,mutants -j 4

===== ======================================== =============================================================
draw  mutant                                   test that sees it
===== ======================================== =============================================================
top   8, ``rbb_hash_table.sv:88``, slice 0's   ``+test=lowhit`` runs twin tiles (full_windows_a and _b) that
      overflow bit of window 162 always set    read the same windows after a core reset and must take equal
                                               cycles; the mutant takes 21,962 and 22,168
slice 9, ``rbb_coord_list.sv:29``, bank 3 of   ``+test=walk``: the generator walks a full 1,024-entry list
      the list never read                      and every query is checked against the model
slice 20, ``rbb_hash_table.sv:113``, slot 1's  ``+test=table`` (slice_dense): windows of up to four slots,
      z[4] read as 0                           one hit for each listed voxel, every key bit at 0 and 1
slice 94, ``rbb_insert.sv:211``,               a level may fall only after the pulse that clears it, in
      ``ingest_seen`` inverted                 every run
slice 97, ``rbb_insert.sv:83``, the window     ``+test=table`` (slice_stream): 256 back-to-back inserts to
      hazard held on any undecided insert      different windows take 510 cycles; the mutant takes 636
slice 104, ``rbb_query_gen.sv:201``, a credit  the bench counts the generator's credits and the third pass
      take stuck at 1                          of ``+test=traffic`` holds each owner's credits in turn
===== ======================================== =============================================================

The top's mutants are 30 of 30 and 19 of 20 in control logic (were 29 and 19),
the slice's 30 of 30 and 19 of 20 (were 28 and 16); coverage and every bench
run pass at both levels, and the gate-level runs pass too (top 22 of 22 in
724 s, slice 8 of 8). The twin tiles make ``+test=lowhit`` 93,610 cycles long.

The two left are equivalent under the specification, by reasoning on the RTL:

- Top 103, ``rbb_hash_table.sv:38``: slice 1's clear starts at row 16 after a
  reset instead of row 0. The sequencer sends ``seq_clear`` eight cycles after
  its own reset, which restarts the clear from row 0, and nothing reads the
  table before ``clear_done``. Only a few zero writes land on other rows.
- Slice 93, ``rbb_probe.sv:181``: the probe issues while ``table_hold`` (a
  clear or queued inserts) is set. A query never waits in the issue queue then:
  queries start only after every insert is done, and ``seq_clear`` comes only
  with no insert queued and no query in flight.

The slice's insert-rate check reads one list entry every two cycles for
back-to-back inserts, which the slice interface now states (section Latency
and reset).
