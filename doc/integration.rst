Pontefract-RBB integration notes
================================

``rbb_top`` is the rulebook builder of one sparse-convolution engine. It takes
voxel tiles from the voxelizer on its west edge, sends rulebooks to the
gather/scatter engine from its east edge, and passes the MAC array's 512-bit
feature bus from the feature buffer on its north side to the sparse MAC array
on its south side. It is built from eight copies of the hardened partition
``rbb_slice`` and the top logic in a spine between them. The chip holds two
builders, each an instance of this block.

These notes give what the chip needs beyond the interface specification, which
fixes the ports, the register map and the resets. Figures name the run that
made them. The layout figures come from the make signoff run at commit
``64ed41d``, release 1.0 (make signoff run record, section Release 1.0) unless noted, and
every figure that rests on the fakeram SRAM models is an estimate.

Release 1.1
-----------

Release 1.1 adds the interrupt of the interface specification (sections
Ports, APB registers, Interrupt) as an ECO on release 1.0's routed top. For
the chip it changes only this:

- One new output pin, ``irq``, on the west edge on M4 at y = 184.224 um, one
  APB pin spacing above ``pslverr``. It is a level from a ``pclk`` register
  behind one buffer, with the APB outputs' budget: 5 ns after ``pclk`` in the
  functional mode, and 2 ns of the 10 ns cycle in shift mode like every port.
- Two registers after SCRATCH: IRQ_STATUS at 0x02C (write 1 to clear) and
  IRQ_ENABLE at 0x030, reset 0. Accesses to them no longer answer with
  ``pslverr``.
- After ``presetn`` the first snapshot comes one handshake later than in
  release 1.0, since the request that waited through the reset is dropped.
  VALID still rises within 16 ``pclk`` cycles of the release.
- ``vox_ready``, ``rb_valid`` and ``pready`` are 0 from the edge at which
  their domain's reset acts until after the release. In release 1.0 each
  could still complete one transfer on that edge. Each port is now its
  register ANDed with the synchronised reset, so in shift mode ``rst_n`` and
  ``presetn`` reach these outputs through gates (timed in the 10 ns shift
  cycle like every port). The functional budgets are unchanged.
- The partitions, the outline, every other pin and every start cell are
  unchanged. The block's views of release 1.1 are those of the ECO top
  (``rbb_top_irq`` in the hand-off), with the slice's views of release 1.0.

The ECO's figures are in its run record (Release 1.1: interrupt ECO on the
routed top); the figures below are release 1.0's unless a row names release
1.1.

Outline and pins
----------------

The die is 393.552 x 380.160 um (Top placement run record, section Outline).
The partitions stand in two columns of four around a 47.976 um spine, slice s
in column s / 4 (0 = west) and row s % 4 (0 = north), the east column mirrored
about Y. The block routes signals on M1 to M7 and its power on M8 and M9. Its
abstract obstructs M1 to M9 over the whole outline, so the chip routes nothing
across the block.

====== ===== ================================================================
edge   layer ports
====== ===== ================================================================
north  M5    ``ft_in[511:0]``: bits 255:0 over the west column, 511:256 over
             the east column
south  M5    ``ft_out[511:0]``, each bit at the x of the same ``ft_in`` bit
west   M4    ``clk`` at mid-height, on the line of the H-tree root; ``rst_n``,
             ``scan_en``, ``scan_mode``, ``vox_*`` and the top's four chains
             just above it; ``pclk``, ``presetn`` and APB just below it;
             ``scan_in`` and ``scan_out`` of slices s and s + 4 beside row s
east   M4    ``rb_*``, around mid-height
top    M9    ``VDD`` and ``VSS`` straps
====== ===== ================================================================

Each ``ft_in`` bit stands at the x of the partition pin that it feeds, so the
bus runs straight through both columns and the neighbours need no crossing.
The pin positions follow from the partition's pins and are placed by
flow/scripts/top_floorplan.tcl. The LEF abstract of the hand-off gives them
exactly.

Two instances
-------------

Both builders are the same block with the same views. Only two things differ.

- APB base. The block decodes ``paddr[11:0]`` and has no strap of its own, so
  the chip's APB interconnect gives each instance its own 4 KB window. Both
  read the same ID (0x52424231), and software tells them apart by the base.
- Placement. Each instance sits between the feature buffer and the sparse MAC
  array of its own engine. Both are placed in R0. A mirrored instance would
  swap the stream edges and the bit order of the feature bus, and its bumps
  would no longer fall on the grid that the top's IR analysis assumes.

Each instance has its own clock, reset, APB and scan ports. The two builders
share no signal.

Clocks
------

``clk`` enters at the west edge. Inside the block an H-tree on M6 and M7 runs
from the spine centre to one tap per partition, each partition has its own tree
below its tap, and the spine's registers hang off the H-tree at the level of
the partition taps, on a spine tap and a channel tap beside each partition
tap, with their local trees matched to the partition's own flops (plan,
section Clock tree).

=================================== ===================================== ==============================
figure                              target                                measured (SS / FF, routed)
=================================== ===================================== ==============================
``clk``, functional mode            1.0 GHz at SS (0.63 V, 100 C), 5%     setup +3.1 ps, hold +1.2 ps
                                    OCV, hold also at FF                  (top sign-off)
``clk``, shift mode                 100 MHz                               hold +1.2 ps (top sign-off)
``pclk``                            100 MHz, asynchronous to ``clk``      registers within 9.0 / 5.4 ps
clock uncertainty, setup / hold     30 ps / 10 ps                         --
insertion, ``clk`` pin to register  at most 600 ps                        428.8 / 281.0 ps
flop skew across both levels        within 100 ps                         76.0 / 63.6 ps; flat timing
                                                                          91.8 / 70.6 ps
tap arrivals at the partitions      within 25 ps at SS and FF             3.6 / 2.9 ps apart
mean register arrival               --                                    378.2 / 234.9 ps
=================================== ===================================== ==============================

The clock figures come from ``make top-clock-check`` on the extracted top
(midway between early and late arrivals), flat timing from ``make
flat-timing``, the ``pclk`` spread from ``make targets-top``, and the mean
arrival from the clock report (the top's sign-off reads 378.2 / 286.3 /
234.9 ps at SS / TT / FF for the port registers).

The port budgets below count from the mean clock arrival at the block's own
registers, not from the ``clk`` pin. The chip's tree must therefore allow for
the block's insertion (up to 600 ps; 378.2 ps at SS to the mean in
release 1.0) and balance its own registers at the block boundary to that mean
arrival. Any skew between them comes out of the outside
share of the budget on setup, and must be covered by the chip's own minimum
path delay on hold, because every minimum delay at the ports is 0.

``pclk`` clocks only the APB registers. With ``scan_mode`` = 1 the block
replaces it with ``clk`` through its clock mux, so ``pclk`` need not run in test.

Setup at ``rb_ready`` in sign-off and in flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst setup path of the block runs from ``rb_ready`` through ``u_merge``
to the enable of the beat-1 clock gate (``u_merge/u_beat1_gate/u_icg/ENA``).
In release 1.0 the top's sign-off, which times each partition by its Liberty
view, reads +3.1 ps at SS, and flat timing of the same netlists (``make
flat-timing``) reads +25.7 ps. We timed the path again in three sessions of
our own on the release 1.0 databases:

- The top with the partition's slow Liberty view, sign-off's parasitics and
  its analysis settings (OpenROAD) reads +3.1 ps.
- Both levels from their netlists, each partition with the slice's SPEF, as
  flat timing reads them (OpenSTA), read +25.7 ps.
- The same flat session with the mean clock arrival taken over the spine's
  registers alone reads +3.1 ps.

================================================ ============= =============
SS, functional mode (ps)                         top sign-off  flat timing
================================================ ============= =============
registers in the mean clock arrival              15,510        49,750
mean clock arrival, midway early and late        378.2         357.8
reference register, late clock arrival           410.2         387.5
``rb_ready`` input delay                         450.0         450.0
launch at ``rb_ready``                           860.2         837.5
port, ``input587`` and two ``u_merge`` buffers   69.3          69.4
``u_merge`` logic, the gate's INV and NAND2      217.9         217.9
arrival at ``ENA``                               1,147.4       1,124.8
gate clock at ``CLK``, early, next edge          1,251.2       1,251.2
clock uncertainty                                -30.0         -30.0
clock reconvergence credit                       0.0           0.0
``ICGx1`` library setup                          -70.6         -70.6
required time                                    1,150.5       1,150.5
slack                                            +3.1          +25.7
================================================ ============= =============

Every cell, wire and clock stage of the path agrees between the two timings
to 0.1 ps, and so do the derates (0.95 and 1.05 on cells and nets), the
uncertainty and the gate's setup. The whole difference lies in the launch
reference of the input delay. The SDC counts each port budget from the
register whose clock arrival lies nearest the mean arrival of all the
registers that the session sees, and a setup check launches at that
register's late arrival. In sign-off the partitions are Liberty cells, so the
mean covers the spine's registers only, and the reference is
``u_xbar/g_output[6].g_queue[1].g_slot[0].stored[19]``. Flat timing also sees
the partitions' 34,144 flops and 96 SRAM clock pins. Their flops are clocked
earlier (348.5 ps on average), so the mean falls by 20.4 ps and the reference
becomes ``u_slice3/u_rb_store/half_rd[0][0]``, whose late arrival is 22.7 ps
earlier.

The partition's Liberty view enters no stage of the path, which stays in the
spine. Neither its arcs nor its clock-tree figures (139.6 and 196.7 ps at SS)
nor the derate on its instance reach it. The view matters here only because
the flops behind it are not counted in sign-off's mean. Neither timing gives
reconvergence credit for the trunk that the reference register and the gate
share up to ``clock_branch_buffer_south``, counted late for the one and early
for the other (167.3 and 144.2 ps).

For the chip this means:

- The port budgets count from the mean arrival at the spine's registers,
  378.2 / 286.3 / 234.9 ps at SS / TT / FF (top sign-off), which is the
  arrival that the chip's registers at the boundary should match. The mean
  over all of the block's registers, partitions included, is 357.8 ps at SS
  and 225.7 ps at FF (flat timing) and is not the reference of the budgets.
- The setup margin at ``rb_ready`` is sign-off's +3.1 ps. The +25.7 ps of flat
  timing comes from its earlier reference and is no extra margin.
- Flat timing shifts every path from or to a port timed on ``clk`` by the
  move of its reference (22.7 ps on late arrivals and 18.2 ps on early ones
  at SS), so its port figures cannot be compared one to one with sign-off's.
  The ``pclk`` ports and the paths between registers carry no such shift.

We compared this path at SS in the functional mode only.

Resets
------

``rst_n`` and ``presetn`` are asynchronous at the pins. Each is synchronised in
its own clock domain and acts synchronously. Their effects, alone and during a
clock-domain handshake, are in the interface specification, section Resets.

=========== ================================================= ==========================
reset       minimum length                                    clocks during reset
=========== ================================================= ==========================
``rst_n``   32 ``clk`` cycles and 4 ``pclk`` cycles           both running
``presetn`` 4 ``pclk`` cycles                                 ``pclk`` running
=========== ================================================= ==========================

Both pins are timed in the functional mode with a maximum delay of one ``clk``
period to the first stage of their synchroniser and no hold check. With
``scan_mode`` = 1 both bypass the synchronisers and act at the first rising
``clk`` edge.

Streams and the feature bus
---------------------------

=================== ======== ========== ==========================================
ports               budget   minimum    notes
=================== ======== ========== ==========================================
``vox_*``           400 ps   0          valid/ready, one voxel a cycle
``rb_*``            450 ps   0          valid/ready, four pairs a beat
``ft_in[511:0]``    500 ps   0          no handshake, no reset
``ft_out[511:0]``   500 ps   0          ``ft_in`` four ``clk`` cycles later
APB                 5 ns     0          against ``pclk``
=================== ======== ========== ==========================================

Budgets are the outside share of the cycle in the functional mode, from the
mean clock arrival at the block's registers.

The feature bus has one register in each partition. Bits 255:0 pass the four
west partitions and bits 511:256 the four east ones, so ``ft_out`` is ``ft_in``
delayed by exactly four ``clk`` cycles in each half, whatever the block's state
or reset. The hold it needs at the neighbours:

- North neighbour (feature buffer). The block is timed with a minimum input
  delay of 0 at ``ft_in``, so a new ``ft_in`` value must not reach the pin
  before the block's mean register arrival.
- South neighbour (sparse MAC array). The block keeps ``ft_out`` stable until
  its mean register arrival (minimum output delay 0). A capture register of
  the neighbour that is clocked later than that needs the difference, plus its
  hold time, in its own input path. For its own hold analysis the neighbour
  takes the early launch of each bit from the hand-off views: the Liberty arc
  less the figure of ``rbb_top_hold.txt`` (section Hand-off views).

Inside the block, the feature-bus hold between neighbouring partitions is
+75.0 ps at FF with OCV, and its setup +525.7 ps at SS (flat timing of
release 1.0, estimate).

APB
---

The APB slave runs on ``pclk`` with a 12-bit byte address and 32-bit registers
at word addresses. It has no wait states, with two exceptions: a CLEAR write
holds ``pready`` at 0 while an earlier CLEAR is still crossing to the core, for
at most 6 wait cycles (10 in scan mode), and an access waits through
``presetn`` and the three rising ``pclk`` edges after its release (one ``clk``
edge in scan mode). Unlisted and unaligned addresses and writes to read-only
registers complete with ``pslverr`` = 1. The register map, the snapshot rules
and the behaviour in reset are in the interface specification, sections APB
registers and Resets.

Scan
----

=================== ==============================================================
port                use
=================== ==============================================================
``scan_mode``       test mode: ``clk`` replaces ``pclk`` and the resets bypass
                    their synchronisers
``scan_en``         shift enable, also the test enable of every clock gate
``scan_in[67:0]``   chain inputs: bits 8s+7 to 8s for slice s, 67 to 64 for the
                    top
``scan_out[67:0]``  chain outputs, numbered as ``scan_in``
=================== ==============================================================

The chains shift on ``clk`` at 100 MHz with ``scan_mode`` and ``scan_en`` at 1.
In the shift mode every data port, resets and APB included, is driven and
sampled on ``clk`` with 2 ns of the 10 ns cycle on each side. The chains exist
only in the netlist. In the RTL ``scan_out`` is driven 0.

======================== ===================================== ===============================
chains                   length                                source
======================== ===================================== ===============================
64 through partitions    8 per partition, 533 and 534 flops    Slice clock tree and routing
4 in the top             3,948 flops each; chain 66 holds the  Top scan, clock tree and routing
                         278 APB flops, then a lockup latch
======================== ===================================== ===============================

The scan flops (SDFH) have only an inverted output, so the data is inverted at
every stage, and a chain of odd length returns its pattern inverted. The flow
writes the order of each chain to scan_chains.txt among each level's reports.
The scan shift simulation passes through all 68 chains (49,936 scan flops) of
the make signoff run's final netlists (make signoff run record).

Power
-----

The block has one supply pair, VDD and VSS, fed from bumps onto its M9 straps.

- M9 straps are vertical, 2.0 um wide, one of each rail in every 6.0 um, and
  are the block's power pins.
- M8 straps are horizontal, 0.634 um wide, one of each rail in every 3.269 um,
  over the whole core. Via stacks of eight cut rows join them to the
  partitions' M5 straps wherever an M8 strap crosses an M5 strap of its rail,
  and stacks of three rows to the top's own M5 straps. M6 and M7 carry no
  power.
- The bump plan assumes a checkerboard of 26 x 26 um pads over the block,
  with columns 40 um apart, symmetric about the block's vertical centre line,
  and rows 47.4 um apart: one over the middle of each row of partitions and one
  over each channel between rows, the outer rows moved inside the die. Each
  pad is centred on an M9 strap of its own rail. That gives 45 bumps a rail
  (signoff/rbb_top.power.toml, written by make top-bump-sources from the grid
  and flow/scripts/power_plan.tcl). A chip bump grid that differs needs the
  top's IR analysis repeated: on the same top, the earlier 46 um checkerboard
  of 20 um pads read 1.73% / 1.83%.

The static drop limit of 3% per rail (21 mV at 0.70 V) is taken in full by the
block, from the bumps down: 1.5% at the top level and 1.5% in the partitions,
because the drops of the two levels add. The chip's own drop above the bumps is
outside it.

==================================== ============ ================================================
figure                               limit        measured
==================================== ============ ================================================
power at TT, functional mode         --           380.8 mW (top sign-off, release 1.0,
                                                  estimate; split below)
current per rail at 0.70 V           --           about 0.55 A, about 12 mA per bump
                                                  (from the power above, estimate)
static drop, partitions              1.5%         0.50% VDD, 0.47% VSS (slice sign-off,
                                                  release 1.0, estimate)
static drop, top level               1.5%         1.23% VDD, 1.32% VSS (top sign-off, release
                                                  1.0, bump plan of commit ea06032, estimate)
==================================== ============ ================================================

The top's drop is set by each partition's current entering at the middle of its
0.12 um M5 strap pins, and by the way from there to the nearest bumps; the bump
rows over the partitions' middles shorten the second.

The 380.8 mW is not one simulation. The top's power check computes its own
cells on the bench workload (``+test=workload``, one lidar tile of 4,096
voxels, 19,730 cycles) and counts each of the eight partitions as a macro with
the total of the slice's own sign-off, 45.93 mW, which comes from the slice
bench (``+test=traffic``, 3,896 cycles). Both are at TT in the functional
mode, on the final netlists with extracted parasitics. The split below takes
each part from a figure of the two sign-off reports of release 1.0 (make
signoff on a clean clone of ``64ed41d``).

============================== ======= =================================================
part                           mW      report figures
============================== ======= =================================================
SRAMs, 96 fakeram macros       271.3   8 x 33.91, the slice's ``macro_power_mw``
                                       (estimate)
partition logic, 8 copies      96.1    8 x 12.02, the slice's ``power_mw`` less its
                                       ``macro_power_mw`` (clock tree 8 x 3.54,
                                       registers 8 x 5.55, combinational 8 x 2.93)
top logic                      8.5     the top's ``sequential_power_mw`` (4.07) and
                                       ``combinational_power_mw`` (4.46)
top clock                      4.9     the top's ``clock_power_mw`` (H-tree, the
                                       spine's clock trees and clock gates)
total                          380.8   the top's ``power_mw``, whose
                                       ``macro_power_mw`` of 367.4 is the eight
                                       partitions (8 x 45.93)
============================== ======= =================================================

- The two partition rows are derived, eight times the slice's figures on the
  slice bench, whose activity is not the top's workload. The partitions' power
  on the top's workload was not measured.
- The SRAM row hardly depends on the workload. The fakeram Liberty views charge
  1.345 pJ on each clock edge whatever ``ce_in`` does, and the SRAM clocks are
  not gated, so every macro reads 2.82 mW, idle banks included. That is more
  than the 2 mW per active macro of the IR budget. The power of the real
  macros is not known until their views replace the fakeram models.
- Activity comes from simulations without cell delays, so glitch power is left
  out at both levels.

Hand-off views
--------------

``make handoff`` (flow/handoff.mk, flow/scripts/handoff.sh) takes the final
databases of one build and writes build/handoff with a manifest. By default it
hands off release 1.1, which is the partition ``rbb_slice``, release 1.0's top
``rbb_top`` and the ECO top ``rbb_top_irq`` (flow variant irq of ``rbb_top``).
The views of ``rbb_top_irq`` describe the cell ``rbb_top`` with the ``irq``
output. ``make handoff HANDOFF_LEVELS="rbb_slice rbb_top"`` hands off release
1.0 alone.

Each final stage stamps its database with the commit and the state of the
checkout (6_final.stamp). The hand-off fails when a database has no stamp or
was written after it, when ``rbb_slice`` and ``rbb_top`` come from different
commits, or when a top holds another partition layout than the one handed off.
The ECO runs on a copy of ``rbb_top``'s final database with later scripts, so
the commit of ``rbb_top_irq`` must descend from that of ``rbb_top``, and its
copy of the base (6_0_base.odb) must equal ``rbb_top``'s final database. The
hand-off also fails on any missing or empty view, on missing ECO databases
while ``rbb_top_irq`` is asked for, and on a view of ``rbb_top_irq`` without
the ``irq`` output. The SDC files are taken from each database's commit. In
the file names below, LEVEL is ``rbb_slice``, ``rbb_top`` or ``rbb_top_irq``.

=================== ======================================== ============================================
view                files                                    content
=================== ======================================== ============================================
GDS                 LEVEL.gds                                final layout; the top with the eight
                                                             partitions merged
LEF                 LEVEL.lef                                abstract: outline, signal pins, power pins,
                                                             every used layer obstructed
Liberty             LEVEL_slow.lib, _typical.lib, _fast.lib  timing model at SS, TT and FF, one openroad
                                                             session a corner, written without driving
                                                             cells
early launch        LEVEL_hold.txt                           per output, how much earlier the earliest
                                                             launch arrives than the Liberty arc (ps)
netlist             LEVEL.v                                  final netlist after scan insertion
SPEF                LEVEL_rcmax.spef, LEVEL_rcmin.spef       parasitics of the final layout
SDC                 sdc/func.sdc, sdc/shift.sdc              the two modes of ``rbb_slice`` and
                                                             ``rbb_top``, with the files they source
SDC of rbb_top_irq  sdc/rbb_top_irq/func.sdc,                release 1.0's functional mode with the
                    sdc/rbb_top/shift.sdc                    ``irq`` budget, and release 1.0's shift
                                                             mode; sdc/rbb_top also holds the files
                                                             that both source
=================== ======================================== ============================================

- The Liberty views carry one clock-to-output arc per output, the late one.
  The early arc travels beside it in LEVEL_hold.txt, the larger figure of SS
  and FF, and a hold check at a neighbour takes the arc less that figure. The
  top's table includes the partitions' own early launches.
- The arcs include the functional constraints' derates (5% on cells and nets,
  10% on the SRAMs). A chip STA that derates the block's instance again counts
  the 5% twice.
- The ASAP7 kit has one set of extraction rules, so the max-RC and min-RC SPEF
  are the same single extraction, as in sign-off.
- The SDC files source the sign-off's port-budget helper (/opt/signoff/sdc.tcl)
  to measure the mean clock arrival at the registers.

What rests on the abstract SRAMs (fakeram7_256x34 and fakeram7_256x32, 96 in
the block):

- Liberty and early-launch tables of every level include SRAM timing from
  typical-only views, derated 10%, and are estimates.
- The GDS has empty fakeram cells. The chip merges the real SRAM layouts at
  assembly, and the layout is checked again then.
- The slice's SPEF sees no SRAM metal, so the coupling of the M5 wires over the
  SRAM row is an estimate.
- The netlists instantiate the fakeram macros by name. The LEF abstracts hold
  no SRAM detail.

``make handoff`` ran on the databases of release 1.1, those of the ``make
signoff`` run of commit ``dcf600c`` on a clean clone, and wrote every view of
the three levels in 3 minutes (``HANDOFF PASS``; manifest: all three of commit
``dcf600c``). The manifest reads the trees of both tops as modified (1 file):
the clone's git status names only runs/signoff.csv, which the same run's slice
sign-off had written in record mode before the tops' final stages. All three
levels are signed off in that run (``SIGNOFF PASS``). On release 1.0's
databases (commit ``64ed41d``, trees clean) the hand-off passed too, and there
the top's own timing on the partition's views read hold +1.2 ps at FF, as did
flat timing of the same netlists with every instance's SPEF, so the
partition's views (late arcs and the early-launch table) hide no hold miss
there. In release 1.1 flat timing reads hold +1.2 ps at FF as well.

Open items
----------

- Margins at the top are thin: in release 1.1, setup +2.7 ps at SS (input
  ``rb_ready``), hold +1.2 ps at FF, the port registers' clock 48.6 ps from
  the mean against sign-off's 50 (``u_apb_regs/snap_core[60]``, on the far
  leaves of the west channel tap; 47.8 ps in release 1.0), and ``rb_valid``
  +24.8 ps of its output budget at SS. A chip-level change of the clock's
  arrival at the block, or of the ``rb_ready`` driver's timing, eats into
  them first.
- The top's DRC is read by sign-off on 312 of its 1,560 windows, and on a
  second draw of 312 (``--seed 2``) on the release top; both pass with 0
  violations, and the remaining windows were not run.

Known limits
------------

- A full tile meets 24,000 cycles only while its heaviest slice lists at most
  632 entries, and its queries run at 6 a cycle up to 584, and only when the
  hash spreads it like a random tile. A heavier slice, up to the split
  threshold of 768, takes at most 24,000 x L / 632 cycles for L entries. A tile
  built against the hash takes longer: a run of one slice's voxels is taken at
  one voxel every two cycles, and the query phase lasts at least as many cycles
  as its busiest owner reads windows (interface specification, section Tile
  sequence and throughput, with the bound that every simulated tile met). The
  LOAD register reports the heaviest list of the last tile.
- A tile flagged for a split is still processed in full.
- Voxels dropped for overflow have no pairs. The tile-last beat carries the
  overflow flag (``rb_data[108]``), so the gather/scatter engine can tell.
