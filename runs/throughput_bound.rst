Throughput bound run record
===========================

``make throughput-bound`` runs tests/throughput/run.sh. It builds a harness
around rbb_top with Verilator (four threads), writes 21 tiles from fixed seeds,
simulates them four at a time and compares each tile's cycles with a completion
bound computed from the tile and the hash. It ends in ``THROUGHPUT BOUND PASS``
only if the bound is at or above the measurement on every tile.
``tests/throughput/run.sh --self-test`` also runs the comparison without the
per-offset allowance, which must fail. Output goes to build/throughput.

We ran ``tests/throughput/run.sh --self-test`` once from an empty build folder:
48 s wall time, build included, Verilator 5.046. The RTL is release 1.0 with the
package depths (``ROB_DEPTH`` 48, ``PQ_DEPTH`` 16, ``VOQ_DEPTH`` 6,
``INS_DEPTH`` 4).

Set-up
------

Each tile runs alone after reset, with a voxel offered every cycle and
``rb_ready`` held at 1. Cycles count from the edge of the first voxel transfer
to the edge of the tile-last beat transfer, as TILE_CYCLES does (Pontefract-RBB
interface, section APB registers). The harness reads TILE_CYCLES back after
each tile, and it equals the measurement on all 21.

The tiles come from model/workloads.py or are built on it: lidar-like surfaces
in raster and random order, random scattered voxels, the flat and wall tiles,
heavy ground tiles of 584 to 768 voxels in slice 0 (some sorted by slice), one
run of 256 voxels per slice over distinct windows, a tile whose offsets 12 and
23 all go to owner 0, runs of 140 consecutive home windows, the skewed tile R1
of the design review, 900 scattered voxels in slice 0, and a scattered tile
sorted by the owner of each voxel's offset-0 neighbour (destination-sorted).

Bound
-----

::

    B = I + 25 + sum over k = 0..25 of ( max(R_k, W) + 150 ) + 30 + X

- I is the ingest. Voxels are taken in index order, each at least one cycle
  after the one before and not before its slice has finished its previous
  insert. An insert takes 2 cycles, 2 more when it goes to the window of the
  slice's previous insert, and 3 more for each full window it passes. I is the
  later of the last voxel's issue and the latest end of an insert.
- 25 is the handoff from the last insert to the first offset-0 query.
- R_k is the largest number of windows that one owner reads for offset k. A
  query reads from its home window to the window that holds the coordinate on
  a hit, or to the first window with an empty slot or a clear overflow bit on a
  miss, up to 256.
- W is the heaviest list plus one: a generator walks every entry once per
  offset, neighbours out of range included, and then sends its marker.
- 150 is the allowance per offset for the barrier, marker and credit latency
  and for cycles lost when owners hold each other's generators.
- 30 is the tail from the last offset-25 close in a store to the tile-last
  beat.
- X is the part of offset 25's drain that its queries do not hide:
  max(0, max(sum of rows, 3 x largest rows) - max(R_25, W)), with rows of a
  slice the offset-25 pairs it owns divided by four, rounded up, at least 1.

R_k, the passed windows and the list lengths come from the reference model's
table build.

The 150 is fitted, not derived. The measured query phase exceeds the sum of
max(R_k, W) by at most 140 cycles an offset, averaged over the 26 offsets
(139.7 on ground740_by_slice, 139.1 on ground768, 136.7 on ground700). The
lidar-like tiles need 27 to 48, the random scattered ones 46 to 61.

Gap
---

The bound is not proven for every legal tile. A generator holds its next query
until that query's owner has a credit, so a generator stalled by one owner
starves the others. With a list order that sends each generator's queries of
one offset to one owner at a time, an offset can approach the sum of its
owners' reads rather than the largest. The destination-sorted tile is such an
order for offset 0: offset 0 took 889 cycles from the start of the queries to
its last close, against R_0 = 619 (the owners read 4,361 windows in all), and
the tile took 23,692 cycles against 20,388 and 20,863 for the two unsorted
scattered tiles. We built no stronger order. A bound with the sum of the
owners' reads in place of R_k would hold for any order, but it is several
times too loose on ordinary tiles: on random_scattered_1 the owners read 4,410
windows for offset 0, the busiest 590.

Results
-------

Ratio is the measurement over the bound.

=========================== ======== ===== ======== ======= =====
tile                        heaviest hits  measured bound   ratio
                            list
=========================== ======== ===== ======== ======= =====
``dense_flat_xy``           512      0.301 17,703   21,403  0.827
``dense_wall_xz``           512      0.305 18,137   21,873  0.829
``destination_sorted_0``    559      0.002 23,692   25,755  0.920
``ground584_by_slice``      584      0.499 26,260   27,789  0.945
``ground584_by_slice_b``    584      0.486 25,576   27,560  0.928
``ground584_raster``        584      0.499 21,893   23,568  0.929
``ground700``               700      0.455 25,925   26,756  0.969
``ground740_by_slice``      740      0.446 31,333   31,756  0.987
``ground768``               768      0.415 27,783   28,623  0.971
``ground768_by_slice``      768      0.426 32,028   32,612  0.982
``random_lidar_raster_1``   524      0.467 18,814   22,206  0.847
``random_lidar_raster_2``   532      0.474 19,317   22,194  0.870
``random_lidar_shuffled_3`` 536      0.477 19,326   22,571  0.856
``random_lidar_shuffled_4`` 528      0.476 18,968   22,622  0.838
``random_scattered_1``      542      0.002 20,863   24,260  0.860
``random_scattered_2``      550      0.002 20,388   23,373  0.872
``run_distinct_windows``    256      0.001 11,819   15,060  0.785
``scattered_hot900``        900      0.002 100,582  105,434 0.954
``skewed_r1``               1,012    0.019 688,061  693,058 0.993
``two_offsets_12_23``       540      0.002 39,684   43,320  0.916
``window_run_140``          512      0.002 187,373  196,647 0.953
=========================== ======== ===== ======== ======= =====

The measurement is at or below the bound on all 21 tiles, at 0.785 to 0.993 of
it. The heavy tiles sorted by slice and R1 have the least margin. The random
tiles come out at 0.84 to 0.87, because the fitted 150 is several times what
they need.

Self-test
---------

With the allowance set to 0 the check fails as it should: 18 of the 21 tiles
are measured above the bound, by up to 13.4% (ground700, ratio 1.134). The
three that stay under are the read-bound tiles ``skewed_r1``,
``scattered_hot900`` and ``window_run_140``::

    per-offset allowance 0: 18 of 21 tiles above the bound, largest ratio 1.134 (ground700)
    allowance 150: pass, allowance 0: fail
    THROUGHPUT BOUND PASS

Not checked
-----------

- Tiles back to back, where the previous tile's remaining drain delays the
  next tile's queries.
- Gaps in ``vox_valid``, which would add their length to I.
- ``rb_ready`` other than 1.
- Dense hits on consecutive offsets. The two dense tiles have about 30% hits,
  and a drain-limited offset in mid-tile is covered only by the 150.
- ``ROB_DEPTH`` other than 48.
- The ingest's 2, 4 and 3 cycles come from the RTL and are checked here only as
  part of an upper bound, not as exact values.
