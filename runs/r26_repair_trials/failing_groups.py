#!/usr/bin/env python3
"""Failing setup endpoints grouped by the register groups that start and end their worst paths."""

import re
import sys
from collections import defaultdict


def group_of(name):
    name = re.sub(r"\$.*", "", name.replace("\\", ""))
    name = re.sub(r"\[\d+\]", "", name)
    return re.sub(r"/\w+$", "", name)


groups = defaultdict(list)
for line in open(sys.argv[1]):
    slack, start, end, cells, fanout = line.rstrip("\n").split("\t")
    groups[(group_of(start), group_of(end))].append((float(slack) * 1e12, int(cells), int(fanout)))
print(f"{sum(len(v) for v in groups.values())} endpoints below the limit")
for (start, end), paths in sorted(groups.items(), key=lambda item: -len(item[1]))[:int(sys.argv[2]) if len(sys.argv) > 2 else 30]:
    print(f"{len(paths):5d}  worst {min(p[0] for p in paths):7.1f} ps  cells {max(p[1] for p in paths):3d}  "
          f"fanout {max(p[2] for p in paths):4d}  {start} -> {end}")
