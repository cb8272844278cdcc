Slice interface
===============

``rbb_slice`` is hardened once and placed eight times. Its ports are the
boundary between the two levels, so both are fixed here. Every output of the
slice comes from a flip-flop, and every input goes to flip-flops through at most
a little logic, because the wires to the spine are up to 150 um long.

Shared sizes stand in ``rbb_pkg`` (``rtl/rbb_pkg.sv``), so that the slice needs
no parameter override where the top instantiates it.

============== ======= =========================================================
constant       value   use
============== ======= =========================================================
``ROB_DEPTH``  48      reorder buffer entries, set after trial synthesis (16-48)
``PQ_DEPTH``   16      probe queue entries, the credits of one crossbar output
``VOQ_DEPTH``  6       entries of each virtual output queue, a generator's
                       credits for one owner
``INS_DEPTH``  4       insert queue entries, the ingest's credits for one slice
============== ======= =========================================================

The queueing model sets ``PQ_DEPTH`` and ``INS_DEPTH``, each as the smallest
depth that keeps every tile within 1% of its best cycle count (run record
Queueing model runs). ``VOQ_DEPTH`` is 6, the smallest depth within about 1% of
8 on the low-hit tile in the queueing model. In that model ``ROB_DEPTH`` from
16 to 48 gives the same cycle counts, because a probe engine has at most two
queries in flight and the reorder buffer never holds more than 12 entries on a
tile within the specified load.

Each slice keeps 256 window overflow bits in flip-flops beside the hash table
(interface specification, section Queries and pairs). The insert sets the bit of
every full window that it passes, the clear resets them all, and the probe reads
the bit of each window together with its data, so a miss ends at the first
window that no insert has passed. The probe reads at most one window a cycle, so
a tile's query phase lasts at least as many cycles as its busiest owner reads
windows. On a low-hit tile with 577 voxels in its
heaviest slice, the bits cut that slice's window reads from 18,755 to 15,841,
against the 17,749 cycles that 6 queries a cycle allow.

Ports
-----

======================== ===== ===================================================
port                     dir   use
======================== ===== ===================================================
``clk``                  in    core clock
``rst_n``                in    core reset, synchronous, active low, from the top's
                               synchroniser; registered again in the slice
``scan_en``              in    scan shift enable
``scan_mode``            in    test mode: the slice's reset register is bypassed
``scan_in[7:0]``         in    chain inputs
``scan_out[7:0]``        out   chain outputs, 0 in the RTL
``ft_in[255:0]``         in    feature bus from the north neighbour
``ft_out[255:0]``        out   feature bus to the south neighbour, one register
``ins_valid``            in    insert request for this slice
``ins_coord[20:0]``      in    voxel coordinate {z, y, x}
``ins_index[11:0]``      in    voxel index
``ins_window[7:0]``      in    home window, h[7:0]
``ins_credit``           out   pulse: one insert queue entry freed
``seq_clear``            in    pulse: clear the table and empty the list
``seq_ingest_end``       in    pulse: the tile's last insert has been sent; it
                               arrives after that insert's ``ins_valid``
``seq_query_start``      in    pulse: the generator starts offset 0
``st_clear_done``        out   level: the table is clear (set 256 cycles after
                               ``seq_clear``, cleared by ``seq_clear``)
``st_insert_done``       out   level: ``seq_ingest_end`` seen and every insert
                               done (cleared by ``seq_clear``)
``st_probe_done``        out   level: the eight markers of offset 25 have retired
                               (cleared by ``seq_clear`` and ``seq_query_start``)
``st_count[10:0]``       out   list entries, 0 to 1,024
``st_dup``               out   pulse: one duplicate dropped
``st_drop``              out   pulse: one overflow voxel dropped
``qo_valid``             out   query or marker from the generator
``qo_marker``            out   end-of-offset marker for all eight owners
``qo_dest[2:0]``         out   owner slice of a query
``qo_data[37:0]``        out   {neighbour coordinate 21, source index 12,
                               offset 5}; a marker carries only its offset
``qo_credit[7:0]``       in    pulse on bit d: one entry freed in this input's
                               queue for owner d
``qi_valid``             in    query or marker for this owner
``qi_marker``            in    end-of-offset marker (eight per offset)
``qi_data[37:0]``        in    as ``qo_data``
``qi_credit``            out   pulse: one probe queue entry freed
``dr_valid``             out   store row ready to drain
``dr_ready``             in    the merge takes the row on this edge
``dr_data[95:0]``        out   four pairs {input index 12, output index 12}
``dr_lanes[3:0]``        out   valid lanes, always lanes 0 to n-1
``dr_offset[4:0]``       out   offset of the row
``dr_last``              out   last row of this offset from this slice; it can
                               hold no pair
======================== ===== ===================================================

Flow control
------------

A generator holds ``VOQ_DEPTH`` credits for each owner after reset. A query for
owner d needs and takes one credit of d. A marker needs and takes one credit of
every owner, because the crossbar input copies it into all eight of its queues.
The crossbar output holds ``PQ_DEPTH`` credits for its owner, and the ingest
holds ``INS_DEPTH`` credits for each slice. Credits return as one-cycle pulses.

A crossbar output passes queries of offset k+1 only after it has passed the
eight markers of offset k. Every queue holds its entries in arrival order, and
an output skips a queue whose head belongs to a later offset.

The crossbar writes ``qo_`` straight into its queue entries, which are the
spine's input registers, and an entry can leave on ``qi_`` in the next cycle.
The entries do not keep the offset field. Each output counts its own offset from
the markers it has passed and sends it in ``qi_data[4:0]``, so a generator must
send its offsets in order (0 to 25, then 0 of the next tile) with exactly one
marker after each, even when it has no query. Every ``qi_`` transfer, query or
marker, takes one probe queue credit. The other bits of a marker's ``qi_data``
carry no meaning.

The owner passes markers through its reorder buffer. A retiring pair of offset k
goes to store half k mod 2. It waits while that half still holds pairs of
another offset, which the merge always drains first. When the eighth marker of
offset k retires, the half closes offset k: its last row leaves with
``dr_last`` = 1, or a row with no lanes and ``dr_last`` = 1 leaves if the half
holds nothing of k.

The merge serves the current offset from any slice that has a row of it, in
round-robin order, and never waits for one slice while another has a row ready.
It moves to offset k+1 after the eighth ``dr_last`` of offset k.

The merge registers ``dr_valid``, ``dr_lanes`` and ``dr_last`` at the spine,
raises ``dr_ready`` for one cycle for each row it takes, and takes the row's
data on that edge. It therefore takes at most one row of a slice every three
cycles. A slice presents its rows in offset order, every row of offset k up to
and including its ``dr_last`` row before any row of k+1, because a valid row
must hold and the merge takes no row of a later offset. The merge writes the
taken row's ``dr_offset`` into the beat's offset field, and the slice testbench
checks it at the port.

Latency and reset
-----------------

The slice registers ``rst_n`` and the three ``seq_`` pulses once before use.
Each status level therefore follows its pulse with a fixed delay, counted from
the cycle in which the pulse is 1:

==================================== ==============================================
event                                delay
==================================== ==============================================
``seq_clear`` to ``st_clear_done``   0 after 1 cycle, 1 after 257 cycles once no
                                     insert or probe access is in flight
``seq_clear`` to ``st_insert_done``  0 after 1 cycle
``seq_ingest_end`` to                at least 2 cycles, and 1 cycle after the last
``st_insert_done``                   insert is written
``seq_query_start`` to               0 after 1 cycle
``st_probe_done``
``qi_valid`` to the first window     2 cycles when the probe queue is empty
read of that query
one window read of a query to its    2 cycles when no other query is in the
next                                 probe engine
``qo_credit`` to a query that        2 cycles
uses the credit
back-to-back inserts to different    one list entry every 2 cycles (one table read
windows                              and one write each)
==================================== ==============================================

After reset the slice clears its table on its own, as if ``seq_clear`` had come
in the first cycle after the release, so ``st_clear_done`` rises about 258
cycles after ``rst_n`` without any pulse. A ``seq_clear`` during that time
restarts the clear from the first row. The sequencer sends its first
``seq_clear`` eight cycles after its own reset ends, and it reads the status
levels no earlier than eight cycles after each pulse it sends. The sequencer
sends ``seq_clear`` only
while the slice has no insert queued and no query in flight. The clear then
waits for nothing, and an insert that arrives during a clear waits for it to end.

Rows on ``dr_`` follow the valid/ready rule of the rulebook stream: a row holds
until ``dr_ready`` takes it. Every row of an offset except its last carries four
pairs, and lanes without a pair read 0. While ``dr_valid`` is 0 the other
``dr_`` outputs keep the last row taken, and they are 0 from reset until the
first row. A marker on ``qo_`` has ``qo_dest`` = 0
and ``qo_data`` = {33'b0, offset}.
