import argparse
import glob
import os

from bound import PER_OFFSET, bound


def events(log):
    closes, single, result = {}, {}, None
    for line in open(log):
        parts = line.split()
        if len(parts) == 5 and parts[0] == "EV":
            name, unit, offset, cycle = parts[1], int(parts[2]), int(parts[3]), int(parts[4])
            if name == "close":
                closes[(unit, offset)] = cycle
            else:
                single.setdefault(name, []).append(cycle)
        elif len(parts) >= 3 and parts[0] == "RESULT" and parts[1] == "cycles":
            result = int(parts[2])
    return closes, single, result


def main():
    parser = argparse.ArgumentParser(description="Measured tile cycles against the completion bound.")
    parser.add_argument("--tiles", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--per-offset", type=int, default=PER_OFFSET)
    args = parser.parse_args()

    # TABLE
    print("| tile | heaviest | hits | cycles | bound | ratio | ingest+handoff | query | tail |")
    print("|---|---|---|---|---|---|---|---|---|")
    names = sorted(os.path.basename(path)[:-4] for path in glob.glob(os.path.join(args.tiles, "*.txt")))
    ratios, missing = {}, []
    for name in names:
        tile, ingest_bound, query_bound, tail_bound = bound(os.path.join(args.tiles, f"{name}.txt"),
                                                            args.per_offset)
        log = os.path.join(args.logs, f"{name}.log")
        closes, single, measured = events(log) if os.path.exists(log) else ({}, {}, None)
        if measured is None or "seq_query_start" not in single or any((o, 25) not in closes for o in range(8)):
            missing.append(name)
            print(f"| {name} | no result |")
            continue
        first = single["first_voxel"][0]
        start = single["seq_query_start"][0] - first
        close = max(closes[(owner, 25)] for owner in range(8)) - first
        total = ingest_bound + query_bound + tail_bound
        heaviest = max(len(entries) for entries in tile.lists)
        print(f"| {name} | {heaviest} | {tile.hit_rate:.3f} | {measured} | {total} | {measured / total:.3f} "
              f"| {start} / {ingest_bound} | {close - start} / {query_bound} | {measured - close} / {tail_bound} |")
        ratios[name] = measured / total

    # SUMMARY
    # The exit status is 1 when a tile has no result or is measured above its bound.
    over = [name for name in ratios if ratios[name] > 1]
    if ratios:
        worst = max(ratios, key=ratios.get)
        print(f"per-offset allowance {args.per_offset}: {len(over)} of {len(names)} tiles above the bound, "
              f"largest ratio {ratios[worst]:.3f} ({worst})")
    if missing:
        print(f"no result: {', '.join(missing)}")
    if over:
        print(f"above the bound: {', '.join(over)}")
    return 0 if names and not missing and not over else 1


if __name__ == "__main__":
    raise SystemExit(main())
