#!/usr/bin/env python3
"""Repair cells grouped by the net they repair, its first driver that is not a repair cell."""

import argparse
import re
from collections import Counter, defaultdict

CAUSES = [("load_slew", "slew/cap"), ("rebuffer", "setup buffer"), ("remap", "setup rebuilt"), ("hold", "hold"),
          ("input", "input port"), ("output", "output port")]
BUFFERING = {"slew/cap", "setup buffer", "hold"}
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")


def cause_of(name):
    for prefix, cause in CAUSES:
        if re.match(prefix + r"\d+$", name):
            return cause
    return None


def signal_of(name):
    """Register or instance name without indices and the synthesis suffix."""
    name = re.sub(r"\$.*$", "", name.replace("\\", ""))
    name = re.sub(r"\[\d+\]", "", name)
    return name


def read(path):
    instances = {}
    drivers = {}
    loads = defaultdict(list)
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        name, master, x, y = fields[:4]
        pins = {}
        for field in fields[4:]:
            pin, direction, net = field.split("=", 2)
            pins[pin] = (direction, net)
            if direction == "o":
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
        instances[name] = (master, float(x), float(y), pins)
    return instances, drivers, loads


def entry_counter(instances, loads):
    """History entries reached by a driver's loads and, through a gate, their loads."""
    def count(name):
        reached = set()
        for pin, (direction, net) in instances[name][3].items():
            if direction != "o":
                continue
            for load, _ in loads[net]:
                names = [load]
                if not REGISTER.match(instances[load][0]):
                    for load_pin, (load_direction, load_net) in instances[load][3].items():
                        if load_direction == "o":
                            names.extend(next_load for next_load, _ in loads[load_net])
                for other in names:
                    match = re.search(r"g_entry\\?\[(\d+)\\?\]", other)
                    if match:
                        reached.add(match.group(1))
        return len(reached)
    return count


def labeller(instances, drivers, loads):
    """The label function of main(), for other scripts."""
    def is_register(name):
        return bool(REGISTER.match(instances[name][0]))

    def sources_of(name, depth=12):
        found = Counter()
        frontier = [name]
        seen = {name}
        for _ in range(depth):
            following = []
            for current in frontier:
                for pin, (direction, net) in instances[current][3].items():
                    if direction != "i" or net not in drivers:
                        continue
                    driver = drivers[net][0]
                    if driver in seen:
                        continue
                    seen.add(driver)
                    master = instances[driver][0]
                    if master == "PORT":
                        found["port " + driver[5:].split("[")[0]] += 1
                    elif is_register(driver) or master.startswith("fake"):
                        found[signal_of(driver)] += 1
                    elif not master.startswith("TIE"):
                        following.append(driver)
            frontier = following
        return found

    def label_of(root):
        master = instances[root][0]
        if master == "PORT":
            return "port " + root[5:].split("[")[0]
        if is_register(root) or master.startswith("fake"):
            return signal_of(root)
        sources = sources_of(root)
        if not sources:
            return "logic from constants"
        signals = Counter()
        for name, count in sources.items():
            signals[signal_of(name)] += count
        return "logic from " + " + ".join(sorted(name for name, _ in signals.most_common(2)))

    return label_of


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("dump")
    parser.add_argument("--top", type=int, default=40)
    parser.add_argument("--nets", help="write one line per repaired net here")
    args = parser.parse_args()

    instances, drivers, loads = read(args.dump)

    def is_register(name):
        return bool(REGISTER.match(instances[name][0]))

    def input_net(name):
        pins = instances[name][3]
        inputs = [net for pin, (direction, net) in pins.items() if direction == "i" and pin == "A"]
        return inputs[0] if len(inputs) == 1 else None

    def root_of(name):
        seen = set()
        while cause_of(name) in BUFFERING and name not in seen:
            seen.add(name)
            net = input_net(name)
            if net is None or net not in drivers:
                return None
            name = drivers[net][0]
        return name

    def hpwl(net):
        points = [instances[name][1:3] for name, _ in loads[net]]
        if net in drivers:
            points.append(instances[drivers[net][0]][1:3])
        if len(points) < 2:
            return 0.0
        return (max(p[0] for p in points) - min(p[0] for p in points)
                + max(p[1] for p in points) - min(p[1] for p in points))

    def tree_of(net):
        """Sinks and repair cells below a root net, through the repair buffers, and the tree's wire (HPWL per net)."""
        sinks = []
        cells = []
        pending = [net]
        tree_of.wire = 0.0
        while pending:
            current = pending.pop()
            tree_of.wire += hpwl(current)
            for name, pin in loads[current]:
                if cause_of(name) in BUFFERING:
                    cells.append(name)
                    pending.extend(n for p, (d, n) in instances[name][3].items() if d == "o")
                else:
                    sinks.append((name, pin))
        return sinks, cells

    label_of = labeller(instances, drivers, loads)

    roots = defaultdict(Counter)
    for name in instances:
        cause = cause_of(name)
        if cause is None or cause in ("input port", "output port"):
            continue
        root = root_of(name) if cause in BUFFERING else name
        if root is None:
            roots["(no driver)"][cause] += 1
            continue
        roots[root][cause] += 1

    by_label = defaultdict(lambda: {"causes": Counter(), "nets": 0, "sinks": 0, "span": 0.0, "entries": set()})
    net_lines = []
    for root, causes in roots.items():
        if root == "(no driver)":
            continue
        nets = [net for pin, (direction, net) in instances[root][3].items() if direction == "o"]
        sinks = []
        wire = 0.0
        for net in nets:
            sinks.extend(tree_of(net)[0])
            wire += tree_of.wire
        places = [(instances[s][1], instances[s][2]) for s, _ in sinks] + [instances[root][1:3]]
        xs = [p[0] for p in places]
        ys = [p[1] for p in places]
        span = (max(xs) - min(xs)) + (max(ys) - min(ys))
        entries = set()
        for sink, _ in sinks:
            reached = [sink]
            if not (is_register(sink) or instances[sink][0] in ("PORT",) or instances[sink][0].startswith("fake")):
                for pin, (direction, net) in instances[sink][3].items():
                    if direction == "o":
                        reached.extend(load for load, _ in loads[net])
            for name in reached:
                match = re.search(r"g_entry\\?\[(\d+)\\?\]", name)
                if match:
                    entries.add(match.group(1))
        label = label_of(root)
        group = by_label[label]
        group["causes"].update(causes)
        group["nets"] += 1
        group["sinks"] += len(sinks)
        group["span"] += span
        group["entries"] |= entries
        net_lines.append((sum(causes.values()), root, instances[root][0], label, len(sinks), span,
                          len(entries), dict(causes), wire))

    total = Counter()
    for group in by_label.values():
        total.update(group["causes"])
    print(f"{sum(total.values())} repair cells on {len(net_lines)} repaired nets: "
          + ", ".join(f"{cause} {total[cause]}" for _, cause in CAUSES if total[cause]))
    print(f"\n{'cells':>6} {'slew':>5} {'setup':>5} {'remap':>5} {'hold':>4} {'nets':>5} {'sinks/net':>9} "
          f"{'span um':>7} {'entries':>7}  source")
    ordered = sorted(by_label.items(), key=lambda item: -sum(item[1]["causes"].values()))
    for label, group in ordered[:args.top]:
        causes = group["causes"]
        print(f"{sum(causes.values()):6d} {causes['slew/cap']:5d} {causes['setup buffer']:5d} "
              f"{causes['setup rebuilt']:5d} {causes['hold']:4d} {group['nets']:5d} "
              f"{group['sinks'] / group['nets']:9.1f} {group['span'] / group['nets']:7.1f} "
              f"{len(group['entries']):7d}  {label}")

    if args.nets:
        with open(args.nets, "w") as out:
            for line in sorted(net_lines, reverse=True):
                count, root, master, label, sinks, span, entries, causes, wire = line
                out.write(f"{count}\t{root}\t{master}\t{label}\t{sinks}\t{span:.1f}\t{entries}\t{causes}\t{wire:.1f}\n")


if __name__ == "__main__":
    main()
