import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import workloads
from model.rbb_model import OFFSETS, SLICES, TILE_VOXELS, WINDOWS, build_tile, hash11_array


def write_tile(path, coords):
    with open(path, "w") as handle:
        for i, c in enumerate(coords):
            last = 1 if i == len(coords) - 1 else 0
            handle.write(f"{(last << 21) | (int(c) & 0x1FFFFF):06x}\n")


def owners(coords):
    return (hash11_array(np.asarray(coords, dtype=np.int64)) >> 8).astype(int)


def offset_shift(k):
    dx, dy, dz = OFFSETS[k]
    return (dz << 16) + (dy << 8) + dx


def in_range(coords, k):
    dx, dy, dz = OFFSETS[k]
    x, y, z = coords & 0xFF, (coords >> 8) & 0xFF, coords >> 16
    return (x + dx >= 0) & (x + dx < 256) & (y + dy >= 0) & (y + dy < 256) & (z + dz >= 0) & (z + dz < 32)


# ORDERINGS
def by_slice(coords):
    coords = list(coords)
    return [c for _, c in sorted(zip(owners(coords), coords), key=lambda pair: pair[0])]


# ONE RUN PER SLICE
# Slice s takes the first voxel of each home window from the s-th block of random draws.
def distinct_windows_tile(seed, draws=100000):
    rng = np.random.default_rng(seed)
    chosen = []
    for s in range(SLICES):
        block = rng.integers(0, 1 << 21, size=draws, dtype=np.int64)
        first = {}
        for value, key in zip(block.tolist(), hash11_array(block).tolist()):
            first.setdefault(key, value)
        chosen += [first[(s << 8) | window] for window in range(WINDOWS)]
    return chosen


# TWO OFFSETS TO ONE OWNER
# Offsets 12 and 23 of any voxel reach owner 0 only from slices 0 to 3, so slices 4 to 7 are filled
# with random voxels.
def two_offset_tile(seed, first=12, second=23, owner=0, cap=540):
    rng = np.random.default_rng(seed)
    chosen, counts, used = [], np.zeros(SLICES, dtype=int), set()
    while len(chosen) < TILE_VOXELS:
        c = rng.integers(0, 1 << 21, size=200000, dtype=np.int64)
        s = hash11_array(c) >> 8
        hot = in_range(c, first) & in_range(c, second)
        hot &= (hash11_array(c + offset_shift(first)) >> 8) == owner
        hot &= (hash11_array(c + offset_shift(second)) >> 8) == owner
        ok = np.where(s < 4, hot, True)
        for value, slice_number in zip(c[ok].tolist(), s[ok].tolist()):
            if value in used or counts[slice_number] >= cap:
                continue
            used.add(value)
            counts[slice_number] += 1
            chosen.append(value)
            if len(chosen) == TILE_VOXELS:
                break
    return sorted(chosen)


# CONSECUTIVE HOME WINDOWS
def window_run_tile(seed, span=140, per_slice=512):
    rng = np.random.default_rng(seed)
    chosen, counts, used = [], np.zeros(SLICES, dtype=int), set()
    starts = rng.integers(0, 256, size=SLICES)
    while len(chosen) < TILE_VOXELS:
        c = rng.integers(0, 1 << 21, size=200000, dtype=np.int64)
        h = hash11_array(c)
        s = h >> 8
        ok = ((h & 0xFF) - starts[s]) % 256 < span
        for value, slice_number in zip(c[ok].tolist(), s[ok].tolist()):
            if value in used or counts[slice_number] >= per_slice:
                continue
            used.add(value)
            counts[slice_number] += 1
            chosen.append(value)
    return rng.permutation(chosen).tolist()


# DESTINATION-SORTED LISTS
# Every generator sends its offset-k queries to owner 0 first, then owner 1 and so on.
def destination_sorted_tile(seed, k=0):
    coords = np.array(workloads.scattered_tile(seed), dtype=np.int64)
    key = np.where(in_range(coords, k), hash11_array(coords + offset_shift(k)) >> 8, SLICES)
    return coords[np.argsort(key, kind="stable")].tolist()


TILES = {
    "random_lidar_raster_1": lambda: workloads.lidar_tile(1),
    "random_lidar_raster_2": lambda: workloads.lidar_tile(2),
    "random_lidar_shuffled_3": lambda: workloads.lidar_tile(3, shuffle=True),
    "random_lidar_shuffled_4": lambda: workloads.lidar_tile(4, shuffle=True),
    "random_scattered_1": lambda: workloads.scattered_tile(101),
    "random_scattered_2": lambda: workloads.scattered_tile(102),
    "dense_flat_xy": workloads.flat_tile,
    "dense_wall_xz": workloads.wall_xz_tile,
    "run_distinct_windows": lambda: distinct_windows_tile(5),
    "ground584_raster": lambda: workloads.heavy_tile(584, 31),
    "ground584_by_slice": lambda: by_slice(workloads.heavy_tile(584, 31)),
    "ground584_by_slice_b": lambda: by_slice(workloads.heavy_tile(584, 32)),
    "two_offsets_12_23": lambda: two_offset_tile(7),
    "window_run_140": lambda: window_run_tile(9),
    "ground700": lambda: workloads.heavy_tile(700, 31),
    "ground768": lambda: workloads.heavy_tile(768, 31),
    "skewed_r1": lambda: workloads.skewed_tile(1),
    "destination_sorted_0": lambda: destination_sorted_tile(103, 0),
    "ground740_by_slice": lambda: by_slice(workloads.heavy_tile(740, 33)),
    "ground768_by_slice": lambda: by_slice(workloads.heavy_tile(768, 34)),
    "scattered_hot900": lambda: workloads.scattered_tile(77, load=900),
}


def main():
    parser = argparse.ArgumentParser(description="Write the throughput tiles, one vox_data word in hex a line.")
    parser.add_argument("--out", required=True)
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name in args.names or list(TILES):
        coords = TILES[name]()
        write_tile(os.path.join(args.out, f"{name}.txt"), coords)
        tile = build_tile(coords)
        heaviest = max(len(entries) for entries in tile.lists)
        print(f"{name}: voxels {len(coords)} distinct {len(set(coords))} heaviest {heaviest} hits {tile.hit_rate:.3f}")


if __name__ == "__main__":
    main()
