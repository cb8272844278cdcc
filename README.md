# Pontefract-RBB

Pontefract-RBB is the rulebook builder of a lidar 3D-detection accelerator. It
takes one tile of up to 4,096 voxels at a time, builds a hash table of their
coordinates, and emits for each of the 26 neighbour offsets of a 3x3x3
submanifold sparse convolution every (input index, output index) pair whose
neighbour exists. The block `rbb_top` is built in ASAP7 at 1.0 GHz from eight
copies of the hardened partition `rbb_slice` (12 SRAMs each, 96 in all) and the
top logic in a vertical spine between them.

<img src="runs/rbb_top_route.png" alt="routed top" width="420">

The routed `rbb_top` (393.6 x 380.2 um) of release 1.0: eight `rbb_slice`
partitions in two columns, the east column mirrored, the top logic and the
H-tree in the 48 um spine.

## Status

**Release 1.0** is the `make signoff` run on a clean clone of commit
`64ed41d` (empty HOME, the locked limits beside it, an empty pending list,
each level's sign-off with `--release`), followed by `make handoff`. The
commits after `64ed41d` change only records, documents and pictures, none of
the run's inputs. Only `SIGNOFF PASS` of the `signoff` command counts as
signed off.

- `rbb_slice` is **signed off**: `SIGNOFF PASS rbb_slice: 29 passed; not
  applicable: frozen, antenna, rebuilt, levels, faults`.
- `rbb_top` is **signed off**: `SIGNOFF PASS rbb_top: 30 passed; not
  applicable: frozen, antenna, rebuilt, faults`.
- Every step of the run passed in 4 h 1 min on 15 cores: the scan shift
  simulations of both levels, the own target scripts of both levels, the
  clock targets in both modes, and flat timing across both levels in both
  modes at SS and FF (make signoff run record, section Release 1.0).
- `make handoff` after it: `HANDOFF PASS`, every view of both levels from
  the databases of commit `64ed41d` (integration notes, section Hand-off
  views).
- Each level's IR share is judged by sign-off's `ir` check alone; the
  requirements allow no copy of a sign-off check, so the project has no IR
  script of its own.

Figures below come from the release 1.0 run (make signoff on a clean clone of
`64ed41d`) unless the row names another. Every layout figure rests on the
abstract fakeram SRAM models and is an estimate.

| target | required | measured | run |
|---|---|---|---|
| tile cycles, full lidar tile, 48% hits | at most 24,000 | 18,873 | bench `+test=workload`, top sign-off, release 1.0 |
| queries per cycle, lidar tile | at least 6.0 | 7.24 | same |
| tile cycles and queries per cycle, goals of the specification | at most 24,000, at least 6.0 | 20,879 (worst tile), 6.38 (low-hit tile) | same, `goals` |
| line and branch coverage, top / slice | 90% | 100% / 100% lines; 100% / 99.5% branches | sign-off of each level, release 1.0 |
| mutants caught, top / slice | 85% of 30 (26) | 29 of 30 / 28 of 30; control 19 of 20 / 16 of 20 | same |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks, `--release`) | release 1.0 |
| slice die area | at most 14,211 um2 | 14,210 um2 | same |
| slice setup / hold | 0 | +48.9 ps at SS / +3.6 ps at FF | same |
| slice slew, clock slew | 320 ps, 60 ps | 255.5 ps at SS, 24.3 ps at TT | same |
| slice port registers against the mean clock arrival | 50 ps (sign-off) | 12.0 ps | same |
| slice IR drop, sign-off | 1.5% | 0.50% / 0.47% | same |
| slice utilisation, aspect | 54%, about 2:1 | 56.9% (targets), 57.6% routed (sign-off), 2.0 | same |
| slice SLVT share, hold-buffer area | 35%, 10% | 18.8%, 5.80% | `make targets-slice`, same |
| slice clock skew SS / FF | -- | 26.0 / 24.3 ps | same |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS (30 checks, `--release`) | release 1.0 |
| top die area | at most 149,613 um2 | 149,613 um2 | same |
| top H-tree tap spread, SS / FF | 25 ps | 3.6 / 2.9 ps routed | `make top-clock-check`, release 1.0 |
| top insertion delay, SS / FF | 600 ps | 428.8 / 281.0 ps routed (shift mode 438.6 ps at SS) | same |
| flop skew across both levels, SS / FF | 100 ps | 76.0 / 63.6 ps (clock report; shift mode 85.8 ps at SS); flat timing 91.8 / 70.6 ps | same; `make flat-timing`, release 1.0 |
| top port registers against the mean clock arrival | 50 ps (sign-off) | 47.8 ps at SS, 44.0 at TT, 42.1 at FF | top sign-off, release 1.0 |
| top setup / hold, sign-off | 0 | setup +3.1 ps at SS; hold +9.5 / +5.9 / +1.2 ps at SS / TT / FF, both modes | same |
| top slew, capacitance, clock slew | 320 ps, 23 fF, 60 ps | 299.9 ps at SS, 13.6 fF, 34.5 ps at TT | same |
| top IR drop, sign-off | 1.5% | 1.23% / 1.32% (8.6 / 9.2 mV; 380.8 mW) | same (bump plan of commit `ea06032`) |
| top DRC | 0 | 0 on 312 of 1,560 windows (the command's sample) | same |
| top hold-buffer area | under 10% | 8.23% (8,585 buffers) | `make targets-top`, release 1.0 |
| top SLVT share | 35% | 11.6% | same |
| flat timing, both levels | 0 | setup +25.7 ps at SS; hold +9.5 ps at SS, +1.2 ps at FF, both modes; feature bus hold +75.0 ps at FF | `make flat-timing`, release 1.0 |
| scan chains, balance | within 10% | slice 8 x 533-534, top 4 x 3,946-3,947 | stitch reports, release 1.0 |
| scan shift simulation, final netlists | pass | slice 8 chains, 4,268 flops; top 68 chains, 49,931 flops | `make scan-sim-slice`, `scan-sim-top`, release 1.0 |
| `make signoff` time | about 4 hours | 4 h 1 min on 15 cores | release 1.0 |

Records: runs/make_signoff.rst (the runs at `74c489b` and `a1d2db9`, the
schedule from commit `de6942d`, the port-register clock attempt, the release
attempt at `7341471`, the setup touch-up, and release 1.0 with its H-tree
report and flat timing), runs/rbb_slice_route.rst (fourth run),
runs/rbb_top_route.rst (hold by path class at global route, the routed ECO
trials, the run at `8affc09` / `736c424`, the top's IR drop and bump plan at
sign-off, the top run started at `d427e48`, its second routed ECO, top run
5), runs/table.rst (every run), doc/port_slack.rst (measured slack of each
partition port group in all eight placements, release 1.0).

Closed: the specification and the review table (doc/design_review.rst names
each finding's test or run), the reference and queueing models, the RTL of
both levels, the testbenches of both levels, mutants of both levels, constraints
by mode, the four-state reset simulation, coverage, scan chains and shift
constraints, both levels from RTL to signed-off GDS in one `make signoff` from
a clean clone (release 1.0), the routed ECO and touch-up stages of both
levels, the partition's views (one corner a session), flat timing with its
per-placement boundary table and per-port-group slack, the own target scripts
(per-clock skew, chain trace through lockup latches, register count in both
clock-report modes), `make handoff`, and `make signoff` inside a session
(4 h 1 min).

Open, and weak points found by measurement or reasoning:

- Margins are thin at the top: setup +3.1 ps at SS on the input `rb_ready`
  into `u_merge`'s beat-1 clock gate (the routed ECO's estimate was +16.8 ps;
  the re-route took it to -2.2 ps, and the touch-up's four faster cells to
  +3.1), hold +1.2 ps at FF, and the port registers' clock 47.8 ps from the
  mean against 50 (`u_apb_regs/snap_core[60]`, on the far leaves of region
  1's channel tap, which come 40 to 60 ps after the region's other
  registers). Balancing that channel tap's tree, or giving the west edge
  strip a tap of its own on the clock feed, would widen the last margin;
  neither is done.
- The top's worst setup path reads +3.1 ps in the top's sign-off (partition
  from its Liberty view) and +25.7 ps in flat timing of the same netlists;
  the difference was not analysed.
- The top's DRC is read by sign-off on 312 of its 1,560 windows (the
  command's sample), and passes there; a second draw on the release top
  (`signoff run --only drc --seed 2`, another 312 windows) passed too, 0
  violations. How far the two draws overlap was not computed, and the
  remaining windows were not run.
- Clock review: C11 (the shift clock mux as an instantiated cell) is not
  done, since it changes the RTL after the freeze. C3 and C6 are met by
  measurement without the fix they propose (tap spread 3.6 ps, hold buffers
  8.23%). C1, C2, C4, C5, C7, C8, C9 and C10 are done; the review
  table names the run that covers each, and release 1.0 ran the same clock
  checks and passed them.
- Region 1's spine registers (the middle channel's units on the channel tap,
  up to 170 um from the spine) come up to 63 ps after their partition's
  flops at SS and set the top's insertion (428.8 ps) and skew (76.0 ps; flat
  timing 91.8 ps). Both are under their targets.
- The tree builder leaves one crossbar slot's clock gate without a clock in
  every run, and hangs a register on a leaf 128 um away; the tree step joins
  such pins to their nearest neighbour's tree with a warning (FLW-849,
  FLW-856).
- Surviving mutants of sign-off's draw in release 1.0, each still without a
  test that kills it (the pass bars are met, but each is a gap in the
  benches): top, `rtl/rbb_hash_table.sv:88` (the overflow flag's row match
  inverted, in `u_slice0`) and, among the control mutants,
  `rtl/rbb_hash_table.sv:38` (a bit of the clear row's reset value);
  slice, `rtl/rbb_coord_list.sv:29` (the bank enable's bank compare),
  `rtl/rbb_hash_table.sv:113` (one bit of bank 1's read data stuck at 0 in
  the window), and control mutants in `rtl/rbb_probe.sv:181`
  (`table_hold` in the issue condition), `rtl/rbb_insert.sv:211` and `:83`
  (`ingest_seen`, the window hazard compare) and `rtl/rbb_query_gen.sv:201`
  (one credit take stuck at 1).
- Every timing, power and IR figure rests on the fakeram SRAM models
  (typical-only Liberty, derated 10%; abstract LEF, empty GDS cells) and is
  an estimate. The real SRAMs are merged and checked at chip assembly.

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
| `make signoff` | both levels from RTL to GDS, `signoff run` on each, and the own checks below, with independent steps side by side; build/make_signoff/summary.txt lists every step (4 h 1 min from a clean clone at `64ed41d`, release 1.0); `SIGNOFF_RECORD=1` writes the figures to runs/signoff.csv, `SIGNOFF_RELEASE=1` applies the release bars (one or the other: the command refuses both in one run) |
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
