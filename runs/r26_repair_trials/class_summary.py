#!/usr/bin/env python3
"""Repaired nets of repair_roots.py in a few classes by what they carry, with their repair cells by cause."""

import ast
import sys
from collections import Counter, defaultdict

CLASSES = [
    ("scan enable tree", lambda root, label, entries: root.startswith("scan_enable_tree")
        or "port scan_en" in label),
    ("history: read select, select[e] to the read mux", lambda root, label, entries: "u_history.select" in label),
    ("history: commit enables, keep_index decode", lambda root, label, entries: "keep_index" in label),
    ("history: table write and keep words to the entries", lambda root, label, entries: "u_tables.u_dt" in label
        and entries >= 12),
    ("history: entry outputs to the read mux and patch compares", lambda root, label, entries:
        "u_history.g_entry" in label),
    ("history: training tag, S2 line and LRU ranks", lambda root, label, entries: any(
        name in label for name in ("u_training", "u_core.s2_", "u_history.entry_rank", "u_history.s2"))
        and "port" not in label),
    ("training and other input ports", lambda root, label, entries: label.startswith(("port", "logic from port"))),
    ("throttle and registers", lambda root, label, entries: "u_throttle" in label or "u_registers" in label
        or "u_register_port" in label),
    ("tables, chain, filter and issue", lambda root, label, entries: any(
        name in label for name in ("u_tables", "u_chain", "u_filter", "u_issue", "u_offset", "u_core"))),
]
CAUSES = ["slew/cap", "setup buffer", "setup rebuilt", "hold"]


def main():
    totals = defaultdict(Counter)
    nets = Counter()
    fanout = Counter()
    wires = Counter()
    spans = Counter()
    for line in open(sys.argv[1]):
        count, root, master, label, sinks, span, entries, causes, wire = line.rstrip("\n").split("\t")
        causes = ast.literal_eval(causes)
        name = "other"
        for candidate, test in CLASSES:
            if test(root, label, int(entries)):
                name = candidate
                break
        totals[name].update(causes)
        nets[name] += 1
        fanout[name] += int(sinks)
        wires[name] += float(wire)
        spans[name] += float(span)
    print(f"{'class':58s} {'cells':>6s} {'slew':>5s} {'setup':>5s} {'rebuilt':>7s} {'hold':>4s} {'nets':>5s} "
          f"{'sinks/net':>9s} {'span um':>7s} {'wire um':>7s}")
    grand = Counter()
    for name in [c for c, _ in CLASSES] + ["other"]:
        causes = totals[name]
        grand.update(causes)
        print(f"{name:58s} {sum(causes.values()):6d} {causes['slew/cap']:5d} {causes['setup buffer']:5d} "
              f"{causes['setup rebuilt']:7d} {causes['hold']:4d} {nets[name]:5d} "
              f"{fanout[name] / max(nets[name], 1):9.1f} {spans[name] / max(nets[name], 1):7.1f} "
              f"{wires[name] / max(nets[name], 1):7.1f}")
    history = Counter()
    for name, causes in totals.items():
        if name.startswith("history"):
            history.update(causes)
    print(f"{'history, all classes':58s} {sum(history.values()):6d} {history['slew/cap']:5d} "
          f"{history['setup buffer']:5d} {history['setup rebuilt']:7d} {history['hold']:4d}")
    print(f"{'total':58s} {sum(grand.values()):6d} {grand['slew/cap']:5d} {grand['setup buffer']:5d} "
          f"{grand['setup rebuilt']:7d} {grand['hold']:4d} {sum(nets.values()):5d}")


if __name__ == "__main__":
    main()
