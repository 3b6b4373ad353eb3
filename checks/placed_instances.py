#!/usr/bin/env python3
"""Placed instances of a DEF, for the run table, and where the layout's own cells come from."""

import argparse
import re
import sys
from collections import Counter

from layout_reader import LayoutError, is_filler, is_macro, is_tap, read_def, read_lef

CLOCK_PORTS = ["clk", "cfg_clk"]
SCAN_ENABLE_PORT = "scan_en"
REPEATER = re.compile(r"(BUF|HB|INV|CKINV)")
CLOCK_GATE = re.compile(r"ICG")


def synthesized_names(path):
    """Instance names of a flat netlist, without escapes."""
    try:
        text = open(path).read()
    except OSError as error:
        raise LayoutError(f"cannot read netlist {path}: {error.strerror}")
    instances = re.findall(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", text, re.M)
    names = set(name.replace("\\", "") for master, name in instances if master != "module")
    if not names:
        raise LayoutError(f"{path}: no instance found")
    return names


def tree_below(design, lef, port, passes):
    """Cells in the fan-out tree of a port, through the cells whose master matches passes."""
    drives = {}
    for net, record in design["nets"].items():
        for instance, pin in record["connections"]:
            master = lef["masters"][design["components"][instance]["master"]]
            if master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                drives[instance] = net
    if port not in design["ports"]:
        raise LayoutError(f"no port {port}")
    cells = set()
    pending = [design["ports"][port]]
    while pending:
        net = pending.pop()
        for instance, pin in design["nets"][net]["connections"]:
            master_name = design["components"][instance]["master"]
            if instance in cells or instance not in drives or not passes.match(master_name):
                continue
            if lef["masters"][master_name]["pins"].get(pin, {}).get("direction") != "INPUT":
                continue
            cells.add(instance)
            pending.append(drives[instance])
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--synth", help="synthesized netlist, for the breakdown by origin")
    args = parser.parse_args()

    try:
        lef = read_lef(args.lef)
        design = read_def(args.def_file, lef, nets=bool(args.synth))
        synthesized = synthesized_names(args.synth) if args.synth else None
    except LayoutError as error:
        print(f"FAIL placed instances: {error}")
        return 1

    placed = {name: component for name, component in design["components"].items() if component["status"]}
    taps = sum(1 for component in placed.values() if is_tap(lef["masters"][component["master"]]))
    fill = sum(1 for component in placed.values() if is_filler(lef["masters"][component["master"]]))
    unplaced = len(design["components"]) - len(placed)
    print(f"{len(design['components'])} instances, {unplaced} not placed; of the placed, {taps} taps and "
          f"{fill} fill or decap")
    print(f"figure placed_instances {len(placed)}")
    print(f"figure placed_instances_without_taps_and_fill {len(placed) - taps - fill}")
    if synthesized is None:
        return 0

    # Origin of every placed cell but taps and fill
    # The clock trees and the scan-enable tree are traced from their ports. Of the rest, a cell that the synthesized
    # netlist names comes from synthesis, the repairs name their hold buffers hold*, and the layout names the spare
    # cells spare_*.
    try:
        clock_cells = set()
        for port in CLOCK_PORTS:
            clock_cells |= tree_below(design, lef, port, re.compile(f"{REPEATER.pattern}|{CLOCK_GATE.pattern}"))
        scan_enable_cells = tree_below(design, lef, SCAN_ENABLE_PORT, REPEATER)
    except LayoutError as error:
        print(f"FAIL placed instances: {error}")
        return 1
    origins = Counter()
    for name, component in placed.items():
        master = lef["masters"][component["master"]]
        if is_tap(master) or is_filler(master):
            continue
        if is_macro(master):
            origins["macros"] += 1
        elif name in synthesized:
            origins["synthesis"] += 1
        elif name in clock_cells:
            origins["clock_tree"] += 1
        elif name in scan_enable_cells:
            origins["scan_enable_tree"] += 1
        elif name.startswith("hold"):
            origins["hold_buffers"] += 1
        elif name.replace("\\", "").startswith("spare_"):
            origins["spare_cells"] += 1
        else:
            origins["slew_and_timing_repair"] += 1
    removed = len(synthesized) - origins["synthesis"] - origins["macros"]
    for origin in ("synthesis", "macros", "clock_tree", "scan_enable_tree", "slew_and_timing_repair", "hold_buffers",
                   "spare_cells"):
        print(f"figure placed_{origin} {origins[origin]}")
    print(f"figure synthesized_cells_removed {removed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
