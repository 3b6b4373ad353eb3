#!/usr/bin/env python3
"""Counts the layout's repair cells by cause and by the nets they serve.

The cause comes from the name that each repair gives its cells: load_slew (slew and capacitance repair after
placement), rebuffer (setup repair), remap (logic that setup repair rebuilt), hold (hold repair), and the port
buffers input and output. The net class is the module of the cell that originally drives the net, found by walking
back from the repair cell through other repair cells to the first driver that is not one. Flat synthesis leaves
its gates without a module, so for a net that such a gate drives the class is the module that most of the
registers, macros and ports at the end of its fan-out cone belong to (the cone is searched up to 400 cells deep). A netlist line that
can't be read, or a repair cell whose driver can't be found, stops the script with exit status 1.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

CAUSES = [
    ("load_slew", "slew and capacitance"),
    ("rebuffer", "setup, buffering"),
    ("remap", "setup, rebuilt logic"),
    ("hold", "hold"),
    ("input", "input ports"),
    ("output", "output ports"),
]
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
MACRO_OUTPUTS = re.compile(r"^(rd_out|rdata_out)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)")


def cause_of(name):
    for prefix, cause in CAUSES:
        if re.match(prefix + r"\d+$", name):
            return cause
    return None


def read_netlist(path):
    """Instances as {name: (master, {pin: net})} from a flat Verilog netlist."""
    instances = {}
    text = open(path).read()
    body = text.split(";")
    for statement in body:
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "input", "output", "wire", "inout",
                                                  "assign", "//", "`")):
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            sys.exit(f"FAIL cannot read netlist statement: {statement[:80]}")
        master, name, pins = match.groups()
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        instances[name.strip().lstrip("\\")] = (master, connections)
    return instances


def net_class(name):
    """The driver's module, two levels deep, with array indices taken off."""
    if "/" not in name and "." not in name:
        return "synthesis logic" if re.match(r"_\d+_$", name) else name
    path = re.sub(r"\[\d+\]", "", name.split("/")[0])
    parts = path.split(".")
    return ".".join(parts[:-1][:3]) if len(parts) > 1 else parts[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--classes", type=int, default=12, help="net classes to list for each cause")
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or MACRO_OUTPUTS.match(pin):
                drivers[net] = name

    def origin(name):
        seen = set()
        while cause_of(name) in ("slew and capacitance", "setup, buffering", "hold") and name not in seen:
            seen.add(name)
            master, pins = instances[name]
            inputs = [net for pin, net in pins.items() if pin == "A"]
            if len(inputs) != 1:
                sys.exit(f"FAIL repair cell {name} ({master}) has no single input A")
            net = inputs[0]
            if net not in drivers:
                return f"port {net}"
            name = drivers[net]
        return name

    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if not (pin in OUTPUT_PINS or MACRO_OUTPUTS.match(pin)):
                loads[net].append(name)

    def is_endpoint(name):
        master = instances[name][0]
        return master.startswith(("SDF", "DFF", "ICG", "fake", "DLL", "DHL"))

    def cone_class(name):
        ends = Counter()
        pending = [name]
        seen = {name}
        while pending and len(seen) < 400:
            current = pending.pop(0)
            for pin, net in instances[current][1].items():
                if not (pin in OUTPUT_PINS or MACRO_OUTPUTS.match(pin)):
                    continue
                if not loads[net]:
                    ends["ports"] += 1
                for load in loads[net]:
                    if load in seen:
                        continue
                    seen.add(load)
                    if is_endpoint(load):
                        ends[net_class(load)] += 1
                    else:
                        pending.append(load)
        return "logic into " + ends.most_common(1)[0][0] if ends else "logic into nothing found"

    counts = Counter()
    by_class = defaultdict(Counter)
    for name in instances:
        cause = cause_of(name)
        if cause is None:
            continue
        counts[cause] += 1
        if cause in ("input ports", "output ports"):
            by_class[cause]["ports"] += 1
            continue
        driver = origin(name) if cause != "setup, rebuilt logic" else name
        if driver.startswith("port "):
            label = "ports"
        elif re.match(r"(_\d+_|remap\d+)$", driver):
            label = cone_class(driver)
        else:
            label = net_class(driver)
        by_class[cause][label] += 1

    total = sum(counts.values())
    print(f"{total} repair cells in {len(instances)} instances")
    for _, cause in CAUSES:
        print(f"\n{cause}: {counts[cause]}")
        for label, count in by_class[cause].most_common(args.classes):
            print(f"    {count:6d}  {label}")


if __name__ == "__main__":
    main()
