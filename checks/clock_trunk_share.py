#!/usr/bin/env python3
"""Layer share of the clk trunk nets in a routed DEF."""

import argparse
import re
import sys
from collections import Counter, defaultdict

from layout_reader import LayoutError, is_macro, read_def, read_lef

CLOCK_PORT = "clk"
OTHER_CLOCK_PORTS = ["cfg_clk"]
TRUNK_LAYERS = ["M6", "M7"]
SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]
LIMIT_PCT = 90.0
TREE_CELL = re.compile(r"(BUF|INV|HB|CKINV|ICG)")


def output_nets(design, lef):
    """Net on the output of every instance that drives one."""
    drives = {}
    for net, record in design["nets"].items():
        for instance, pin in record["connections"]:
            component = design["components"].get(instance)
            if component is None:
                raise LayoutError(f"net {net} names {instance}, which is not a component")
            if lef["masters"][component["master"]]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                drives[instance] = (net, pin)
    return drives


def trace(design, lef, drives, port):
    """Clock nets below a port: {net: {"level", "driver", "tree", "registers", "macros", "kind"}}."""
    if port not in design["ports"]:
        raise LayoutError(f"no net on clock port {port}")
    nets = {}
    pending = [(design["ports"][port], f"port {port}", 0)]
    while pending:
        net, driver, level = pending.pop()
        if net in nets:
            raise LayoutError(f"clock net {net} is reached twice, so the tree has a loop or a reconvergence")
        record = {"level": level, "driver": driver, "tree": [], "registers": [], "macros": []}
        nets[net] = record
        for instance, pin in design["nets"][net]["connections"]:
            master_name = design["components"][instance]["master"]
            master = lef["masters"][master_name]
            lef_pin = master["pins"].get(pin, {})
            if lef_pin.get("direction") == "OUTPUT":
                continue
            load = (f"{instance}/{pin}", master_name)
            if is_macro(master):
                record["macros"].append(load)
            elif TREE_CELL.match(master_name) and (lef_pin.get("use") == "CLOCK" or not master_name.startswith("ICG")):
                if instance not in drives:
                    raise LayoutError(f"clock net {net} reaches {instance} ({master_name}), which drives no net")
                record["tree"].append(load)
                output, output_pin = drives[instance]
                pending.append((output, f"{instance}/{output_pin} ({master_name})", level + 1))
            elif lef_pin.get("use") == "CLOCK":
                record["registers"].append(load)
            else:
                raise LayoutError(f"clock net {net} reaches {instance}/{pin} ({master_name}), "
                                  "neither a register or macro clock pin nor a tree cell")
        sinks = record["registers"] or record["macros"]
        if record["tree"] and sinks:
            record["kind"] = "mixed"
        elif record["tree"]:
            record["kind"] = "trunk"
        elif sinks:
            record["kind"] = "leaf"
        else:
            raise LayoutError(f"clock net {net} drives nothing")
    return nets


def wire_by_layer(design, nets, kinds):
    length = defaultdict(float)
    for net, record in nets.items():
        if record["kind"] in kinds:
            for layer, value in design["nets"][net]["wire"].items():
                length[layer] += value
    return length


def share(length):
    total = sum(length.values())
    return total, 100 * sum(length.get(layer, 0.0) for layer in TRUNK_LAYERS) / total if total else 0.0


def masters(loads):
    return " ".join(f"{name} {count}" for name, count in sorted(Counter(master for _, master in loads).items()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF", help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--nets", help="file for the list of every clock net and its loads")
    args = parser.parse_args()

    try:
        lef = read_lef(args.lef)
        design = read_def(args.def_file, lef, nets=True, routes=True)
        drives = output_nets(design, lef)
        nets = trace(design, lef, drives, CLOCK_PORT)
        others = {port: trace(design, lef, drives, port) for port in OTHER_CLOCK_PORTS}
    except LayoutError as error:
        print(f"FAIL clock trunk share: {error}")
        return 1

    # Nets by kind and buffer level
    count = Counter(record["kind"] for record in nets.values())
    registers = sum(len(record["registers"]) for record in nets.values())
    macros = sum(len(record["macros"]) for record in nets.values())
    print(f"{CLOCK_PORT}: {len(nets)} clock nets, {count['trunk']} trunk, {count['leaf']} leaf, "
          f"{count['mixed']} mixed; {registers} register and {macros} macro clock pins")
    print(f"  {'level':>5} {'trunk':>6} {'leaf':>6} {'mixed':>6} {'wire um':>9}")
    for level in range(max(record["level"] for record in nets.values()) + 1):
        at_level = [net for net, record in nets.items() if record["level"] == level]
        kinds = Counter(nets[net]["kind"] for net in at_level)
        wire = sum(sum(design["nets"][net]["wire"].values()) for net in at_level)
        print(f"  {level:5} {kinds['trunk']:6} {kinds['leaf']:6} {kinds['mixed']:6} {wire:9.1f}")

    # Wire per layer
    # Mixed nets count as trunk, since they feed a tree cell below them.
    rows = {"trunk and mixed": wire_by_layer(design, nets, ("trunk", "mixed")),
            "mixed": wire_by_layer(design, nets, ("mixed",)),
            "leaf": wire_by_layer(design, nets, ("leaf",))}
    layers = SIGNAL_LAYERS + sorted({layer for row in rows.values() for layer in row} - set(SIGNAL_LAYERS))
    print(f"  {'wire um':16}" + "".join(f"{layer:>9}" for layer in layers) + f"{'total':>10}")
    for name, row in rows.items():
        print(f"  {name:16}" + "".join(f"{row.get(layer, 0.0):9.1f}" for layer in layers)
              + f"{sum(row.values()):10.1f}")

    # Mixed nets, each with its driver and loads
    mixed = sorted(net for net, record in nets.items() if record["kind"] == "mixed")
    for net in mixed:
        record = nets[net]
        print(f"mixed net {net}, level {record['level']}, driver {record['driver']}: "
              f"{len(record['tree'])} tree cells ({masters(record['tree'])}), "
              f"{len(record['registers'])} register clock pins, {len(record['macros'])} macro clock pins")

    # Other clocks, not held to the limit
    for port, other in others.items():
        length, other_share = share(wire_by_layer(design, other, ("trunk", "mixed")))
        kinds = Counter(record["kind"] for record in other.values())
        print(f"{port}, for information: {len(other)} clock nets, {kinds['trunk']} trunk, {kinds['leaf']} leaf, "
              f"{kinds['mixed']} mixed; trunk wire {length:.1f} um, {other_share:.2f}% on "
              f"{' and '.join(TRUNK_LAYERS)}")

    if args.nets:
        with open(args.nets, "w") as handle:
            handle.write("# clock, level, kind, net, driver, loads by kind, wire in um by layer\n")
            for port, traced in [(CLOCK_PORT, nets)] + list(others.items()):
                for net, record in sorted(traced.items(), key=lambda item: (item[1]["level"], item[0])):
                    wire = design["nets"][net]["wire"]
                    wire = " ".join(f"{layer} {wire[layer]:.2f}" for layer in sorted(wire))
                    handle.write(f"{port} {record['level']} {record['kind']} {net} driver {record['driver']} "
                                 f"tree {len(record['tree'])} registers {len(record['registers'])} "
                                 f"macros {len(record['macros'])} {wire}\n")
                    if record["kind"] == "mixed":
                        for kind in ("tree", "registers", "macros"):
                            for pin, master in record[kind]:
                                handle.write(f"    {kind} {pin} {master}\n")
        print(f"clock nets listed in {args.nets}")

    length, trunk_share = share(rows["trunk and mixed"])
    print(f"figure clock_trunk_wire_um {length:.1f}")
    print(f"figure clock_trunk_share_pct {trunk_share:.2f}")
    print(f"figure clock_mixed_nets {len(mixed)}")
    failed = False
    if length == 0:
        print("FAIL clock trunk share: the trunk nets carry no routed wire")
        return 1
    if trunk_share < LIMIT_PCT:
        print(f"FAIL clock trunk share: {trunk_share:.2f}% of {length:.1f} um on {' and '.join(TRUNK_LAYERS)}, "
              f"below {LIMIT_PCT:g}%")
        failed = True
    if mixed:
        listed = " ".join(mixed[:5]) + (f" and {len(mixed) - 5} more" if len(mixed) > 5 else "")
        print(f"FAIL clock trunk share: {len(mixed)} mixed {'net' if len(mixed) == 1 else 'nets'}, "
              f"driving tree cells and clock pins together: {listed}")
        failed = True
    if failed:
        return 1
    print(f"PASS clock trunk share: {trunk_share:.2f}% of {length:.1f} um on {' and '.join(TRUNK_LAYERS)}, "
          f"at least {LIMIT_PCT:g}%, and no mixed net")
    return 0


if __name__ == "__main__":
    sys.exit(main())
