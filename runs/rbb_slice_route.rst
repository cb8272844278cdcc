Slice clock tree and routing
============================

``rbb_slice`` was taken from the placed database to GDS with ``make slice-cts``,
``make slice-grt``, ``make slice-route`` and ``make slice-final`` (commit
``8f13fb4``), and its views were written by ``make slice-views``, one corner a
session, from an SDC without driving cells.

.. image:: rbb_slice_route.png

The picture shows the routed slice of release 1.0 (make signoff at ``64ed41d``;
make signoff run record, section Release 1.0), made by ``make
slice-route-picture`` in that run.

Scan and clock tree
-------------------

Eight chains of 533 and 534 flops are stitched by location after global
placement (flow/rbb_slice/scan_stitch.tcl). The tree is BUFx12f on M5
estimates, with the SRAM clock pins taken off the net before the tree and hung
on the register tree after it, one buffer each. ``make scan-sim-slice`` shifts
every chain of the final netlist and passes.

Global route
------------

The first routes left about 3,900 overflows, nearly all of them ``ft_in`` bits
stepping sideways over an SRAM to a pin channel. With M5 as the top routing
layer, the global router takes M5 over the SRAMs as blocked, because the SRAM
obstructions reach M4. M6 is now added at zero capacity, which frees M5 there
without giving any net a layer above M5, and detailed routing gets M5 back as
its top layer. The east strip beside the row is kept free of cells, and M5 is
derated by 10% rather than 25%.

========================= ================ ================
global route              before the fix   after
========================= ================ ================
overflow                  3,890            10
detailed route violations 561 (6 passes)   0
========================= ================ ================

Sign-off
--------

``signoff run signoff/rbb_slice.toml --out build/signoff_slice_r17 -j 8 --record``
took 18 minutes and ended::

    SIGNOFF FAIL rbb_slice (not signed off): 20 passed; failed: drc, lvs, parasitics, record;
    open: mutants, routing, slack, electrical

drc and record failed only on pending rows with nothing left under them, which
are removed. What is left is in signoff/pending:

- lvs, routing, parasitics: three write-data nets of hash-table SRAM 3 stop
  0.9 um short of the pin, although the router reported no violation.
- slack: hold at FF is 3.9 ps short on five SRAM write-data inputs.
- electrical: up to 24 SE pins at 345 ps against the 320 ps limit, on one
  scan-enable branch.

A scripted ECO on the routed database (extraction, repair_design, hold repair,
reroute of the changed and open nets) was tried twice. With 414 hold buffers
the router crashed, and with 104 it diverged (over 450,000 violations in its
first pass), so the ECO is not part of the flow.

================================ ============= =================
figure                           limit         result
================================ ============= =================
setup slack, SS                  0             +37.0 ps
hold slack, FF                   0             -3.9 ps
clock insertion, SS / FF         --            201 / 124 ps
flop skew, SS / FF               --            37.5 / 30.5 ps
SLVT share                       35%           17.5%
hold-buffer area                 10%           5.0%
power (bench workload)           --            46.2 mW
IR drop, sign-off (all straps)   1.5%          pass
IR drop, own script              1.5%          2.0% / 2.2% (fail)
================================ ============= =================

The own IR script feeds the straps only under the top's M8 straps and uses
default activity, so it reads higher than sign-off. SRAM timing and power rest
on the typical-only abstract models and are estimates.

Second run and routed ECO
-------------------------

The slice was built again from RTL by ``make signoff`` at commit ``2f187ef``
(runs/make_signoff.rst), with a slew margin of 30% instead of 20% and 16 ps
more hold uncertainty at the SRAM clock pins in the flow's SDC. Global route
left 11 one-gcell overflows on M4 over the SRAM row. Detailed routing stopped
at 4 markers after 64 iterations: shorts of ``ft_in[2]`` and ``ft_in[24]``
with SRAM obstructions and a supply strap on M4. ``u_hash_table/bank_wdata[25]``
again stopped short of the pin of the mirrored hash-table SRAM, with no marker.

The routed ECO stage (flow/scripts/slice_eco_route.tcl, ``make slice-eco``,
part of ``make signoff`` from commit ``c1625e1``) finds the nets in the
router's report and the nets whose wire touches no shape of a macro pin that
they connect, removes their wires and guides, gives each net guides of its own
(its pins' bounding box plus 1.5 um, M2 to M5) and detailed-routes again. What
was tried first and why it is not used:

- rerouting the open nets inside their old guides, three rounds (25 minutes on
  4 threads on the first run's database): the same wires, still 0.9 um short;
- ``global_route -start_incremental`` and ``-end_incremental`` in a new
  session, with the nets' pins taken off and put back: ``rerouting 0 nets``,
  so the router left the three nets without any wire and reported 0 violations.

On the second run's database the ECO took 26 minutes on 6 threads and ended
with 0 violations after 12 iterations and no open macro pin. It was run on a
copy in build/ (``make slice-eco``, then ``make slice-final slice-views``); the
make signoff run itself predates the stage. Sign-off of the result
(``signoff run signoff/rbb_slice.toml -j 4``, 27 minutes)::

    SIGNOFF FAIL rbb_slice (not signed off): 22 passed; failed: routing, lvs, parasitics,
    slack, electrical, record; open: mutants

routing, lvs, parasitics and electrical failed only on pending rows with
nothing left under them (the opens and the slew misses are closed), which are
removed. record failed because runs/signoff.csv held the first run's setup
slack. What is left:

================================ ============= ===================================
figure                           limit         after the ECO
================================ ============= ===================================
setup slack, SS, func            0             -24.2 ps (18 endpoints, dr_ready port)
hold slack, FF                   0             -0.8 ps (2 endpoints, ft_in[233])
open nets, router markers        0             0, 0
slew, SS                         320 ps        pass
drc (deck, 36 of 153 windows)    0             pass
IR drop, sign-off                1.5%          0.47%
power (bench workload, TT)       --            46.2 mW (33.9 mW in the SRAM models)
cells, cell area                 --            24,680 placed, 3,400 um2
utilisation (own target)         54%           55.6%
SLVT share (own target)          35%           17.3%
hold-buffer area (own target)    10%           5.5% (2,555 buffers)
clock skew SS / FF (own target)  --            28.6 / 22.4 ps
IR drop, own script              1.5%          1.28% / 1.23% (pass)
scan shift simulation            pass          8 chains, 4,268 flops, pass
mutants caught                   26 of 30      25 of 30 (open)
================================ ============= ===================================

SRAM timing and power rest on the typical-only abstract models and are
estimates.

Third run: drain select
-----------------------

The slice was built again from RTL at commits ``f73e4e3`` to ``741fe21`` (flow
and RTL as committed then; ``make slice-place`` to ``make slice-views`` on 8
threads beside other runs, in a build folder of its own), to close the setup
miss of the second run at its cause. That miss came from ``dr_ready`` going
through four gates of the drain buffer's fill arithmetic before a 101-load
buffer. The RTL now works out the buffer's next state for both values of
``dr_ready`` and selects it in ``rbb_drain_select`` (commit ``d5ac3f3``): on the
synthesised netlist the port reaches the registers in 149 ps, against 235 ps.

What the run found, in order:

- The select adds 161 um2 of cells (3,308.5 against 3,147.2 um2 at the
  floorplan), and the floorplan computed a larger outline, 169.344 x 85.860
  um, over the die-area goal. A variant that selects only the controls (no
  area) put dr_ready through eight levels on the synthesised netlist, so the
  full select stays and the floorplan now takes the core frozen at RTL freeze
  (167.616 x 83.700 um, 55.0% full; it stops above 56%).
- A top placed on the slice's post-tree views was synthesised and placed again
  by the flow once the final views came, since its steps depend on the files
  they read. ``make signoff`` now places the top after the slice.
- Detailed route ended with 11 markers after the stubborn-tile iterations (85
  minutes on a loaded machine). The routed ECO stopped with DRT-1231 on a pin
  of a net it had not touched (``u_probe/rob_input[8][7]/SE``); with that net
  rerouted too it finished but left 17 markers, 13 of them M3 shorts of the
  rerouted SRAM nets, and did not fail. The stage now reroutes such nets,
  repeats on the markers left (up to three rounds) and fails if any remain. A
  second round on a copy left 0 markers and no open macro pin.

Sign-off of the result (``signoff run signoff/rbb_slice.toml -j 8 --record``,
16 minutes)::

    SIGNOFF FAIL rbb_slice (not signed off): 26 passed; failed: slack, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

slack failed only on the two pending rows that had nothing left under them
(since removed); a run of slack and electrical with the rows changed gave slack
PASS and electrical OPEN. electrical fails on slew: 36 pins at SS (54 at TT, 68
at FF) up to 335 ps against 320, all loads of one net, a BUFx24 that placement
repair put in front of 128 select pins of the drain select's multiplexers. The
flow's SDC now limits fanout to 32; that is not yet run.

================================ ============= ================== ==================
figure                           limit         second run, ECO    third run
================================ ============= ================== ==================
setup slack, SS, func            0             -24.2 ps           +19.0 ps
hold slack, FF                   0             -0.8 ps            +4.5 ps
slew, SS                         320 ps        pass               335 ps (36 pins)
router markers, open macro pins  0             0, 0               0, 0
mutants caught                   26 of 30      25 of 30           30 of 30 (slice testbench)
die area                         14,211 um2    14,210 um2         14,210 um2
cell area                        --            3,400 um2          3,584 um2
utilisation (own target)         50 to 62%     55.6%              56.9%
hold-buffer area (own target)    10%           5.5%               6.1%
SLVT share (own target)          35%           17.3%              19.0%
clock skew SS / FF (own target)  --            28.6 / 22.4 ps     26.7 / 22.1 ps
IR drop, own script              1.5%          1.28% / 1.23%      1.33% / 1.26%
scan shift simulation            pass          pass               pass (8 chains)
================================ ============= ================== ==================

The own IR figure of the third run is taken under the new top M8 pattern. It
does not change with the SRAMs' current (a weakness of that script, listed in
signoff/pending). SRAM timing and power rest on the typical-only abstract
models and are estimates.

Fourth run: fanout limit (make signoff at commit 74c489b)
---------------------------------------------------------

The slice was built from a clean clone by ``make signoff`` at commit
``74c489b``, with the flow SDC's fanout limit of 32. Placement repair now
buffers 167 fanout violations, and the drain select's 128 select pins no longer
hang on one BUFx24. Detailed routing ended with 5 markers, which the routed ECO
cleared (``slice_eco``, 21 minutes).

Sign-off (``signoff run signoff/rbb_slice.toml -j 4 --record``, 28 minutes)::

    SIGNOFF FAIL rbb_slice (not signed off): 27 passed; failed: electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record
        fail pending/slew/*: nothing fails under the pending row
        rbb_slice:electrical:slew/*: remove the row

The one failure was the pending row of the slew miss, which the run closed:
the worst slew is 256 ps at SS against 320. The row is removed. Mutants were
30 of 30 with both benches, and 86.7% with the design's own bench alone, which
at that commit was the top's testbench. The slice's own testbench is now the
slice's bench (commit ``1405b9e``), and alone it caught 28 of 30 and 16 of 20
in a function run. The sign-off of the same databases from the later commit is
recorded in runs/signoff.csv.

The own target script failed on IR alone: 1.70% (VDD) and 2.14% (VSS) against
1.5%. The worst point lies at (129.8, 41.6) um, where two rows end against the
corner of a hash-table SRAM and a hold buffer and a placement buffer sit on a
stub of followpin. Sign-off finds its worst drop at the same place, at the
SRAM clock buffer beside it, but reads 0.50% and 0.47% there. The own script
reads the stub about three times higher than sign-off, which adds to its known
weakness (the SRAMs' current), and the stub itself is a spot for a placement
blockage in the next slice run.

================================ ============= ================== ==================
figure                           limit         third run          fourth run
================================ ============= ================== ==================
setup slack, SS, func            0             +19.0 ps           +48.9 ps
hold slack, FF                   0             +4.5 ps            +3.6 ps
slew, SS                         320 ps        335 ps (36 pins)   256 ps
IR drop, sign-off                1.5%          --                 0.50% / 0.47%
IR drop, own script              1.5%          1.33% / 1.26%      1.70% / 2.14% (fail)
die area                         14,211 um2    14,210 um2         14,210 um2
cell area                        --            3,584 um2          3,583 um2
utilisation (own target)         50 to 62%     56.9%              56.9%
hold-buffer area (own target)    10%           6.1%               5.8%
SLVT share (own target)          35%           19.0%              18.8%
clock skew SS / FF (own target)  --            26.7 / 22.1 ps     26.0 / 24.3 ps
power, sign-off                  --            --                 46.3 mW
scan shift simulation            pass          pass               pass (8 chains)
================================ ============= ================== ==================

SRAM timing, power and IR rest on the typical-only abstract models and are
estimates.
