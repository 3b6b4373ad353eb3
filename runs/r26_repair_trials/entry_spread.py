#!/usr/bin/env python3
"""Where each history entry's registers and clock gates stand, by entry and by core."""

import argparse
import re
import statistics
from collections import defaultdict

ENTRY = re.compile(r"u_core\.u_history\.g_entry\\?\[(\d+)\\?\]\.")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("dump")
    parser.add_argument("--entries-per-core", type=int, default=12)
    parser.add_argument("--registers", nargs="*", default=[
        r"u_training\.input_line", r"u_training\.g_entry\\?\[0\\?\]", r"u_core\.s2_line", r"u_core\.u_history\.select",
        r"u_core\.u_tables\.keep_index", r"u_core\.u_tables\.u_dt3\.pending_word", r"u_core\.u_tables\.u_dt3\.kept_word",
        r"u_core\.u_history\.admit"])
    args = parser.parse_args()

    places = defaultdict(list)
    named = defaultdict(list)
    for line in open(args.dump):
        fields = line.split("\t")
        name, master, x, y = fields[0], fields[1], float(fields[2]), float(fields[3])
        match = ENTRY.match(name)
        if match:
            places[int(match.group(1))].append((x, y))
        for pattern in args.registers:
            if re.match(pattern, name):
                named[pattern].append((x, y))

    def describe(points):
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        return (f"{len(points):5d} cells  centre ({statistics.mean(xs):6.1f}, {statistics.mean(ys):6.1f})  "
                f"sd ({statistics.pstdev(xs):5.1f}, {statistics.pstdev(ys):5.1f})  "
                f"x {min(xs):6.1f} to {max(xs):6.1f}  y {min(ys):6.1f} to {max(ys):6.1f}")

    print("entries")
    for entry in sorted(places):
        print(f"  entry {entry:2d} core {entry // args.entries_per_core}  {describe(places[entry])}")
    print("cores")
    cores = defaultdict(list)
    for entry, points in places.items():
        cores[entry // args.entries_per_core].extend(points)
    for core in sorted(cores):
        centres = [(statistics.mean(p[0] for p in places[e]), statistics.mean(p[1] for p in places[e]))
                   for e in places if e // args.entries_per_core == core]
        print(f"  core {core}  {describe(cores[core])}")
        print(f"          entry centres: {describe(centres)}")
    every = [p for points in places.values() for p in points]
    print(f"  all     {describe(every)}")
    print("feeding registers")
    for pattern, points in named.items():
        print(f"  {pattern:40s} {describe(points)}")


if __name__ == "__main__":
    main()
