Slice placement
===============

``make slice-place`` takes ``rbb_slice`` from the RTL through global and
detailed placement at ``ROB_DEPTH`` 48, with constraints/rbb_slice/func.sdc at
the slow and fast corners. Setup is repaired once after global placement. The
stage databases and reports are in build/rbb_slice/results and
build/rbb_slice/reports (variant ``base``). The picture below,
runs/rbb_slice_place.png, is written by ``make slice-picture`` and copied here.

.. image:: rbb_slice_place.png

Results
-------

=============================== ==================== ======================
figure                          target               placed
=============================== ==================== ======================
cells (without SRAMs and taps)  about 23,000         21,547
scan flops                      every flop           4,276 of 4,276
cell area                       --                   3,123 um2
core                            about 2:1            167.616 x 83.700 um
utilisation (cells and SRAMs)   54%                  53.7%
SLVT share                      at most 35%          20.1%
setup WNS at SS                 -50 ps or better     0 ps (worst +82.4 ps)
setup TNS at SS                 --                   0 ps
hold WNS at FF (ideal clock)    met after the tree   -20.7 ps
hold TNS at FF (ideal clock)    --                   -4,166 ps
pin channel density             under 50%            11.0% to 31.5%
=============================== ==================== ======================

From build/rbb_slice/reports/asap7/rbb_slice/base/place_timing.txt::

    setup_wns_slow         0.0 ps
    setup_worst_slack_slow 82.4 ps
    setup_tns_slow         0.0 ps
    hold_wns_fast          -20.7 ps
    hold_worst_slack_fast  -20.7 ps
    hold_tns_fast          -4166.0 ps
    path 82.4 ps depth 7 from qi_valid to u_probe/pq_data[15][4]$_DFFE_PP_/D
    path 82.6 ps depth 7 from qi_valid to u_probe/pq_data[15][1]$_DFFE_PP_/D

The worst setup paths start at ``qi_valid``, whose budget leaves 550 ps of the
cycle, and end at the probe queue's write registers. ``dr_ready`` into the drain
registers of the rulebook store follows at 94 ps. The worst path between
registers closes the probe loop: from ``u_probe/d_coord`` through the 21-bit
compares, the window decision and the address multiplexer of ``u_hash_table`` to
``addr_in`` of a hash-table SRAM, about 14 cells deep, with 133 ps of slack. No
path is long enough to need a change in the RTL.

Hold
----

Before the clock tree, 297 endpoints miss hold at FF: 194 ``ft_out`` ports,
whose budget asks for 60 ps past the mean clock arrival, 96 data inputs of the
rulebook-store SRAMs (50 ps hold), six feed registers and the reset register.
They are repaired in the clock tree stage. The channels hold 11.0% to 31.5% of
their area in cells, which leaves room for about five buffers on each SRAM input
(about 12% of a channel), so we placed no blockage in them. A channel above 50%
would get one.

Supply at the die edge
----------------------

The first placement had the core on the die edge. check_power_grid then found
18 output buffers in the bottom row without VSS: pdngen had drawn the VSS rail
on the die edge but left out its vias to the M5 straps, which would have stood
partly outside the die. The core now keeps two rows from the north and south
die edges.

================================ =============== ==================
                                 core on the die two-row margin
================================ =============== ==================
instances without VSS (PSM-0039) 18              0
check_power_grid VDD and VSS     VSS fails       both connected
================================ =============== ==================

Not checked
-----------

- Routing congestion and IR drop are not judged at this stage.
- The scan chains are not stitched yet. Each scan flop's SI takes its own QN,
  and ``SCAN_STITCH_TCL`` is the hook for the stitching after global placement.
- func.sdc holds ``scan_en`` at 0, so the shift paths are not timed in the flow.
- The slice RTL has no clock gates, so none are timed here.
- OpenSTA warns (STA-1111) that the fast-corner Liberty of the RVT XOR, XNOR
  and half-adder cells has timing arcs that the slow view lacks. Hold through
  those cells at FF is taken from the kit's view as it stands.

On 8 cores, synthesis takes 1.3 minutes, the floorplan 2.5 and placement 5.6.
``make ci-slice-place`` runs from a clean build through global placement and its
checks in 9 to 11 minutes.
