import argparse
import multiprocessing
import sys
from collections import deque
from dataclasses import dataclass, field

from model import rbb_model as rbb
from model import workloads

SLICES = rbb.SLICES
OFFSETS = rbb.OFFSET_COUNT
BUDGET_CYCLES = 24_000
REQUIRED_QPC = 6

# Fixed latencies in cycles, as the slice interface and the top's RTL give them. A
# query sent in cycle t can win its crossbar output in t+1 and read its first window
# in t+4.
VOQ_DELAY = 1           # generator register to a queue entry that can be granted
QUERY_CREDIT_DELAY = 3  # grant to the generator sending a query on the freed credit
PQ_DELAY = 2            # grant to a probe queue entry that can be popped
PQ_CREDIT_DELAY = 3     # pop to the crossbar output granting on the freed credit
COMPLETE_DELAY = 4      # last window read to the reorder buffer entry that can retire
INGEST_DELAY = 2        # voxel accepted to its insert sent
INSERT_DELAY = 2        # insert sent to its first window read
INSERT_CREDIT_DELAY = 3 # insert decided to the ingest sending on the freed credit
SEQUENCER_DELAY = 2     # last insert written to the first list read
GENERATOR_START = 2     # list read and hash of the first entry
STORE_READ_DELAY = 3    # row read to the merge seeing it
STORE_BUFFER = 3        # drain output buffer of a slice, the read in flight included
MERGE_SPACING = 3       # the merge takes at most one row of a slice every three cycles
MERGE_DELAY = 2         # last row granted to the tile-last beat accepted
HALF_ROWS = 128
ISSUE_QUEUE = 2
CLEAR_CYCLES = 256
HANG_CYCLES = 5_000

MISS, HIT, MARKER = 0, 1, 2


@dataclass
class Config:
    rob_depth: int = 32
    pq_depth: int = 16
    voq_depth: int = 8
    ins_depth: int = 4
    order: tuple = tuple(range(OFFSETS))
    merge: str = "round_robin"       # or "sequential"
    overflow_bits: bool = True
    input_entries: int = 0           # shared entries per crossbar input, 0 for plain VOQs


@dataclass
class Result:
    name: str
    config: Config
    voxels: int
    load: int
    load_slice: int
    hit_rate: float
    windows: dict = field(default_factory=dict)
    split: bool = False
    ingest_cycles: int = 0
    query_start: int = 0
    first_query: int = 0
    last_answer: int = 0
    tile_cycles: int = 0
    hang: str = ""
    mismatch: str = ""
    window_reads: list = field(default_factory=list)
    generator_stalls: list = field(default_factory=list)
    store_stalls: list = field(default_factory=list)
    beats: int = 0
    rob_peak: int = 0
    pairs: int = 0

    @property
    def query_cycles(self):
        return 0 if self.hang else self.last_answer - self.first_query

    @property
    def queries_per_cycle(self):
        return OFFSETS * self.voxels / self.query_cycles if self.query_cycles > 0 else 0.0

    @property
    def period(self):
        """First voxel to the first voxel of a following tile that waits only for the clear."""
        return max(self.last_answer + CLEAR_CYCLES + 1, self.tile_cycles)

    @property
    def hot_utilisation(self):
        return self.window_reads[self.load_slice] / self.query_cycles if self.query_cycles > 0 else 0.0

    @property
    def hot_margin(self):
        """Idle share of the heaviest slice's probe engine over the query time that 6 queries a cycle allow."""
        return 1.0 - self.window_reads[self.load_slice] * REQUIRED_QPC / (OFFSETS * self.voxels)

    @property
    def busiest_margin(self):
        return 1.0 - max(self.window_reads) * REQUIRED_QPC / (OFFSETS * self.voxels)


# INGEST

def simulate_ingest(tile, config):
    """Cycle in which the last insert is written, with the first voxel accepted in cycle 0.

    Each slice reads one window a cycle in index order. A read waits while an older
    insert to the same window is undecided and while a write holds the port. An
    insert that moves on to the next window reads it two cycles later, and the
    younger inserts wait for its last read.
    """
    slices = [rbb.slice_of_coord(c) for c in tile.voxels]
    windows = [rbb.home_window(c) for c in tile.voxels]
    dropped = set(tile.dropped_indices)
    duplicate = set(tile.duplicate_indices)
    credits = [config.ins_depth] * SLICES
    returns = deque()
    queues = [deque() for _ in range(SLICES)]
    recent = [[(-9, -1), (-9, -1)] for _ in range(SLICES)]   # last two reads: (cycle, window)
    write_cycles = [set() for _ in range(SLICES)]
    last_write = 0
    t = 0
    next_voxel = 0
    while next_voxel < len(slices) or any(queues):
        while returns and returns[0][0] <= t:
            credits[returns.popleft()[1]] += 1

        for s in range(SLICES):
            queue = queues[s]
            write_cycles[s].discard(t - 1)
            if not queue or t in write_cycles[s]:
                continue
            head = queue[0]
            ready, index, window, reads_left = head
            if ready > t:
                continue
            if any(cycle >= t - 2 and w == window for cycle, w in recent[s]):
                continue
            recent[s] = [recent[s][1], (t, window)]
            reads_left -= 1
            if reads_left:
                queue[0] = (t + 2, index, (window + 1) & 0xFF, reads_left)
                continue
            queue.popleft()
            decision = t + 2
            returns.append((decision + INSERT_CREDIT_DELAY, s))
            if index not in dropped and index not in duplicate:
                write_cycles[s].add(decision + 1)
                last_write = max(last_write, decision + 1)
            else:
                last_write = max(last_write, decision)
            if queue:
                ready_next, i_next, w_next, r_next = queue[0]
                queue[0] = (max(ready_next, t + 1), i_next, w_next, r_next)

        if next_voxel < len(slices):
            s = slices[next_voxel]
            if credits[s]:
                credits[s] -= 1
                reads = max(tile.insert_windows[next_voxel], 1)
                queues[s].append((t + INGEST_DELAY + INSERT_DELAY, next_voxel, windows[next_voxel], reads))
                next_voxel += 1
        t += 1
    return last_write


# QUERY PHASE

def _generator_plans(tile, config):
    """For each offset position and generator: [(owner, windows, kind)], owner -1 when not made."""
    plans = []
    for k in config.order:
        q = tile.queries[k]
        windows = q.windows if config.overflow_bits else q.windows_plain
        per_slice = [[] for _ in range(SLICES)]
        for source, made, owner, w, hit in zip(q.source.tolist(), q.made.tolist(), q.owner.tolist(),
                                               windows.tolist(), q.hit.tolist()):
            per_slice[source].append((owner if made else -1, w, HIT if hit else MISS))
        plans.append(per_slice)
    return plans


class Half:
    __slots__ = ("offset", "rows")

    def __init__(self):
        self.offset = -1
        self.rows = deque()              # [lanes, last] of rows written and not yet read


def simulate_queries(tile, config, start):
    """Query phase from cycle `start`: event times and per-slice counts."""
    plans = _generator_plans(tile, config)
    n_offsets = len(plans)
    rob_depth = config.rob_depth
    sequential = config.merge == "sequential"

    # generators
    gen_offset = [0] * SLICES
    gen_entry = [0] * SLICES
    gen_credit = [[config.voq_depth] * SLICES for _ in range(SLICES)]
    gen_shared = [config.input_entries or 1 << 30] * SLICES
    gen_stalls = [0] * SLICES
    credit_returns = deque()            # (cycle, generator, owner)

    # crossbar
    voq = [[deque() for _ in range(SLICES)] for _ in range(SLICES)]   # voq[generator][owner]
    passed = [[False] * SLICES for _ in range(SLICES)]                # passed[owner][generator]
    passed_count = [0] * SLICES
    out_pointer = [0] * SLICES
    pq_credit = [config.pq_depth] * SLICES
    pq_returns = deque()                # (cycle, owner)

    # probe engines
    pq = [deque() for _ in range(SLICES)]
    issue_queue = [deque() for _ in range(SLICES)]
    rob = [deque() for _ in range(SLICES)]
    active = [[] for _ in range(SLICES)]
    rob_markers = [[0] * n_offsets for _ in range(SLICES)]
    probe_done = [0] * SLICES
    window_reads = [0] * SLICES
    rob_peak = [0] * SLICES
    store_stalls = [0] * SLICES

    # stores and drain
    push = [None] * SLICES              # (position, is_close) waiting for the store
    row_pairs = [0] * SLICES
    halves = [[Half(), Half()] for _ in range(SLICES)]
    drain_offset = [0] * SLICES
    drain_buffer = [deque() for _ in range(SLICES)]
    merge_offset = 0
    merge_done = [False] * SLICES
    merge_lasts = 0
    merge_pointer = 0
    merge_next = [0] * SLICES
    beats = pairs_out = 0
    tile_end = None

    first_query = None
    progress = 0
    last_progress_time = start
    t = start + GENERATOR_START
    while tile_end is None:
        # credit returns
        while credit_returns and credit_returns[0][0] <= t:
            _, g, d = credit_returns.popleft()
            gen_credit[g][d] += 1
            gen_shared[g] += 1
        while pq_returns and pq_returns[0][0] <= t:
            pq_credit[pq_returns.popleft()[1]] += 1

        # merge: rows of the current offset, round-robin, a slice at most every third cycle
        if merge_offset < n_offsets:
            chosen = -1
            for j in range(SLICES):
                s = j if sequential else (merge_pointer + j) & 7
                if merge_done[s]:
                    continue
                buffer = drain_buffer[s]
                if buffer and buffer[0][0] <= t and merge_next[s] <= t:
                    chosen = s
                    break
                if sequential:
                    break
            if chosen >= 0:
                _, lanes, last = drain_buffer[chosen].popleft()
                progress += 1
                merge_pointer = (chosen + 1) & 7
                merge_next[chosen] = t + MERGE_SPACING
                pairs_out += lanes
                if last:
                    merge_lasts += 1
                    merge_done[chosen] = True
                if lanes or merge_lasts == SLICES:
                    beats += 1
                if merge_lasts == SLICES:
                    merge_offset += 1
                    merge_lasts = 0
                    merge_done = [False] * SLICES
                    if merge_offset == n_offsets:
                        tile_end = t + MERGE_DELAY

        for d in range(SLICES):
            halves_d = halves[d]
            wrote = False

            # store: take the waiting pair or close
            if push[d] is not None:
                position, close = push[d]
                half = halves_d[position & 1]
                need_row = close or row_pairs[d] == 4
                if half.rows and half.offset != position or need_row and len(half.rows) == HALF_ROWS:
                    store_stalls[d] += 1
                else:
                    push[d] = None
                    progress += 1
                    if need_row:
                        half.offset = position
                        wrote = True
                    if close:
                        half.rows.append([row_pairs[d], True])
                        row_pairs[d] = 0
                        if position == n_offsets - 1:
                            probe_done[d] = t
                    elif row_pairs[d] == 4:
                        half.rows.append([4, False])
                        row_pairs[d] = 1
                    else:
                        row_pairs[d] += 1

            # retire one entry in order
            queue = rob[d]
            if queue and queue[0][0] <= t:
                position, kind = queue[0][1], queue[0][2]
                if kind == MISS:
                    queue.popleft()
                    progress += 1
                elif kind == HIT:
                    if push[d] is None:
                        queue.popleft()
                        progress += 1
                        push[d] = (position, False)
                else:
                    close = rob_markers[d][position] == SLICES - 1
                    if not close or push[d] is None:
                        queue.popleft()
                        progress += 1
                        rob_markers[d][position] += 1
                        if close:
                            push[d] = (position, True)

            # store read into the drain buffer, in offset order, never in a write cycle
            if not wrote and len(drain_buffer[d]) < STORE_BUFFER and drain_offset[d] < n_offsets:
                half = halves_d[drain_offset[d] & 1]
                if half.offset == drain_offset[d] and half.rows:
                    lanes, last = half.rows.popleft()
                    drain_buffer[d].append((t + STORE_READ_DELAY, lanes, last))
                    if last:
                        half.offset = -1
                        drain_offset[d] += 1

            # probe port: the query in its decision cycle goes on, else a new one starts
            port_busy = False
            running = active[d]
            for i in range(len(running)):
                probe = running[i]
                if probe[0] == t:
                    probe[1] -= 1
                    port_busy = True
                    window_reads[d] += 1
                    if probe[1] == 0:
                        probe[2][0] = t + COMPLETE_DELAY
                        running.pop(i)
                    else:
                        probe[0] = t + 2
                    break
            issue = issue_queue[d]
            issue_count = len(issue)
            if not port_busy and issue and issue[0][0] <= t:
                _, windows, entry = issue.popleft()
                window_reads[d] += 1
                if windows == 1:
                    entry[0] = t + COMPLETE_DELAY
                else:
                    running.append([t + 2, windows - 1, entry])

            # probe queue to the issue queue and the reorder buffer
            queue_d = pq[d]
            if queue_d and queue_d[0][0] <= t and len(rob[d]) < rob_depth:
                kind = queue_d[0][3]
                if kind == MARKER or issue_count < ISSUE_QUEUE:
                    _, position, windows, kind = queue_d.popleft()
                    pq_returns.append((t + PQ_CREDIT_DELAY, d))
                    if kind == MARKER:
                        rob[d].append([t + 1, position, MARKER])
                    else:
                        entry = [1 << 60, position, kind]
                        rob[d].append(entry)
                        issue.append((t + 1, windows, entry))
                    rob_peak[d] = max(rob_peak[d], len(rob[d]))

            # crossbar output: round-robin over inputs whose marker of this offset has not passed
            if pq_credit[d]:
                pointer = out_pointer[d]
                passed_d = passed[d]
                for j in range(SLICES):
                    g = (pointer + j) & 7
                    lane = voq[g][d]
                    if lane and lane[0][0] <= t and not passed_d[g]:
                        _, position, windows, kind = lane.popleft()
                        progress += 1
                        pq_credit[d] -= 1
                        credit_returns.append((t + QUERY_CREDIT_DELAY, g, d))
                        pq[d].append((t + PQ_DELAY, position, windows, kind))
                        out_pointer[d] = (g + 1) & 7
                        if kind == MARKER:
                            passed_count[d] += 1
                            if passed_count[d] == SLICES:
                                passed[d] = [False] * SLICES
                                passed_count[d] = 0
                            else:
                                passed_d[g] = True
                        break

        # generators: one list entry or one marker a cycle
        for g in range(SLICES):
            position = gen_offset[g]
            if position >= n_offsets:
                continue
            items = plans[position][g]
            i = gen_entry[g]
            credits = gen_credit[g]
            if i < len(items):
                owner, windows, kind = items[i]
                if owner < 0:
                    gen_entry[g] = i + 1
                    continue
                if credits[owner] == 0 or gen_shared[g] == 0:
                    gen_stalls[g] += 1
                    continue
                credits[owner] -= 1
                gen_shared[g] -= 1
                voq[g][owner].append((t + VOQ_DELAY, position, windows, kind))
                gen_entry[g] = i + 1
            else:
                if 0 in credits or gen_shared[g] < SLICES:
                    gen_stalls[g] += 1
                    continue
                gen_shared[g] -= SLICES
                for d in range(SLICES):
                    credits[d] -= 1
                    voq[g][d].append((t + VOQ_DELAY, position, 0, MARKER))
                gen_offset[g] = position + 1
                gen_entry[g] = 0
            progress += 1
            if first_query is None:
                first_query = t

        if progress:
            progress = 0
            last_progress_time = t
        elif t - last_progress_time > HANG_CYCLES:
            return {
                "hang": _hang_text(t, sequential, merge_offset, merge_done, halves),
                "first_query": first_query, "last_answer": max(probe_done), "tile_end": t,
                "window_reads": window_reads, "generator_stalls": gen_stalls,
                "store_stalls": store_stalls, "beats": beats, "pairs": pairs_out, "rob_peak": rob_peak,
            }
        t += 1

    return {
        "hang": "", "first_query": first_query, "last_answer": max(probe_done), "tile_end": tile_end,
        "window_reads": window_reads, "generator_stalls": gen_stalls, "store_stalls": store_stalls,
        "beats": beats, "pairs": pairs_out, "rob_peak": rob_peak,
    }


def _hang_text(t, sequential, merge_offset, merge_done, halves):
    waiting = [s for s in range(SLICES) if not merge_done[s]][:1 if sequential else SLICES]
    full = [(d, p) for d in range(SLICES) for p in range(2) if len(halves[d][p].rows) == HALF_ROWS]
    return (f"no progress since cycle {t - HANG_CYCLES}: the merge on offset position {merge_offset} "
            f"waits for slices {waiting}, and the store halves {full} (slice, half) are full")


def simulate(name, tile, config):
    load, load_slice = tile.load
    result = Result(name=name, config=config, voxels=len(tile.voxels), load=load, load_slice=load_slice,
                    hit_rate=tile.hit_rate, windows=tile.windows, split=tile.split)
    result.ingest_cycles = simulate_ingest(tile, config)
    result.query_start = result.ingest_cycles + SEQUENCER_DELAY
    phase = simulate_queries(tile, config, result.query_start)
    result.hang = phase["hang"]
    result.first_query = phase["first_query"]
    result.last_answer = phase["last_answer"]
    result.tile_cycles = phase["tile_end"]
    result.window_reads = phase["window_reads"]
    result.generator_stalls = phase["generator_stalls"]
    result.store_stalls = phase["store_stalls"]
    result.beats = phase["beats"]
    result.pairs = phase["pairs"]
    result.rob_peak = max(phase["rob_peak"])
    if not result.hang and result.pairs != tile.pair_count:
        result.mismatch = f"{result.pairs} pairs sent against the model's {tile.pair_count}"
    return result


# REPORT

DECISION_WORKLOADS = ("lidar_a", "lidar_b", "lidar_c", "lidar_shuffled", "low_hit", "low_hit_b",
                      "flat_xy", "wall_xz", "wall_yz")
CANDIDATES = {"voq_depth": (2, 3, 4, 6, 8), "pq_depth": (4, 6, 8, 12, 16), "ins_depth": (2, 4, 8)}
NAMES = {"voq_depth": "VOQ_DEPTH", "pq_depth": "PQ_DEPTH", "ins_depth": "INS_DEPTH"}
ROB_DEPTHS = (16, 32, 48)
LOADS = tuple(range(560, 769, 16))
SKEWED_ENTRIES = (800, 900, 960)
WITHIN = 1.01
MARGIN_NEEDED = 0.10
PLAN = {"voq_depth": 4, "pq_depth": 8, "ins_depth": 8}

_tiles = {}


def _run(job):
    name, settings = job
    if name not in _tiles:
        _tiles[name] = rbb.build_tile(workloads.coords(name))
    return simulate(name, _tiles[name], Config(**settings))


def _run_all(jobs, processes):
    # Long runs first so that the two workers finish together.
    order = sorted(range(len(jobs)), key=lambda i: not jobs[i][0].startswith("skewed"))
    if processes > 1:
        with multiprocessing.Pool(processes) as pool:
            done = pool.map(_run, [jobs[i] for i in order], chunksize=1)
    else:
        done = [_run(jobs[i]) for i in order]
    results = [None] * len(jobs)
    for i, result in zip(order, done):
        results[i] = result
    return results


def _status(r):
    if r.hang:
        return "HANG"
    if r.mismatch:
        return "PAIRS"
    if r.split:
        return "split"
    return "ok" if r.tile_cycles <= BUDGET_CYCLES else "over"


def _table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    return ["  ".join(str(cell).rjust(w) if i else str(cell).ljust(w) for i, (cell, w) in enumerate(zip(row, widths)))
            for row in [header] + rows]


def _decide(sweep, key, values):
    best = {name: min(sweep[(key, v, name)].tile_cycles for v in values) for name in DECISION_WORKLOADS}
    rows, chosen = [], None
    for value in values:
        cycles = [sweep[(key, value, name)].tile_cycles for name in DECISION_WORKLOADS]
        worst = max(c / best[name] for c, name in zip(cycles, DECISION_WORKLOADS))
        if chosen is None and worst <= WITHIN:
            chosen = value
        rows.append([value] + cycles + [f"{worst:.4f}"])
    return chosen, rows


def report(processes=2):
    out = []
    largest = {key: values[-1] for key, values in CANDIDATES.items()}

    # depth sweeps, each with the other two at their largest candidate
    jobs, keys = [], []
    for key, values in CANDIDATES.items():
        for value in values:
            for name in DECISION_WORKLOADS:
                jobs.append((name, dict(largest, **{key: value})))
                keys.append((key, value, name))
    sweep = dict(zip(keys, _run_all(jobs, processes)))

    chosen = {}
    out.append("DEPTH SWEEPS: tile cycles at ROB_DEPTH 32 with overflow bits, the other depths at their "
               "largest candidate")
    for key, values in CANDIDATES.items():
        chosen[key], rows = _decide(sweep, key, values)
        out.extend(_table([NAMES[key]] + list(DECISION_WORKLOADS) + ["worst"], rows))
        out.append(f"chosen {NAMES[key]} = {chosen[key]}, the smallest within 1% of the best on every workload")
        out.append("")

    # every other run, at the chosen depths unless stated
    names = list(workloads.CATALOGUE)
    groups = {
        "main": [(name, dict(chosen, rob_depth=rob)) for name in names for rob in ROB_DEPTHS],
        "plan": [(name, dict(PLAN)) for name in names],
        "largest": [(name, dict(largest)) for name in DECISION_WORKLOADS],
        "shared": [(name, dict(chosen, voq_depth=voq, input_entries=entries))
                   for name in DECISION_WORKLOADS for voq, entries in ((8, 32), (16, 32))],
        "bits_off": [(name, dict(chosen, overflow_bits=False))
                     for name in DECISION_WORKLOADS + ("heavy_700", "skewed_r1")],
        "raster": [(name, dict(chosen, order=workloads.RASTER_ORDER)) for name in ("flat_xy", "wall_xz", "wall_yz")],
        "merge": [(name, dict(chosen, merge=merge)) for name in ("skewed_r1", "skewed_7_1012")
                  for merge in ("round_robin", "sequential")],
        "skewed": [(f"skewed_0_{entries}", dict(chosen)) for entries in SKEWED_ENTRIES],
        "loads": [(f"{kind}_{load}", dict(chosen, rob_depth=rob)) for load in LOADS
                  for kind in ("heavy", "scattered") for rob in ROB_DEPTHS],
        "loads_plan": [(f"{kind}_{load}", dict(PLAN)) for load in LOADS for kind in ("heavy", "scattered")],
    }
    jobs = [job for group in groups.values() for job in group]
    results = iter(_run_all(jobs, processes))
    done = {group: [next(results) for _ in jobs_of] for group, jobs_of in groups.items()}

    settings = ", ".join(f"{NAMES[k]} {v}" for k, v in chosen.items())
    main_runs = {(r.name, r.config.rob_depth): r for r in done["main"]}
    plan_runs = {r.name: r for r in done["plan"]}
    rows = []
    for name in names:
        r = main_runs[(name, 32)]
        rows.append([name, r.voxels, f"{r.load}/{r.load_slice}", f"{r.hit_rate:.3f}"]
                    + [main_runs[(name, rob)].tile_cycles for rob in ROB_DEPTHS]
                    + [r.ingest_cycles, r.query_cycles, f"{r.queries_per_cycle:.2f}", f"{r.hot_utilisation:.3f}",
                       f"{r.hot_margin:.3f}", r.rob_peak, r.period, plan_runs[name].tile_cycles,
                       f"{plan_runs[name].queries_per_cycle:.2f}", _status(r)])
    out.append(f"WORKLOADS: {settings}, overflow bits; details at ROB_DEPTH 32; plan = VOQ_DEPTH 4, PQ_DEPTH 8, "
               f"INS_DEPTH 8")
    out.extend(_table(["workload", "voxels", "load/slice", "hits", "tile@16", "tile@32", "tile@48", "ingest",
                       "query", "q/cycle", "util", "margin", "rob peak", "period", "plan tile", "plan q/c",
                       "status"], rows))
    out.append("")

    rows = []
    for name in names:
        r = main_runs[(name, 32)]
        rows.append([name, f"{r.hit_rate:.3f}", f"{r.windows['per_hit']:.3f}", f"{r.windows['per_miss']:.3f}",
                     f"{r.windows['per_miss_plain']:.3f}", max(r.windows["reads"]), max(r.windows["reads_plain"])])
    out.append("WINDOWS PER QUERY: all slices; busiest probe engine in window reads")
    out.extend(_table(["workload", "hits", "per hit", "per miss", "miss, no bits", "busiest", "busiest, no bits"],
                      rows))
    out.append("")

    worst = max(main_runs[(r.name, 32)].tile_cycles / r.tile_cycles for r in done["largest"])
    out.append(f"chosen depths against every depth at its largest candidate: worst tile-cycle ratio {worst:.4f}")
    out.append("")

    shared = {(r.name, r.config.voq_depth): r for r in done["shared"]}
    rows = [[name, main_runs[(name, 32)].tile_cycles, shared[(name, 8)].tile_cycles, shared[(name, 16)].tile_cycles]
            for name in DECISION_WORKLOADS]
    out.append("SHARED INPUT BUFFER: 32 entries per crossbar input, at most 8 or 16 for one owner, "
               "against VOQ_DEPTH 8 (64 entries per input)")
    out.extend(_table(["workload", f"VOQ {chosen['voq_depth']}", "shared 32/8", "shared 32/16"], rows))
    out.append("")

    rows = []
    for off in done["bits_off"]:
        on = main_runs[(off.name, 32)]
        rows.append([off.name, off.tile_cycles, on.tile_cycles, max(off.window_reads), max(on.window_reads),
                     f"{off.busiest_margin:.3f}", f"{on.busiest_margin:.3f}"])
    out.append("OVERFLOW BITS: busiest probe engine, ROB_DEPTH 32, chosen depths")
    out.extend(_table(["workload", "tile off", "tile on", "reads off", "reads on", "margin off", "margin on"], rows))
    margin_off = min(r.busiest_margin for r in done["bits_off"] if r.name in DECISION_WORKLOADS)
    margin_on = min(main_runs[(name, 32)].busiest_margin for name in DECISION_WORKLOADS)
    needed = margin_off < MARGIN_NEEDED
    out.append(f"least margin of the busiest probe engine without the bits {margin_off:.3f}, with them "
               f"{margin_on:.3f}: overflow bits {'needed' if needed else 'not needed'}")
    out.append("")

    rows = []
    for r in done["raster"]:
        interface = main_runs[(r.name, 32)]
        rows.append([r.name, interface.tile_cycles, f"{interface.queries_per_cycle:.2f}", r.tile_cycles,
                     f"{r.queries_per_cycle:.2f}"])
    out.append("OFFSET ORDER: interface order against the (dz, dy, dx) raster order, ROB_DEPTH 32")
    out.extend(_table(["workload", "interface", "q/cycle", "raster", "q/cycle"], rows))
    out.append("")

    out.append("MERGE ORDER: round-robin against slices drained one after another, ROB_DEPTH 32")
    for r in done["merge"]:
        state = f"hangs: {r.hang}" if r.hang else f"completes in {r.tile_cycles} cycles"
        out.append(f"{r.name:<13} {r.config.merge:<12} {state}")
    out.append("")

    out.append("SKEWED TILE LENGTH: 900 voxels of slice 0 with x-1 neighbours elsewhere, slice 0 filled to N entries")
    rows = [[r.name, r.load, r.ingest_cycles, r.tile_cycles, r.rob_peak, _status(r)] for r in done["skewed"]]
    rows.append(["skewed_r1", main_runs[("skewed_r1", 32)].load, main_runs[("skewed_r1", 32)].ingest_cycles,
                 main_runs[("skewed_r1", 32)].tile_cycles, main_runs[("skewed_r1", 32)].rob_peak, "split"])
    out.extend(_table(["tile", "entries", "ingest", "tile", "rob peak", "status"], rows))
    out.append("")

    load_runs = {(r.name, r.config.rob_depth): r for r in done["loads"]}
    load_plan = {r.name: r for r in done["loads_plan"]}
    rows, limit, limit_plan, limit_rate = [], {rob: None for rob in ROB_DEPTHS}, None, None
    for load in LOADS:
        pair = [f"heavy_{load}", f"scattered_{load}"]
        for name in pair:
            r = load_runs[(name, 32)]
            rows.append([name, f"{r.hit_rate:.3f}"] + [load_runs[(name, rob)].tile_cycles for rob in ROB_DEPTHS]
                        + [f"{r.queries_per_cycle:.2f}", f"{r.hot_utilisation:.3f}", f"{r.hot_margin:.3f}",
                           r.rob_peak, load_plan[name].tile_cycles])
        for rob in ROB_DEPTHS:
            if all(load_runs[(name, rob)].tile_cycles <= BUDGET_CYCLES for name in pair) and \
                    limit[rob] == (load - 16 if load > LOADS[0] else None):
                limit[rob] = load
        if all(load_plan[name].tile_cycles <= BUDGET_CYCLES for name in pair) and \
                limit_plan == (load - 16 if load > LOADS[0] else None):
            limit_plan = load
        if all(load_runs[(name, 32)].queries_per_cycle >= REQUIRED_QPC for name in pair) and \
                limit_rate == (load - 16 if load > LOADS[0] else None):
            limit_rate = load
    out.append(f"HEAVIEST SLICE LOAD: {settings}, overflow bits; details at ROB_DEPTH 32; plan at ROB_DEPTH 32")
    out.extend(_table(["tile", "hits", "tile@16", "tile@32", "tile@48", "q/cycle", "util", "margin", "rob peak",
                       "plan tile"], rows))
    for rob in ROB_DEPTHS:
        out.append(f"largest load within {BUDGET_CYCLES} cycles at ROB_DEPTH {rob}: {limit[rob]}")
    out.append(f"largest load within {BUDGET_CYCLES} cycles at the plan's depths: {limit_plan}")
    out.append(f"largest load with at least {REQUIRED_QPC} queries a cycle at ROB_DEPTH 32: {limit_rate}")
    out.append("")

    out.append("DECISIONS")
    for key in CANDIDATES:
        out.append(f"{NAMES[key]} = {chosen[key]} (plan {PLAN[key]})")
    out.append(f"overflow bits = {'needed' if needed else 'not needed'}")
    out.append(f"heaviest slice load within {BUDGET_CYCLES} cycles = {limit[32]} (ROB_DEPTH 32)")
    out.append(f"heaviest slice load with {REQUIRED_QPC} queries a cycle = {limit_rate} (ROB_DEPTH 32)")

    # Every run must complete with the model's pairs, except the merge that drains one slice
    # after another on the tile built to hang it.
    problems = []
    for group, results_of in done.items():
        for r in results_of:
            expected = group == "merge" and r.name == "skewed_7_1012" and r.config.merge == "sequential"
            if bool(r.hang) != expected:
                problems.append(f"{r.name} ({group}): {r.hang or 'completed, but it should hang'}")
            if r.mismatch:
                problems.append(f"{r.name} ({group}): {r.mismatch}")
    problems += [f"{key}: {r.hang or r.mismatch}" for key, r in sweep.items() if r.hang or r.mismatch]
    return "\n".join(out), problems


def main(argv=None):
    parser = argparse.ArgumentParser(description="queueing model of the rulebook builder")
    parser.add_argument("--report", action="store_true", help="every table of the model record")
    parser.add_argument("--processes", type=int, default=2)
    parser.add_argument("--workload", default="lidar_a")
    parser.add_argument("--rob", type=int, default=Config.rob_depth)
    parser.add_argument("--pq", type=int, default=Config.pq_depth)
    parser.add_argument("--voq", type=int, default=Config.voq_depth)
    parser.add_argument("--ins", type=int, default=Config.ins_depth)
    parser.add_argument("--merge", default="round_robin", choices=["round_robin", "sequential"])
    parser.add_argument("--raster", action="store_true", help="offsets in (dz, dy, dx) raster order")
    parser.add_argument("--no-overflow-bits", action="store_true")
    args = parser.parse_args(argv)

    if args.report:
        text, problems = report(min(args.processes, 2))
        print("Generated by: python3 -m model.queue_model --report")
        print()
        print(text)
        for problem in problems:
            print("PROBLEM:", problem)
        return 1 if problems else 0

    tile = rbb.build_tile(workloads.coords(args.workload))
    order = workloads.RASTER_ORDER if args.raster else tuple(range(OFFSETS))
    config = Config(rob_depth=args.rob, pq_depth=args.pq, voq_depth=args.voq, ins_depth=args.ins,
                    order=order, merge=args.merge, overflow_bits=not args.no_overflow_bits)
    r = simulate(args.workload, tile, config)
    print(f"{r.name}: {r.tile_cycles} tile cycles ({_status(r)}), ingest {r.ingest_cycles}, query {r.query_cycles} "
          f"at {r.queries_per_cycle:.2f} a cycle, load {r.load} in slice {r.load_slice}, hits {r.hit_rate:.3f}")
    print(f"heaviest slice utilisation {r.hot_utilisation:.3f}, margin {r.hot_margin:.3f}, ROB peak {r.rob_peak}")
    print(f"window reads {r.window_reads}")
    print(f"generator stalls {r.generator_stalls}")
    print(f"store stalls {r.store_stalls}, beats {r.beats}, pairs {r.pairs}")
    if r.hang or r.mismatch:
        print("FAIL:", r.hang or r.mismatch)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
