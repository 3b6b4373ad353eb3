#!/usr/bin/env python3
"""Planned and placed utilization of each floorplan region against the region bound."""

import argparse
import fnmatch
import re
import sys
from collections import Counter

from layout_reader import LayoutError, is_filler, is_macro, read_def, read_lef

# Each region may hold at most 65% of its area in cells and macros, the bound that the design review set so that
# the router keeps room. It holds both for the plan and for the placed design after repair, clock tree and hold
# buffers. The plan is the synthesized area of the region's modules (flops at their scan twin's size) grown by the
# region's growth, plus the macros that stand in the region.
BOUND_PCT = 65.0

# Growth from the synthesized cells to the placed ones, measured by --synth on release 1.0's final database (run
# r17): the area of every cell standing in the region over the synthesized area of the synthesized cells standing
# there. It takes in the clock and scan-enable trees, slew and timing repair, hold buffers, sizing, tap and end
# cells. The east held almost no logic in release 1.0, so its logic takes the larger of the two factors measured,
# and its own added cells (taps, end cells, macro clock stages and the buffers at the macros' pins) are added as
# measured there.
GROWTH = {"west half": 1.208, "centre": 1.176, "east": 1.208}
ADDED_UM2 = {"west half": 0.0, "centre": 0.0, "east": 61.0}

# Regions as bands across the core, west to east. The centre ends where the rows of delta-table macros begin.
REGIONS = ["west half", "centre", "east"]

# Modules by region, as the specification's region table places them. A module that is not named goes where its
# parent goes. A module whose variants go to different regions is told apart by the number of macros it holds.
# Macros count where they stand.
MODULE_REGIONS = {
    "delta_prefetcher": "centre",
    "training_queue": "west half",
    "request_issue": "centre",
    "register_port": "west half",
    "register_bank": "west half",
    "prediction_core": "west half",
    "reset_sync": "west half",
    "history_table": "west half",
    "offset_table": "west half",
    "delta_tables": "centre",
    "associative_table": {2: "centre", 4: "east"},
    "chain_control": "centre",
    "prefetch_filter": "centre",
    "throttle": "centre",
    "table_sweep": "centre",
}
TOP = "delta_prefetcher"

# Spare clusters are placed by a layout script, not synthesized, so the plan takes them as placed, at their own area
SPARE_PATTERN = "spare_*"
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

    def macros_in(module):
        return sum(count * (1 if base_name(sub).startswith("sram") or base_name(sub).startswith("regfile")
                            else macros_in(sub)) for sub, count in modules[module]["submodules"].items())

    def walk(module, region, copies):
        region = MODULE_REGIONS.get(base_name(module), region)
        if isinstance(region, dict):
            variants = region
            region = variants.get(macros_in(module))
            if region is None:
                raise LayoutError(f"module {module} holds {macros_in(module)} macros, which the module table "
                                  f"does not place")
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


def read_synthesized(path):
    """Cell name and master of each cell of the flat synthesized netlist."""
    cells = {}
    for line in open(path):
        match = re.match(r"\s+(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(", line)
        if match:
            cells[match.group(2).lstrip("\\")] = match.group(1)
    if not cells:
        raise LayoutError(f"{path}: no cell of the kit")
    return cells


def overlap(low_a, high_a, low_b, high_b):
    return max(0.0, min(high_a, high_b) - max(low_a, low_b))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--usage", required=True, help="cell usage by module from the synthesis that keeps modules")
    parser.add_argument("--synth", help="flat synthesized netlist: also report the growth that this layout shows in "
                                        "each region, the area of its cells over the synthesized area of the "
                                        "synthesized cells that stand there")
    args = parser.parse_args()

    try:
        lef = read_lef(args.lef)
        design = read_def(args.def_file, lef)
        modules = read_usage(args.usage)
        sizes = {name: master["size"][0] * master["size"][1] for name, master in lef["masters"].items()
                 if master["size"] is not None}
        planned = planned_areas(modules, sizes)
        synthesized = read_synthesized(args.synth) if args.synth else None
    except (LayoutError, OSError) as error:
        print(f"FAIL region utilization: {error}")
        return 1

    # Bands
    left, bottom, right, top = design["core"]
    macros = []
    cells = []
    spares = []
    origins = []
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
        if fnmatch.fnmatchcase(name.replace("\\", ""), SPARE_PATTERN):
            spares.append((component["master"], box))
        if synthesized is not None and not is_macro(master) and name.replace("\\", "") in synthesized:
            twin = re.sub(r"^DFFHQNx(\d)_", r"SDFHx\1_", synthesized[name.replace("\\", "")])
            if twin not in sizes:
                print(f"FAIL region utilization: no LEF size for {twin}")
                return 1
            origins.append((x + width / 2, sizes[twin]))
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
        grown = planned[region] * GROWTH[region] + ADDED_UM2[region]
        spare_area = sum(overlap(low, high, box[0], box[2]) * (box[3] - box[1]) for _, box in spares)
        plan = 100 * (grown + spare_area + macro_area) / area
        placed = 100 * (placed_area + macro_area) / area
        ok = plan <= BOUND_PCT and placed <= BOUND_PCT
        failed += not ok
        print(f"{'pass' if ok else 'FAIL'} region {region}: x {low - left:.2f} to {high - left:.2f} um of the core, "
              f"{area:.1f} um2, macros {macro_area:.1f} um2; planned {plan:.1f}% "
              f"({planned[region]:.1f} um2 of synthesized cells, {grown:.1f} um2 grown by {GROWTH[region]:.3f}"
              f"{f' and {ADDED_UM2[region]:.1f} um2' if ADDED_UM2[region] else ''}, spares {spare_area:.1f} um2), "
              f"placed {placed:.1f}% "
              f"({placed_area:.1f} um2 of cells), bound {BOUND_PCT:.0f}%")
        if synthesized is not None:
            origin_area = sum(size for x, size in origins if low <= x < high)
            print(f"growth region {region}: {placed_area:.1f} um2 of cells over {origin_area:.1f} um2 synthesized "
                  f"{'' if not origin_area else f'= {placed_area / origin_area:.3f}'}")
        print(f"figure region_{region.split()[0]}_planned_pct {plan:.1f}")
        print(f"figure region_{region.split()[0]}_placed_pct {placed:.1f}")
    print(f"{failed} regions above the bound" if failed else "every region within the bound")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
