#!/usr/bin/env python3
"""Cells of a DEF whose outputs drive nothing."""

import argparse
import fnmatch
import sys

from layout_reader import LayoutError, is_filler, is_macro, is_tap, read_def, read_lef

SHOWN = 10

# Spare gates stand with their outputs open until a metal fix uses them. They are told apart by name only.
SPARE_PATTERN = "spare_*"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    args = parser.parse_args()

    try:
        lef = read_lef(args.lef)
        design = read_def(args.def_file, lef, nets=True)
    except LayoutError as error:
        print(f"FAIL unloaded cells: {error}")
        return 1

    # A net is loaded when a cell input or a port reads it
    port_nets = set(design["ports"].values())
    loaded_nets = set()
    outputs = {}
    for net, record in design["nets"].items():
        for instance, pin in record["connections"]:
            master = lef["masters"][design["components"][instance]["master"]]
            direction = master["pins"].get(pin, {}).get("direction")
            if direction is None:
                print(f"FAIL unloaded cells: net {net} names pin {pin} of {instance}, which its LEF lacks")
                return 1
            if direction == "OUTPUT":
                outputs.setdefault(instance, []).append(net)
            else:
                loaded_nets.add(net)

    # Every logic cell with outputs must drive a load through at least one of them
    unloaded = []
    checked = 0
    spares = 0
    for instance, component in design["components"].items():
        master = lef["masters"][component["master"]]
        if is_tap(master) or is_filler(master) or is_macro(master):
            continue
        if not any(pin["direction"] == "OUTPUT" for pin in master["pins"].values()):
            continue
        nets = outputs.get(instance, [])
        if fnmatch.fnmatchcase(instance.replace("\\", ""), SPARE_PATTERN):
            spares += 1
            continue
        checked += 1
        if not any(net in loaded_nets or net in port_nets for net in nets):
            unloaded.append(f"{instance} ({component['master']})")

    print(f"{checked} cells with outputs, {len(unloaded)} of them with no load, {spares} spare cells ({SPARE_PATTERN}) "
          f"not counted")
    print(f"figure unloaded_cells {len(unloaded)}")
    if unloaded:
        shown = ", ".join(unloaded[:SHOWN]) + (f" and {len(unloaded) - SHOWN} more" if len(unloaded) > SHOWN else "")
        print(f"FAIL unloaded cells: {len(unloaded)} with no load on any output: {shown}")
        return 1
    print("PASS unloaded cells: every cell drives a load or a port")
    return 0


if __name__ == "__main__":
    sys.exit(main())
