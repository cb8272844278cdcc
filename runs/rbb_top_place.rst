Top placement
=============

``make top-place`` takes ``rbb_top`` from the RTL through global and detailed
placement, with the eight ``rbb_slice`` partitions as macros and
constraints/rbb_top/func.sdc at the slow and fast corners. The partition views
are written by ``make top-views`` from the placed slice (3_place.odb), one corner
a session and without driving cells. The stage databases and reports are in
build/rbb_top/results and build/rbb_top/reports (variant ``base``). The picture
below, runs/rbb_top_place.png, is written by ``make top-picture`` and copied here.

.. image:: rbb_top_place.png

Outline
-------

The floorplan scripts compute the outline from the partition's abstract
(167.616 x 84.780 um), a 48 um spine, 10 um channels and 5 um edge strips, and
round the die up to the site grid and the M4 and M5 tracks.

================================= ==================== ==========================
figure                            plan                 placed
================================= ==================== ==========================
die                               368 x 368 um         393.552 x 380.160 um
spine                             about 30 um          47.976 um
channels between rows             10 um (at most 12)   10.020, 10.020, 9.972 um
edge strips (west, east)          about 5 um           5.184, 5.160 um
edge strips (south, north)        about 5 um           5.520, 5.508 um
spine centre (H-tree root)        --                   (196.776, 190.080) um
================================= ==================== ==========================

The spine is set by the crossbar's area, not by its wires. About 917 wires
leave the four northern partitions for the spine's middle (per partition 51 of
query out, 41 of query in, 108 of drain, 2 of insert and 16 of status, and 45
shared). The vertical M5 and M7 tracks give 19.9 and 15.6 tracks a micron
(M5 less its straps), so at 85% use they need 30.4 um. The placed top,
however, holds 9,482 um2 of cells, most of them the crossbar's 64 queues, and
at the placement density of 0.55 over the spine's 360 um that is 48 um.

Results
-------

================================= ==================== ==========================
figure                            target               placed
================================= ==================== ==========================
standard cells and port buffers   about 16,000         56,421
cell area                         --                   9,482 um2
row utilisation (whole top)       --                   32.1%
port buffers                      about 1,300          1,370
scan flops                        every flop           15,792 of 15,792
clock gates                       --                   399
SLVT share                        at most 35%          13.5%
cells over a partition            0                    0
setup WNS at SS                   -50 ps or better     +37.6 ps
setup TNS at SS                   --                   0 ps
hold WNS at FF (ideal clock)      met after the tree   +9.1 ps
global route trial overflow       0                    0
================================= ==================== ==========================

From build/rbb_top/reports/asap7/rbb_top/base/place_summary.txt::

    spine 47.976 um
    channels 10.020, 10.020, 9.972 um
    standard cells 56421, 9482.0 um2, 32.1% of the 29572.2 um2 of rows
    cells over a partition 0
    signal nets crossing the centre line 2126
    slow: setup WNS 37.6 ps, TNS 0.0 ps; hold WNS 30.8 ps
    fast: setup WNS 237.0 ps, TNS 0.0 ps; hold WNS 9.1 ps

The worst setup path runs from ``rb_ready`` (450 ps budget) across the east
column to the merge's beat register. The worst path between registers starts at
a partition's ``qo_dest`` and ends at a queue's ``not_empty`` flag in
``u_xbar``, about 13 cells deep, with 93.7 ps. No path needs a change in the
RTL. ``make top-route-trial`` routes the placed top globally before any tree:
M2 to M5 reach 18 to 30% of their capacity with no overflow, and setup with
global-route parasitics is +24.1 ps.

Spine width
-----------

The first placement used a 30 um spine, with the crossbar at ``VOQ_DEPTH`` 8
and the views of the slice's floorplan (161.568 x 82.080 um). Its cells filled
the spine, all three channels and the north, west and south strips, so the
queues stood up to 160 um from the partitions' pins.

================================= ==================== ==========================
figure                            30 um spine          48 um spine
================================= ==================== ==========================
cell area                         11,731 um2           9,482 um2
row utilisation                   53.3%                32.1%
setup WNS at SS after the resizer -167.7 ps            --
setup WNS at SS, setup repaired   -64.6 ps             +37.6 ps
setup TNS at SS, setup repaired   -224 ps              0 ps
================================= ==================== ==========================

The worst path of the 30 um run was the crossbar's output select
(``has_credit``, round-robin grant, 8:1 word select to ``data_out``), about 15
cells with long wires. Detailed placement took 65 ps back after setup repair,
so the repair now works to a 40 ps margin. The queue depth fell from 8 to 6
between the two runs, so part of the smaller area is the crossbar's own.

Two faults of the flow were found on the way and fixed in the scripts:

- The stock adder map built a 32-bit counter of ``rbb_offset_seq`` as a ripple
  of half adders, 1.6 ns long. Synthesis now maps adders in the flow's own abc
  pass (``SYNTH_ARGS = -noabc``, empty ``ADDER_MAP_FILE``).
- The functional SDC holds ``scan_en`` at 0, so the resizer left it driving
  20,680 scan flop pins directly. The placement hook releases ``scan_en`` and
  ``scan_mode`` while it repairs the design.

Not checked
-----------

- The clock is ideal. The partition views come from the placed slice without
  its tree, so the top's hold and port timing are estimates until the routed
  views (``TOP_SLICE_SOURCE=final``) replace them.
- All figures rest on the fakeram SRAM models inside the partition and are
  estimates.
- The top's scan chains are not stitched yet, and the power grid was not
  analysed for static drop.
