#!/usr/bin/env python3
"""Planned and placed utilization of each floorplan region against the region bound."""

import argparse
import re
import sys
from collections import Counter

from layout_reader import LayoutError, is_filler, is_macro, read_def, read_lef

# Each region may hold at most 65% of its area in cells and macros, the bound that the design review set so that
# the router keeps room. It holds both for the plan (the synthesized area of the region's modules, flops at their
# scan twin's size) and for the placed design after repair, clock tree and hold buffers.
BOUND_PCT = 65.0

# Regions as bands across the core, west to east. The centre ends where the rows of delta-table macros begin.
REGIONS = ["west half", "centre", "east"]

# Modules by region. A module that is not named goes where its parent goes. Macros count where they stand.
MODULE_REGIONS = {
    "delta_prefetcher": "centre",
    "training_queue": "west half",
    "request_issue": "west half",
    "register_port": "west half",
    "register_bank": "west half",
    "reset_sync": "west half",
    "history_table": "west half",
    "offset_table": "west half",
    "delta_tables": "centre",
    "chain_control": "centre",
    "prefetch_filter": "centre",
    "throttle": "centre",
    "table_sweep": "centre",
}
TOP = "delta_prefetcher"
EAST_MACRO = "fakeram_256x64"


def base_name(module):
    # Synthesis writes variants of one module as name$1 or name__hash
    return re.split(r"\$|__", module)[0]


def read_usage(path):
    modules = {}
    current = None
    for line in open(path):
        header = re.match(r"=== (.+) ===", line)
        if header:
            current = header.group(1)
            modules[current] = {"cells": Counter(), "submodules": Counter()}
            continue
        if current is None or current == "design hierarchy":
            continue
        words = line.split()
        if len(words) != 3 or not words[0].isdigit() or words[2] in ("cells", "ports", "bits", "submodules"):
            continue
        kind = "submodules" if words[1] == "-" else "cells"
        modules[current][kind][words[2]] += int(words[0])
    if TOP not in modules:
        raise LayoutError(f"{path}: no module {TOP}")
    return modules


def planned_areas(modules, sizes):
    areas = Counter()
    unknown = set()

    def walk(module, region, copies):
        region = MODULE_REGIONS.get(base_name(module), region)
        for cell, count in modules[module]["cells"].items():
            if cell.startswith("fake"):
                continue
            twin = re.sub(r"^DFFHQNx(\d)_", r"SDFHx\1_", cell)
            if twin not in sizes:
                unknown.add(twin)
                continue
            areas[region] += copies * count * sizes[twin]
        for submodule, count in modules[module]["submodules"].items():
            if submodule not in modules:
                raise LayoutError(f"module {submodule} is used but not reported")
            walk(submodule, region, copies * count)

    walk(TOP, MODULE_REGIONS[TOP], 1)
    if unknown:
        raise LayoutError(f"no LEF size for {', '.join(sorted(unknown))}")
    return areas


def overlap(low_a, high_a, low_b, high_b):
    return max(0.0, min(high_a, high_b) - max(low_a, low_b))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--usage", required=True, help="cell usage by module from the synthesis that keeps modules")
    args = parser.parse_args()

    try:
        lef = read_lef(args.lef)
        design = read_def(args.def_file, lef)
        modules = read_usage(args.usage)
        sizes = {name: master["size"][0] * master["size"][1] for name, master in lef["masters"].items()
                 if master["size"] is not None}
        planned = planned_areas(modules, sizes)
    except (LayoutError, OSError) as error:
        print(f"FAIL region utilization: {error}")
        return 1

    # Bands
    left, bottom, right, top = design["core"]
    macros = []
    cells = []
    unplaced = 0
    for name, component in design["components"].items():
        master = lef["masters"][component["master"]]
        if is_filler(master):
            continue
        if component["status"] is None:
            unplaced += 1
            continue
        # Rows and macros here are never turned by 90 degrees, so the LEF size stands as it is
        x, y = (value / design["dbu"] for value in component["location"])
        width, height = master["size"]
        box = (x, y, x + width, y + height)
        (macros if is_macro(master) else cells).append((component["master"], box))
    east_edge = min((box[0] for master, box in macros if master == EAST_MACRO), default=None)
    if unplaced or east_edge is None:
        print(f"FAIL region utilization: {unplaced} components unplaced, "
              f"{'no' if east_edge is None else 'some'} {EAST_MACRO} macros")
        return 1
    middle = (left + right) / 2
    bands = {"west half": (left, middle), "centre": (middle, east_edge), "east": (east_edge, right)}

    failed = 0
    for region in REGIONS:
        low, high = bands[region]
        area = (high - low) * (top - bottom)
        macro_area = sum(overlap(low, high, box[0], box[2]) * (box[3] - box[1]) for _, box in macros)
        placed_area = sum(overlap(low, high, box[0], box[2]) * (box[3] - box[1]) for _, box in cells)
        plan = 100 * (planned[region] + macro_area) / area
        placed = 100 * (placed_area + macro_area) / area
        ok = plan <= BOUND_PCT and placed <= BOUND_PCT
        failed += not ok
        print(f"{'pass' if ok else 'FAIL'} region {region}: x {low - left:.2f} to {high - left:.2f} um of the core, "
              f"{area:.1f} um2, macros {macro_area:.1f} um2; planned {plan:.1f}% "
              f"({planned[region]:.1f} um2 of synthesized cells), placed {placed:.1f}% "
              f"({placed_area:.1f} um2 of cells), bound {BOUND_PCT:.0f}%")
        print(f"figure region_{region.split()[0]}_planned_pct {plan:.1f}")
        print(f"figure region_{region.split()[0]}_placed_pct {placed:.1f}")
    print(f"{failed} regions above the bound" if failed else "every region within the bound")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
