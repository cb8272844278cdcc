Pontefract-RBB plan
===================

The rulebook builder (RBB) takes one tile of lidar voxels and produces the
rulebook of a 3x3x3 submanifold sparse convolution over it. The chip has two
builders, one for each sparse-convolution engine, and we implement one block,
``rbb_top``, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). The block has two levels.
The partition ``rbb_slice`` is hardened once and placed eight times, and the top
logic sits in a spine between the two columns of partitions.

The interface specification fixes what is seen at the ports and registers (the
hash, the offset numbering, the probe rule, the rulebook format, the resets),
and the slice interface fixes the ports and flow control between the two
levels. This plan covers how we build the block to meet them.

Operation of a tile
-------------------

The offset sequencer takes each tile through four phases.

- Clear. Each slice writes one row of all four hash-table banks per cycle, so
  the 256 rows take 256 cycles. The clear runs after every reset and after the
  last query of a tile has been answered, where it overlaps the final drain.
  ``vox_ready`` stays 0 until it ends.
- Ingest. The block accepts one voxel a cycle. Its index is its position in the
  tile. The 11-bit hash of its coordinate gives the owner slice (``h[10:8]``) and
  the home window (``h[7:0]``). The owner appends {coordinate, index} to its
  coordinate list and inserts the voxel into its hash table. The insert probe
  finds duplicates, which are dropped and counted. The tile-last voxel ends the
  ingest.
- Query. Queries start when every slice has finished its inserts. For each
  offset in the order of the interface specification, each query generator
  walks its own list, adds the offset, drops neighbours outside the coordinate
  range, hashes the rest and sends the 38-bit query {neighbour coordinate 21,
  source index 12, offset 5} to the owner slice through the crossbar. After its
  last query of an offset the generator sends one end-of-offset marker, which
  the crossbar input copies into all eight of its virtual output queues (VOQs).
  The owner's probe engine looks the neighbour up. A hit gives the pair (input
  index = neighbour's index, output index = source's index), and the reorder
  buffer (ROB) retires it in arrival order into the rulebook store.
- Drain. The merge sends the offsets in order 0 to 25, four pairs a beat, and
  marks the last beat of each offset. An offset without pairs still gets one
  beat with no valid lane. The last beat of offset 25 carries tile-last and the
  tile's split and overflow flags.

The next tile's ingest starts as soon as the clear is done, but its first query
waits until the previous tile-last beat has been accepted. Split and overflow
are latched per tile at the end of ingest, apart from the sticky status bits,
and loaded into a drain copy when the tile's queries start. A short next tile
therefore cannot change the flags before the previous tile-last beat leaves
(design review, R12).

A tile is flagged for a split when a slice lists more than 768 entries, and it
is still processed in full. A slice that already lists 1,024 entries drops
further voxels of the tile and counts them as overflow. Both conditions set
sticky APB status bits and travel on the tile-last beat (``rb_data[107]`` split,
``rb_data[108]`` overflow).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - level
     - unit
     - job
   * - top
     - ``rbb_ingest``
     - skid buffer on ``vox_``, indexing, slice hash, insert bus to the eight
       slices with ``INS_DEPTH`` credits each
   * - top
     - ``rbb_xbar``
     - 8x8 crossbar for 38-bit queries, VOQs of ``VOQ_DEPTH``, round-robin per
       output, credit flow control, offset barrier per output
   * - top
     - ``rbb_offset_seq``
     - phase machine, offset start, collection of the slices' done levels
   * - top
     - ``rbb_merge``
     - eight drain inputs to the ``rb_`` stream
   * - top
     - ``rbb_apb_regs``
     - APB slave on ``pclk``, control and status crossing to ``clk``
   * - slice
     - ``rbb_coord_list``
     - 4 x fakeram7_256x34, 1,024 entries of {coordinate, index}
   * - slice
     - ``rbb_hash_table``
     - 4 x fakeram7_256x34, slot {valid, coordinate, index}, window w is row w
       of the four banks
   * - slice
     - ``rbb_insert``
     - reads a window, takes its first empty slot and writes it, serialises
       inserts that meet in one window
   * - slice
     - ``rbb_query_gen``
     - list walk, offset add, range check, hash, query register next to the
       spine-facing pins
   * - slice
     - ``rbb_probe``
     - probe queue of ``PQ_DEPTH``, window issue, compare, ROB of
       ``ROB_DEPTH`` entries
   * - slice
     - ``rbb_rb_store``
     - 4 x fakeram7_256x32, two halves of 128 rows of four pairs, one half per
       offset parity
   * - slice
     - feed register
     - 256 flops of the feature bus, one stage per partition
   * - both
     - wrappers
     - ``rbb_sram_*``, ``rbb_clock_gate`` (ICGx1), ``rbb_clock_mux``,
       ``rbb_sync``, ``rbb_reset_sync``

Each slice has 12 SRAMs, so the block has 96. The fakeram7_256x34 is
8.93 x 42.0 um (375.1 um2) and the fakeram7_256x32 is 8.36 x 42.0 um
(351.1 um2), so a slice carries 8 x 375.1 + 4 x 351.1 = 4,405 um2 of SRAM.

The kit's fakeram simulation models OR each write into the old word and read X
while ``ce_in`` is low, so they can neither clear the table nor reuse a store
row (design review, R3). The ``rbb_sram_*`` wrappers come with our own
behavioural models of the same macros, with plain writes and an X read without
``ce_in``. Every simulation of the project uses them, and the sign-off
configuration names them as the macro models.

Probe rules
-----------

A query reads one four-slot window per cycle, starting at its home window and
going upwards modulo 256. It ends on a matching valid slot (hit), on a window
with an empty slot (miss), or after 256 windows (miss on a full table).

- The path from the registered window data to the next window address is one
  cycle, so one query can probe only every second cycle. Two or more queries in
  flight interleave to keep the banks busy.
- A query that continues has priority over a new one.
- The ROB allocates in probe-queue order, completes out of order and retires in
  order.
- A full store half stalls retirement, which stalls the probe engine, which
  holds back the credits of its crossbar output.

Offset barrier and store
------------------------

Each owner keeps its own barrier at its crossbar output. The output passes
queries of offset k+1 only after it has passed the eight end-of-offset markers
of k. Every VOQ keeps its entries in arrival order, and the output skips a
queue whose head belongs to a later offset, so the older offset always moves.
All of an owner's offset-k queries therefore arrive before any of k+1, and
pairs leave a slice in the order its queries arrived, across offsets too
(design review, R1 and R4).

The owner passes markers through its ROB and raises its done level for offset
k when the eighth marker of k retires. Store half p holds offset k with
k mod 2 = p as a 512-pair FIFO, which the merge drains while it fills. A pair of
offset k that retires while its half still holds another offset waits. When
offset k is complete, the half sends its last row with ``dr_last`` set, or a
row with no lanes and ``dr_last`` if it holds nothing of k. Generators may run
ahead into the next offset while the owners finish, which hides most of the
imbalance between slices within one offset.

The merge serves the offset it is on from any slice that has a row of it ready,
in round-robin order, and it never waits for one slice while another has a row
ready. It moves to offset k+1 after the eighth ``dr_last`` of k.

Each beat's offset field is the granted row's ``dr_offset``, taken with its
pairs. The merge's own offset count only runs the barrier (which slices are done
with k, and the tile's end). We kept the slice's five ``dr_offset`` pins for
this, rather than drop them, so that a row which left a slice under the wrong
offset shows at ``rb_data`` instead of being relabelled by the merge. It costs
15 flops a slice and a 5-bit OR beside the 96-bit data OR in the merge.

Deadlock. We argue that the oldest offset not yet sent, m, the one the merge is
on, always completes.

- Every offset older than m has left the block, so each half of m's parity holds
  only pairs of m, and the merge takes them as they come from any slice.
- While some generator has not yet sent its marker of m, no output passes
  anything newer than m. Each probe queue and ROB then holds only work of m,
  because older offsets have left, and its pairs retire into a half that the
  merge is draining. The owner keeps returning credits, so every generator can
  send the rest of m.
- Once all markers of m are sent, every owner finishes m in the same way and
  sends its ``dr_last``. Its ROB retires in order, so its work of m is done
  before any pair of m+1 can wait for space. An owner that has run ahead into m+1 fills the other
  half, which holds nothing older than m+1 because m-1 has already left.

The round-robin merge is required by the second point. A merge that drains
slices one after another waits for slice a to finish offset m while slice b
holds more than 512 pairs of m. Slice b's half fills, its ROB and probe queue
stop, and its credits stop. A generator whose next query of m goes to slice b
then stalls before it has sent its remaining queries and its marker to slice
a, so slice a never finishes and the block hangs (design review, R11). A
slice can own up to 1,024 voxels and get a hit on each of them in one offset,
so this is an ordinary case of a dense or skewed tile.

Throughput budget
-----------------

The requirement is 6 queries per cycle at 32 ROB entries, and a full tile of
4,096 voxels whose queries hit at most half the time within 24,000 cycles. We
budget the phases as follows.

================================== ============= =====================================
phase                              cycles        source
================================== ============= =====================================
ingest                             4,096         one voxel a cycle
query                              17,750        26 x 4,096 / 6 queries a cycle
clear                              about 260     256 rows and the phase handshake
pipeline fill and final drain      about 200     estimate from the pipeline depths
total                              about 22,300  1,700 cycles (7%) under 24,000
================================== ============= =====================================

The clear falls before the first voxel is accepted, so the measured
``tile_cycles`` does not contain it. We keep it in the budget as margin.

The heaviest slice sets the length of the query phase, not the average one.
When 4,096 voxels spread over eight slices by the hash, the largest list holds
about 545 entries on average and 559 at the 90th percentile (mean 512, standard
deviation 21). That slice owns a share of the queries that depends on the hit
rate, because hits go to the owner of an existing voxel and misses spread evenly.

- At 50% hits it owns (545 / 4,096 + 1 / 8) / 2 = 12.9% of the queries.
- At 0% hits it owns 1 / 8 = 12.5%, but every query is a miss, and a miss costs
  more windows than a hit.

Expected windows per query under linear probing in four-slot windows with a
uniform hash:

=========== ====== ===== ====== ==========================
list size   load   hit   miss   miss with overflow bits
=========== ====== ===== ====== ==========================
512         0.50   1.05  1.23   1.09
545         0.53   1.06  1.29   1.12
600         0.59   1.09  1.42   1.19
=========== ====== ===== ====== ==========================

A probe engine reads one window per cycle. At 6 queries a cycle the hot
engine's busy fraction is its hits per cycle times the windows per hit plus its
misses per cycle times the windows per miss. At 545 entries and 50% hits this is
3 x 0.133 x 1.06 + 3 x 0.125 x 1.29 = 0.91.

=========== ======== ==================== ==========================
list size   hits     probe engine busy    with overflow bits
=========== ======== ==================== ==========================
545         50%      91%                  84%
545         0%       97%                  84%
600         50%      101%                 92%
600         0%       107%                 89%
=========== ======== ==================== ==========================

The generator of a slice with 545 entries walks 26 x 545 = 14,170 entries in
17,750 cycles, so it is 80% busy (88% at 600 entries).

The margin of the hot probe engine is under 10% at the average heaviest load
and gone at 600 entries. A per-window overflow bit (256 flops a slice, set when
an insert passes a full window and cleared with the table) lets a miss end at
the first window that no insert has passed. It brings the hot engine back to
84% to 92%. Without the bits, a tile at 600 entries and few hits still meets
24,000 cycles (about 23,500 with a fully busy engine), but its query phase
stretches to about 19,000 cycles, which is only 5.6 queries a cycle. The
queueing model showed that the bits are needed, so every slice has them, and it
sized the probe queue, the VOQs and the insert credits for the hottest slice
with the offset barriers in place.

The measured figures below come from the testbench on the RTL at the depths of
the package, or from the Queueing model runs record. The busy fraction of a
probe engine is its window reads over the 17,749 cycles that 6 queries a cycle
allow, as in the tables above.

=================================== ========== ================== ============================================
figure                              planned    measured           source
=================================== ========== ================== ============================================
queries per cycle, lidar tile       6.0        7.24 (525 entries) testbench, workload tile at 48% hits
queries per cycle, low-hit tile     6.0        6.38 (580 entries) testbench, low-hit tile
hot probe engine busy, 50% hits     91%        78% (525 entries)  Queueing model runs, lidar tiles
hot probe engine busy, 0% hits      97%        89% (577 entries)  Queueing model runs, section Overflow bits
overflow bits                       open       added              Queueing model runs, section Overflow bits
queue depths (PQ, VOQ, INS)         8, 4, 8    16, 6, 4           Queueing model runs, sections Depths and
                                                                  Crossbar depth after synthesis
tile cycles, full tile, 48% hits    22,300     18,873             testbench, workload tile
tile cycles, heaviest slice 632     < 24,000   23,755             Queueing model runs, section Crossbar
                                                                  depth after synthesis
tile cycles, heaviest slice 700     --         25,925             testbench, heavy tile
queries per cycle, xy, xz, yz       6.0        7.87, 7.93, 7.94   Queueing model runs, section Results
=================================== ========== ================== ============================================

The model's cycle counts are at ``VOQ_DEPTH`` 8, the depth it chose before the
top was synthesised. At 6 the lidar tiles take up to 2.8% more cycles and the
low-hit tile runs 6.23 queries a cycle in the model. The sweep of the heaviest
slice load was repeated at 6 (Queueing model runs, section Crossbar depth after
synthesis).

The interface specification states 632 entries as the heaviest slice load at
which a full tile still meets 24,000 cycles, and 584 as the load up to which
its queries run at 6 a cycle. Tiles whose heaviest slice lies between 632 and
the split threshold of 768 are slower, roughly in proportion to the load, and
are a known limit. At 768 entries the generator alone needs 26 x 768 = 19,968
cycles. The design review estimated about 34,000 cycles for such a tile (R6),
and the queueing model gives 27,205 to 27,973. A completely full table ends a
miss only after 256 windows, which is slow but bounded.

Crossbar. An input-queued 8x8 crossbar with one queue per input saturates near
62% of its ports under uniform traffic because of head-of-line blocking, which
is about 5 queries a cycle. We therefore give each input one VOQ per output.

Output. At 6 queries a cycle and 50% hits the block makes 3 pairs a cycle
against 4 pairs a beat. A flat tile makes nearly one pair per query in the
offsets that lie in its plane, more than the merge can send. In raster order
the eight offsets with dz = 0 of a ground tile came one after another and held
the block to about 5.4 queries a cycle (design review, R10). With the offset
numbering of the interface specification no two consecutive offsets lie in one
axis plane, so the drain of a dense offset overlaps the queries of a sparse
one.

Clocks, resets and test
-----------------------

=========== ======================== ============================ =======================================
clock       ``func``                 ``shift``                    source
=========== ======================== ============================ =======================================
``clk``     1.0 ns                   10 ns                        west edge at the middle channel, H-tree
                                                                  root at the spine centre
``pclk``    10 ns, asynchronous to   replaced by ``clk`` through  west edge
            ``clk``                  ``rbb_clock_mux`` when
                                     ``scan_mode`` = 1
=========== ======================== ============================ =======================================

- ``rst_n`` and ``presetn`` are asynchronous at the pins. Each goes through an
  ``rbb_reset_sync`` (two flops) in its own domain and then acts as a
  synchronous reset, because ASAP7 has no scan flop with an asynchronous reset.
  Each slice registers the core reset once more. ``scan_mode`` bypasses the
  synchronisers so that the reset is controlled from the pin in test.
- Control and status cross between ``pclk`` and ``clk`` by four-phase request
  and acknowledge handshakes through ``rbb_sync``. The interface specification
  gives the effect of each reset alone, in the middle of a handshake too, and
  the minimum length of each reset (section Resets).
- The modes are ``func`` and ``shift``. An odb script swaps in scan flops
  (SDFHx cells) and stitches them by location into eight chains per slice and
  four at the top, 68 chains in all, balanced within 10%. Clock gates take
  ``scan_en`` as their test enable.
- ``rbb_clock_gate`` also opens while the synchronous reset is asserted
  (enable or reset). A register behind a gate would otherwise never see its
  reset (design review, R7).

Clock tree
----------

The H-tree is our own script, on M6 and M7 with a non-default rule, and every
buffer of it stands in the spine. The figures below are those of the outline
(393.552 x 380.160 um). The spine runs from x = 172.8 to 220.8 um, its centre
is at x = 196.8 um, and ``clk`` enters the west edge at y = 190.1 um in the
middle channel.

- A port buffer at the west core edge and a repeater half-way drive 196 um
  along the middle channel to the root at the spine centre.
- The trunk runs 95 um up and down from the root to two branch points in the
  channels between rows 0 and 1 (y = 284.9 um) and rows 2 and 3 (y = 95.0 um).
- From each branch point, stubs of about 23 um reach a side buffer at each
  spine edge.
- Each side net runs 47 um up and down to the tap buffers, which stand in the
  spine row beside the partition clock pins at the partitions' mid-height
  (y = 332.3, 237.5, 142.7 and 47.9 um).

Every tap is therefore 196 + 95 + 23 + 47 = 361 um from the pin and six
buffers deep (five BUFx16f and a BUFx12f tap), with the same wire. The tap
spread then comes only from what else hangs on the side nets.

Spine taps and regions
~~~~~~~~~~~~~~~~~~~~~~

The spine's own registers hang off the H-tree at the level of the partition
taps. Beside each partition tap, one row nearer the branch and on the same
side net, a spine tap of the same BUFx12f drives the spine sinks of its region.

- Each clock gate is first moved to the centroid of its registers, so that a
  gated branch is short. A crossbar slot gate then sits in the middle of its
  34 registers.
- Every spine sink (register clock pin or clock-gate clock pin) joins the spine
  tap nearest to it. The clock mux's test input is the exception (see below).
- Sinks more than half a spine width (24 um) beyond the spine edge go on a
  channel tap, a third BUFx12f on the same side net. These are the ingest,
  merge and APB core side in the middle channel, up to 170 um out. On the
  spine tap's own net they stretched the region's tree, and the sinks beside
  the tap came 50 ps after those at the far end.
- Each side has one channel tap. The nearest tap split the middle channel's
  sinks between the north and south regions at the channel's middle line, so
  one unit's registers (the ingest buffer) sat on two trees matched only at
  SS; at FF they came 60 ps apart and the routed top of the make signoff run
  at 74c489b missed functional hold by 7.9 ps between them. Every channel sink
  of a side now joins the region that holds most of them.
- Each unit's spine sinks in the four regions beside the middle channel hang
  on the one of them that holds most of the unit's sinks, where they lie
  within 60 um of its spine tap (``TOP_UNIT_REACH_UM``); the crossbar, in all
  eight regions, keeps the nearest tap. Without the reach, the routed top at
  ``736c424`` had a leaf net 88 um long and 94 ps of clock slew at TT.
- A clock pin that the tree builder leaves open joins the net of its nearest
  neighbour of the same kind (clock gate or register) on a tap's tree, with a
  warning (FLW-849) that names it, and the tree step and global route stop if
  one is still open. Its cause is given below the table.
- A register's clock pin on a tap's tree that lies more than 50 um from its
  leaf buffer (``TOP_LEAF_REACH_UM``) joins the net of its nearest neighbour
  on a tap's tree, with a warning (FLW-856). The builder's sink clusters can
  take in a lone register across the channel: at 7341471 it hung
  ``u_offset_seq/pairs[12]`` on a leaf buffer at the west die edge, 128 um
  away (112 ps of clock slew at FF on estimated wires, 66 ps after the
  spine's mean). Every other register pin of that tree and of the tree at
  a1d2db9 lay within 47 um of its leaf buffer. Pins behind a clock gate keep
  their net and are only named (FLW-857).
- The lockup latch that takes ``scan_in[66]`` ahead of the APB registers
  stands at the spine's west edge on the scan port's line, among registers
  that the spine taps clock near the mean. Placed with the first APB register
  at the die's west edge, it hung on the far leaf of the west channel tap's
  tree, 51.9 ps after the port registers' mean at FF in the run at a1d2db9
  (sign-off allows 50 ps).

The tree builder grows a local tree on each spine and channel tap and below each
clock gate (``-clk_nets``, 412 nets), and nothing on the trunk. The regions
come out as follows.

====== ============= ============== ==================== ======================
region spine sinks   channel sinks  registers on the tap registers behind gates
====== ============= ============== ==================== ======================
0      125           0              82                   1,467
1      213           265            429                  1,689
2      245           207            398                  2,003
3      173           0              114                  2,011
4      119           0              76                   1,467
5      203           20             164                  2,011
6      210           10             167                  2,032
7      145           0              107                  1,297
====== ============= ============== ==================== ======================

The tree builder builds each listed net alone, so it does not balance a
region's gated registers against its ungated ones. On the placed top the gated
registers came 391 to 401 ps after the clock edge at SS and the ungated ones
311 to 360 ps, against 412 ps for the middle of the partitions' flops.

The open clock gate of FLW-849 comes from what the builder does with the gates
it is given. It moves the driver of every listed net, so every clock gate, to
the centre of the bounding box of that net's clock pins, and it keys a net's
sinks by position when it clusters them. Of two gates on one tap's net that
land on the same point, only one is clustered, and the other keeps no clock.
The slots of a crossbar queue interleave their registers in one column, so
their boxes can share a centre while their centroids differ. On the placement
of the make signoff run at 74c489b, which the tree runs up to d427e48 reused,
the registers of ``g_output[7].g_queue[4].g_slot[2]`` and
``g_output[7].g_queue[5].g_slot[2]`` have different boxes centred on one
point, (209.17, 51.97) um. The builder moved both gates there from centroids
3 um apart, both clock pins came to (209.654, 52.082) um, and the gate of
queue 4 came out open. Release 1.0's placement has no such pair (after the
builder the nearest two gate clock pins are 0.135 um apart), and its tree step
logged no FLW-849. The fix changes the tree, so it waits for a base release:
the tree step legalises the gates at their centroids and holds them FIRM
through the builder, and the step after the builder releases them. In a trial
on both placements, up to the builder and the legalisation after it, no gate
moved, no clock pin was left open, and the placement stayed legal.

Matching the spine to the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A partition's flops see the clock at its tap plus the slice's own flop
arrivals behind its clk pin, as the slice's targets report gives them on the
routed slice (``clock_tap_earliest`` and ``clock_tap_latest``): midway between
early and late, as the top's own registers are read, and counted from the clk
net's loads with the top's tap buffer (BUFx12f) driving the pin. On the slice
of the make signoff run at ``74c489b`` they are 134.5 to 157.4 ps at SS and
79.2 to 101.1 ps at FF. Until commit ``6015b54`` the match used the slice's
late arrivals behind the BUFx2 of its own SDC (155.2 to 181.2 ps at SS), which
flat timing showed 37 ps later than the flops really are, so the spine was
hung that much after the partitions (design review C9). The Liberty view's
clock tree path (141.2 to 198.7 ps at SS) also counts the SRAM clock pins and
the derates, so we do not use it for the match.

- Each region's target is its tap's arrival at SS plus the middle of the
  slice's flops plus 5 ps.
- Delay cells go in front of the spine tap, the channel tap and the branches
  below them, top-down. A branch gets the delay that brings its latest leaf
  net up to the target, and no leaf is left more than 15 ps early. A stage may
  overshoot by 5 ps, hence the 5 ps added to the target.
- The cells are BUFx4f, BUFx2 and HB1 to HB4 (20 to 71 ps each at SS), with
  their delays measured on the placed top. A chain is the shortest of up to
  eight cells within 2.5 ps of the delay asked for, or else the nearest. After an HB4 the next buffer's
  input sees at most 60 ps of slew at SS (flow/rbb_top/config.mk).
- The partition taps are never padded. If a region's spine is late, the match
  would be made by delay cells at the partition tap, which costs tap spread.
- The APB clock behind the clock mux is balanced the same way, its ungated
  registers delayed to its gated ones (92 ps apart as built).
- The clock mux's test input takes ``clk`` to the APB registers in shift mode.
  It must see the clock about 190 ps before the spine's registers, which is
  ahead of the taps, so it joins ``clock_port`` where that net passes it and
  delay cells make up the rest. The delay is corrected from the APB registers'
  arrival measured with ``scan_mode`` at 1.

This match rests on placement estimates. The routed ECO stage (``make
top-eco``, flow/scripts/top_eco.tcl, on the routed top ahead of finish)
measures it again on the extracted top at SS, with the taps' extracted
arrivals as the reference. The stage repairs slew, setup and hold on the
extracted top (every net first estimated from placement, then the SPEF read
over it, so that a new net keeps a placement estimate; on the SPEF alone the
resizer read new nets on wire load models, with no wire, and its buffers broke
setup and slew after the re-route), with small margins of its own (setup 10 ps,
hold 8 ps, scan inputs 4 ps, ports in shift 8 ps), legalises the changed cells
with every other cell locked, and
routes the whole top again: globally in a session of its own
(flow/scripts/top_eco_route.tcl) and in detail by the flow's route step.
Rerouting only the changed nets on guides of their own stopped the detailed
router in four trials on the release top (runs/rbb_top_route.rst).

The re-route moves every wire, so the ECO's margins can be eaten by it: on the
top run started at d427e48 one scan input ended 0.26 ps short of hold at FF
after a 4 ps margin, and one input port's net, which repair_design does not
buffer because a port drives it, read 320.8 ps of slew against 320 ps. A
touch-up stage (``make top-touchup``, flow/scripts/top_touchup.tcl) follows
the finish: on the finished top's extraction it gives each hold endpoint under
1 ps at FF a slower threshold flavour of its launching register (one layout,
no routing), kept only where the register's setup slack stays above the ECO's
setup margin, and puts a buffer beside each input port whose net passes
310 ps, routing only those nets again. The finish then runs again. On the
top of that run the swaps mended hold in its own timing (-0.26 to +7.06 ps),
but the port buffer's net kept 11 router markers against feedthrough wires
at a partition's edge on guides of its own, so the port buffer goes into the
routed ECO, ahead of its whole-top re-route, in the next run; no touch-up
result has been signed off yet.

- A region whose spine registers' mean lies more than 10 ps
  (``TOP_CLOCK_ECO_PS``) after the middle of its partition's flops loses delay
  cells from the chain in front of its spine and channel taps, nearest the tap
  first, up to its excess.
- A region more than 10 ps early gets delay cells as after the tree.
- The partition taps are never touched, and the changed clock nets are routed
  again with the rest of the ECO.

On the first routed top, whose trunk had the same wires, the taps came 80 ps
earlier at SS than estimated and the spine's registers only 9 ps earlier. A
region then lands late, which only the removal of delay cells can correct.

Budget
~~~~~~

- Insertion, 600 ps at most. About 240 ps above the taps at SS (235 to 239 ps
  measured at the tree), and 162 to 191 ps inside a partition, to which the
  spine's local trees are matched. That is about 430 ps, with about 170 ps to
  spare.
- Tap spread, 25 ps at both corners. The taps see the same wire and buffers,
  so only the side-net loads differ.
- Flop skew across both levels, 100 ps. A region's spine registers may sit up
  to 30 ps either side of the middle of their partition's flops. With the taps
  within 25 ps this gives at most 25 + 60 = 85 ps, and the partitions alone
  take 25 + 29 = 54 ps.
- The sign-off check holds clock-pin slew to 60 ps at the typical corner on
  ASAP7. The tree is built for that corner only; the slow corner is not held
  to it. The clock report gives the worst register clock-pin slew at SS in
  each mode (99.5 ps on the routed top at 8affc09/736c424, on the leaf net of
  u_offset_seq that read 94.3 ps at TT at sign-off), and each region's
  earliest and latest spine register against its partition's middle.

The table gives the routed, extracted figures of release 1.0, the make
signoff run at ``64ed41d`` (``make top-clock-check``, functional mode; make
signoff run record, section Release 1.0, which holds the H-tree report's
excerpt), beside those of the closure run at ``a1d2db9`` and of the first
routed top of the make signoff run at ``2f187ef``, which still hung the spine
on one tree below the root.

====================================== ======== ================ ====================== ======================
figure                                 target   ``2f187ef``      ``a1d2db9``            ``64ed41d`` (1.0)
====================================== ======== ================ ====================== ======================
tap spread, SS / FF                    25 ps    32.9 / 27.5 ps   5.0 / 4.5 ps           3.6 / 2.9 ps
insertion delay, SS / FF               600 ps   607.5 ps (SS)    429.2 / 288.4 ps       428.8 / 281.0 ps
flop skew across both levels, SS / FF  100 ps   155.3 / 119.8 ps 75.1 / 69.0 ps         76.0 / 63.6 ps
spine mean from its partition's middle 30 ps    not measured     +8.2 to +20.1 ps (SS), +7.6 to +20.0 ps (SS),
                                                                 -0.3 to +10.1 ps (FF)  -0.5 to +10.0 ps (FF)
port register from the mean, SS / FF   50 ps    not measured     46.8 / 51.9 ps         47.8 / 42.1 ps
====================================== ======== ================ ====================== ======================

The last row is sign-off's: every register on a port path must see the clock
within 5% of the period of the mean arrival at every corner. In the run at
``a1d2db9`` the lockup latch at the head of the APB chain, which captures
``scan_in[66]``, missed it by 1.9 ps at FF, on the latest leaf of region 1's
channel tap (the west edge strip, 170 um from the spine). Moving such a
register's clock pin up its own clock path in the routed ECO put it on a 67 um
stub and broke the clock-pin slew limit (89.6 ps at TT). The latch now stands
at the spine's west edge, where the spine taps clock it near the mean (section
Clocking): in release 1.0 (and before it in the release attempt at
``7341471``) the port registers read at most 47.8 / 44.0 / 42.1 ps from the
mean at SS / TT / FF, the worst being ``u_apb_regs/snap_core[60]``, the head of
chain 65, on the same channel tap's far leaves. The margin there is 2.2 ps; the
channel tap's far leaves still come 40 to 60 ps after the region's other
registers, and balancing them (or a tap of their own on the clock feed along
the middle channel) would widen it.

Insertion, skew and tap spread have one measure, which ``make
top-clock-check`` and ``make targets-top`` both apply. Each register's rising
arrival is taken midway between its early and late arrival and counted from
the clock edge at the ``clk`` port, driving cell included. A partition's flops
lie at its tap's arrival plus the slice's own flop arrivals behind the top's
tap buffer (``clock_tap_earliest`` and ``clock_tap_latest``). The late and
early arrivals carry the SDC's 5% derates, which are timing margins and no
part of the tree. The targets of release 1.0 took late arrivals, counted from the port
net's first load, and the slice's flops behind its own SDC's BUFx2. They read
453.5 ps and 82.2 ps at SS (296.8 ps and 68.9 ps at FF) against the clock
report's 428.8 ps and 76.0 ps (281.0 ps and 63.6 ps). Both read the same
SPEF, and a session with one corner loaded gives the same arrivals as one
with both, so the measure alone makes the difference:

============================================== ========== ======= ==========
targets at SS on release 1.0, ``func``         insertion  skew    tap spread
============================================== ========== ======= ==========
late arrivals from the first load (as run)     453.5 ps   82.2 ps 4.1 ps
late arrivals from the clock edge at the port  462.7 ps   82.2 ps 4.1 ps
midway between early and late                  428.8 ps   75.3 ps 3.6 ps
slice flops behind the tap buffer              428.8 ps   76.0 ps 3.6 ps
============================================== ========== ======= ==========

The last row is the clock report's, and the targets give it now. The targets
count flops only, while the report also counts the lockup latch ahead of the
core's registers (``scan_lockup_in_66``, 370.0 ps), which moves neither
figure. The targets judge the functional mode and the clock report both
modes (438.6 ps and 85.8 ps in ``shift`` at SS). Flat timing reads every
slice flop itself, midway too, and puts the partitions' flops about 16 ps
earlier than tap and slice figures do (336.9 against 352.8 ps at SS), so its
skew is 91.8 ps at SS.

Floorplan
---------

Partition ``rbb_slice``. The core area is (synthesised cell area + 4,405 um2) /
0.54, with the partition about twice as wide as tall. The first estimate of
23,000 cells at about 0.12 um2 each gives 2,800 um2 of cells. The core is then
(2,800 + 4,405) / 0.54 = 13,340 um2, or 164 x 82 um at 2:1.

- The SRAMs are 42 um tall, so two rows do not fit in 82 um. All twelve stand
  in one row along the north edge.
- Every fakeram pin (79 on the 256x34, 75 on the 256x32, all on M4) is on one
  side edge. We therefore place the macros in six facing pairs (MY, pin
  channel, R0), so that each channel serves two pin edges.
- The row is 105 um of SRAM plus six pin channels of 5 to 8 um, sized from the
  pin count and the hold buffers that each macro input needs. It sets the least
  width of the partition at about 140 to 158 um.
- From the spine-facing (east) edge the pairs are ordered hash table, rulebook
  store, coordinate list, so that the probe loop and the drain sit next to the
  crossbar and drain pins.
- The logic region below the row is about 38 um tall.
- The partition routes on M1 to M5 only, and M5 is the only layer over the
  SRAMs.

If synthesis gives fewer cells than planned, the width stays at the row's and
the height follows from the 54% utilisation, so the aspect may rise a little
above 2 (design review, R8). With 12,000 cells and about 1,800 um2, the core is
about 11,500 um2, or 155 x 74 um.

Partition pins. ``ft_in[255:0]`` is on the north edge and ``ft_out[255:0]`` on the
south edge, both on M5, each bit at the same x on both edges. Every other
signal pin (crossbar, drain, insert, sequencer, status, reset, scan) and the
clock pin are on the east edge on M4.

Top ``rbb_top``. The partitions stand in two columns of four.

- Slice s is in column s / 4 (0 = west) and row s % 4 (0 = north). The west
  column is R0 and the east column MY, so both face the spine with their pin
  edge.
- The spine is 48 um wide. About 917 wires leave the four northern partitions
  for its middle, which needs about 30 um of vertical M5 and M7 tracks at 85%
  use, but the crossbar's queues hold about 9,500 um2 of cells, and at a
  placement density of 0.55 over 360 um of height they need 48 um. Area, not
  wires, sets the spine.
- The channels between rows are 10 um (at most 12). Strips of about 5 um along
  the four die edges hold the port buffers.
- The crossbar arbitration and the merge sit at mid-height in the spine, so the
  farthest rows are about 140 um from them.

The first outline is 5 + 2 x 164 + 30 + 5 = 368 um wide and
5 + 4 x 82 + 3 x 10 + 5 = 368 um tall (design review, R9). The floorplan
recomputes it from the partition size. With the partition of the first
synthesis (167.616 x 84.780 um with its two-row margins) and a 30 um spine it
becomes 393.552 x 380.160 um with the 48 um spine, on the site grid and the M4
and M5 tracks (Top placement run record, section Outline).

=================================== ============ ======================= ====================================
figure                              plan         measured                source
=================================== ============ ======================= ====================================
partition core                      164 x 82 um  167.616 x 83.700 um     First synthesis, section Outline
partition utilisation               54%          53.7%                   Slice placement, section Results
die outline                         368 x 368 um 393.552 x 380.160 um    Top placement, section Outline    
=================================== ============ ======================= ====================================

Top pins by edge:

====== =========================================================================
edge   ports
====== =========================================================================
north  ``ft_in[511:0]`` (bits 255:0 over the west column)
south  ``ft_out[511:0]`` (bits 255:0 under the west column)
west   ``clk``, ``rst_n``, ``vox_*``, ``pclk``, ``presetn``, APB, ``scan_*``
east   ``rb_*``
====== =========================================================================

The top routes on M1 to M7. M6 and M7 over the partitions carry the nets from
the west edge to the spine, the nets from the spine to the east edge, and the
H-tree. No buffer can stand over a partition, so long nets are buffered in the
channels or the spine. M8 and M9 carry power only.

Power
-----

- In the partition, M1 and M2 followpins and vertical M5 straps. The straps are
  the partition's power pins and also join the SRAMs' M4 power pins.
- At the top, an M8 and M9 mesh fed from the bump grid below, with via stacks
  down to the partitions' M5 straps and to the top's own M5 straps (0.12 um,
  5.4 um apart per rail, with M1 and M2 followpins). M9 straps are vertical,
  2.0 um wide, one of each rail in every 6.0 um. M8 straps are horizontal,
  0.634 um wide, one of each rail in every 3.269 um, with 1.0 um between them,
  the least that the design rules allow between long M8 edges (M8.S.8). One
  pattern covers the whole core; its offset puts the middle of every
  partition's M5 strap pins in a gap between a VSS strap below and a VDD strap
  above (the pitch is a 29th of the partition rows' 94.8 um).
- Every crossing of a partition's M5 strap pin with an M8 strap of its rail has
  a full stack of eight rows of cuts, the most that the 0.64 um limit on an M6
  piece allows (M6.W.2). In the spine and channels a stack has three rows, which
  leaves four M6 tracks in five to the tree and the long nets. Cut pitches keep
  the V6 and V7 cuts 46 nm apart and the V8 cuts 57 nm. M6 and M7 carry no
  power.
- The 3% static drop is shared out as 1.5% for the partition and 1.5% for the
  top, because the drops of the two levels add. At the typical 0.70 V this is
  10.5 mV for each level. Each SRAM counts 2 mW while active.
- The solver, in our analysis and at sign-off, draws a partition's whole
  current at the middle of each of its M5 strap pins. Those pins are 0.12 um
  wide, and every um between the middle and a via stack reads about 8 mV at the
  top, so the middle lies halfway between the two nearest M8 straps. With the
  M8 spacing fixed by M8.S.8 and a stack's height by M6.W.2, the stretch of pin
  from the middle to its stacks cannot be shortened from the top; what the top
  can change is how far the current travels on M9 and M8 to a bump.

Bump grid. The bump plan assumes pads above M9 in a checkerboard of VDD and
VSS. The columns stand 40 um apart, symmetric about the die's vertical centre
line, so that the west column of partitions and the mirrored east column see
the same pattern. The rows stand 47.4 um apart, half a partition row: one row
over the middle of each row of partitions, where the solver draws the
partitions' current, and one over each channel between rows; the outer rows
move inside the die. Each 26 x 26 um pad is centred on the nearest M9 strap of
its own rail and so lands on five straps of that rail. That gives 45 bumps a
rail, 90 in all, each carrying about 12 mA at the block's 384 mW (an estimate,
on the abstract SRAM models). flow/scripts/power_plan.tcl holds the plan and
flow/scripts/bump_sources.tcl writes its feed points for sign-off
(signoff/rbb_top.power.toml, make top-bump-sources).

Bump plans compared on one top grid, the final database of the top run at
8affc09/736c424, by our own run of the solver (OpenROAD's analyze_power_grid)
with sign-off's per-instance power and layer resistances. Its first row equals
that top's sign-off figure.

================================================================== ====== ======
bump plan                                                          VDD    VSS
================================================================== ====== ======
46 um checkerboard, 20 um pads (the first plan)                    1.73%  1.83%
40 um checkerboard, 20 um pads                                     1.50%  1.59%
46 um checkerboard, 30 um pads                                     1.35%  1.50%
40 x 47.4 um, rows over partition middles and channels, 26 um pads 1.24%  1.33%
================================================================== ====== ======

With the M5 layer ten times less resistive the first plan read 0.86% / 0.81%,
and with M8 and M9 ten times less resistive 0.99% / 1.08%: both the stretch of
partition pin and the mesh above it count, and the bump rows over the
partitions' middles shorten the second.

Timing budget
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - path
     - budget
   * - cycle
     - 1,000 ps less 30 ps setup uncertainty leaves 970 ps, with 5% OCV on
       cells and nets
   * - SRAM read
     - clock to output 218 ps in the typical-only Liberty, timed as 240 ps with
       the 10% derate for a typical-only view. Setup and hold are 50 ps
   * - probe loop
     - window registers, four 21-bit compares, slot select, next window
       address, SRAM address setup, in one cycle. We plan about 400 ps of logic
       for it, which leaves the rest for the wire into the pin channel
   * - query latency
     - 5 cycles at most without contention: slice query register, spine input
       queue, arbitration and output register, slice input register, probe
       queue. Each hop is one register to the next over at most about 150 um
   * - feature bus
     - one flop per partition. A flop-to-flop path spans one partition height
       and one channel (92 um), over the SRAM row on M5. 500 ps at both block
       edges
   * - block I/O
     - voxel stream 400 ps, rulebook stream 450 ps, feature bus 500 ps, APB
       5 ns, counted from the mean clock arrival at the registers
   * - hold
     - 10 ps uncertainty. The feed flops of neighbouring rows hang off
       different taps, so their hold sees the 25 ps tap spread, about 25 ps of
       OCV on the two partition trees and the uncertainty, about 60 ps in all.
       It is closed at FF with OCV. At the top, hold is repaired by path class
       after the tree, at global route and in the routed ECO: functional paths
       to 16 ps, the scan inputs to 2 ps with ``scan_en`` released, the same
       again with ``scan_mode`` at 1, where the APB registers run on ``clk``
       and reach the core's synchronisers, and the paths from input ports with
       ``scan_mode`` at 1 to 40 ps. Setup is repaired to 25 ps. The margins
       are what routing and extraction took from the global-route figures in
       the make signoff run at 74c489b: 23 ps of setup on a reset into a slot
       gate's enable, 14 to 16 ps of functional hold, and about 30 ps of shift
       hold from the reset and APB ports into the APB clock domain
   * - cells
     - SLVT on at most 35% of cells, hold buffers under 10% of the
       standard-cell area

Size
----

=============== ======== ============================================================
level           cells    main contents
=============== ======== ============================================================
``rbb_slice``   22,000   ROB (48 entries of about 32 bits), probe queue, window
                         registers, generator, store control, 256 feed flops
``rbb_top``     44,000   VOQs (64 of 6 entries) and crossbar multiplexers, merge,
                         ingest, APB and synchronisers, about 1,300 port buffers
                         after floorplan
=============== ======== ============================================================

Eight slices and the top make about 220,000 cells.

The slice was first planned at 23,000 cells, with ``ROB_DEPTH`` chosen within
16 to 48 to come nearest to it and the logic neither padded nor cut (design
review, R8). No depth reaches it. At 48 the slice has 22,046 cells, 4%
short, so ``ROB_DEPTH`` is 48 and the slice plan is about 22,000 cells. The
queueing model measured the throughput at the planned 32 entries and gives
identical cycle counts at 16, 32 and 48.

The top was planned at 16,000 cells, which is wrong by about three times. Its
first synthesis at ``VOQ_DEPTH`` 8 had 52,844 cells, about 49,500 without
buffers and ties, over the 48,000 that 1.5 times the specification's planned
size of 32,000 allows. The VOQs make up almost all of it, so ``VOQ_DEPTH`` went
to 6, which saves about 7,600 cells. At depth 6 the top synthesises to 43,441
cells (about 40,700 without buffers and ties), 35,401 of them in the crossbar,
so the top plan is now about 44,000 cells.

=================================== ========== ====================== ==============================
figure                              planned    measured               source
=================================== ========== ====================== ==============================
``rbb_slice`` cells                 23,000     22,046                 First synthesis, section Slice
``rbb_top`` cells                   16,000     52,844 (VOQ_DEPTH 8),  Queueing model runs, section
                                               43,441 (VOQ_DEPTH 6)   Crossbar depth after synthesis;
                                                                      Top placement
``ROB_DEPTH``                       32         48                     First synthesis, section Slice
=================================== ========== ====================== ==============================

Release 1.1: interrupt ECO
--------------------------

Release 1.0 is frozen: its RTL stays as it is, and ``make`` still rebuilds its
databases. Release 1.1 adds the ``irq`` output and the IRQ_STATUS and
IRQ_ENABLE registers of the interface specification (sections Ports, APB
registers, Interrupt) as a functional ECO on release 1.0's routed top. No
partition changes, so ``rbb_slice`` keeps its GDS, views and sign-off.

RTL change. The change is three patches in eco/irq/ that make applies to a copy
of the RTL and the bench under build/eco/irq. Only ``rbb_apb_regs`` and
``rbb_top`` change.

- rtl.patch, the interrupt. The snapshot register gains a second word,
  ``snap_prev`` (TILES and the three sticky bits, 35 flops), on the same gated
  clock, so that after each capture the new snapshot and the one before stand
  side by side in the ``pclk`` domain. A flag taken at the capture
  (``snap_compare``, set only when the snapshot before was valid and the core
  is not in reset) lets the next cycle compare them and set IRQ_STATUS.
  IRQ_ENABLE is written like SCRATCH, and ``irq`` is registered from the two.
- rtl_snapshot.patch, a fix that the interrupt tests called for (design
  review, E1 and E11). The snapshot request that waited through ``presetn``
  carries values from before the reset, so the APB side now acknowledges it
  without taking it (``snap_discard``). The first snapshot after the release
  is then one the core took after it.
- rtl_handshake.patch, a fix of release 1.0. ``vox_ready``, ``rb_valid`` and
  ``pready`` are registers with a synchronous reset, so each cleared only on
  the edge at which its logic enters reset, and a transfer could still
  complete on that edge. In ``rbb_top`` each port is now its register ANDed
  with the synchronised reset of its domain (``core_rst_n``, ``apb_rst_n``),
  so the port is 0 from that edge until after the release. In scan mode the
  synchronised reset is the pin, so the port falls with the pin.

The ECO adds no clock-domain crossing: the new registers read only ``pclk``
flops and the APB inputs, and ``snap_prev`` reads ``snap_apb``.

In the release 1.0 netlist the existing registers whose next state changes
are ``prdata[3:0]`` (the two registers read back), ``pslverr`` (0x02C and
0x030 no longer answer with an error), ``snap_valid`` and
``core_reset_seen`` (held on the discarded request), and the snapshot's clock
gate takes a new enable. The ECO keeps every start cell and adds logic in
front of those pins: a mux that takes the interrupt registers' value when a
read of 0x02C or 0x030 completes, a gate that clears the error for those
addresses, holds for the two status flops, and an AND on the gate's enable.
In every other case the old net passes unchanged. The change is written as a
small module between the existing nets (eco/irq/rbb_irq_eco.sv), mapped on
its own to RVT cells: 46 flops (35 of ``snap_prev``, ``snap_compare``,
``snap_discard``, four of IRQ_STATUS, four of IRQ_ENABLE, and ``irq``) and 154
gates, with an output buffer for the pin. Each handshake port gets one more
gate, an AND in front of the buffer that drives the pin, so that the register,
the buffer and the pin stay where they are.

ECO flow. The patched top is synthesised with the base's synthesis script,
and that netlist is the reference for sign-off's equivalence check. A scripted
stage of make (``make irq-eco``, eco/irq/irq_eco.tcl) then works on a copy of
release 1.0's routed and extracted top (``6_final.odb``):

- adds the ``irq`` pin on the west edge on M4, at the APB pins' spacing above
  ``pslverr``, and its output buffer;
- creates the new cells, joins them to the existing nets and moves the
  changed pins to the new logic;
- puts each handshake port's AND in front of the buffer that drives the pin,
  and feeds its reset input through a branch of its own: a buffer beside the
  driver of a net of the reset's buffer tree, and a repeater every 50 um on the
  way to the gate (BUFx4f). The tree net is the one whose driver's arrival plus
  0.8 ps for each um to the gate is least. Each tree net so sees one buffer input,
  since the core reset's tree drives some of the top's slowest paths, and
  gates that take the same net share its first buffer;
- places only the new cells, in free sites beside ``u_apb_regs``, the
  handshake ports' buffers and the branches' anchors, with every start cell
  locked, taking out only the fill cells in a 20 um region around each new
  cell and putting the rest of the fill back as it was;
- hangs the new ``pclk`` flops on the nearest leaf nets of the APB registers'
  tree (``pclk`` through ``rbb_clock_mux`` in ``func``, ``clk`` in ``shift``)
  and ``snap_prev`` on the leaves of the snapshot's gated clock, with no new
  clock buffer;
- stitches the new flops into chain 66 between the last APB register and the
  lockup latch that leads to the core's registers, so they shift on the same
  clock as their neighbours. Chain 66 grows from 3,947 to 3,993 flops, 1.2%
  longer than the shortest top chain;
- routes the changed nets on M2 to M5 with the clock trunk's non-default
  wires held: those are taken off for the route and put back unchanged, and
  near the change their shapes stand as obstacles. A plain detailed route on
  the database rewrote every wire it read, which dropped the tapers of the
  trunk's wires and moved every ``clk`` arrival by about 3 ps. Holding every
  other wire as well left corner-spacing faults that the router does not
  check against held shapes, so the router sees the other wires as they are
  and may route a neighbour again;
- keeps such neighbours off the clock trunk: for the route, the track on each
  side of every M6 or M7 clock wire in the route region is an obstruction
  where that track and the next are free, ending 0.3 um short of any other
  shape so that no line-end rule binds against it, and the obstructions go
  again after the route. Without them the router took three base nets that
  had run on M2 to M4 back onto M6 at minimum spacing beside the trunk of
  region 1's channel tap (2.1 fF), and that region's port registers came
  1.9 ps later. The guides of such nets do not stop it: theirs lie on M1 and
  M2, and the router leaves guides where it must.

``make irq-timing`` extracts the result and times the whole top and every
endpoint of the change, and ``make irq-final`` runs the flow's fill, final
report and GDS steps on it.

Budget. ``irq`` has the APB outputs' budget, 5 ns on ``pclk`` in ``func``,
and 2 ns of the 10 ns shift cycle like every port in ``shift``
(constraints/rbb_top_irq). Its register hangs on the APB leaves, whose port
registers lie within 5 ps of their mean against 500 ps. The handshake gates
put the reset synchronisers' second stages on port paths: ``vox_ready`` and
``rb_valid`` keep their 400 and 450 ps budgets on ``clk``, ``pready`` its 5
ns on ``pclk``, and in shift mode the resets reach those outputs through the
gates within the 10 ns cycle. The margins that the ECO must keep are release 1.0's setup at SS (+3.1 ps), hold at FF (+1.2 ps),
the ``clk`` port registers' clock (47.8 of 50 ps, at
``u_apb_regs/snap_core[60]``, a ``clk`` register beside the new ones) and hold
on the snapshot's gated clock, which ``snap_prev`` shares.

Sign-off. signoff/rbb_top_irq.toml includes the top's locked limits and power
settings, adds the ``irq`` budget, and freezes placement, outline and pins
against release 1.0's routed top, with the new pin as the one exception. The
bench of the patched copy adds the interrupt run, and ``make signoff`` runs
the ECO after the base top's final step so that ``rbb_slice``, ``rbb_top``
and ``rbb_top_irq`` are signed off in one run.

Fixed names
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - item
     - names
   * - levels
     - ``rbb_top``, ``rbb_slice``. signoff/rbb_top.toml and
       signoff/rbb_slice.toml include signoff/rbb_top.limits.toml and
       signoff/rbb_slice.limits.toml
   * - clocks
     - ``clk``, ``pclk``
   * - modes
     - ``func``, ``shift``
   * - top ports
     - as in the interface specification, section Ports. ``scan_in`` and
       ``scan_out`` bits 8s+7 to 8s belong to slice s, and bits 67 to 64 to
       the top
   * - slice port prefixes
     - ``ins_`` insert, ``qo_`` query out, ``qi_`` query in, ``dr_`` drain,
       ``seq_`` sequencer, ``st_`` status, and ``ft_in``, ``ft_out``,
       ``scan_``, ``clk``, ``rst_n``
   * - release 1.1
     - ``irq``, ``IRQ_STATUS``, ``IRQ_ENABLE``; patch and scripts in eco/irq/,
       sign-off configuration signoff/rbb_top_irq.toml
   * - bench figures
     - ``FIGURE tile_cycles`` (first voxel accepted to tile-last beat),
       ``FIGURE queries_per_cycle`` (26 x voxels over the cycles from the first
       query to the last retirement) and ``FIGURE heaviest_slice``. Only full
       tiles of 4,096 voxels whose heaviest slice is within the specification's
       584 entries, and whose queries hit at most half the time, print them.
       Any other tile prints its cycles under another name
