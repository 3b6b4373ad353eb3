#!/usr/bin/env python3
"""Cells added, removed, resized and moved between two cell lists of the same design."""

import argparse
import re
import sys
from collections import Counter

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp)")


def read_cells(path):
    cells = {}
    for line in open(path):
        name, master, x, y, orient, status = line.split()
        cells[name] = (master, int(x), int(y), orient, status)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("end")
    parser.add_argument("--list", type=int, default=20, help="names shown for each kind")
    parser.add_argument("--added", help="file for the names of the added cells")
    args = parser.parse_args()
    start = read_cells(args.start)
    end = read_cells(args.end)

    # Fill and decap cells come and go with the routing, so they are counted apart
    def logical(cells):
        return {name for name, (master, *_) in cells.items() if not PHYSICAL.match(master)}

    added = sorted(logical(end) - logical(start))
    removed = sorted(logical(start) - logical(end))
    kept = logical(start) & logical(end)
    resized = sorted(name for name in kept if start[name][0] != end[name][0])
    moved = sorted(name for name in (set(start) & set(end)) if start[name][1:4] != end[name][1:4])
    fill_added = len(set(end) - set(start) - set(added))
    fill_removed = len(set(start) - set(end) - set(removed))

    if args.added:
        with open(args.added, "w") as file:
            file.write("".join(f"{name}\n" for name in added))
    print(f"cells_added {len(added)}")
    print(f"cells_removed {len(removed)}")
    print(f"cells_resized {len(resized)}")
    print(f"cells_moved {len(moved)}")
    print(f"fill_added {fill_added}")
    print(f"fill_removed {fill_removed}")
    for label, names, cells in (("added", added, end), ("removed", removed, start)):
        kinds = Counter(cells[name][0] for name in names)
        print(f"{label} by master: " + ", ".join(f"{master} {count}" for master, count in kinds.most_common()))
        for name in names[:args.list]:
            print(f"  {label} {name} {cells[name][0]}")
    for name in resized[:args.list]:
        print(f"  resized {name} {start[name][0]} -> {end[name][0]}")
    for name in moved[:args.list]:
        print(f"  moved {name} {start[name][0]} {start[name][1:3]} -> {end[name][1:3]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
