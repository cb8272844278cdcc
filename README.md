# Pontefract-RBB

Pontefract-RBB is the rulebook builder of a lidar 3D-detection accelerator. It
takes one tile of up to 4,096 voxels at a time, builds a hash table of their
coordinates, and emits for each of the 26 neighbour offsets of a 3x3x3
submanifold sparse convolution every (input index, output index) pair whose
neighbour exists. The block `rbb_top` is built in ASAP7 at 1.0 GHz from eight
copies of the hardened partition `rbb_slice` (12 SRAMs each, 96 in all) and the
top logic in a vertical spine between them.

![placed slice](runs/rbb_slice_place.png)

The placed `rbb_slice` (167.6 x 84.8 um): the SRAM row on the north edge in six
facing pairs, the logic below it, the spine-facing pins on the east edge.

## Status

The figures below come from commit `COMMIT` unless a row names another run.
The design is **not signed off**: the routed layouts and the full `signoff`
runs of both levels are still open, and every open item is listed in
`signoff/pending` with its figure.

| target | required | measured | run |
|---|---|---|---|
| tile cycles, full lidar tile, 48% hits | at most 24,000 | 18,873 | bench `+test=workload` |
| queries per cycle, lidar tile | at least 6.0 | 7.24 | bench `+test=workload` |
| queries per cycle, low-hit full tile | at least 6.0 | 6.38 | bench `+test=lowhit` |
| tile cycles, planar tiles (three orientations) | at most 24,000 | | bench `+test=planar` |
| slice cells at synthesis | about 23,000 planned | 22,046 (ROB_DEPTH 48) | runs/first_synthesis.rst |
| slice utilisation, aspect | 54%, about 2:1 | 53.7%, 2.0 | runs/rbb_slice_place.rst |
| slice placed setup at SS, 5% OCV, 30 ps | WNS -50 ps or better | 0 ps (worst +82.4 ps) | runs/rbb_slice_place.rst |
| slice SLVT share | at most 35% | 20.1% | runs/rbb_slice_place.rst |
| top placed setup at SS | WNS -50 ps or better | | runs/rbb_top_place.rst |
| mutants caught by the bench | 26 of 30, 14 of 20 | | CI |

Closed: the specification and the review table, the reference and queueing
models, the RTL of both levels, the testbench (all runs pass on the RTL), the
constraints by mode, the slice flow through placement within its timing target.

Open (see `signoff/pending`): clock trees, routing, GDS and the full `signoff`
runs of both levels; the scan shift and four-state simulations, flat timing and
the target scripts of the routed design; coverage from RTL freeze.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | interface specification, slice interface, plan, port budgets, integration notes, design review |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `sim/` | behavioural models of the two SRAM macros, used by every simulation |
| `model/` | reference model, workload generators and queueing model (Python) |
| `tb/`, `tests/` | the top-level testbench and its generated cases |
| `constraints/` | SDC by level, mode, clock and interface |
| `flow/`, `Makefile` | OpenROAD-flow-scripts configuration and our own hooks |
| `signoff/`, `designs/` | sign-off configuration of both levels and the open items |
| `runs/` | run records, the runs table and layout pictures |

## Tools

The project needs the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), Yosys with its
slang front end, Verilator 5, Icarus Verilog, GNU make and Python 3 with NumPy.
Only `SIGNOFF PASS` from `signoff run` counts as signed off.

## Commands

| command | what it does |
|---|---|
| `.ci/run` | the landing checks: models, bench and mutants, slice through global placement with its checks, early constraint runs |
| `python3 -m model.rbb_model --selftest` | reference model self-test |
| `python3 -m model.queue_model --report` | queueing model tables (about 4 minutes) |
| `python3 tests/gen_cases.py` | regenerates the bench cases |
| `signoff run signoff/rbb_top.toml --only lock,design,bench` | the bench on the RTL |
| `make slice-place` / `make top-place` | a level through placement |
| `make ci-slice-place` | the slice through global placement with its checks |

`build/` holds every generated result and is not part of the repository.
