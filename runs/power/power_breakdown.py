#!/usr/bin/env python3
"""Power on the workload by class and by module, from sign-off's per-instance power table."""

import argparse
import collections
import re
import sys
import tomllib
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
MACRO_OUTPUTS = {"rd_out"}
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
REPAIR_NAMES = re.compile(r"^(rebuffer|load_slew|split|wire|max_cap|max_length|input|output|remap)\d")
HOLD_NAMES = re.compile(r"^hold\d")
VT = {"_R": "RVT", "_L": "LVT", "_SL": "SLVT"}


class BreakdownError(Exception):
    pass


def clean(name):
    return name.replace("\\", "").strip()


def read_table(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise BreakdownError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise BreakdownError(f"{path} line {number}: {len(fields)} fields")
            try:
                rows[fields[0]] = (fields[1], *map(float, fields[2:]))
            except ValueError as error:
                raise BreakdownError(f"{path} line {number}: {error}") from None
    if not rows:
        raise BreakdownError(f"{path}: no instance")
    return rows


def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(");", text.index("module")) + 2:]
    cells = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        connections = {}
        for pin, net in PIN.findall(pins):
            nets = [clean(n) for n in net.strip("{} \n").split(",")] if net.startswith("{") else [clean(net)]
            connections[pin] = [n for n in nets if n]
        cells[clean(name)] = (master, connections)
    if not cells:
        raise BreakdownError(f"{path}: no instance")
    return cells


def read_activity(path):
    rates = {}
    with open(path) as source:
        for line in source:
            match = ACTIVITY.match(line.strip())
            if match:
                rates[match.group(1).replace("\\", "")] = float(match.group(2))
    if not rates:
        raise BreakdownError(f"{path}: no activity line")
    return rates


def module_of(name, depth):
    parts = re.split(r"\.(?![^\[]*\])", name)
    if len(parts) < 2:
        return None
    keep = depth.get(parts[0], 1)
    module = ".".join(parts[:min(keep, len(parts) - 1)])
    return re.sub(r"\[\d+\]", "[*]", module)


def is_output(master, pin):
    if master.startswith("fake"):
        return pin in MACRO_OUTPUTS
    return pin in OUTPUT_PINS


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="sign-off's per-instance power table")
    parser.add_argument("--registers", required=True, help="clock-only power of registers and gates")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--activity", required=True, help="the power run's activity annotation")
    parser.add_argument("--limits", required=True, help="limits file with power.macro_mw")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    power = read_table(args.instances)
    clock_only = read_table(args.registers)
    cells = read_netlist(args.netlist)
    rates = read_activity(args.activity)
    budgets = tomllib.loads(Path(args.limits).read_text())["power"]["macro_mw"]
    clock_rate = rates.get(args.clock)
    if not clock_rate:
        raise BreakdownError(f"no activity for the clock {args.clock}")

    missing = [name for name, row in power.items() if row[0] != "" and name not in cells and row[4] > 0]
    if missing:
        raise BreakdownError(f"{len(missing)} powered instances not in the netlist, such as {missing[0]}")

    # Net loads and drivers
    loads = collections.defaultdict(list)
    driver = {}
    for name, (master, connections) in cells.items():
        for pin, nets in connections.items():
            for net in nets:
                if is_output(master, pin):
                    driver[net] = name
                else:
                    loads[net].append((name, pin))

    # Clock trees from the clock ports: tree cells, gates, and each register's clock as free or gated
    role = {}
    register_clock = {}
    macro_clock = {}
    for port in ("clk", "cfg_clk"):
        stack = [(port, False, port)]
        while stack:
            net, gated, root = stack.pop()
            for name, pin in loads.get(net, []):
                master = cells[name][0]
                outputs = [n for p, ns in cells[name][1].items() if is_output(master, p) for n in ns]
                if master.startswith("ICG") and pin == "CLK":
                    role[name] = "clock gate"
                    stack += [(n, True, root) for n in outputs]
                elif BUFFER.match(master):
                    role[name] = "clock tree below a gate" if gated else "clock tree"
                    stack += [(n, gated, root) for n in outputs]
                elif REGISTER.match(master) and pin == "CLK":
                    register_clock[name] = ("gated" if gated else "free", root)
                elif master.startswith("fake"):
                    macro_clock[(name, pin)] = "gated" if gated else "free"

    # Scan-enable tree
    stack = ["scan_en"]
    while stack:
        net = stack.pop()
        for name, pin in loads.get(net, []):
            master = cells[name][0]
            if BUFFER.match(master) and name not in role:
                role[name] = "scan-enable tree"
                stack += [n for p, ns in cells[name][1].items() if is_output(master, p) for n in ns]

    # Module of each cell: its own name where the name keeps the hierarchy, else the modules that its output reaches
    depth = {"u_core": 3}
    module = {}
    for name, (master, _) in cells.items():
        own = module_of(name, depth)
        if own:
            module[name] = own
    reached = {}

    def reach(net):
        if net in reached:
            return reached[net]
        reached[net] = collections.Counter()
        counts = collections.Counter()
        pending = [net]
        seen = {net}
        while pending and len(seen) < 4000:
            current = pending.pop()
            targets = loads.get(current, [])
            if not targets and current in rates and current not in driver:
                counts["ports"] += 1
            for name, _ in targets:
                if name in module:
                    counts[module[name]] += 1
                    continue
                master, connections = cells[name]
                for pin, nets in connections.items():
                    if is_output(master, pin):
                        for next_net in nets:
                            if next_net not in seen:
                                seen.add(next_net)
                                pending.append(next_net)
        reached[net] = counts
        return counts

    output_ports = set()
    for name, (master, connections) in cells.items():
        if name in module:
            continue
        counts = collections.Counter()
        for pin, nets in connections.items():
            if is_output(master, pin):
                for net in nets:
                    counts.update(reach(net))
                    if not loads.get(net):
                        output_ports.add(net)
        module[name] = counts.most_common(1)[0][0] if counts else "output ports"

    # Classes
    classes = collections.defaultdict(float)
    by_module = collections.defaultdict(lambda: collections.defaultdict(float))
    leakage_vt = collections.defaultdict(float)
    counts = collections.defaultdict(int)
    macro_budget = 0.0
    for name, (master, internal, switching, leakage, total) in power.items():
        if total == 0 and leakage == 0:
            continue
        dynamic = internal + switching
        vt = next((VT[s] for s in VT if master.endswith(s)), None) if not master.startswith("fake") else "macro"
        if vt is None:
            raise BreakdownError(f"{name}: no threshold voltage in {master}")
        leakage_vt[vt] += leakage
        where = module.get(name, "unattributed")
        if master.startswith("fake"):
            budget = budgets[master] * 1e-3
            macro_budget += budget
            gated = all(macro_clock.get((name, p)) == "gated" for p in ("clk", "rclk", "wclk")
                        if p in cells[name][1])
            key = "macros, clocks gated" if gated else "macros, clocks free-running"
            classes[key] += dynamic
            classes["macro budgets (fixed)"] += budget
            by_module[where]["macros"] += dynamic + budget + leakage
            counts[key] += 1
        elif REGISTER.match(master) or master.startswith("ICG"):
            if name not in clock_only:
                raise BreakdownError(f"{name}: no clock-only figure")
            clock_part = clock_only[name][1]
            if master.startswith("ICG"):
                classes["clock gates"] += dynamic
                by_module[where]["clock"] += dynamic
                counts["clock gates"] += 1
            else:
                state = register_clock.get(name, ("unclocked", None))[0]
                classes[f"register clock pins, {state}"] += clock_part
                classes["register data"] += dynamic - clock_part
                by_module[where]["register clock pins"] += clock_part
                by_module[where]["register data"] += dynamic - clock_part
                counts[f"register clock pins, {state}"] += 1
                by_module[where][f"registers {state}"] += 1
            by_module[where]["leakage"] += leakage
        else:
            kind = role.get(name)
            if kind is None:
                if HOLD_NAMES.match(name):
                    kind = "hold buffers"
                elif REPAIR_NAMES.match(name) and BUFFER.match(master):
                    kind = "repair buffers"
                elif BUFFER.match(master):
                    kind = "synthesis buffers and inverters"
                else:
                    kind = "combinational logic"
            classes[kind] += dynamic
            counts[kind] += 1
            column = "clock" if kind.startswith("clock") else "logic and buffers"
            if kind.startswith("clock"):
                where = "clock tree"
            by_module[where][column] += dynamic
            by_module[where]["leakage"] += leakage

    total = sum(row[4] for row in power.values()) + macro_budget
    listed = sum(classes.values()) + sum(leakage_vt.values())
    if abs(listed - total) > 1e-6:
        raise BreakdownError(f"classes add to {listed * 1e3:.3f} mW, the table to {total * 1e3:.3f} mW")

    mw = lambda watts: f"{watts * 1e3:.2f}"
    print(args.title)
    print()
    print("Power by class (mW)")
    print()
    rows = [(key, counts.get(key, ""), classes[key]) for key in sorted(classes, key=lambda k: -classes[k])]
    rows += [(f"leakage, {vt}", "", leakage_vt[vt]) for vt in sorted(leakage_vt)]
    width = max(len(r[0]) for r in rows) + 2
    border = "=" * width + "  " + "=" * 8 + "  " + "=" * 8 + "  " + "=" * 6
    print(border)
    print(f"{'Class':{width}}  {'Cells':>8}  {'Power':>8}  {'Share':>6}")
    print(border)
    for key, count, value in rows:
        print(f"{key:{width}}  {count!s:>8}  {mw(value):>8}  {100 * value / total:5.1f}%")
    print(f"{'Total':{width}}  {'':>8}  {mw(total):>8}  {100.0:5.1f}%")
    print(border)
    print()

    print("Power by module (mW); registers counted free-running and behind a gate")
    print()
    columns = ["register clock pins", "register data", "logic and buffers", "clock", "macros", "leakage"]
    names = sorted(by_module, key=lambda m: -sum(by_module[m][c] for c in columns))
    width = max(len(n) for n in names) + 2
    border = "=" * width + "  " + "  ".join(["=" * 8] * (len(columns) + 3))
    heads = ["Clk pins", "Reg data", "Logic", "Clock", "Macros", "Leakage", "Total", "Free", "Gated"]
    print(border)
    print(f"{'Module':{width}}  " + "  ".join(f"{h:>8}" for h in heads))
    print(border)
    for name in names:
        row = by_module[name]
        values = [mw(row[c]) for c in columns] + [mw(sum(row[c] for c in columns))]
        values += [str(int(row["registers free"])), str(int(row["registers gated"]))]
        print(f"{name:{width}}  " + "  ".join(f"{v:>8}" for v in values))
    print(border)
    free = sum(1 for state, _ in register_clock.values() if state == "free")
    print()
    print(f"Registers: {len(register_clock)}, of which {free} on a free-running clock; "
          f"clock rate {clock_rate / 2e6:.1f} MHz from the activity")


if __name__ == "__main__":
    try:
        main()
    except (BreakdownError, OSError, KeyError) as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        sys.exit(1)
