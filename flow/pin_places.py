#!/usr/bin/env python3
"""Pin places of a block abstract: each signal pin's layer, die edge and rectangle, for the flow to place them again.

The slice integrates release 1.0's abstract, so a later layout keeps its pins exactly: make pin-places writes
flow/pin_places.csv from release 1.0's abstract (views/release-1.0/delta_prefetcher.lef), and flow/scripts/pins.tcl
places every pin from that list. The view check compares each new abstract with release 1.0's by the same reader.
"""

import argparse
import csv
import sys

EDGES = "WNES"


def read_abstract(path):
    """Die size and signal pins {name: (direction, use, layer, (x1, y1, x2, y2))} of a LEF abstract, in um."""
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
            elif pin is not None and words[0] == "END" and words[1:2] == [pin["name"]]:
                if pin["use"] not in ("POWER", "GROUND"):
                    if len(pin["shapes"]) != 1:
                        raise ValueError(f"{path}:{number}: pin {pin['name']} has {len(pin['shapes'])} shapes, not one")
                    pins[pin["name"]] = (pin["direction"], pin["use"], *pin["shapes"][0])
                pin = None
    if size is None or not pins:
        raise ValueError(f"{path}: no SIZE or no signal PIN")
    return size, pins


def edge_of(rect, size):
    """The die edge that the pin touches: the nearest one to its rectangle."""
    x1, y1, x2, y2 = rect
    width, height = size
    distances = {"W": x1, "N": height - y2, "E": width - x2, "S": y1}
    return min(EDGES, key=lambda edge: distances[edge])


def compare_abstracts(released_path, new_path):
    """A PASS or FAIL line for the new abstract's signal pins against the released abstract's: every pin in both,
    with the same direction, layer, edge and rectangle to the database unit (0.001 um)."""
    label = f"abstract {new_path} against {released_path}"
    try:
        released_size, released = read_abstract(released_path)
        new_size, new = read_abstract(new_path)
        pins = {}
        for path, size, abstract in ((released_path, released_size, released), (new_path, new_size, new)):
            for name, (direction, _, layer, rect) in abstract.items():
                units = [value * 1000 for value in rect]
                if layer is None or len(units) != 4 or any(abs(value - round(value)) > 1e-6 for value in units):
                    raise ValueError(f"{path}: pin {name} has no layer or no rectangle on the 0.001 um grid")
                pins[path, name] = {"direction": direction, "layer": layer, "edge": edge_of(rect, size),
                                    "rectangle": " ".join(f"{round(value) / 1000:g}" for value in units)}
    except (OSError, ValueError, IndexError) as error:
        return False, f"FAIL {label}: {error}"

    faults = []
    if new_size != released_size:
        faults.append(f"die {new_size[0]:g} x {new_size[1]:g} um instead of "
                      f"{released_size[0]:g} x {released_size[1]:g} um")
    missing = [name for name in released if name not in new]
    if missing:
        faults.append(f"missing {len(missing)} of the released pins, first {' '.join(missing[:5])}")
    extra = [name for name in new if name not in released]
    if extra:
        faults.append(f"{len(extra)} pins not in the release, first {' '.join(extra[:5])}")
    differing = []
    for name in released:
        if name in new:
            now, was = pins[new_path, name], pins[released_path, name]
            changes = [f"{key} {now[key]} instead of {was[key]}" for key in now if now[key] != was[key]]
            if changes:
                differing.append(f"{name} {', '.join(changes)}")
    if differing:
        faults.append(f"{len(differing)} of {len(released)} pins differ, first {'; '.join(differing[:3])}")
    if faults:
        return False, f"FAIL {label}: {'; '.join(faults)}"
    return True, f"PASS {label}: {len(released)} signal pins, each with the same direction, layer, edge and rectangle"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract", help="LEF abstract of the released block")
    parser.add_argument("--output", help="pin list to write")
    parser.add_argument("--compare", metavar="NEW_ABSTRACT",
                        help="print a PASS or FAIL line for this abstract's pins against the released ones instead")
    arguments = parser.parse_args()
    if arguments.compare:
        passed, line = compare_abstracts(arguments.abstract, arguments.compare)
        print(line)
        sys.exit(0 if passed else 1)
    if not arguments.output:
        parser.error("--output or --compare is required")
    try:
        size, pins = read_abstract(arguments.abstract)
    except (OSError, ValueError) as error:
        sys.exit(f"pin places: {error}")
    with open(arguments.output, "w", newline="") as stream:
        stream.write(f"# Generated by flow/pin_places.py from {arguments.abstract} (die {size[0]} x {size[1]} um)\n")
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(["name", "direction", "layer", "edge", "x1_um", "y1_um", "x2_um", "y2_um"])
        for name in sorted(pins):
            direction, _, layer, rect = pins[name]
            writer.writerow([name, direction.lower(), layer, edge_of(rect, size), *(f"{value:g}" for value in rect)])
    print(f"{len(pins)} signal pins of a {size[0]} x {size[1]} um die written to {arguments.output}")


if __name__ == "__main__":
    main()
