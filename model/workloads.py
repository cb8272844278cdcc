import numpy as np

from model.rbb_model import OFFSETS, TILE_VOXELS, hash11_array, pack, slice_of_coord, vox_word

CENTRE = 128


# STREAM WORDS

def tile_words(coords):
    return [vox_word(c, last=(i == len(coords) - 1)) for i, c in enumerate(coords)]


def raster(coords):
    return sorted(coords)


# LIDAR-LIKE SURFACES

def _surface_candidates(rng, thickness, radius):
    """Ground, two building faces and a parked car around the tile centre.

    Each surface voxel is doubled in depth with probability `thickness`, which is
    what sets the hit rate: a single-voxel surface hits 8 of 26 offsets.
    """
    tilt_x, tilt_y = rng.uniform(0.05, 0.15), rng.uniform(-0.1, 0.1)
    bend = rng.uniform(0.0015, 0.003)
    base = rng.integers(5, 8)
    span = np.arange(CENTRE - radius, CENTRE + radius)
    gx, gy = np.meshgrid(span, span, indexing="ij")
    dx, dy = gx - CENTRE, gy - CENTRE
    ground = np.rint(base + tilt_x * dx + tilt_y * dy + bend * (dx * dx + dy * dy)).astype(int)
    ground = np.clip(ground, 0, 24)

    voxels = set()

    def add(x, y, z, normal):
        if 0 <= x < 256 and 0 <= y < 256 and 0 <= z < 32:
            voxels.add(pack(x, y, z))
            if rng.random() < thickness:
                nx, ny, nz = x + normal[0], y + normal[1], z + normal[2]
                if 0 <= nx < 256 and 0 <= ny < 256 and 0 <= nz < 32:
                    voxels.add(pack(nx, ny, nz))

    for i, x in enumerate(span):
        for j, y in enumerate(span):
            add(int(x), int(y), int(ground[i, j]), (0, 0, -1))

    def ground_at(x, y):
        i = min(max(x - (CENTRE - radius), 0), 2 * radius - 1)
        j = min(max(y - (CENTRE - radius), 0), 2 * radius - 1)
        return int(ground[i, j])

    # building faces, one along y and one along x
    face_x = CENTRE + int(rng.integers(14, 22))
    for y in range(CENTRE - 30, CENTRE + 10):
        for h in range(1, 15):
            add(face_x, y, ground_at(face_x, y) + h, (1, 0, 0))
    face_y = CENTRE - int(rng.integers(16, 24))
    for x in range(CENTRE - 25, CENTRE + 5):
        for h in range(1, 11):
            add(x, face_y, ground_at(x, face_y) + h, (0, -1, 0))

    # car body: top and two sides
    car_x, car_y = CENTRE - int(rng.integers(8, 14)), CENTRE + int(rng.integers(6, 12))
    for x in range(car_x, car_x + 9):
        for y in range(car_y, car_y + 4):
            add(x, y, ground_at(x, y) + 4, (0, 0, 1))
        for h in range(1, 4):
            add(x, car_y, ground_at(x, car_y) + h, (0, -1, 0))
            add(x, car_y + 3, ground_at(x, car_y + 3) + h, (0, 1, 0))

    coords = np.array(sorted(voxels), dtype=np.int64)
    x = coords & 0xFF
    y = (coords >> 8) & 0xFF
    distance = (x - CENTRE) ** 2 + (y - CENTRE) ** 2 + rng.random(len(coords))
    return coords[np.argsort(distance)]


def lidar_tile(seed, thickness=0.5, shuffle=False):
    """A full tile of ground, walls and a car, cropped to the 4,096 voxels nearest the centre."""
    rng = np.random.default_rng(seed)
    coords = _surface_candidates(rng, thickness, radius=48)[:TILE_VOXELS].tolist()
    return rng.permutation(coords).tolist() if shuffle else raster(coords)


def hit_rate(coords):
    """Share of the made queries that hit, for distinct coordinates."""
    coords = np.unique(np.asarray(coords, dtype=np.int64))
    x, y, z = coords & 0xFF, (coords >> 8) & 0xFF, coords >> 16
    made = hits = 0
    for dx, dy, dz in OFFSETS:
        inside = (x + dx >= 0) & (x + dx < 256) & (y + dy >= 0) & (y + dy < 256) & (z + dz >= 0) & (z + dz < 32)
        neighbour = coords[inside] + (dz << 16) + (dy << 8) + dx
        made += int(inside.sum())
        hits += int(np.isin(neighbour, coords, assume_unique=True).sum())
    return hits / made


def heavy_tile(load, seed, hot_slice=0, most_hits=0.5):
    """A full lidar-like tile whose hot slice lists exactly `load` voxels.

    The hot slice keeps every candidate out to the radius of its `load`-th voxel.
    The other slices are thinned inside that radius, neighbours of hot voxels
    last, so the hot voxels keep the neighbourhood of an ordinary surface and
    receive their usual share of hits. The surface is made as thick as the hit
    limit allows.
    """
    for thickness in (1.0, 0.9, 0.8, 0.7, 0.6, 0.5, 0.4, 0.3):
        coords = _heavy_tile(load, seed, thickness, hot_slice)
        if hit_rate(coords) <= most_hits:
            return coords
    raise ValueError(f"no heavy tile of load {load} within {most_hits} hits")


def _heavy_tile(load, seed, thickness, hot_slice):
    rng = np.random.default_rng(seed)
    candidates = _surface_candidates(rng, thickness, radius=80)
    hot = (hash11_array(candidates) >> 8) == hot_slice
    if hot.sum() < load:
        raise ValueError(f"only {hot.sum()} candidates in slice {hot_slice}")
    hot_positions = np.flatnonzero(hot)[:load]
    hot_coords = candidates[hot_positions]
    others_needed = TILE_VOXELS - load
    inside = np.flatnonzero(~hot[:hot_positions[-1] + 1])
    if len(inside) < others_needed:
        inside = np.flatnonzero(~hot)[:others_needed]

    shifts = np.array([(dz << 16) + (dy << 8) + dx for dx, dy, dz in OFFSETS], dtype=np.int64)
    neighbour_of_hot = np.isin(candidates[inside], (hot_coords[:, None] + shifts[None, :]).ravel())
    score = neighbour_of_hot + rng.random(len(inside))
    others = inside[np.argsort(-score)[:others_needed]]
    chosen = np.concatenate([hot_coords, candidates[others]])
    return raster(chosen.tolist())


# SPARSE AND PLANAR TILES

def scattered_tile(seed, load=None, hot_slice=0):
    """4,096 random voxels, so almost every query misses; optionally `load` of them in the hot slice."""
    rng = np.random.default_rng(seed)
    coords = set()
    hot_count = 0
    while len(coords) < TILE_VOXELS:
        c = int(rng.integers(0, 1 << 21))
        if c in coords:
            continue
        if load is not None:
            hot = slice_of_coord(c) == hot_slice
            if hot and hot_count == load or not hot and len(coords) - hot_count == TILE_VOXELS - load:
                continue
            hot_count += hot
        coords.add(c)
    return raster(list(coords))


def flat_tile(z=10):
    """64 x 64 x 1 ground."""
    return raster([pack(x, y, z) for x in range(96, 160) for y in range(96, 160)])


def wall_xz_tile(y=128):
    """128 x 1 x 32 wall, the largest that the 5-bit z allows."""
    return raster([pack(x, y, z) for x in range(64, 192) for z in range(32)])


def wall_yz_tile(x=128):
    """1 x 128 x 32 wall."""
    return raster([pack(x, y, z) for y in range(64, 192) for z in range(32)])


# DESIGN-REVIEW CASES

def skewed_tile(seed=1, hot_slice=0, pairs=900, hot_entries=1012):
    """`pairs` voxels in the hot slice whose x-1 neighbours lie in other slices, filled to 4,096.

    The neighbour's slice differs from the voxel's by the hash of x XOR (x-1), which
    depends only on the trailing zeros of x, so x is drawn by trailing zeros to
    spread the neighbours over the four slices that can be reached. The rest of the
    tile is random, with `hot_entries` in the hot slice overall.
    """
    rng = np.random.default_rng(seed)
    classes = {}
    for zeros in range(8):
        step = slice_of_coord((2 << zeros) - 1)
        classes.setdefault(hot_slice ^ step, []).append(zeros)
    targets = sorted(classes)

    used = set()
    hot_voxels, neighbours = [], []
    while len(hot_voxels) < pairs:
        zeros = int(rng.choice(classes[targets[len(hot_voxels) % len(targets)]]))
        x = ((int(rng.integers(0, 256)) >> (zeros + 1) << 1) | 1) << zeros
        if not 1 <= x <= 255:
            continue
        y, z = int(rng.integers(0, 256)), int(rng.integers(0, 32))
        a, b = pack(x, y, z), pack(x - 1, y, z)
        if a in used or b in used or slice_of_coord(a) != hot_slice:
            continue
        used.update((a, b))
        hot_voxels.append(a)
        neighbours.append(b)

    if hot_entries < pairs:
        raise ValueError(f"{hot_entries} entries cannot hold {pairs} voxels")
    filler_hot, filler_other = [], []
    filler_hot_count = hot_entries - pairs
    filler_other_count = TILE_VOXELS - 2 * pairs - filler_hot_count
    while len(filler_hot) < filler_hot_count or len(filler_other) < filler_other_count:
        c = int(rng.integers(0, 1 << 21))
        if c in used:
            continue
        if slice_of_coord(c) == hot_slice:
            if len(filler_hot) < filler_hot_count:
                filler_hot.append(c)
                used.add(c)
        elif len(filler_other) < filler_other_count:
            filler_other.append(c)
            used.add(c)
    coords = hot_voxels + neighbours + filler_hot + filler_other
    return rng.permutation(coords).tolist()


def two_voxel_tile():
    """A in slice 3 and B = A + (0,0,+1) in slice 6, indices 0 and 1."""
    coord = 0
    while True:
        if (coord >> 16) < 31 and slice_of_coord(coord) == 3 and slice_of_coord(coord + (1 << 16)) == 6:
            return [coord, coord + (1 << 16)]
        coord += 1


# CATALOGUE

CATALOGUE = {
    "lidar_a": lambda: lidar_tile(11),
    "lidar_b": lambda: lidar_tile(12),
    "lidar_c": lambda: lidar_tile(13),
    "lidar_shuffled": lambda: lidar_tile(11, shuffle=True),
    "low_hit": lambda: scattered_tile(21),
    "low_hit_b": lambda: scattered_tile(22),
    "flat_xy": flat_tile,
    "wall_xz": wall_xz_tile,
    "wall_yz": wall_yz_tile,
    "heavy_700": lambda: heavy_tile(700, 31),
    "skewed_r1": skewed_tile,
    "two_voxel_r2": two_voxel_tile,
}


def coords(name):
    """Coordinates of a named tile: a catalogue name, heavy_LOAD, scattered_LOAD[_SEED] or skewed_SLICE_ENTRIES."""
    if name in CATALOGUE:
        return CATALOGUE[name]()
    kind, *numbers = name.split("_")
    if kind == "heavy":
        return heavy_tile(int(numbers[0]), 31)
    if kind == "scattered":
        seed = int(numbers[1]) if len(numbers) > 1 else 41
        return scattered_tile(seed, load=int(numbers[0]))
    if kind == "skewed":
        entries = int(numbers[1])
        return skewed_tile(hot_slice=int(numbers[0]), pairs=min(900, entries), hot_entries=entries)
    raise KeyError(name)


RASTER_ORDER = tuple(sorted(range(len(OFFSETS)), key=lambda k: (OFFSETS[k][2], OFFSETS[k][1], OFFSETS[k][0])))
