First synthesis
===============

Slice
-----

We synthesise ``rbb_slice`` as a design of its own in Yosys (slang front end,
hierarchy kept down to the SRAM wrappers) at the slow corner against the 1.0 GHz
clock, with ``make slice-synth``. A trial depth is synthesised with
``make slice-synth ROB_DEPTH=N``, which reads a copy of ``rbb_pkg`` written to
build/ and leaves rtl/ unchanged. The counts below leave out the 12 SRAMs and
come from build/rbb_slice/reports/asap7/rbb_slice/VARIANT/synth_cells.txt.

The first synthesis read the package with the queue depths of the first plan
(``PQ_DEPTH`` 8, ``VOQ_DEPTH`` 4, ``INS_DEPTH`` 8). At the planned depth of 32
the slice had 18,213 cells, 3,588 of them flops, in 2,381 um2. The queueing
model then set ``PQ_DEPTH`` 16, ``VOQ_DEPTH`` 8 and ``INS_DEPTH`` 4, and we
repeated every depth on that RTL.

The first two columns count cells, the last two are for the RTL with the queue
depths set.

============= ========== ========== ========== ============
``ROB_DEPTH`` first RTL  queues set flops      area (um2)
============= ========== ========== ========== ============
16            15,287     16,206     3,205      2,111
32            18,213     19,164     3,741      2,483
40            19,740     20,582     4,012      2,665
48            21,253     22,046     4,276      2,846
============= ========== ========== ========== ============

Each reorder-buffer entry costs about 180 cells, most of them in ``u_probe``
(the entry's 32 bits and its share of the read multiplexers). No depth in the
allowed range reaches 23,000 cells. 48 comes nearest, 954 cells (4%) short, so
the package sets ``ROB_DEPTH`` to 48 and the planned slice size becomes about
22,000 cells. The logic is neither padded nor cut.

At 48 entries, 26.4% of the cells are SLVT, 49.8% RVT and 23.9% LVT, against
the limit of 35% SLVT. Flops, tie cells and hold buffers are LVT.

Outline
-------

The floorplan sizes the core from the synthesised netlist, with every flop
counted at the area of its scan twin, since the scan swap follows at once.

================================ ================ ===================
figure                           plan             ``ROB_DEPTH`` 48
================================ ================ ===================
cell area at scan size           2,800 um2        3,158 um2
core area at 54%                 13,340 um2       14,005 um2
core                             164 x 82 um      167.616 x 83.700 um
partition (die)                  --               167.616 x 84.780 um
SRAM row with its east strip     140 to 158 um    145.26 um
pin channels                     5 to 8 um        6.102 to 6.426 um
logic region below the row       about 38 um      41.7 um
================================ ================ ===================

The width comes from the area at an aspect of 2, since it exceeds the SRAM row.
The die adds two rows above and below the core, because pdngen leaves out the
vias of a rail that lies on the die edge (see the placement run).
