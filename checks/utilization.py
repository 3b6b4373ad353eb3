#!/usr/bin/env python3
"""Standard cells and macros over the core area, at the floorplan and as placed."""

import argparse
import os
import sys

from layout_reader import LayoutError, is_filler, is_macro, is_tap, read_def, read_lef

# The outline was sized to 52% at the floorplan. After repair the cells may grow to 65%, the bound that the
# design review set for every region so that the router keeps room.
LIMIT_PCT = {"floorplan": 52.0, "placed": 65.0}
STAGE_TEXT = {"floorplan": "at the floorplan", "placed": "placed, after repair"}


def utilization(path, lef, stage):
    design = read_def(path, lef)

    # Area by kind
    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
    unplaced = []
    for name, component in design["components"].items():
        master = lef["masters"][component["master"]]
        if master["size"] is None:
            raise LayoutError(f"{component['master']} has no SIZE")
        kind = "fill" if is_filler(master) else "taps" if is_tap(master) else "macros" if is_macro(master) else "cells"
        area[kind] += master["size"][0] * master["size"][1]
        if kind != "fill" and component["status"] is None:
            unplaced.append(name)

    # Unplaced cells would make a floorplan of a placed DEF
    if stage == "placed" and unplaced:
        raise LayoutError(f"{len(unplaced)} components of {os.path.basename(path)} are not placed "
                          f"(first {unplaced[0]})")

    left, bottom, right, top = design["core"]
    core = (right - left) * (top - bottom)
    used = area["cells"] + area["taps"] + area["macros"]
    print(f"{os.path.basename(path)}: core {right - left:.3f} x {top - bottom:.3f} um = {core:.1f} um2, "
          f"standard cells {area['cells']:.1f} um2, taps {area['taps']:.1f} um2, macros {area['macros']:.1f} um2, "
          f"fill and decap {area['fill']:.1f} um2 (not counted)")
    return 100 * used / core


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", metavar="DEF", help="floorplan DEF")
    parser.add_argument("--placed", metavar="DEF", help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    args = parser.parse_args()
    stages = [(stage, path) for stage, path in (("floorplan", args.floorplan), ("placed", args.placed)) if path]
    if not stages:
        parser.error("give --floorplan, --placed or both")

    figures = {}
    try:
        lef = read_lef(args.lef)
        for stage, path in stages:
            figures[stage] = utilization(path, lef, stage)
    except LayoutError as error:
        print(f"FAIL utilization: {error}")
        return 1

    for stage, figure in figures.items():
        print(f"utilization: {figure:.2f}% {STAGE_TEXT[stage]}")
    for stage, figure in figures.items():
        print(f"figure utilization_{stage}_pct {figure:.2f}")

    failed = False
    for stage, figure in figures.items():
        if figure > LIMIT_PCT[stage]:
            print(f"FAIL utilization: {figure:.2f}% {STAGE_TEXT[stage]}, above {LIMIT_PCT[stage]:g}%")
            failed = True
    if failed:
        return 1
    print("PASS utilization: " + ", ".join(f"{figure:.2f}% {STAGE_TEXT[stage]} (at most {LIMIT_PCT[stage]:g}%)"
                                           for stage, figure in figures.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
