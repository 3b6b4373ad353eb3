#!/usr/bin/env python3
"""Spare cells of a layout: count by kind and region, area, and the largest distance from a logic cell to the nearest
spare of each kind."""

import argparse
import re
import sys
from collections import Counter, defaultdict

from layout_reader import LayoutError, is_filler, is_macro, is_tap, read_def, read_lef

# The specification's spare plan: every cluster holds this mix, every logic cell has each kind within 20 um
# (Manhattan, cell centre to cell centre), and the spares come to 1 to 2% of the standard-cell area.
CLUSTER = {"SDFHx1": 2, "INVx2": 2, "NAND2x1": 2, "NOR2x1": 2, "AOI21x1": 1, "OAI21x1": 1, "XOR2x1": 1,
           "AO22x1": 1, "BUFx4f": 1, "TIELOx1": 1, "TIEHIx1": 1}
REACH_UM = 20.0
AREA_PCT = (1.0, 2.0)
SPARE = re.compile(r"spare_c(\d+)_\w+$")
PLACEMENT_REPAIR = "load_slew"
REGIONS = ["west half", "centre", "east"]
EAST_MACRO = "fakeram_256x64"
BUCKET_UM = REACH_UM


def kind_of(master_name):
    return master_name.split("_ASAP7")[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--used", metavar="PATCH",
                        help="a metal fix's patch list: the spares that it names are used, and are reported apart; "
                             "the reach of the spares left is printed and not judged, since the fix uses some up")
    parser.add_argument("--placed", action="store_true",
                        help="a legalized layout before the clock tree: the share of the area is printed, not judged, "
                             "since the repair's cells are still to come, and the buffers of the placement's own repair "
                             "(load_slew*) are left out of the reach, since the repair after the clock tree takes them "
                             "out and buffers again")
    args = parser.parse_args()

    try:
        lef = read_lef(args.lef)
        design = read_def(args.def_file, lef, nets=True)
    except LayoutError as error:
        print(f"FAIL spares: {error}")
        return 1

    dbu = design["dbu"]
    left, bottom, right, top = design["core"]
    components = design["components"]
    masters = lef["masters"]
    east_edge = min((c["location"][0] / dbu for c in components.values() if c["master"] == EAST_MACRO), default=None)
    if east_edge is None:
        print(f"FAIL spares: no {EAST_MACRO} macro, so no east region")
        return 1
    middle = (left + right) / 2

    def region(x):
        return "west half" if x < middle else "centre" if x < east_edge else "east"

    used = set()
    if args.used:
        try:
            for line in open(args.used):
                words = line.split("#", 1)[0].split()
                if len(words) == 4 and SPARE.match(words[1].replace("\\", "")):
                    used.add(words[1].replace("\\", ""))
        except OSError as error:
            print(f"FAIL spares: cannot read {args.used}: {error.strerror}")
            return 1
        if not used:
            print(f"FAIL spares: {args.used} names no spare cell")
            return 1

    # Cells: spares by cluster and kind, logic by centre; a used spare counts in its cluster but not in the reach
    spares = defaultdict(list)
    clusters = defaultdict(Counter)
    by_region = defaultdict(Counter)
    logic = []
    left_out = 0
    spare_area = logic_area = 0.0
    for name, component in components.items():
        master = masters[component["master"]]
        if is_filler(master) or is_tap(master) or is_macro(master):
            continue
        if component["status"] is None:
            print(f"FAIL spares: {name} is not placed")
            return 1
        width, height = master["size"]
        x = component["location"][0] / dbu + width / 2
        y = component["location"][1] / dbu + height / 2
        match = SPARE.match(name.replace("\\", ""))
        if match:
            kind = kind_of(component["master"])
            if name.replace("\\", "") not in used:
                spares[kind].append((x, y))
            clusters[int(match.group(1))][kind] += 1
            by_region[region(x)][kind] += 1
            spare_area += width * height
        elif args.placed and name.startswith(PLACEMENT_REPAIR):
            left_out += 1
        else:
            logic.append((x, y))
            logic_area += width * height

    failed = []
    if not clusters:
        print("FAIL spares: no cell named spare_c<N>_*")
        return 1

    # Mix
    wrong_mix = [f"spare_c{number:02d}" for number, mix in sorted(clusters.items()) if dict(mix) != CLUSTER]
    if wrong_mix:
        failed.append(f"{len(wrong_mix)} clusters without the plan's mix ({', '.join(wrong_mix[:5])})")

    # Gate inputs on a tie cell, gate outputs open, flops clocked and on the scan enable
    drivers = {}
    for net, record in design["nets"].items():
        for instance, pin in record["connections"]:
            if instance == "PIN":
                continue
            direction = masters[components[instance]["master"]]["pins"].get(pin, {}).get("direction")
            if direction == "OUTPUT":
                drivers[net] = components[instance]["master"]
    pins = defaultdict(dict)
    for net, record in design["nets"].items():
        for instance, pin in record["connections"]:
            if SPARE.match(instance.replace("\\", "")):
                pins[instance][pin] = net
    wiring = []
    for name, component in components.items():
        if not SPARE.match(name.replace("\\", "")) or name.replace("\\", "") in used:
            continue
        kind = kind_of(component["master"])
        master = masters[component["master"]]
        connected = pins.get(name, {})
        for pin, record in master["pins"].items():
            if record["use"] in ("POWER", "GROUND"):
                continue
            net = connected.get(pin)
            if kind == "SDFHx1":
                tied = pin == "D"
                if net is None or (tied and not drivers.get(net, "").startswith("TIE")) or \
                        (not tied and pin != "QN" and drivers.get(net, "").startswith("TIE")):
                    wiring.append(f"{name}/{pin}")
            elif record["direction"] == "INPUT":
                if net is None or not drivers.get(net, "").startswith("TIE"):
                    wiring.append(f"{name}/{pin}")
            elif kind in ("TIELOx1",):
                continue
            elif net is not None:
                wiring.append(f"{name}/{pin}")
    if wiring:
        failed.append(f"{len(wiring)} spare pins not as planned ({', '.join(wiring[:5])})")
    missing = sorted(name for name in used if name not in components and f"\\{name}" not in components)
    if missing:
        failed.append(f"the patch list names spares that the layout lacks ({', '.join(missing[:5])})")
    if used:
        kinds = Counter(kind_of(components[name]["master"]) for name in used if name in components)
        print(f"{len(used)} spares used by the fix: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))

    # Area
    area_pct = 100 * spare_area / logic_area
    if args.placed:
        print(f"note: spare area {area_pct:.2f}% of the standard-cell area before repair, not judged at placement")
    elif not AREA_PCT[0] <= area_pct <= AREA_PCT[1]:
        failed.append(f"spare area {area_pct:.2f}% of the standard-cell area, outside {AREA_PCT[0]} to {AREA_PCT[1]}%")

    # Largest distance from a logic cell to the nearest spare of each kind
    if args.placed:
        print(f"note: {left_out} buffers of the placement's repair (load_slew*) left out of the reach")
    print(f"{len(clusters)} clusters, {sum(len(v) for v in spares.values())} spare cells free, {spare_area:.1f} um2, "
          f"{area_pct:.2f}% of {logic_area:.1f} um2 of other standard cells ({len(logic)} cells)")
    print(f"{'kind':10s} {'count':>6s} " + " ".join(f"{r:>10s}" for r in REGIONS) + f" {'farthest um':>12s}  at")
    for kind in CLUSTER:
        points = spares.get(kind, [])
        buckets = defaultdict(list)
        for x, y in points:
            buckets[(int(x // BUCKET_UM), int(y // BUCKET_UM))].append((x, y))
        worst, worst_at = 0.0, None
        for x, y in logic:
            column, row = int(x // BUCKET_UM), int(y // BUCKET_UM)
            near = [p for dc in (-1, 0, 1) for dr in (-1, 0, 1) for p in buckets.get((column + dc, row + dr), ())]
            if not near:
                near = points
            distance = min((abs(px - x) + abs(py - y) for px, py in near), default=float("inf"))
            if distance > worst:
                worst, worst_at = distance, (x, y)
        at = f"({worst_at[0]:.1f}, {worst_at[1]:.1f})" if worst_at else "-"
        print(f"{kind:10s} {len(points):6d} " + " ".join(f"{by_region[r][kind]:10d}" for r in REGIONS) +
              f" {worst:12.1f}  {at}")
        print(f"figure spare_reach_{kind}_um {worst:.1f}")
        if worst > REACH_UM and not used:
            failed.append(f"a logic cell at {at} is {worst:.1f} um from the nearest {kind}, over {REACH_UM:.0f} um")

    print(f"figure spare_clusters {len(clusters)}")
    print(f"figure spare_area_pct {area_pct:.2f}")
    for line in failed:
        print(f"FAIL spares: {line}")
    if not failed and used:
        print("pass spares: every cluster holds the mix, the spares that the fix leaves are tied and open as planned; "
              f"their reach is printed, and judged ({REACH_UM:.0f} um) only on a base")
    elif not failed:
        print("pass spares: every cluster holds the mix, tied and open as planned, every kind within "
              f"{REACH_UM:.0f} um of every logic cell")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
