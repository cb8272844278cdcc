# Pontefract-RBB

Pontefract-RBB is the rulebook builder of a lidar 3D-detection accelerator. It
takes one tile of up to 4,096 voxels at a time, builds a hash table of their
coordinates, and emits for each of the 26 neighbour offsets of a 3x3x3
submanifold sparse convolution every (input index, output index) pair whose
neighbour exists. The block `rbb_top` is built in ASAP7 at 1.0 GHz from eight
copies of the hardened partition `rbb_slice` (12 SRAMs each, 96 in all) and the
top logic in a vertical spine between them.

<img src="runs/rbb_top_route.png" alt="routed top" width="420">

The routed `rbb_top` (393.6 x 380.2 um) that passed sign-off last: the
release attempt's top (make signoff at `7341471`, its tree on at `bfbbd56`)
with the setup touch-up of commit `04c61dc` run again on a copy. Eight
`rbb_slice` partitions in two columns, the east column mirrored, the top logic
and the H-tree in the 48 um spine.

## Status

Release 1.0 does not exist yet. No `make signoff` run has yet ended in
`SIGNOFF PASS` at both levels.

- `rbb_slice` is **signed off**: `SIGNOFF PASS rbb_slice: 29 passed` with the
  release bars (`--release`, the record check among them) in the release
  attempt at `7341471`, and `28 passed` in the closure run at `a1d2db9`, with
  the same figures.
- `rbb_top`, release attempt (make signoff on a clean clone of `7341471`, the
  top built again from its tree on at `bfbbd56` in the same build, sign-off
  with `--release`): `SIGNOFF FAIL rbb_top (not signed off): 29 passed; failed: slack`. The one miss is setup at SS,
  -2.4 ps on 2 endpoints, from the input `rb_ready` into the clock gate of
  `u_merge`'s beat 1, after the re-route of the routed ECO took the top from
  +16.8 ps (estimated) to -2.2 ps (extracted). The port-register clock skew
  that failed the closure run now passes (the lockup latch on `scan_in[66]`
  stands among the spine's registers instead of at the die's edge), and so do
  every clock target, the scan shift simulations, every own target script and
  flat timing in all four sessions (runs/make_signoff.rst, section Release
  attempt).
- The touch-up after the routed ECO now also gives setup endpoints under
  3 ps at SS faster flavours of their path's data cells in the same layout
  (commit `04c61dc`). Run again on a copy of the release attempt's build, it
  swapped four cells (setup +3.2 ps at SS, hold +1.2 ps at FF in the flow's
  timing), and sign-off of that top read **`SIGNOFF PASS rbb_top: 30
  passed`** (setup +3.1 ps at SS, hold +1.2 ps at FF, port registers within
  47.8 ps of the mean). It was run without `--release` and outside one
  `make signoff`, so it is not the release; a clean-clone `make signoff` of
  the current scripts is the next run.
- `rbb_top` **passed sign-off** on two earlier tops built from the placement
  of the `make signoff` run at `74c489b` (runs/rbb_top_route.rst): the second
  routed ECO of the top run started at `d427e48` (scripts of `8ca3c42`) and
  top run 5 (scripts of `ee74abc`).
- The top's static IR drop meets its 1.5% share at sign-off with the bump plan
  of commit `ea06032`. Each level's IR share is judged by sign-off's `ir`
  check alone; the project's own IR script was retired, since the
  requirements allow no copy of a sign-off check.
- The tree builder leaves one crossbar slot's clock gate without a clock in
  every run, and in the tree at `7341471` it hung one register on a leaf
  128 um away; the tree step joins such pins to their nearest neighbour's
  tree with a warning (FLW-849, FLW-856).

Figures below name their run: the release attempt (make signoff on a clean
clone of `7341471`, its top built again from the tree on at `bfbbd56`) or the
closure run (make signoff on a clean clone of `a1d2db9`); "same" repeats the
row above. Every layout figure rests on the abstract fakeram SRAM
models and is an estimate.

| target | required | measured | run |
|---|---|---|---|
| tile cycles, full lidar tile, 48% hits | at most 24,000 | 18,873 | bench `+test=workload`, sign-off of the top, `a1d2db9` |
| queries per cycle, lidar tile | at least 6.0 | 7.24 | same |
| tile cycles and queries per cycle, goals of the specification | at most 24,000, at least 6.0 | 20,879 (worst tile), 6.38 (low-hit tile) | same, `goals` |
| line and branch coverage, top / slice | 90% | 100% / 100% lines, 99.5% branches | `signoff run`, commits `357e587` / `a173916` |
| mutants caught, top / slice (own bench) | 26 of 30 | 29 of 30 / 28 of 30 | `signoff run`, commits `357e587` / `a173916` |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks, `--release`; 28 in the closure run) | release attempt, `7341471`; every slice figure below is the same in the closure run at `a1d2db9` |
| slice die area | at most 14,211 um2 | 14,210 um2 | same |
| slice setup / hold | 0 | +48.9 ps at SS / +3.6 ps at FF | same |
| slice slew, clock slew | 320 ps, 60 ps | 255.5 ps at SS, 24.3 ps at TT | same |
| slice port registers against the mean clock arrival | 50 ps (sign-off) | 12.0 ps | same |
| slice IR drop, sign-off | 1.5% | 0.50% / 0.47% | same |
| slice utilisation, aspect | 54%, about 2:1 | 56.9% (targets), 57.6% routed (sign-off), 2.0 | same |
| slice SLVT share, hold-buffer area | 35%, 10% | 18.8%, 5.80% | `make targets-slice`, same |
| slice clock skew SS / FF | -- | 26.0 / 24.3 ps | same |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 29 checks pass, `slack` misses one item (setup -2.4 ps at SS) | release attempt: make signoff on a clean clone of `7341471`, the top from its tree on at `bfbbd56`, `--release` |
| top sign-off, closure run | SIGNOFF PASS | SIGNOFF FAIL: 28 checks pass, `clocks` misses one item (port skew 51.9 ps at FF, limit 50) | make signoff, `a1d2db9` |
| top sign-off, setup touch-up on a copy of the release attempt's top | SIGNOFF PASS | SIGNOFF PASS (30 checks; setup +3.1 ps at SS, hold +1.2 ps at FF) | touch-up of `04c61dc`, without `--release` |
| top sign-off, earlier tops | SIGNOFF PASS | SIGNOFF PASS (29 and 30 checks) | second routed ECO, `8ca3c42`; top run 5, `ee74abc` |
| top die area | at most 149,613 um2 | 149,613 um2 | release attempt |
| top H-tree tap spread, SS / FF | 25 ps | 3.6 / 2.9 ps routed | `make top-clock-check`, release attempt |
| top insertion delay, SS / FF | 600 ps | 428.8 / 281.0 ps routed (shift mode 438.6 ps at SS) | same |
| flop skew across both levels, SS / FF | 100 ps | 76.0 / 63.6 ps (clock report; shift mode 85.8 ps at SS); flat timing 91.8 / 70.6 ps | same; `make flat-timing`, release attempt |
| top port registers against the mean clock arrival | 50 ps (sign-off) | 47.8 ps at SS, 44.0 at TT, 42.1 at FF (51.9 at FF in the closure run) | top sign-off, release attempt |
| top setup / hold, sign-off | 0 | setup -2.4 ps at SS (2 endpoints); hold +9.5 / +5.9 / +1.2 ps at SS / TT / FF, both modes | same |
| top slew, capacitance, clock slew | 320 ps, 23 fF, 60 ps | 299.9 ps at SS, 13.6 fF, 34.5 ps at TT | same |
| top IR drop, sign-off | 1.5% | 1.23% / 1.32% (8.6 / 9.2 mV; 380.8 mW) | same (bump plan of commit `ea06032`) |
| top DRC | 0 | 0 on 312 of 1,560 windows (the command's sample) | same |
| top hold-buffer area | under 10% | 8.23% (8,585 buffers) | `make targets-top`, release attempt |
| top SLVT share | 35% | 11.6% | same |
| flat timing, both levels | 0 | setup +20.3 ps at SS; hold +9.5 ps at SS, +1.2 ps at FF, both modes; feature bus hold +75.0 ps at FF | `make flat-timing`, release attempt |
| scan chains, balance | within 10% | slice 8 x 533-534, top 4 x 3,946-3,947 | stitch reports, release attempt |
| scan shift simulation, final netlists | pass | slice 8 chains, 4,268 flops; top 68 chains, 49,931 flops | `make scan-sim-slice`, `scan-sim-top`, release attempt |
| `make signoff` time | about 4 hours | 4 h 11 min on 15 cores | make signoff, `a1d2db9` |

Records: runs/make_signoff.rst (the runs at `74c489b` and `a1d2db9`, the
schedule from commit `de6942d`, the port-register clock attempt, the release
attempt at `7341471` and the setup touch-up),
runs/rbb_slice_route.rst (fourth run), runs/rbb_top_route.rst (hold by path
class at global route, the routed ECO trials, the run at `8affc09` /
`736c424`, the top's IR drop at sign-off, the bump plan at sign-off, the top
run started at `d427e48`, its second routed ECO, top run 5), runs/table.rst
(every run).

Closed: the specification and the review table (doc/design_review.rst names
each finding's test or run), the reference and queueing models, the RTL of
both levels, the testbenches of both levels, mutants of both levels, constraints
by mode, the four-state reset simulation, coverage, scan chains and shift
constraints, the slice from RTL to a signed-off GDS in one `make signoff` from
a clean clone, the routed ECO stages of both levels, the partition's views
(one corner a session), flat timing with its per-placement boundary table and
per-port-group slack, the own target scripts (per-clock skew, chain trace
through lockup latches, register count in both clock-report modes), `make
handoff` (run after the closure run: every view of both levels), and `make
signoff` inside a session (4 h 11 min).

Open (signoff/pending lists what `signoff` judges and is open):

- `rbb_top` from one `make signoff` of a clean clone: the closure run at
  `a1d2db9` missed one port register's clock skew by 1.9 ps at FF; the fix
  (the latch's place, attempt 2 after the routed-ECO move of attempt 1) holds
  in the release attempt, which missed setup by 2.4 ps at SS instead (above).
  Release 1.0 follows a clean-clone run of the current scripts that passes.
- `make handoff` needs both levels' final databases from one commit; in the
  release attempt the slice's came from `7341471` and the top's from
  `bfbbd56`, so it stopped there (`HANDOFF FAIL: rbb_slice comes from commit 7341471, rbb_top from bfbbd56`).
- The top's DRC is read by sign-off on 312 of its 1,560 windows (the
  command's sample; `--seed` draws others), and passes there.
- Clock review: C11 (the shift clock mux as an instantiated cell) is not
  done, since it changes the RTL after the freeze. C3 and C6 are met by
  measurement without the fix they propose (tap spread 3.6 ps routed in the
  release attempt; hold buffers 8.23%). C1, C2, C4, C5, C7, C8, C9 and C10
  are done and covered by the closure run.
- Region 1's spine registers (the middle channel's units on the channel tap,
  up to 170 um from the spine) come up to 63 ps after their partition's
  flops at SS and set the top's insertion (428.8 ps in the release attempt)
  and skew (76.0 ps; flat timing 91.8 ps). Both are under their targets.
- The top's worst setup path reads -2.4 ps at SS in the top's sign-off of
  the release attempt and +20.3 ps in flat timing of the same netlists (+5.9
  and +29.1 ps in the closure run); the top alone times the partition from
  its Liberty view, and the difference was not analysed.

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
run again on it. It is the RTL of every figure above (the make signoff run
at `2f187ef` predates it). The slice's floorplan takes the frozen core as given (55.0% full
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
| `make signoff` | both levels from RTL to GDS, `signoff run` on each, and the own checks below, with independent steps side by side; build/make_signoff/summary.txt lists every step (4 h 11 min from a clean clone at `a1d2db9`); `SIGNOFF_RECORD=1` writes the figures to runs/signoff.csv, `SIGNOFF_RELEASE=1` applies the release bars (one or the other: the command refuses both in one run) |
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
