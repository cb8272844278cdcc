import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model.rbb_model import OFFSET_COUNT, SLICES, build_tile, hash11_array

HANDOFF = 25
PER_OFFSET = 150
TAIL = 30


def read_tile(path):
    return [int(line, 16) & 0x1FFFFF for line in open(path) if line.strip()]


# INGEST
# Voxel i waits for the previous service of its slice to end. An insert takes 2 cycles, 2 more when
# it goes to the window of the slice's previous insert, and 3 more for each full window it passes.
def ingest_term(tile):
    hashes = hash11_array(np.asarray(tile.voxels, dtype=np.int64))
    free_at = [0] * SLICES
    last_window = [-1] * SLICES
    t = -1
    for i, h in enumerate(hashes.tolist()):
        s, window = h >> 8, h & 0xFF
        t = max(t + 1, free_at[s])
        passed = tile.insert_windows[i] - 1 if tile.insert_windows[i] else 0
        free_at[s] = t + 2 + 3 * passed + (2 if window == last_window[s] else 0)
        last_window[s] = window
    return max(t, max(free_at))


# QUERIES
# reads[k, o] is the window reads of owner o for offset k, rows[k, o] its store rows of four pairs.
def offset_terms(tile):
    walk = max(len(entries) for entries in tile.lists) + 1
    reads, rows = [], []
    for q in tile.queries:
        reads.append(np.bincount(q.owner[q.made], weights=q.windows[q.made], minlength=SLICES).astype(int))
        pairs = np.bincount(q.owner[q.hit], minlength=SLICES)
        rows.append(np.maximum(1, -(-pairs // 4)))
    return walk, np.array(reads), np.array(rows)


# BOUND
# Returns the tile and the bound of each phase: ingest with handoff, queries, tail.
def bound(path, per_offset=PER_OFFSET):
    tile = build_tile(read_tile(path))
    walk, reads, rows = offset_terms(tile)
    busiest = reads.max(axis=1)
    query = int(np.maximum(busiest, walk).sum()) + OFFSET_COUNT * per_offset
    last = OFFSET_COUNT - 1
    drain = max(int(rows[last].sum()), 3 * int(rows[last].max()))
    tail = TAIL + max(0, drain - max(int(busiest[last]), walk))
    return tile, ingest_term(tile) + HANDOFF, query, tail
