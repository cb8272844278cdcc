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

**Release 1.1** adds an interrupt (`irq`, IRQ_STATUS at 0x02C, IRQ_ENABLE at
0x030; interface specification, section Interrupt) and holds the handshake
outputs `vox_ready`, `rb_valid` and `pready` at 0 from the edge at which
their domain's reset acts (section Resets; in release 1.0 each could still
complete one transfer on that edge). It is a functional ECO on release 1.0's
routed top, with the partitions frozen: three patches in `eco/irq/` on the
locked RTL (the interrupt, the snapshot that waited through `presetn`, and
the handshakes in reset) and a scripted stage of make on release 1.0's
`6_final.odb` (runs/rbb_top_irq.rst). What stands now:

- `make signoff SIGNOFF_RECORD=1` on a clean clone of commit `dcf600c`
  (empty HOME, 15 cores) passed every step in 4 h 25 min: `SIGNOFF PASS
  rbb_slice: 28 passed`, `SIGNOFF PASS rbb_top: 29 passed` (the base top)
  and `SIGNOFF PASS rbb_top_irq: 30 passed; not applicable: antenna,
  rebuilt, faults, record`, with the scan shift simulation, own targets,
  clock targets and flat timing of both tops (runs/rbb_top_irq.rst, section
  make signoff of dcf600c). `record` is not applicable in a recording run;
  its figures are in runs/signoff.csv. Release 1.1 is **signed off**.
- On that run's databases, `signoff run --release` of each level (the
  release bars, figures compared with the record):
  `SIGNOFF PASS rbb_slice: 29 passed`, `SIGNOFF PASS rbb_top: 30 passed`
  and `SIGNOFF PASS rbb_top_irq: 31 passed; not applicable: antenna,
  rebuilt, faults`. `make handoff` after them: `HANDOFF PASS`, every view of
  the three levels from those databases (integration notes, section Hand-off
  views).
- The commits after `dcf600c` change only records and documents.
- The ECO: 210 cells added (46 flops, 157 gates, the pin's buffer and five
  buffers of the reset branches), none moved, resized or removed, 469 nets
  rerouted. For its route the track beside every M6/M7 clock wire near the
  change is kept free, and every held clock wire stands as an obstacle, so
  that no net that the router routes again runs at minimum spacing beside
  the clock trunk or touches it. Without the free tracks, three rerouted
  base nets put region 1's port registers 1.9 ps later and missed the 50 ps
  limit (50.7 ps, tenth run).

<img src="runs/rbb_top_irq_apb.png" alt="middle channel of the ECO top" width="700">

The middle channel of the ECO top (394 x 80 um strip, `make irq-picture` on
the database of the make signoff run of `dcf600c`): the interrupt's cells in
green at the APB corner on the west edge, and the handshake gates and the
reset branch to the east edge in yellow, among release 1.0's cells, which did
not move.

Release 1.1 figures, from the `make signoff` run of `dcf600c`, beside release
1.0's from the same run (its base top came out with release 1.0's figures):

| figure | limit | release 1.0 | release 1.1 ECO top | run |
|---|---|---|---|---|
| cells added / moved / removed | only what the change needs | -- | 210 / 0 / 0 | sign-off `frozen` |
| nets rerouted | only what the change needs | -- | 469 | same |
| setup at SS, sign-off | 0 | +3.1 ps | +2.7 ps | sign-off of each top |
| hold at FF / SS, both modes | 0 | +1.2 / +9.5 ps | +1.2 / +10.0 ps | same |
| new handshake path at SS (`rb_valid`) | 0 | -- | +24.8 ps | same |
| port registers against the mean, `clk`, SS / TT / FF | 50 ps | 47.8 / 44.0 / 42.1 ps | 48.6 / 44.6 / 42.6 ps | same |
| routing rules, shorts, opens | 0 | 0 | 0 | same |
| DRC, the command's sample of 312 of 1,560 windows | 0 | 0 | 0 | same |
| IR drop, power | 1.5% | 1.32%, 381.0 mW | 1.32%, 381.0 mW | same |
| bench goals: worst tile cycles, lowest queries per cycle | 24,000, 6.0 | 20,879, 6.38 | 20,879, 6.38 | same |
| H-tree tap spread, insertion, skew at SS | 25, 600, 100 ps | 3.6, 428.8, 76.0 ps | 3.6, 431.6, 76.7 ps | `make irq-clock-check` |
| shift-mode insertion, skew at SS | 600, 100 ps | 438.6, 85.8 ps | 447.4, 92.5 ps | same |
| flat timing, setup SS / hold FF | 0 | +25.7 / +1.2 ps | +1.9 / +1.2 ps (setup on `u_core_reset/stage2` to `rb_valid`) | `make irq-flat-timing` |
| hold buffers, SLVT (targets) | 10%, 35% | 8.23%, 11.6% | 8.21%, 11.6% | `make irq-targets` |
| scan shift simulation | pass | 68 chains, 49,931 flops | 68 chains, 49,977 flops | `make irq-scan-sim` |

**Release 1.0** is the `make signoff` run on a clean clone of commit
`64ed41d` (empty HOME, the locked limits beside it, an empty pending list,
each level's sign-off with `--release`), followed by `make handoff`. The
commits from `64ed41d` to `1dd6ec5` change only records, documents and
pictures. The later ones add release 1.1 in `eco/irq/`, new tests and the
aligned clock-target measure, and leave release 1.0's RTL and layout flow as
they were. Only `SIGNOFF PASS` of the `signoff` command counts as signed off.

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
| tile cycles, full lidar tile, 48% hits, spread by the hash like a random tile | at most 24,000 | 18,873 | bench `+test=workload`, top sign-off, release 1.0 |
| queries per cycle, lidar tile, spread like a random tile | at least 6.0 | 7.24 | same |
| tile cycles and queries per cycle, goals of the specification | at most 24,000, at least 6.0 | 20,879 (worst tile), 6.38 (low-hit tile) | same, `goals` |
| line and branch coverage, top / slice | 90% | 100% / 100% lines; 100% / 99.5% branches | sign-off of each level, release 1.0 |
| mutants caught, top / slice | 85% of 30 (26) | 29 of 30 / 28 of 30; control 19 of 20 / 16 of 20 | same |
| mutants caught with the tests added after release 1.0, top / slice | 85% of 30 (26) | 30 of 30 / 30 of 30; control 19 of 20 / 19 of 20 (the two left argued equivalent) | `signoff run --only bench,coverage,mutants` of each level at `7fefc36`, same draw |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks, `--release`) | release 1.0 |
| slice die area | at most 14,211 um2 | 14,210 um2 | same |
| slice setup / hold | 0 | +48.9 ps at SS / +3.6 ps at FF | same |
| slice slew, clock slew | 320 ps, 60 ps | 255.5 ps at SS, 24.3 ps at TT | same |
| slice port registers against the mean clock arrival | 50 ps (sign-off) | 12.0 ps | same |
| slice IR drop, sign-off | 1.5% | 0.50% / 0.47% | same |
| slice utilisation, aspect | 54%, about 2:1 | 56.9% (targets), 57.6% routed (sign-off), 2.0 | same |
| slice SLVT share, hold-buffer area | 35%, 10% | 18.8%, 5.80% | `make targets-slice`, same |
| slice clock skew SS / FF | -- | 22.9 / 22.0 ps (midway arrivals, as the clock report reads them; 26.0 / 24.3 ps late) | `make targets-slice` on release 1.0's slice at `48e2ee6` |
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
| `make signoff` time | about 4 hours | 4 h 1 min on 15 cores; with release 1.1's ECO top, 4 h 25 min | release 1.0; make signoff of `dcf600c` |

Records: runs/make_signoff.rst (the runs at `74c489b` and `a1d2db9`, the
schedule from commit `de6942d`, the port-register clock attempt, the release
attempt at `7341471`, the setup touch-up, and release 1.0 with its H-tree
report and flat timing), runs/rbb_slice_route.rst (fourth run),
runs/rbb_top_route.rst (hold by path class at global route, the routed ECO
trials, the run at `8affc09` / `736c424`, the top's IR drop and bump plan at
sign-off, the top run started at `d427e48`, its second routed ECO, top run
5), runs/rbb_top_irq.rst (release 1.1: the ECO's tries and runs, and the make
signoff run of `dcf600c`), runs/table.rst (every run), doc/port_slack.rst (measured slack of each
partition port group in all eight placements, release 1.0).

Closed: the specification and the review table (doc/design_review.rst names
each finding's test or run), the reference and queueing models, the RTL of
both levels, the testbenches of both levels, mutants of both levels, constraints
by mode, the four-state reset simulation, coverage, scan chains and shift
constraints, both levels from RTL to signed-off GDS in one `make signoff` from
a clean clone (release 1.0), release 1.1's ECO top signed off beside them in
one `make signoff` from a clean clone, the routed ECO and touch-up stages of both
levels, the partition's views (one corner a session), flat timing with its
per-placement boundary table and per-port-group slack, the own target scripts
(per-clock skew, chain trace through lockup latches, register count in both
clock-report modes), `make handoff`, and `make signoff` inside a session
(4 h 1 min).

Open, and weak points found by measurement or reasoning:

- The handshake gates put the core reset synchroniser's second stage on the
  `rb_valid` port path through five buffers across the middle channel:
  +24.8 ps at SS in sign-off, +1.9 ps in flat timing (which reads the mean
  clock arrival with the partitions' flops).
- A sticky bit that software clears by CLEAR and the core sets again before
  the next snapshot raises no interrupt (design review, E4); the
  specification gives the software rule, and no hardware fix is built.
- Margins are thin at the top: setup +3.1 ps at SS on the input `rb_ready`
  into `u_merge`'s beat-1 clock gate in release 1.0, +2.7 ps in release 1.1
  (the routed ECO's estimate was +16.8 ps; the re-route took it to -2.2 ps,
  and the touch-up's four faster cells to +3.1), hold +1.2 ps at FF, and the
  port registers' clock 47.8 ps (release 1.1: 48.6 ps) from the mean against
  50 (`u_apb_regs/snap_core[60]`, on the far leaves of region
  1's channel tap, which come 40 to 60 ps after the region's other
  registers). Balancing that channel tap's tree, or giving the west edge
  strip a tap of its own on the clock feed, would widen the last margin;
  neither is done.
- The top's worst setup path reads +3.1 ps in the top's sign-off and +25.7
  ps in flat timing of the same netlists. The path is the same to 0.1 ps in
  both; only the input delay's reference register differs, since flat timing
  also counts the partitions' earlier flops in the mean clock arrival
  (integration notes, section Setup at `rb_ready`). The margin is sign-off's.
- The top's DRC is read by sign-off on 312 of its 1,560 windows (the
  command's sample), and passes there; a second draw (`signoff run --only drc
  --seed 2`, another 312 windows) passed too, 0 violations, on release 1.0's
  top and on release 1.1's. On release 1.1's top the two draws share 206
  windows, so 418 of the 1,560 were read (windows told apart by the extent
  of their shapes on two layers, runs/rbb_top_irq.rst); the rest were not
  run. The overlap on release 1.0's top was not computed.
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
- The tree builder moves each clock gate to the centre of its registers'
  bounding box and loses one of two gates that land on one point. On the
  placement of 74c489b (reused up to d427e48) it left one crossbar slot's
  gate unclocked, which the tree step joined to its twin's leaf (FLW-849).
  Release 1.0's placement has no such pair and logged no FLW-849; there the
  tree step joined one register that the builder had hung 128 um from its
  leaf (FLW-856). The fix (gates held FIRM through the builder) changes the
  tree and waits for a base release (plan, section Spine taps and regions).
- Surviving mutants: tests added after release 1.0 kill six of the eight
  survivors of its draw (make signoff run record, section Mutants of release
  1.0). The two left are argued equivalent there: top, control mutant 103
  (`rtl/rbb_hash_table.sv:38`, a bit of the clear row's reset value, which
  the sequencer's clear overwrites before any read) and slice, control
  mutant 93 (`rtl/rbb_probe.sv:181`, `table_hold` in the issue condition,
  which no legal sequence reaches). The slice's insert-rate check reads one
  list entry every two cycles, which the slice interface now states.
- A `presetn` longer than one snapshot handshake leaves release 1.0's
  first snapshot after the release older than the 16 `pclk` cycles that the
  specification allows (design review, E11); release 1.1's second patch
  fixes it. No test of its own yet.
- Every timing, power and IR figure rests on the fakeram SRAM models
  (typical-only Liberty, derated 10%; abstract LEF, empty GDS cells) and is
  an estimate. The real SRAMs are merged and checked at chip assembly.

Known limits: a full tile meets 24,000 cycles only while its heaviest slice
lists at most 632 voxels, and 6 queries a cycle up to 584, and only when the
hash spreads it like a random tile. A run of one slice's voxels is taken at one
voxel every two cycles, and the query phase lasts at least as many cycles as
its busiest owner reads windows, so tiles built against the hash take longer
(interface specification, section Tile sequence and throughput, with a bound
that held on every simulated tile but is not proven). The planned sizes were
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
| `eco/irq/` | release 1.1: the RTL and bench patches, the ECO's logic module, its mapping and its stages on the routed top |
| `signoff/`, `designs/` | sign-off configuration of both levels and of the ECO top, and the open items |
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
| `make signoff` | both levels from RTL to GDS, `signoff run` on each, the own checks below, and the release 1.1 ECO with its sign-off and own checks, with independent steps side by side; build/make_signoff/summary.txt lists every step (4 h 1 min from a clean clone at `64ed41d`, release 1.0); `SIGNOFF_RECORD=1` writes the figures to runs/signoff.csv, `SIGNOFF_RELEASE=1` applies the release bars (one or the other: the command refuses both in one run) |
| `make handoff` | the hand-off views of the slice, release 1.0's top and the ECO top (`rbb_top_irq`) from one stamped build into build/handoff, with a manifest; fails on a missing or empty view, levels of different commits, or an ECO top that does not descend from the base; `HANDOFF_LEVELS="rbb_slice rbb_top"` hands off release 1.0 alone |
| `make irq-source`, `irq-synth`, `irq-eco`, `irq-timing`, `irq-final` | release 1.1: the patched sources in build/eco/irq, their synthesis (the equivalence reference), and the ECO on release 1.0's routed top up to GDS |
| `make irq-scan-sim`, `irq-targets`, `irq-clock-check`, `irq-flat-timing`, `irq-picture` | the own checks of the top on the ECO top, and the picture of its APB corner |
| `.ci/run` | the landing checks: models, four-state reset simulation, bench, coverage and mutants of both levels and of the patched release 1.1 sources, slice through global placement with its checks, early constraint runs of both levels (about 40 minutes on 15 cores beside other runs) |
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
