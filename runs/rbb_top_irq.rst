Release 1.1: interrupt ECO on the routed top
============================================

The interrupt of release 1.1 (interface specification, section Interrupt) was
built as an ECO on release 1.0's routed top, with both partitions' layouts and
views as they were. The run used a copy of the release 1.0 build (``make
signoff`` on a clean clone of ``64ed41d``), so its ``base`` top is release
1.0's own ``6_final.odb``. The fifth try's stages ran from commit ``81feeab``
and the sixth's from ``393f4fa`` (clean tree)::

    make irq-synth      patched top, base synthesis script (the equiv reference)
    make irq-eco        the change on a copy of 6_final.odb, up to 5_eco_routed.odb
    make irq-timing     extraction and timing of the routed ECO
    make irq-final      fill, final report, GDS
    signoff run signoff/rbb_top_irq.toml -j 12

On 15 cores shared with other jobs, the sixth try's ECO took 35 minutes (23
of them in detailed routing, which sweeps the whole die), the extraction and
timing 8 and the final steps 15.

Seventh to ninth runs: the handshake gates
------------------------------------------

Release 1.1 gained a third patch, eco/irq/rtl_handshake.patch (design review,
E12): ``vox_ready``, ``rb_valid`` and ``pready`` are registers that clear on
the edge at which their logic resets, so each could still complete a transfer
on that edge. Each port is now its register ANDed with its domain's
synchronised reset. The new reset-edge test of the bench fails on the first
two patches alone (12 errors in the functional mode, 13 in scan mode) and
passes with the third.

These runs start from a new base. ``make signoff`` ran on a clean clone of
``2cef87b`` with an empty HOME (22:24 to 01:39 UTC, 3 h 15 min) and built and
signed off both levels again, with release 1.0's figures (setup +3.06 ps at
SS, hold +1.23 ps at FF, port registers 47.8 ps, IR 1.32%, 381.0 mW)::

    signoff_slice   SIGNOFF PASS rbb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff_top     SIGNOFF PASS rbb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    scan_sim_top    SCAN PASS: 68 chains, 49931 scan flops, longest chain 3947, 75008 shift cycles, 17 state checks
    targets_top     TARGETS PASSED
    flat_timing     FLAT TIMING PASS (4 sessions, 999 s)

That run's own ECO steps (``2cef87b``, without the third patch) were stopped at
their start. The ECO's stages of later commits ran on its build in their place
(``make irq-synth``, ``irq-eco``, ``irq-timing``, ``irq-final``, then sign-off
and the own checks). From ``2cef87b`` on, the base's RTL, constraints and flow
scripts are unchanged, so the base top is the one that ``make signoff`` builds
at the later commits too. This is not one ``make signoff`` of all three levels
from a clean clone.

The mapped change has 203 cells again (46 flops; the interrupt logic took 154
gates in this mapping and the handshake ANDs 3). Each AND goes in front of the
buffer that drives its pin, and its reset comes through a branch of its own
from the tree net with the least arrival plus a cost per um. Three runs:

- Seventh run, ``7afcceb``: BUFx2 repeaters every 80 um. It routed with 0
  violations and timed +207.0 ps at ``rb_valid``, but each branch buffer and
  its output net had one name, and the ECO top's scan shift simulation did not
  build (Verilator: "Found definition of 'handshake_reset_pready_0' as a CELL
  but expected a variable"). The buffers were renamed, and the ECO now stops
  (FLW-1131) when a new cell has a net's name or a new net a cell's; that check
  was seen to stop the seventh run's naming on the placed top.
- Eighth run, ``835432b``: the same placement and route, and ``rb_valid`` at
  -52.0 ps at SS. Three BUFx2 stages of 80 um took 75 to 98 ps each. Why the
  seventh run read 259 ps less delay on the same placement was not traced.
  The branches now repeat every 50 um with BUFx4f, and ``irq-timing`` stops
  (FLW-1132) when a path of the change misses.
- Ninth run, ``bf1b648``: ``rb_valid`` +28.9 ps at SS. This is the run that
  stands.

FLW-1132 was seen to stop ``irq-timing`` on the eighth run's database.
The ninth run::

    [INFO FLW-1130] ECO: the gate of vox_ready takes core_rst_n from core_rst_n (arrival 740.6 ps, 9.3 um away) through 1 buffer(s).
    [INFO FLW-1130] ECO: the gate of rb_valid takes core_rst_n from core_rst_n (arrival 741.9 ps, 245.9 um away) through 5 buffer(s).
    [INFO FLW-1130] ECO: the gate of pready takes apb_rst_n from apb_rst_n (arrival 343.8 ps, 21.7 um away) through 1 buffer(s).
    [INFO FLW-1108] ECO: 209 cells, 46 of them flops.
    [INFO FLW-1129] ECO: 7 regions: {-20.0 142.034 107.264 217.82} {367.72 166.57 407.72 206.57} {119.536 173.05 168.284 213.59} ...
    [INFO FLW-1113] ECO: 319 fill cells under new cells removed, 17454 put back, 323 new ones in the gaps.
    [INFO FLW-1116] ECO: 326 nets to route.
    [INFO FLW-1124] ECO: 9 wires held, 3 of them as obstacles near the changed nets.
    violations after iterations 0 to 6: 1150, 314, 289, 29, 3, 3, 0

The first branch buffer sits beside the core reset's driver and serves both
``vox_ready``'s gate and the four repeaters to ``rb_valid`` on the east edge.
With the pin's buffer the ECO adds 210 cells. It took 14 minutes on 12 threads
(9 in detailed routing).

The flow's timing of the routed ECO (``make irq-timing``)::

    slow: setup WNS 2.8 ps, hold WNS 11.5 ps (whole top)
    fast: setup WNS 170.9 ps, hold WNS 1.2 ps (whole top)
    slow setup: worst slack of the change 28.9 ps at rb_valid
    fast hold: worst slack of the change 8.0 ps at u_apb_regs/snap_prev[3]$_DFF_P_/SI

The new port paths start at the reset synchronisers' second stages. At SS
``u_core_reset/stage2`` reaches ``rb_valid`` with 28.9 ps of slack (each
BUFx4f stage 47 to 60 ps) and ``vox_ready`` with 245.2 ps, and
``u_apb_reset/stage2`` reaches ``pready`` with 4,664.5 ps. The registers' own
paths to the ports keep 132.5 ps (``rb_valid``), 143.9 ps (``vox_ready``) and
88.8 ps (``pready``).

Sign-off of the ninth run
-------------------------

``signoff run signoff/rbb_top_irq.toml -j 12`` (DRC on the command's 312-window
sample included)::

    SIGNOFF FAIL rbb_top_irq (not signed off): 29 passed; failed: clocks, record; not applicable: antenna, rebuilt, faults
    fail port_skew/func/SS/clk: 0.050947 ns (at most 0.05), u_apb_regs/snap_core[60]$_DFF_P_/CLK at 0.4311, mean 0.3802; 1 of 319 port registers over
    error run: runs/signoff.csv has no row for rbb_top_irq: run once with --record, and commit it
    frozen: cells_added 210, cells_moved 0, cells_removed 0, cells_resized 0, nets_rerouted 451
    slack output_setup/func/SS pass 0.028445 ns, u_core_reset/stage2$_DFF_P_/QN to rb_valid

In release 1.0 (the same build) ``snap_core[60]`` sat at 426.1 ps against a
mean of 378.2 ps (47.8 ps). The ECO moved it 5.0 ps later and the mean 2.0 ps.
The extracted loads of region 1's channel-tap clock nets show why:
``clknet_1_0_0_clock_spine_channel_1_regs`` rose from 14.45 to 17.09 fF, 2.5
fF of it coupling to three new interrupt nets (``u_apb_regs/irq_eco_net_150``
+1.57 fF, ``_200`` +0.54, ``_126`` +0.36). That clock net runs on M6 and M7,
and so did those nets (``irq_eco_net_150``: 71 um on M6). Their global routes
reached M7 although the ECO limits new nets to M5: ``set_routing_layers``
came after ``global_route -start_incremental`` and had no effect. The sixth
run had the same fault and 48.6 ps.

Own checks on the ninth run's database all passed::

    make irq-scan-sim      SCAN PASS: 68 chains, 49977 scan flops, longest chain 3993, 75882 shift cycles, 17 state checks
    make irq-targets       TARGETS PASSED (hold buffers 8.21%, SLVT 11.6%, chains 3,946 to 3,993)
    make irq-clock-check   every CHECK passes: tap spread 3.6 / 2.9 ps, insertion 433.7 / 284.5 ps, skew 79.1 / 65.9 ps (shift 446.0 / 91.4 ps at SS)
    make irq-flat-timing   FLAT TIMING PASS, four sessions: setup +5.8 ps at SS (u_core_reset/stage2 to rb_valid), hold +1.2 ps at FF

Tenth run
---------

The layer range is now set before the incremental start. That alone still
left a guide on M6 (``u_apb_regs/irq_eco_net_97``), which the new check
FLW-1133 caught in the first minute, so the ECO now also moves each changed
net's guides on M6 and M7 two layers down, to the layer of the same direction
in the same gcell, and checks them again::

    [INFO FLW-1134] ECO: 100 guides of the new nets moved down below M5.
    violations after iterations 0 to 4: 1799, 347, 279, 42, 0
    slow setup: worst slack of the change 22.9 ps at rb_valid (irq-timing)

The branch of region 1's channel tap then carried 15.96 fF instead of 17.09
(14.45 in release 1.0), with almost no coupling left to the new nets. The
clock path to ``snap_core[60]`` still comes 4.9 ps later than in release 1.0
at SS (the flow's constraints with the extraction of each top, both corners
loaded):

========================================== ============ ============ ======
stage                                      release 1.0  tenth run    change
========================================== ============ ============ ======
``clock_port_buffer`` (load 17.37, 19.13)  24.02 ps     24.42 ps     +0.4
``clock_feed_buffer``                      35.82 ps     37.41 ps     +1.6
``clkbuf_0_clock_spine_channel_1``         68.32 ps     70.26 ps     +1.9
``u_snap_core_gate`` and its tree          108.25 ps    109.11 ps    +0.9
``snap_core[60]/CLK`` arrival              1392.54 ps   1397.43 ps   +4.9
========================================== ============ ============ ======

The first part is the clock's entry on the west edge, whose net gained 1.76
fF from the new wires beside it (the ``irq`` pin and the ``pready`` gate's
branch lie there), and moves every ``clk`` register alike. The second is the
trunk of region 1's channel tap, 1.0 fF heavier (35.81 to 36.81 fF) from new
wires under it in the middle channel, and moves only that region's registers, which include
``snap_core[60]``, the furthest of the port registers from the mean.

Sign-off of the tenth run
-------------------------

``signoff run signoff/rbb_top_irq.toml --record -j 12`` (40 minutes, DRC on the
312-window sample included)::

    SIGNOFF FAIL rbb_top_irq (not signed off): 29 passed; failed: clocks; not applicable: antenna, rebuilt, faults, record
    fail port_skew/func/SS/clk: 0.050731 ns (at most 0.05), u_apb_regs/snap_core[60]$_DFF_P_/CLK at 0.4311, mean 0.3804; 1 of 319 port registers over
    frozen: cells_added 210, cells_moved 0, cells_removed 0, cells_resized 0, nets_rerouted 452
    slack setup/func/SS 0.002594 ns, rb_ready to u_merge/u_beat1_gate/u_icg/ENA
    slack output_setup/func/SS 0.023062 ns, u_core_reset/stage2$_DFF_P_/QN to rb_valid
    slack hold/func/FF 0.001234 ns

The record run wrote the figures to runs/signoff.csv; they were not
committed, since the layout will change. Own checks on the tenth run's
database all passed::

    make irq-scan-sim      SCAN PASS: 68 chains, 49977 scan flops, longest chain 3993, 75882 shift cycles, 17 state checks
    make irq-targets       TARGETS PASSED (hold buffers 8.21%, SLVT 11.6%, chains 3,946 to 3,993)
    make irq-clock-check   every CHECK passes: tap spread 3.6 / 2.9 ps, insertion 433.7 ps, skew 78.9 ps at SS (shift 447.9 / 93.0 ps)
    make irq-flat-timing   FLAT TIMING PASS, four sessions: setup 0.0 ps at SS (u_core_reset/stage2 to rb_valid, met by under 0.05 ps), hold +1.2 ps at FF

Two attempts (the ninth and the tenth runs) have missed the port registers'
clock limit by 0.9 and 0.7 ps. The next keeps the ECO's wires away from the
clock's entry on the west edge and from the trunk of region 1's channel tap,
for example by a lower layer limit inside those regions or by reset branches
that leave the middle channel's west part.

Eleventh run: the clock trunk kept clear
----------------------------------------

The tenth run's database against release 1.0's, in sign-off's extraction at
SS, shows where the clock load came from. The trunk of region 1's channel tap
(``clock_spine_channel_1``, M6 and M7) gained 2.1 fF of coupling to three
*base* nets, ``net10388`` (1.60 fF), ``net10363`` (0.53 fF) and ``net10347``.
They ran on M2 to M4 in release 1.0; the router, clearing its markers around
the new wires, took them up again and put them on M6 at minimum spacing (32
nm) beside the trunk, for 8 to 14 um each. The ECO's layer limit binds only
the changed nets. The first branch of the snapshot's gated clock
(``clknet_0_u_apb_regs/snap_core_clk``) gained 0.6 fF the same way, 0.4 fF of
it from the base net ``u_offset_seq/_1373_``. The clock entry's net
``clock_port`` gained 1.76 fF with no single coupling over 0.02 fF (small
ones along its M6 run at y = 190 um, short M6 pieces of seven interrupt nets
among them); that part moves every ``clk`` register alike and leaves the port
registers' spread as it is.

Two tries on the same placement:

- Every base net routed on M5 and below had its guides on M6 and M7 moved
  down, as the new nets' are: 401 nets, 1,281 guides. The route came out as
  in the tenth run, since the three nets' stored guides lie on M1 and M2 only
  and the router leaves a net's guides where it must. Not kept.
- For the route, the track on each side of every M6 or M7 clock wire in the
  route region is an obstruction where that track and the next one are free,
  ending 0.3 um short of any other shape; the obstructions are removed after
  the route (eco/irq/irq_eco.tcl, section Clock keep-out bands). A first
  version on M3 to M7, which stopped the bands one spacing from other shapes,
  left 36,190 router markers after the first iteration, mostly line-end
  keep-out and end-of-line faults on M3 against existing wires, and was
  stopped. The version that stands, at ``94b0da5``::

    [INFO FLW-1136] ECO: 1597 keep-out bands (5157.8 um) beside 5022 clock wires on M6 M7 for the route.
    violations after iterations 0 to 6: 1829, 378, 306, 51, 1, 1, 0

``net10388`` now runs on M6 two tracks further out (96 nm from the trunk),
``net10347`` at 224 nm, and ``net10363`` no longer beside it. The flow's
extraction of the result (``make irq-timing``):

=============================================== =========== =========== ==========
net (total capacitance, SS)                     release 1.0 tenth run   this run
=============================================== =========== =========== ==========
``clock_spine_channel_1`` (region 1's trunk)    32.37 fF    33.37 fF    32.53 fF
``clknet_0_u_apb_regs/snap_core_clk``           9.87 fF     10.47 fF    10.17 fF
``clknet_4_4__leaf_u_apb_regs/snap_core_clk``   5.91 fF     6.24 fF     6.23 fF
``clock_port`` (the clock's entry)              15.04 fF    16.80 fF    16.80 fF
=============================================== =========== =========== ==========

::

    slow: setup WNS 3.2 ps, hold WNS 10.1 ps (whole top)
    fast: setup WNS 171.1 ps, hold WNS 1.2 ps (whole top)
    slow setup: worst slack of the change 24.3 ps at rb_valid
    fast hold: worst slack of the change 8.9 ps at u_apb_regs/snap_prev[3]$_DFF_P_/SI

On this database (the build of ``make signoff`` at ``2cef87b`` with the ECO
stages of ``94b0da5``), ``signoff run signoff/rbb_top_irq.toml --only
parasitics,clocks,slack -j 4`` read the port registers at SS 48.8 ps from the
mean (``snap_core[60]`` at 429.0 ps, mean 380.3 ps; 44.8 at TT, 42.7 at FF).
``clocks`` then failed only on the pending row of the tenth run, since nothing
failed under it, and the row was removed (``2deb498``). A second run of every
check but the function group and ``drc`` (``-j 5``) passed 21 and failed two::

    fail rules/Short/M3: 1 ... clock_side_south_east and clock_spine_tap_6 at 218.673 142.467 um
    fail shorts: 1 shorts: clock_side_south_east to clock_spine_tap_6 on M3 at 218.673 142.470 um

``clock_spine_tap_6`` had been routed again and laid over an M3 piece of
``clock_side_south_east``, a held trunk wire. Only the held wires near the
change stood as obstacles, so the router could not see that one; the same
hole was there in the earlier runs, where no net happened to be routed over a
held wire.

Twelfth run
-----------

``dcf600c`` holds every trunk wire as an obstacle, stops each band
IRQ_CLOCK_BAND_END_UM short of its own wire's ends and of the clock net's other
shapes, and logs the base's clock nets that the router routed again::

    [INFO FLW-1136] ECO: 1305 keep-out bands (4523.3 um) beside 5022 clock wires on M6 M7 for the route.
    [INFO FLW-1124] ECO: 9 wires held as obstacles.
    violations after iterations 0 to 6: 1821, 370, 298, 48, 1, 1, 0
    [INFO FLW-1137] ECO: 17 clock nets of the base routed again: clock_spine_tap_6 clock_spine_tap_7 ...

The 17 are two H-tree tap nets (``clock_spine_tap_6`` and ``_7``), seven
first branches of crossbar slot clocks, three leaves of the snapshot's gated
clock and five leaves of region 1's channel tap. The tenth run, without bands,
had routed nine base clock nets again (the same three snapshot leaves and six
of region 1's channel-tap leaves, by comparing its wires with the base's);
why the bands add the two tap nets and the slot clocks was not traced.

The flow's extraction gives region 1's trunk 32.50 fF, the two tap nets 4.01
and 4.92 fF (release 1.0 4.02 and 4.75), and ``make irq-timing``::

    slow: setup WNS 2.9 ps, hold WNS 10.0 ps (whole top)
    fast: setup WNS 170.9 ps, hold WNS 1.2 ps (whole top)
    slow setup: worst slack of the change 24.6 ps at rb_valid
    fast hold: worst slack of the change 8.9 ps at u_apb_regs/snap_prev[3]$_DFF_P_/SI

On this database (ECO stages of ``dcf600c``, tree clean but for a run
record), every check but the function group, ``drc``, ``goals`` and
``record`` (``signoff run signoff/rbb_top_irq.toml --only lock,design,size,
equiv,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,
ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,
levels -j 4``, 23 minutes)::

    SIGNOFF PARTIAL rbb_top_irq (not signed off): 23 passed; not applicable: antenna; not run: bench,
        coverage, mutants, gatesim, rtl, drc, rebuilt, goals, faults, record
    pass port_skew/func/SS/clk: 0.048613 ns (at most 0.05), u_apb_regs/snap_core[60]$_DFF_P_/CLK at 0.429, mean 0.3804
    pass port_skew/func/TT/clk 44.6 ps, FF/clk 42.6 ps
    slack setup/func/SS 0.002745 ns, rb_ready to u_merge/u_beat1_gate/u_icg/ENA
    slack output_setup/func/SS 0.024796 ns, u_core_reset/stage2$_DFF_P_/QN to rb_valid
    slack hold/func/FF and hold/shift/FF 0.001234 ns
    frozen: cells_added 210, cells_moved 0, cells_removed 0, cells_resized 0, nets_rerouted 469
    routing: 0 violations, 0 shorts, 0 opens; lvs 7 of 7; ir 1.23 % / 1.32 %; power 381 mW

The port registers' clock is 48.6 ps from the mean at SS against 50, 2.1 ps
better than the tenth run and 0.8 ps worse than release 1.0. The bench,
coverage, mutants and gate-level simulation ran on the tenth run's netlist,
which this one shares; ``drc`` was left to the ``make signoff`` run below.

make signoff of dcf600c
-----------------------

``make signoff SIGNOFF_RECORD=1`` on a clean clone of ``dcf600c``, with an
empty HOME (``env -i``), 15 cores, started 07:37 UTC and passed every step in
4 h 25 min (build/make_signoff/summary.txt)::

    signoff_slice          SIGNOFF PASS rbb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    scan_sim_slice         SCAN PASS: 8 chains, 4268 scan flops, longest chain 534, 8559 shift cycles, 14 state checks
    targets_slice          TARGETS PASSED
    scan_sim_top           SCAN PASS: 68 chains, 49931 scan flops, longest chain 3947, 75008 shift cycles, 17 state checks
    targets_top            TARGETS PASSED
    clock_targets_top      every CHECK passes
    flat_timing            flat timing: 1186 s for 4 sessions (FLAT TIMING PASS)
    signoff_top            SIGNOFF PASS rbb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    irq_eco                51 min (4 threads)
    scan_sim_top_irq       SCAN PASS: 68 chains, 49977 scan flops, longest chain 3993, 75882 shift cycles, 17 state checks
    targets_top_irq        TARGETS PASSED
    clock_targets_top_irq  every CHECK passes
    flat_timing_irq        flat timing: 712 s for 4 sessions (FLAT TIMING PASS)
    signoff_top_irq        SIGNOFF PASS rbb_top_irq: 30 passed; not applicable: antenna, rebuilt, faults, record

``record`` is not applicable in a recording run: its figures were written to
runs/signoff.csv (committed from this run), not compared. The base levels
came out as release 1.0's (setup +3.06 ps at SS, hold +1.23 ps at FF, port
registers 47.8 ps); the ECO's route logged the twelfth run's markers and
FLW-1137 list, and every figure that the twelfth run's sign-off measured
comes out the same here::

    frozen     cells_added 210, cells_moved 0, cells_removed 0, cells_resized 0, nets_rerouted 469
    clocks     port_skew/func/SS/clk 0.048613 ns (at most 0.05), u_apb_regs/snap_core[60]$_DFF_P_/CLK at 0.429, mean 0.3804
               port_skew/func/TT/clk 0.044617 ns, FF/clk 0.042594 ns
    slack      setup/func/SS 0.002745 ns, rb_ready to u_merge/u_beat1_gate/u_icg/ENA
               output_setup/func/SS 0.024796 ns, u_core_reset/stage2$_DFF_P_/QN to rb_valid
               hold/func/SS 0.009989 ns; hold/func/FF and hold/shift/FF 0.001234 ns
    routing    0 violations, 0 shorts, 0 of 62733 signal nets open
    drc        0 violations on 312 of the die's 1560 windows (the command's sample)
    ir         1.2269 % VDD, 1.3193 % VSS (9.23 mV at u_slice6); power 380.97 mW
    mutants    30 of 30; control 19 of 20 (survivor 103, argued equivalent in the README)
    goals      20,879 tile cycles at most, 6.376 queries a cycle at least, die 149,613 um2

Own checks of the ECO top in the same run: ``make irq-clock-check`` (tap
spread 3.6 ps, insertion 431.6 ps and skew 76.7 ps at SS; 2.9, 282.8 and 64.0
ps at FF; shift mode 447.4 and 92.5 ps at SS), ``make irq-targets`` (8,585
hold buffers, 8.21%; 11.6% SLVT; chains of 3,946 to 3,993 flops) and ``make
irq-flat-timing`` (setup +1.9 ps at SS on ``u_core_reset/stage2`` to
``rb_valid``, hold +10.0 ps at SS and +1.2 ps at FF, both modes).

On the same build, after it (the clone's tree then differed from ``dcf600c``
only in runs/signoff.csv, as the recording run had written it)::

    signoff run signoff/rbb_slice.toml --release -j 4
        SIGNOFF PASS rbb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/rbb_top.toml --release -j 4
        SIGNOFF PASS rbb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff run signoff/rbb_top_irq.toml --release -j 8      (50 min)
        SIGNOFF PASS rbb_top_irq: 31 passed; not applicable: antenna, rebuilt, faults
        record: 22 of 22 items passed (every figure equal to the recorded one)
    make handoff
        HANDOFF PASS: build/handoff (commit dcf600c, rbb_top_irq dcf600c), 3 minutes
    signoff run signoff/rbb_top_irq.toml --only drc --seed 2 -j 8      (37 min)
        drc: 0 violations on another 312 of the die's 1560 windows

The hand-off's manifest reads the trees of both tops as modified (1 file):
runs/signoff.csv, which the run's slice sign-off wrote before the tops' final
stages. The two DRC draws share 206 windows, so together they read 418 of the
1,560. A window was told apart by the centre of its shapes' extent on one
layer, rounded to 2 um; layers 2 and 25 gave the same count (a script in a
scratch folder, not in the project).

Fifth and sixth tries: the change
---------------------------------

Two RTL patches make release 1.1 (eco/irq/rtl.patch, the interrupt, and
eco/irq/rtl_snapshot.patch, which discards the snapshot request that waited
through ``presetn``; design review, E1 and E11). In release 1.0's netlist the
registers whose next state changes are ``prdata[3:0]``, ``pslverr``,
``snap_valid`` and ``core_reset_seen``, and the snapshot's clock gate takes a
new enable. The ECO keeps every start cell and puts the new logic in front of
those pins (eco/irq/rbb_irq_eco.sv), mapped on its own to RVT cells::

    [INFO FLW-1108] ECO: 203 cells, 46 of them flops.
    [INFO FLW-1109] ECO: pin irq on M4 at (0.0, 184.224) um.

The 46 flops are ``snap_prev`` (35), ``snap_compare``, ``snap_discard``,
IRQ_STATUS (4), IRQ_ENABLE (4) and ``irq``, named as the patched synthesis
names them. With the pin's output buffer the ECO adds 204 cells.

Placement, clock and scan
-------------------------

Every start cell was locked and only the new cells were legalised. The fill
and decap cells in a box 20 um around the new cells' first places were taken
out for the placer and put back where no new cell stands; the gaps were filled
again with fill cells of their own::

    [INFO FLW-1111] ECO: 4639 fill cells taken out in the new cells' region.
    max displacement           17.4 u
    [INFO FLW-1113] ECO: 313 fill cells under new cells removed, 4326 put back, 293 new ones in the gaps.
    [INFO FLW-1115] ECO: chain 66 takes 46 flops after u_apb_regs/snap_apb\[20\]$_DFF_P_.

The new ``pclk`` flops hang on the nearest of the APB registers' eight leaf
nets and ``snap_prev`` on the nearest leaves of the snapshot's gated clock; no
clock buffer was added. Chain 66 runs from its last APB register through the
46 new flops, nearest first, into the lockup latch ``scan_lockup_66``, and the
ECO writes the top's chain list again with them (reports/.../irq/
scan_chains.txt).

Routing
-------

The nets with a new or moved pin (313) lose their wires and get new global
routes on M2 to M5 from an incremental global route. In the fifth try,
release 1.0's nets whose M1 or M2 wires crossed a new cell, where the fill had
no pins, were routed again with them (270), and every other wire was held::

    [INFO FLW-1126] ECO: 270 nets of the base cross new cells on M1 or M2 and are routed again.
    [INFO FLW-1116] ECO: 583 nets to route.
    [INFO FLW-1124] ECO: 62102 wires held, 4882 of them as obstacles near the changed nets.
    violations after iterations 0 to 4: 1192, 313, 225, 9, 0

The route took six tries:

========= ==================================================== ==================================================
try       what happened                                        change
========= ==================================================== ==================================================
1         plain detailed route on the database: 0 router       hold every other wire
          markers, but sign-off's routing check found 8 M6
          spacing faults between ``clock_port`` and two new
          nets, and the router had written back every wire
          it read. The clock trunk's non-default wires lost
          their tapers, every ``clk`` arrival moved by about
          3 ps (port registers 47.8 to 48.4 ps from the mean,
          setup +3.06 to +2.98 ps at SS) and 396 nets counted
          as rerouted
2         each other net made special, its wire detached and   new nets kept to M2-M5; the signal range set back
          its shapes near the change left as special wires:    to M2-M7 before the route; guides of held nets
          the router stopped on the held nets' M6 guides       set aside and restored afterwards
          (DRT-0155) and on their pins outside the guides
          (DRT-0218)
3         25 markers left (M2 shorts and end-of-line keep-     route again the base nets that cross a new cell
          outs), where held wires ran over the new cells'      on M1 or M2
          pins
4         0 markers, then a crash writing access points back   instance pins of held nets disconnected for the
          to the pins of special nets (setAccessPoint); a      route and joined again after it (ports stay, and
          port without a net crashed the reader                dont_touch is lifted for the route only)
5         0 router markers; sign-off's routing check found 91  hold only the non-default (clock trunk) wires, let
          corner-spacing and end-of-line faults on M2 to M4    the router see every other wire with its own
          between rerouted nets and held wires, since the      rules, and drop the crossing test
          router applies those rules to no special shape
6         9 trunk wires held (2 near the change); markers      --
          1,033, 257, 231, 43, 0 in five iterations (23
          minutes); sign-off's routing check passes
========= ==================================================== ==================================================

Tries 1 to 5 are recorded below with their figures where they decided
something; the database that stands is the sixth's::

    [INFO FLW-1116] ECO: 313 nets to route.
    [INFO FLW-1124] ECO: 9 wires held, 2 of them as obstacles near the changed nets.
    sign-off frozen: cells_added 204, cells_moved 0, cells_removed 0, cells_resized 0, nets_rerouted 435

Timing
------

The flow's own timing of the routed ECO (``make irq-timing``, its extraction,
the flow constraints with ``irq``) reads the whole top and every endpoint of
the change (111 D and SI pins and the port); sixth try::

    slow: setup WNS 2.8 ps, hold WNS 8.0 ps (whole top)
    fast: setup WNS 170.6 ps, hold WNS 1.2 ps (whole top)
    slow setup: worst slack of the change 4157.4 ps at u_apb_regs/prdata[1]$_SDFFE_PN0P_/D
    fast hold: worst slack of the change 10.3 ps at u_apb_regs/snap_prev[26]$_DFF_P_/SI

The change's own paths have thousands of ps of setup and 10.3 ps of hold at
FF, so no repair was needed.

Sign-off of the sixth try
-------------------------

Two runs on the sixth try's database, so that the drawn DRC could start at
once::

    signoff run signoff/rbb_top_irq.toml --only lock,design,size,equiv,structure,crossings,frozen,placement,
        macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,
        exceptions,levels -j 5
    SIGNOFF PARTIAL rbb_top_irq (not signed off): 23 passed; not applicable: antenna; not run: bench,
        coverage, mutants, gatesim, rtl, drc, rebuilt, goals, faults, record
    signoff run signoff/rbb_top_irq.toml --only drc -j 9
    PASS  drc  (the deck on 312 of the die's 1,560 windows), 72 minutes

bench, coverage, mutants, gatesim and rtl passed in the fifth try's run on
the same RTL and the same netlist (the two tries differ only in routing).
goals needs the bench's figures and was not run here. record has no row for
``rbb_top_irq`` in runs/signoff.csv yet.

Sign-off of the fifth try
-------------------------

``signoff run signoff/rbb_top_irq.toml -j 13`` passed lock, design, bench,
coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen,
placement, macros, grid, power, ir, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained and exceptions, and failed ``routing``::

    fail rules/Corner_Spacing/M4: 1 ... feed_in[548] and u_apb_regs/irq_eco_net_256 at 41.449 193.668 um
    fail rules/Lef58EolKeepOut/M2: 3 ... drops[6] and u_offset_seq/_1395_ at 67.687 189.684 um
    fail rules/Lef58EolKeepOut/M4: 3 ... clknet_0_clock_spine_channel_1_regs and u_offset_seq/net7476 at 42.236 190.320 um
    28 Corner Spacing/M2, 55 Corner Spacing/M3, 1 Corner Spacing/M4, 3 EolKeepOut/M2, 3 EolKeepOut/M4, 1 SpacingEndOfLine/M4

Of the 143 nets named, 62 were routed by the ECO; the others are held wires
next to them. The run was stopped in ``drc`` (65 of its 312 windows done) to
free the machine for the next try, so its ``drc``, ``levels``, ``goals`` and
the report's figures are missing.

Before and after
----------------

Release 1.0's figures are from its sign-off and own checks (make signoff run
record, section Release 1.0); the ECO top's from the sign-off of the sixth
try and the own checks on the same database.

====================================== ========== ====================== ======================
figure                                 limit      release 1.0            release 1.1 ECO top
====================================== ========== ====================== ======================
setup at SS (sign-off)                 0          +3.06 ps               +2.96 ps
hold at FF / SS, both modes            0          +1.23 / +9.5 ps        +1.17 / +8.0 ps
port registers, ``clk``, SS / FF       50 ps      47.8 / 42.1 ps         48.6 / 42.6 ps
tap spread, SS / FF                    25 ps      3.6 / 2.9 ps           3.6 / 2.9 ps
insertion, SS / FF                     600 ps     428.8 / 281.0 ps       431.3 / 282.6 ps
skew across both levels, SS / FF       100 ps     76.0 / 63.6 ps         76.8 / 64.1 ps
insertion / skew, shift mode, SS       600/100 ps 438.6 / 85.8 ps        444.8 / 90.2 ps
flat timing, setup SS / hold FF        0          +25.7 / +1.2 ps        +25.8 / +0.5 ps
hold buffers, SLVT (targets)           10%, 35%   8.23%, 11.6%           8.21%, 11.6%
scan chains of the top                 10%        3,946 to 3,947         3,946 to 3,993
IR drop, power (sign-off)              1.5%       1.32%, 380.8 mW        1.32%, 380.9 mW
====================================== ========== ====================== ======================

Every ``clk`` arrival of the top moved about 2 ps later (the H-tree taps from
218.3 to 220.1 ps at SS), although no clock wire was rerouted: the ECO's new
wires beside the clock's entry on the west edge add capacitance near the
trunk. Every margin still holds, but the port registers' clock took 0.8 of its
2.2 ps and the shift-mode skew 4.4 ps of its 14.2 ps. The fifth try, which
also rerouted 270 base nets, had moved the arrivals 4 ps and left shift-mode
hold at +0.5 ps at FF.

Own checks on the ECO top
-------------------------

On the sixth try's database::

    make irq-scan-sim      SCAN PASS: 68 chains, 49977 scan flops, 75882 shift cycles
    make irq-targets       TARGETS PASSED (15,833 flops, all scan; chains 3,946 to 3,993)
    make irq-clock-check   every CHECK passes in both modes
    make irq-flat-timing   FLAT TIMING PASS in all four sessions: setup +25.8 ps at SS, hold +0.5 ps at FF
                           in both modes (release 1.0: +25.7 and +1.2), feature bus hold +75.0 ps

Chain 66 holds 46 more inverting flops than in release 1.0, so its output is
now the inverse of what it was; the shift simulation traces it from the
netlist and the ECO's chain list.

``make handoff`` on the fifth try's database writes the ECO top as
``rbb_top_irq`` beside release 1.0's views and passes (integration notes, section Hand-off views):
its LEF has ``irq`` on M4 at the west edge, and its Liberty views an ``irq``
output with an arc from ``pclk`` (694.6 ps at SS at the largest load).

Not run
-------

- DRC on the 1,142 windows of the ECO top that neither draw read.
- A test of E11 of its own (design review).
