Pontefract-RBB interface
========================

The rulebook builder takes one tile of voxels at a time on the voxel stream and
returns its rulebook, the list of (input index, output index) pairs of a 3x3x3
submanifold sparse convolution, on the rulebook stream. Everything that can be
seen at the ports and registers of ``rbb_top`` is fixed here, and the reference
model and the testbench follow it.

Ports
-----

All signals are active high unless the name ends in ``_n``. Every input except
``clk``, ``pclk``, ``rst_n`` and ``presetn`` is sampled on the rising edge of
its clock.

================== ===== ======= ==================================================
port               dir   clock   use
================== ===== ======= ==================================================
``clk``            in    --      core clock, 1.0 GHz
``rst_n``          in    async   core reset
``vox_valid``      in    clk     voxel stream valid
``vox_ready``      out   clk     voxel stream ready
``vox_data[23:0]`` in    clk     {reserved[1:0], tile_last, z[4:0], y[7:0], x[7:0]}
``rb_valid``       out   clk     rulebook stream valid
``rb_ready``       in    clk     rulebook stream ready
``rb_data[127:0]`` out   clk     rulebook beat, see below
``ft_in[511:0]``   in    clk     feature bus from the feature buffer
``ft_out[511:0]``  out   clk     feature bus to the sparse MAC array
``pclk``           in    --      APB clock, 100 MHz, asynchronous to ``clk``
``presetn``        in    async   APB reset
``paddr[11:0]``    in    pclk    APB address
``psel``           in    pclk    APB select
``penable``        in    pclk    APB enable
``pwrite``         in    pclk    APB write
``pwdata[31:0]``   in    pclk    APB write data
``prdata[31:0]``   out   pclk    APB read data
``pready``         out   pclk    APB ready
``pslverr``        out   pclk    APB error
``irq``            out   pclk    interrupt request, a level (added in release 1.1)
``scan_en``        in    clk     scan shift enable, 0 in functional mode
``scan_mode``      in    --      test mode, 0 in functional mode
``scan_in[67:0]``  in    clk     scan chain inputs
``scan_out[67:0]`` out   clk     scan chain outputs
================== ===== ======= ==================================================

Both streams use the usual valid/ready rule: a transfer happens on a rising
edge where valid and ready are both 1. Once ``rb_valid`` is 1, ``rb_valid`` and
``rb_data`` hold until the transfer. ``vox_ready`` may fall without a transfer.
The reserved bits of ``vox_data`` are ignored. After reset, no output is ever
unknown, and ``rb_data`` is known while ``rb_valid`` is 0 too.

The scan ports are present in the RTL for the layout's chains. In the RTL,
``scan_out`` is driven 0, and ``scan_en`` and ``scan_mode`` must be held 0 in
functional operation. With ``scan_mode`` = 1 and ``scan_en`` = 0 the block works
as in functional operation, except that ``clk`` replaces ``pclk`` and both resets
bypass their synchronisers. Each reset then acts at the first rising ``clk`` edge
after it falls instead of the third, and every count given in ``pclk`` cycles is
a count of ``clk`` cycles. No voxel or beat transfers and no access completes at
that first edge or at any later edge until after the release, and after the
release of ``presetn`` no access completes at the first rising ``clk`` edge,
where an access waits, instead of the first three.

Tiles and indices
-----------------

A tile is the run of voxels from the first transfer after reset (or after the
previous tile's last voxel) up to and including the voxel with ``tile_last`` = 1.
The index of a voxel is its position in the tile, from 0. A tile holds at most
4,096 voxels. The 4,096th voxel closes the tile even if its ``tile_last`` bit is
0, and in that case sets the sticky status bit LONG. The following voxel then
starts a new tile at index 0.

A tile holds at least one voxel, since the stream has no transfer that carries
none. A tile whose voxels have no neighbours has an empty rulebook: each of its
26 offsets gets one beat with no valid lane (the empty tile of the test plan).

Hash, owner slice and home window
---------------------------------

The coordinate ``c[20:0]`` is {z[4:0], y[7:0], x[7:0]}, as on ``vox_data``. The
11-bit hash ``h`` is linear over GF(2): bit i is the parity of ``c & M[i]``.

===== ============ ===== ============
bit   M[i]         bit   M[i]
===== ============ ===== ============
0     ``0x00c4aa`` 6     ``0x021a89``
1     ``0x01c530`` 7     ``0x0a8182``
2     ``0x0190f4`` 8     ``0x0992b0``
3     ``0x0c0a81`` 9     ``0x140d26``
4     ``0x023581`` 10    ``0x1f2001``
5     ``0x1222d0``
===== ============ ===== ============

The owner slice is ``h[10:8]`` and the home window is ``h[7:0]``. The masks
spread planes parallel to two axes evenly. A 64 x 64 plane in x and y whose
corner lies on multiples of 64 puts exactly 512 voxels in each slice and two in
each window. At other positions a slice receives 496 to 528 of them and a window
up to five. A plane that contains the z axis spans at most 32 in z. At any
position, a 64 x 32 such plane puts exactly 256 voxels in each slice and at most
two in a window, and a 128 x 32 plane exactly 512 and at most three.

Insertion
---------

Each slice keeps a coordinate list of up to 1,024 entries and a hash table of 256
windows of four slots. A slot holds {valid, coordinate, index}. The slices take
their voxels in index order, and the result is the same as if each voxel were
inserted alone, one after the other:

1. If the owner's list already holds 1,024 entries, the voxel is dropped and
   counted as an overflow. No duplicate search is made.
2. Otherwise windows are read from the home window upwards (modulo 256). In
   each window, a valid slot with the same coordinate makes the voxel a
   duplicate: it is dropped and counted, and its index never appears in the
   rulebook. Otherwise the lowest-numbered empty slot of the first window that
   has one receives the voxel, and {coordinate, index} is appended to the list.

The list therefore holds the slice's distinct voxels in index order. Two
inserts to one window are done in index order, the earlier one taking the lower
slot. The table never fills, because the list is checked first.

A tile in which some slice's list holds more than 768 entries at the end of
ingest is flagged for a split. A tile in which any voxel was dropped as an
overflow is flagged as overflowed. The tile is processed in full either way.

Offsets
-------

The 26 offsets are numbered so that no two consecutive offsets both lie in one
axis plane (both have dx = 0, or both dy = 0, or both dz = 0). A flat tile then
never has two dense offsets in a row, and the drain of one overlaps the queries
of the next.

== ============ == ============ == ============ == ============
k  (dx,dy,dz)   k  (dx,dy,dz)   k  (dx,dy,dz)   k  (dx,dy,dz)
== ============ == ============ == ============ == ============
0  (+1, 0, 0)   7  ( 0,+1,-1)   14 ( 0,-1, 0)   21 (+1, 0,+1)
1  ( 0,-1,-1)   8  (+1,+1, 0)   15 (-1,+1,-1)   22 ( 0,-1,+1)
2  (-1,-1,-1)   9  (-1,-1,+1)   16 (+1,+1,+1)   23 (+1,+1,-1)
3  (+1, 0,-1)   10 ( 0, 0,-1)   17 (-1, 0, 0)   24 (-1,-1, 0)
4  ( 0,+1, 0)   11 (+1,-1, 0)   18 ( 0,+1,+1)   25 ( 0, 0,+1)
5  (+1,-1,-1)   12 (-1,+1,+1)   19 (+1,-1,+1)
6  (-1, 0,+1)   13 (-1, 0,-1)   20 (-1,+1, 0)
== ============ == ============ == ============ == ============

Queries and pairs
-----------------

For each offset k in order 0 to 25, each slice walks its list in order. For a
listed source voxel s at coordinate c, the neighbour coordinate is
c + offset(k). If any component leaves its range (x and y 0 to 255, z 0 to 31)
no query is made. Otherwise a query looks the neighbour up in its owner's
table, window by window from its home window. Each window also has an overflow
bit, which an insert sets when it finds the window full and moves on, and which
the clear resets. The query ends:

- on a valid slot with the neighbour's coordinate (hit);
- on a window with no match that has an empty slot or a clear overflow bit
  (miss), since no insert can have passed it;
- after all 256 windows (miss).

The overflow bits change only how many windows a miss reads, never the pairs.

A hit gives the pair (input index = the neighbour's index, output index = s's
index) for offset k.

Rulebook stream
---------------

============= ==================================================================
bits          field
============= ==================================================================
23:0          lane 0: {input index[11:0], output index[11:0]}
47:24         lane 1
71:48         lane 2
95:72         lane 3
99:96         lane valid, bit 96 for lane 0
104:100       offset k
105           offset-last: the last beat of offset k
106           tile-last: the last beat of the tile (offset 25's offset-last beat)
107           split flag of the tile, on the tile-last beat, else 0
108           overflow flag of the tile, on the tile-last beat, else 0
127:109       reserved, 0
============= ==================================================================

Offsets leave strictly in order 0 to 25. Valid lanes are always lanes 0 to n-1
of a beat. Every beat of an offset but the last carries at least one pair. The
last beat of an offset has offset-last = 1 and zero to four pairs, so an offset
with no pairs gets exactly one beat, with no valid lane. Each pair of the tile
is sent exactly once.

The owner of a pair is the slice that owns its input voxel, and its source is
the slice that owns its output voxel. Within an offset, the pairs of one owner
leave in the order in which their queries reached the owner, and the pairs of
one owner and one source leave in increasing output index. How the pairs of
different owners, or of different sources at one owner, interleave is free.

Tile sequence and throughput
----------------------------

A tile passes through clear, ingest, query and drain.

- Clear. After reset, and after the last query of each tile has been answered,
  every slice invalidates its table, which takes 256 cycles. ``vox_ready`` is 0
  until the clear is done.
- Ingest. One voxel can be accepted each cycle. ``vox_ready`` falls when a
  slice's insert queue is full.
- Query. Queries of a tile start once all of its inserts are done and the
  previous tile's tile-last beat has left. The clear that follows the last
  answer lets the next tile's ingest overlap the end of this tile's drain.
- Drain. Beats leave while the queries run. A stalled ``rb_ready`` stalls the
  queries, without loss.

The split and overflow flags of a tile are latched at the end of its ingest and
copied to the drain flags when its queries start, so a later tile's ingest can't
change the flags that its tile-last beat carries.

The figures below count cycles from the transfer of a tile's first voxel to the
transfer of its tile-last beat, with ``rb_ready`` held at 1, and hold for tiles
that the hash spreads like random ones: each slice's voxels spread through the
stream, its home windows spread over its table, and each offset's queries spread
over the owners. For such a tile of 4,096 voxels whose queries hit at most half
the time:

- It completes within 24,000 cycles as long as no slice lists more than 632
  voxels, and within 24,000 x L / 632 cycles for a heaviest list of L entries up
  to the split threshold of 768.
- Up to 584 voxels in the heaviest slice its queries run at 6 or more a cycle.

Other tiles take longer, because a slice takes one insert and a probe engine one
window at a time:

- A run of voxels of one slice is taken at one voxel every two cycles. An insert
  to the window of the slice's previous insert takes four, and each full window
  that an insert passes adds three.
- A probe engine reads at most one window a cycle, so the query phase lasts at
  least as many cycles as its busiest owner reads windows. Where one owner's
  reads dominate, as in a slice that lists nearly 1,024 voxels and has almost
  every window full, a tile takes about one ``clk`` cycle per window read of its
  busiest owner. The skewed tile of the design review (R1), with 1,012 voxels in
  one slice and few hits, takes 688,061 cycles (Throughput bound run record).

Every tile that we simulated, from random ones to R1, completed within

    B = I + 25 + sum over offsets k of (max(R_k, L + 1) + 150) + 30 + X

cycles. I is the ingest: the voxels taken in order, each one cycle after the one
before and no earlier than its slice has finished the previous insert (two
cycles, four to the previous insert's window, three more for each full window
passed). R_k is the number of windows that the busiest owner of offset k reads,
each query from its home window to the window that holds the coordinate, or to
the first window with an empty slot or a clear overflow bit. L is the heaviest
list, X the part of offset 25's drain that its queries do not hide, and 25 and
30 cycles are the hand-over to the queries and the tail after the last answer.
The 150 cycles an offset are fitted to those runs (140 at most was needed), not
derived. The bound is not proven for a list order that sends each slice's
queries of one offset to one owner at a time, since a generator waits for the
owner of its next query: an offset can then take up to the sum of its owners'
reads.

APB registers
-------------

The APB slave has no wait states, with two exceptions. A CLEAR write waits while
the previous one is still crossing to the core, and an access waits through
``presetn`` and the three rising ``pclk`` edges after its release (section
Resets). Registers are 32 bits wide at word addresses.
An access to an address not listed here, or with ``paddr[1:0]`` not 0, or a
write to a read-only register, completes with ``pslverr`` = 1 and has no
effect. A read that completes with ``pslverr`` = 1 returns 0. A read returns the
register's value just before the rising ``pclk`` edge that raises ``pready``. A
change on that edge shows in the next read.

======= ============ ==== ============ ==============================================
address name         type reset        content
======= ============ ==== ============ ==============================================
0x000   ID           RO   0x52424231   identifier
0x004   STATUS       RO   0            [0] SPLIT, [1] OVERFLOW, [2] LONG (sticky);
                                       [8] BUSY, a tile is in progress; [30] VALID,
                                       a core snapshot has arrived; [31] CORE_RESET
0x008   CLEAR        WO   --           write 1 to [0], [1], [2] to clear the sticky
                                       bits, to [8] to clear DUPLICATES and DROPS;
                                       other bits are ignored; reads 0 without
                                       error
0x00C   TILES        RO   0            tiles completed since core reset, wraps
0x010   DUPLICATES   RO   0            duplicates dropped, saturates at 0xFFFFFFFF
0x014   DROPS        RO   0            overflow voxels dropped, saturates
0x018   TILE_CYCLES  RO   0            last tile, first voxel to tile-last beat
0x01C   QUERY_CYCLES RO   0            last tile, first query to last answer
0x020   LOAD         RO   0            last tile: [10:0] entries of the heaviest
                                       list, [14:12] its slice (lowest on a tie)
0x024   PAIRS        RO   0            pairs sent for the last tile
0x028   SCRATCH      RW   0            free for software
0x02C   IRQ_STATUS   W1C  0            [0] SPLIT, [1] OVERFLOW, [2] LONG,
                                       [3] TILE_DONE; write 1 to clear
                                       (added in release 1.1)
0x030   IRQ_ENABLE   RW   0            the same bits; 1 lets the source drive
                                       ``irq`` (added in release 1.1)
======= ============ ==== ============ ==============================================

Core values (STATUS bits other than VALID and CORE_RESET, and 0x00C to 0x024)
are kept in the ``clk`` domain and copied to ``pclk`` as snapshots. A read
returns the core's value of at most 16 ``pclk`` cycles before. TILE_CYCLES
and QUERY_CYCLES saturate at 0xFFFFFFFF. TILE_CYCLES is the number of rising
``clk`` edges after the one that transfers the tile's first voxel, up to and
including the one that transfers its tile-last beat. QUERY_CYCLES counts from
the first query that any slice sends to the last answer of offset 25.

In the core, the values change on these ``clk`` edges:

- TILES, TILE_CYCLES, QUERY_CYCLES, LOAD and PAIRS change together, on the edge
  after the one that transfers the tile-last beat.
- BUSY rises on the edge after the one that transfers a tile's first voxel, and
  falls on the edge after the one that transfers its tile-last beat.
- SPLIT rises when the tile's inserts are done. OVERFLOW rises, and DUPLICATES
  and DROPS count, when the voxel's insert is made. LONG rises on the edge after
  the one that transfers the 4,096th voxel. Each of these happens before the
  tile's first beat.

A CLEAR write is passed to the core by a handshake and acts there within 8
``pclk`` cycles. An event in the same cycle as its clear sets the bit again, and
a duplicate or drop in the cycle in which the counter clear acts is counted after
the clear. A CLEAR write that meets an earlier one still crossing waits until
that handshake has returned to idle, at most 6 wait cycles (10 in scan mode).

Interrupt
---------

The interrupt was added in release 1.1. Its sources are found by comparing each
core snapshot with the one before it, in the ``pclk`` domain:

=========== ==== ==============================================================
source      bit  set when a snapshot shows
=========== ==== ==============================================================
SPLIT       0    STATUS.SPLIT at 1 where the snapshot before showed 0
OVERFLOW    1    STATUS.OVERFLOW at 1 where the snapshot before showed 0
LONG        2    STATUS.LONG at 1 where the snapshot before showed 0
TILE_DONE   3    TILES different from the snapshot before
=========== ==== ==============================================================

A source sets its IRQ_STATUS bit on the rising ``pclk`` edge after the one
that takes the snapshot, whether or not it is enabled. The bit stays set until
software writes 1 to it at 0x02C, and a 0 written leaves it as it is. ``irq`` is
a register on ``pclk``, the OR of the IRQ_STATUS bits whose IRQ_ENABLE bit is
1, one ``pclk`` cycle after IRQ_STATUS and IRQ_ENABLE have those values. A core
event that a snapshot can see (a tile-last beat, a sticky bit rising) therefore
reaches IRQ_STATUS within 17 ``pclk`` cycles and ``irq`` within 18, unless a
reset intervenes (section Resets).

A write to IRQ_STATUS or IRQ_ENABLE takes effect on the rising ``pclk`` edge
that raises ``pready``, at the end of the setup phase, and ``irq`` follows on
the next edge, the one that completes the access. Clearing the last enabled bit
therefore takes ``irq`` to 0 on the edge that completes the write.

Several tiles completed between two snapshots set TILE_DONE once. A sticky bit
that software clears by CLEAR and that the core sets again before the next
snapshot shows no rise, so it raises nothing, and the bit then stays 1 in
STATUS, so later events of that source raise nothing either. Software that
clears a sticky bit by CLEAR therefore reads STATUS again 24 ``pclk`` cycles
after the CLEAR completes, and treats the bit found set as a new event. Bits
[31:4] of both registers read 0 and ignore writes. Both registers and ``irq`` work as usual while
STATUS.CORE_RESET reads 1 or VALID reads 0.

Resets
------

``rst_n`` and ``presetn`` are asynchronous at the pins. Each is synchronised in
its own domain and acts synchronously.

================ =============== ======================================================
reset            minimum length  effect
================ =============== ======================================================
``rst_n``        32 ``clk``      The core's state, the tile in progress and its
                 cycles and 4    pairs are lost. No voxel or beat transfers at the
                 ``pclk`` cycles third rising ``clk`` edge after ``rst_n`` falls or
                                 at any later edge until after the release, since
                                 ``vox_ready`` and ``rb_valid`` are 0 at those
                                 edges. Transfers at the first two edges belong to
                                 the tile that is lost. After the release the clear
                                 runs and ``vox_ready`` rises within 300 cycles.
                                 The next voxel starts a tile at index 0.
                                 The APB side sees STATUS.CORE_RESET = 1 and VALID
                                 = 0 until the first snapshot after the release,
                                 at most 16 ``pclk`` cycles after it.
                                 IRQ_STATUS, IRQ_ENABLE and ``irq`` keep their
                                 values (release 1.1).
``presetn``      4 ``pclk``      The APB registers return to their reset values.
                 cycles          No access completes at the third rising ``pclk``
                                 edge after ``presetn`` falls or at any later edge,
                                 up to and including the third rising ``pclk``
                                 edge after ``presetn`` rises, since ``pready`` is
                                 0 at those edges. An access that meets those
                                 edges waits. The core is not affected. VALID
                                 is 0 until the first snapshot, at most 16 ``pclk``
                                 cycles after the release. IRQ_STATUS and
                                 IRQ_ENABLE are 0, and ``irq`` falls at the third
                                 rising ``pclk`` edge after ``presetn`` falls
                                 (release 1.1).
================ =============== ======================================================

STATUS.CORE_RESET rises within 4 ``pclk`` cycles after ``rst_n`` falls, since the
core's reset crosses to ``pclk`` through a synchroniser. While it reads 1, or
before the first snapshot, the core registers read 0, STATUS reads
{CORE_RESET, VALID = 0, 0...}, and a CLEAR write completes with ``pslverr`` = 1
and no effect. A CLEAR that completes before CORE_RESET rises is lost with the
core's state. ID, SCRATCH, IRQ_STATUS and IRQ_ENABLE work normally. If
``rst_n`` is low when ``presetn`` is released, the first access may read STATUS
as 0, and CORE_RESET reads 1 from the next.

No interrupt source is set while STATUS.CORE_RESET reads 1, nor by the first
snapshot after either reset, since that snapshot has no valid one before it
(release 1.1). A core event during ``presetn``, or before the first snapshot
after its release, raises no interrupt, and one in the 16 ``pclk`` cycles before
either reset falls may be lost. The first access after either
release, even in the first ``pclk`` cycle that ``pready`` may rise, reads and
writes IRQ_STATUS and IRQ_ENABLE as in normal operation: after ``presetn`` both
read 0, after ``rst_n`` they hold what they held before the core reset.

Snapshots and CLEAR writes cross by four-phase request and acknowledge
handshakes. A reset of either side during a handshake leaves no lasting
effect: the side that comes out of reset waits for the other to return to idle.
After ``presetn`` the APB side acknowledges the snapshot request that waited
through the reset without taking it, since that snapshot may be older than the
reset, so the first snapshot after the release is one that the core took after
it (release 1.1).
A CLEAR cut by a core reset is lost, since the core's state is lost anyway. A
CLEAR cut by ``presetn`` may or may not act. This includes a CLEAR write whose
access waits through ``presetn``: it completes after the release with
``pslverr`` = 1, since no snapshot has arrived yet, and that error does not
tell whether it acted.

Feature bus
-----------

``ft_out[255:0]`` is ``ft_in[255:0]`` delayed by exactly four ``clk`` cycles,
and ``ft_out[511:256]`` is ``ft_in[511:256]`` delayed the same way. The bus has no
reset and no handshake, and ``rst_n`` does not affect it.

Contention
----------

================================ ==================================================
requests that meet               outcome
================================ ==================================================
two inserts to one window        in index order; the earlier takes the lower slot
a duplicate coordinate           the first kept; later ones dropped and counted
eight generators to one owner    round-robin; the interleave of sources is free
a full store half                the owner stalls; nothing is lost
a slow ``rb_ready``              every stage stalls in turn; nothing is lost
an APB access in core reset      see Resets
a CLEAR write during a CLEAR     ``pready`` stays 0 until the first has crossed,
                                 at most 6 wait cycles (10 in scan mode)
a handshake cut by a reset       see Resets
an IRQ_STATUS clear and a new    the bit stays set, and ``irq`` stays 1 if it is
event of the same source in one  enabled (release 1.1)
cycle
an IRQ_STATUS clear and an event the cleared bit falls and the other is set
of another source in one cycle   (release 1.1)
an interrupt event during        lost, and the first snapshot after the release
``presetn`` or a core reset      raises nothing (release 1.1)
an IRQ_ENABLE write and an event ``irq`` rises one cycle after both have taken
in one cycle                     effect (release 1.1)
================================ ==================================================
