#!/usr/bin/env python3
"""Broadcast nets of the history by driving register: sinks, span, wire and repair cells."""

import argparse
import re
import statistics
from collections import Counter

import repair_roots

SIGNALS = [
    ("admit tag (S1, head or bypass)", r"u_training\.input_line\\\[(2[01]|1[0-9]|[6-9])\\\]", True),
    ("s2 tag and offset (write-back)", r"u_core\.s2_line\\\[(2[01]|1[0-9]|[0-9])\\\]", False),
    ("select[e] (S2 read and LRU)", r"u_core\.u_history\.select\\\[", False),
    ("keep_index (commit decode)", r"u_core\.u_tables\.keep_index\\\[", False),
    ("DT3 write word registers", r"u_core\.u_tables\.u_dt3\.pending_word\\\[", False),
    ("DT2 write word registers", r"u_core\.u_tables\.u_dt2\.pending_word\\\[", False),
    ("DT3 kept words", r"u_core\.u_tables\.u_dt3\.kept_word\\\[", False),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("dump")
    args = parser.parse_args()
    instances, drivers, loads = repair_roots.read(args.dump)

    def outputs(name):
        return [net for pin, (direction, net) in instances[name][3].items() if direction == "o"]

    def tree(net):
        sinks, cells, wire = [], Counter(), 0.0
        pending = [net]
        while pending:
            current = pending.pop()
            points = [instances[n][1:3] for n, _ in loads[current]]
            if current in drivers:
                points.append(instances[drivers[current][0]][1:3])
            if len(points) > 1:
                wire += (max(p[0] for p in points) - min(p[0] for p in points)
                         + max(p[1] for p in points) - min(p[1] for p in points))
            for name, _ in loads[current]:
                cause = repair_roots.cause_of(name)
                if cause in repair_roots.BUFFERING:
                    cells[cause] += 1
                    pending.extend(outputs(name))
                else:
                    sinks.append(name)
        return sinks, cells, wire

    print(f"{'signal':34s} {'nets':>4s} {'sinks':>6s} {'span um':>7s} {'wire um':>7s} {'slew':>5s} {'setup':>5s} "
          f"{'hold':>4s}  driver cells")
    for title, pattern, through in SIGNALS:
        roots = [name for name in instances if re.match(pattern, name)]
        if through:
            roots = sorted({load for root in roots for net in outputs(root) for load, _ in loads[net]
                            if not repair_roots.REGISTER.match(instances[load][0])
                            and repair_roots.cause_of(load) is None})
        rows = []
        for root in roots:
            for net in outputs(root):
                sinks, cells, wire = tree(net)
                if not sinks:
                    continue
                places = [instances[s][1:3] for s in sinks] + [instances[root][1:3]]
                span = (max(p[0] for p in places) - min(p[0] for p in places)
                        + max(p[1] for p in places) - min(p[1] for p in places))
                rows.append((len(sinks), span, wire, cells, instances[root][0]))
        if not rows:
            print(f"{title:34s} none found")
            continue
        cells = Counter()
        for row in rows:
            cells.update(row[3])
        masters = Counter(row[4] for row in rows).most_common(2)
        print(f"{title:34s} {len(rows):4d} {statistics.mean(r[0] for r in rows):6.1f} "
              f"{statistics.mean(r[1] for r in rows):7.1f} {statistics.mean(r[2] for r in rows):7.1f} "
              f"{cells['slew/cap']:5d} {cells['setup buffer']:5d} {cells['hold']:4d}  "
              + ", ".join(f"{m} x{c}" for m, c in masters))


if __name__ == "__main__":
    main()
