#!/usr/bin/env python3
"""Slew violators before repair, in the classes of class_summary.py, by the driver's label of repair_roots.py."""

import statistics
import sys
from collections import defaultdict

import class_summary
import repair_roots


def main():
    dump, violators = sys.argv[1], sys.argv[2]
    instances, drivers, loads = repair_roots.read(dump)
    label_of = repair_roots.labeller(instances, drivers, loads)
    plain = {name.replace("\\", ""): name for name in instances}
    entries_of = repair_roots.entry_counter(instances, loads)
    found = defaultdict(list)
    for line in open(violators):
        pin, fanout, slew = line.rstrip("\n").split("\t")
        root = plain.get(pin.rsplit("/", 1)[0], "")
        label = label_of(root) if root else "unknown"
        entries = entries_of(root) if root else 0
        name = "other"
        for candidate, test in class_summary.CLASSES:
            if test(root, label, entries):
                name = candidate
                break
        found[name].append((int(fanout), float(slew)))
    print(f"{'class':58s} {'nets':>5s} {'fanout':>7s} {'worst slew ps':>13s}")
    for name in [c for c, _ in class_summary.CLASSES] + ["other"]:
        nets = found.get(name, [])
        if nets:
            print(f"{name:58s} {len(nets):5d} {statistics.mean(f for f, _ in nets):7.1f} {max(s for _, s in nets):13.1f}")
    print(f"{'total':58s} {sum(len(v) for v in found.values()):5d}")


if __name__ == "__main__":
    main()
