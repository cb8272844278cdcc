# Pontefract-RBB

Pontefract-RBB is the rulebook builder of a lidar 3D-detection accelerator. It
takes one tile of up to 4,096 voxels at a time, builds a hash table of their
coordinates, and emits for each of the 26 neighbour offsets of a 3x3x3
submanifold sparse convolution every (input index, output index) pair whose
neighbour exists. The block `rbb_top` is built in ASAP7 at 1.0 GHz from eight
copies of the hardened partition `rbb_slice` (12 SRAMs each, 96 in all) and the
top logic in a vertical spine between them.

<img src="runs/rbb_top_route.png" alt="routed top" width="420">

The routed `rbb_top` (393.6 x 380.2 um) that passed sign-off (second routed
ECO, scripts of commit `8ca3c42`): eight `rbb_slice` partitions in two
columns, the east column mirrored, the top logic and the H-tree in the 48 um
spine.

## Status

Both levels pass sign-off, on databases of separate runs; neither the whole
design from one `make signoff` of a clean clone nor release 1.0 exists yet.

- `rbb_slice` is **signed off**: `signoff run signoff/rbb_slice.toml` ends in
  `SIGNOFF PASS` (commit `a173916`, on the databases of the `make signoff` run
  at commit `74c489b`, also with `--release`: 29 checks pass, mutants counted
  by the slice's own testbench alone, figures equal to the record).
- `rbb_top` is **signed off** on the routed top of its second routed ECO:
  `SIGNOFF PASS rbb_top: 29 passed` (commit `8ca3c42`, `--record`; record in
  runs/rbb_top_route.rst, section Second routed ECO). That top was placed in
  the `make signoff` run at `74c489b`, got its tree and first route in the top
  run started at `d427e48` (whose sign-off failed on one scan input's hold,
  -0.26 ps at FF, and one input port's slew, 320.8 ps), and went through the
  routed ECO again with the scripts of `8ca3c42`: the ECO's shift-mode hold
  class split the slow port net, its re-route closed the hold, and the
  touch-up found nothing left. The scan shift simulation, every own target,
  the clock targets in both modes and flat timing in all four sessions pass
  on the same databases.
- The scripts of commit `ee74abc`, with the slice's tap figures that the
  top's tree now balances to (design review C9) and the new delay-chain rule,
  also pass sign-off on the same placement: top run 5, `SIGNOFF PASS rbb_top:
  30 passed` (setup +20.6 ps, hold +1.1 ps at FF, 17 latency-match cells
  against 513; runs/rbb_top_route.rst, section Tree trial and top run 5).
- `make signoff`'s new schedule (commit `de6942d`) ran on a clean clone of
  `51fcd3d` as far as the top's route, beside other runs: the top placed
  beside the slice's route and kept, the slice signed off from the clean clone
  (`SIGNOFF PASS rbb_slice: 29 passed`), the top's tree after 1 h 53 min
  (runs/make_signoff.rst). It was stopped there at the session's end.
- The top's static IR drop meets its 1.5% share at sign-off with the bump plan
  of commit `ea06032` (rows over the partitions' middles and the channels).
  Each level's IR share is judged by sign-off's `ir` check alone; the
  project's own IR script was retired, since the requirements allow no copy of
  a sign-off check.
- The tree builder leaves one crossbar slot's clock gate without a clock in
  every run; the tree step joins such a pin to its nearest neighbour's tree
  with a warning (FLW-849) and stops if one is left.

Figures below name their run and commit. Every layout figure rests on the
abstract fakeram SRAM models and is an estimate.

| target | required | measured | run |
|---|---|---|---|
| tile cycles, full lidar tile, 48% hits | at most 24,000 | 18,873 | bench `+test=workload`, commit `d5ac3f3` |
| queries per cycle, lidar tile | at least 6.0 | 7.24 | bench `+test=workload` |
| queries per cycle, low-hit full tile | at least 6.0 | 6.38 | bench `+test=lowhit` |
| line and branch coverage, top / slice | 90% | 100% / 100% lines, 99.5% branches | `signoff run`, commits `357e587` / `a173916` |
| mutants caught, top / slice (own bench) | 26 of 30 | 29 of 30 / 28 of 30 | `signoff run`, commits `357e587` / `a173916` |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS | slice sign-off, commit `a173916`, make signoff build of `74c489b` |
| slice die area | at most 14,211 um2 | 14,210 um2 | same |
| slice setup / hold | 0 | +48.9 ps at SS / +3.6 ps at FF | same |
| slice slew | 320 ps | 256 ps at SS | same |
| slice IR drop, sign-off | 1.5% | 0.50% / 0.47% | same |
| slice utilisation, aspect | 54%, about 2:1 | 55.0% at the floorplan, 57.6% routed, 2.0 | same |
| slice SLVT share, hold-buffer area | 35%, 10% | 18.8%, 5.8% | `make targets-slice`, make signoff run `74c489b` |
| slice clock skew SS / FF | -- | 26.0 / 24.3 ps | same |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks, DRC on 312 of 1,560 windows) | top sign-off, second routed ECO, commit `8ca3c42` |
| top die area | at most 149,613 um2 | 149,613 um2 | same |
| top H-tree tap spread, SS / FF | 25 ps | 6.1 / 5.9 ps routed (func and shift) | clock report of `make top-final`, second routed ECO, `8ca3c42` |
| top insertion delay, SS / FF | 600 ps | 430.0 / 279.2 ps routed, func (shift 438.0 / 279.2) | same |
| flop skew across both levels, SS / FF | 100 ps | 55.0 / 50.2 ps routed, func (shift 63.0 / 60.7); flat timing, midway arrivals: 91.6 / 67.7 ps (design review C9) | same; `make flat-timing` |
| top setup / hold, sign-off | 0 | setup +15.5 ps at SS; hold +13.8 / +6.3 / +1.8 ps at SS / TT / FF, both modes | top sign-off, `8ca3c42` |
| top slew, capacitance, clock slew | 320 ps, 23 fF, 60 ps | 263 ps at SS, 17.0 fF, 52.9 ps at TT | same |
| top IR drop, sign-off | 1.5% | 1.23% / 1.32% (8.6 / 9.2 mV; 381.2 mW) | same (bump plan of commit `ea06032`; 1.73% / 1.83% with the first plan) |
| top hold-buffer area | under 10% | 8.97% (9,492 buffers) | `make targets-top`, `8ca3c42` |
| flat timing, both levels | 0 | setup +17.5 ps at SS; hold +13.8 ps at SS, +1.8 ps at FF, both modes; every placement's boundary holds; feature bus hold +73.7 ps at FF | `make flat-timing`, `8ca3c42` |
| scan chains, balance | within 10% | slice 8 x 533-534, top 4 x 3,946-3,947 | stitch reports |
| scan shift simulation, final netlists | pass | slice 8 chains pass (make signoff run at `74c489b`); top 68 of 68 pass, 49,931 scan flops | second routed ECO, `8ca3c42` |

Records: runs/make_signoff.rst (the run at `74c489b`, and the schedule from
commit `de6942d`), runs/rbb_slice_route.rst (fourth run), runs/rbb_top_route.rst
(hold by path class at global route, the routed ECO trials, the run at
`8affc09` / `736c424`, the top's IR drop at sign-off, the bump plan at
sign-off, the top run started at `d427e48`, its second routed ECO),
runs/table.rst (every run).

Closed: the specification and the review table (doc/design_review.rst names
each finding's test or run), the reference and queueing models, the RTL of
both levels, the testbenches of both levels, mutants of both levels, constraints
by mode, the four-state reset simulation, coverage, scan chains and shift
constraints, the slice from RTL to a signed-off GDS, the top from its tree to a
signed-off GDS (on the slice and placement of the run at `74c489b`), the routed
ECO stages of both levels, the partition's views (one corner a session), flat timing with its
per-placement boundary table and per-port-group slack, the own target scripts
(per-clock skew, chain trace through lockup latches, register count in both
clock-report modes) and `make handoff`.

Open (signoff/pending is empty: nothing that `signoff` judges is open on the
signed-off databases):

- One `make signoff` from a clean clone that ends `SIGNOFF PASS` at both
  levels, and release 1.0 after it. The signed-off top above is not the output
  of one run.
- `make signoff` in a session: the run at `74c489b` took about 6 hours with
  every step in turn. From commit `de6942d` the top is placed beside the
  slice's route, the slice's detailed route stops after pass 16, the top is
  finished once, and sign-off takes 12 jobs. The first half ran in 1 h 53 min
  to the top's tree; with the top's tree to finish (about 2 h 20 min) and its
  sign-off (about 1 h) about 5 hours in all, against the 4 aimed at. Not yet
  measured end to end.
- The top's DRC is read by sign-off on 312 of its 1,560 windows (the
  command's sample; `--seed` draws others), and passes there.
- Clock review: C9 is done in the scripts (commit `6015b54`) and run to a
  signed-off top (run 5; the clock report's skew now reads 77.3 ps at SS
  against flat timing's 93.1); C3 and C6 are met by measurement without the fix they
  propose (tap spread 6.1 ps routed; hold buffers 8.97%); C11 (the shift
  clock mux as an instantiated cell) is not done, since it changes the RTL
  after the freeze. C1, C2, C4, C5, C7, C8 and C10 are done, and the
  signed-off top covers them.
- Flat timing puts the skew across both levels at 91.6 ps at SS, midway
  between early and late arrivals, against the clock report's 55.0 ps: the
  report counted the slice's flops behind a BUFx2 and late (C9). Both are
  under the 100 ps target; the spine's latest registers (region 1, the
  middle channel's units, +41 ps from their partitions' middle) set it.

Known limits: a full tile meets 24,000 cycles only while its heaviest slice
lists at most 632 voxels, and 6 queries a cycle up to 584 (interface
specification, section Tile sequence and throughput). The planned sizes were
corrected after synthesis: about 24,000 cells a slice and 44,000 at the top, so
the spine is 48 um wide rather than 30.


## RTL freeze

The RTL was frozen at commit `683fd42` ("Crossbar queues of any depth;
VOQ_DEPTH 6"), and the outlines below were fixed then. One change followed,
commit `d5ac3f3`: the slice's drain buffer computes its next state for both
values of `dr_ready` and selects it in `rbb_drain_select`, to close the slice's
setup miss from the `dr_ready` port at its cause (slice sign-off of the make
signoff run, -24.2 ps), and the merge takes each beat's offset from the row's
`dr_offset`. Bench, coverage, mutants and the four-state reset simulation were
run again on it. It is the RTL of every figure above, except those of the make
signoff run. The slice's floorplan takes the frozen core as given (55.0% full
with the drain select).

The outlines that the 54% utilisation gives, from the slice placement run
(runs/rbb_slice_place.rst) and the top placement run (runs/rbb_top_place.rst):

| outline | size | from |
|---|---|---|
| partition core | 167.616 x 83.700 um (14,029 um2) | width from the SRAM row with its pin channels; height from 3,123 um2 of cells and 4,405 um2 of SRAMs at 53.7% |
| partition die | 167.616 x 84.780 um (14,210 um2) | the core plus two rows (0.54 um each) at the north and south edges |
| top die | 393.552 x 380.160 um (149,613 um2) | two columns of partitions, a 47.976 um spine, 10 um channels between rows and 5 um edge strips, rounded up to the site grid and the M4 and M5 tracks |

Both die areas are sign-off goals (`die_area_um2`), set by the locked limits
files signoff/rbb_slice.limits.toml and signoff/rbb_top.limits.toml.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | interface specification, slice interface, plan, port budgets, integration notes, design review |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `sim/` | behavioural models of the two SRAM macros, used by every simulation |
| `model/` | reference model, workload generators and queueing model (Python) |
| `tb/`, `tests/` | the top-level testbench and its generated cases; the project's own check scripts and their bad inputs |
| `constraints/` | SDC by level, mode, clock and interface |
| `flow/`, `Makefile` | OpenROAD-flow-scripts configuration and our own hooks and scripts |
| `signoff/`, `designs/` | sign-off configuration of both levels and the open items |
| `runs/` | run records, the runs table and layout pictures |

## Tools

The project needs the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`, by default
/opt/orfs/flow), Yosys with its slang front end, OpenSTA (`sta`), Verilator 5,
Icarus Verilog, KLayout, ImageMagick (`convert`), GNU make and Python 3 with
NumPy. Only `SIGNOFF PASS` from `signoff run` counts as signed off.

## Commands

| command | what it does |
|---|---|
| `make signoff` | both levels from RTL to GDS, `signoff run` on each, and the own checks below, with independent steps side by side; build/make_signoff/summary.txt lists every step (not yet timed end to end in this schedule) |
| `make handoff` | the hand-off views of both levels from one stamped build into build/handoff, with a manifest; fails on a missing or empty view or two commits |
| `.ci/run` | the landing checks: models, four-state reset simulation, bench, coverage and mutants of both levels, slice through global placement with its checks, early constraint runs of both levels (about 40 minutes on 15 cores beside other runs) |
| `make slice-place`, `slice-cts`, `slice-route`, `slice-eco`, `slice-final`, `slice-views` | the slice's stages; `slice-eco` reroutes nets with router markers or open macro pins |
| `make top-place`, `top-cts`, `top-route`, `top-eco`, `top-touchup`, `top-final` `TOP_SLICE_SOURCE=final TOP_BUILD_SLICE=no` | the top's stages on the routed slice's views; `top-eco` repairs the extracted top, buffers slow input ports and routes it again; `top-touchup` extracts the re-routed top and swaps the launching register of any hold endpoint under 1 ps at FF to a slower flavour, without routing |
| `make port-slack-table` | the measured slack of each partition port group in all eight placements, from the last flat timing |
| `make scan-sim-slice`, `scan-sim-top` | scan shift simulation through every chain of the final netlists |
| `make flat-timing` | both levels' final netlists and every instance's SPEF in `sta`, both modes, SS and FF |
| `make targets-slice`, `targets-top`, `top-clock-check` | the specification's targets that `signoff` does not measure |
| `tests/xcheck/run.sh --self-test` | four-state reset simulation, and its check on a bad clock gate |
| `make test-targets`, `test-targets-routed`, `test-flat-timing`, `tests/scan/run.sh slice --self-test` | each own check on its bad inputs |
| `python3 -m model.rbb_model --selftest` | reference model self-test |
| `python3 -m model.queue_model --report` | queueing model tables (about 4 minutes) |

`build/` holds every generated result and is not part of the repository.
