#!/usr/bin/env python3
"""Splice the nets of a metal-only ECO, routed in a scratch session, into the patched DEF."""

import argparse
import re
import sys

ECO_LAYERS = {"M1", "M2", "M3", "M4", "M5", "V1", "V2", "V3", "V4"}
WIRING = re.compile(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b")


def read_patch(path):
    rows = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 4 or words[3] not in ("connect", "disconnect"):
                sys.exit(f"{path}:{number}: expected 'net instance pin connect|disconnect'")
            rows.append(tuple(words))
    return rows


def read_def(path):
    """Lines of a DEF and the line range of each entry in its NETS section."""
    with open(path) as file:
        lines = file.read().split("\n")
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = lines.index("END NETS", start)
    entries = {}
    name = None
    for i in range(start + 1, end):
        if re.match(r"\s*- ", lines[i]):
            name = lines[i].split()[1]
            entries[name] = [i, i + 1]
        else:
            entries[name][1] = i + 1
    return lines, start, end, entries


def entry_text(lines, span):
    return "\n".join(lines[span[0]:span[1]])


def split_entry(text):
    """Pins, properties and wiring of one NETS entry."""
    found = WIRING.search(text)
    head = text[:found.start()] if found else text.rstrip().rstrip(";")
    wiring = text[found.start():] if found else ""
    pins_part, _, properties = head.partition(" + ")
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", pins_part)
    properties = ("+ " + " ".join(properties.split())) if properties else ""
    return pins, properties, wiring


def via_layers(lines, lef_paths):
    """Layers of every via that the LEFs and the DEF's VIAS section define."""
    vias = {}
    for path in lef_paths:
        name = None
        with open(path) as file:
            for line in file:
                words = line.replace(";", " ").split()
                if words[:1] == ["VIA"] and len(words) > 1:
                    name = words[1]
                    vias[name] = set()
                elif name and words[:1] == ["LAYER"]:
                    vias[name].add(words[1])
                elif name and words[:1] == ["END"]:
                    name = None
    start = next((i for i, line in enumerate(lines) if line.startswith("VIAS ")), None)
    if start is not None:
        text = "\n".join(lines[start + 1:lines.index("END VIAS", start)])
        for entry in re.split(r"\n\s*- ", "\n" + text)[1:]:
            name = entry.split()[0]
            layers = set(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", entry))
            for triple in re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", entry):
                layers.update(triple)
            vias[name] = layers
    return vias


def wiring_layers(wiring, vias):
    """Layers that a net's wiring uses, and any via name that is not defined."""
    statements = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", wiring)[1:]
    layers = {statement.split()[0] for statement in statements if statement.split()}
    unknown = set()
    for statement in statements:
        for token in re.sub(r"\([^)]*\)", " ", statement).split()[1:]:
            if token in vias:
                layers |= vias[token]
            elif re.match(r"[A-Za-z_]", token) and token not in ("RECT", "MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE"):
                unknown.add(token)
    return layers, unknown


def fail(message):
    sys.exit(f"eco_splice: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", default=[], help="technology LEF (for its vias)")
    parser.add_argument("patch", help="patch list: net instance pin connect|disconnect")
    parser.add_argument("patched", help="patched DEF, the touched nets without wiring")
    parser.add_argument("routed", help="DEF written by the scratch route")
    parser.add_argument("output", help="spliced DEF")
    args = parser.parse_args()

    touched = {row[0] for row in read_patch(args.patch)}
    patched, patched_start, patched_end, patched_nets = read_def(args.patched)
    routed, routed_start, routed_end, routed_nets = read_def(args.routed)

    # Everything outside NETS, and every untouched net, as it was
    first = next(i for i, line in enumerate(patched) if line.startswith("VERSION "))
    routed_first = next(i for i, line in enumerate(routed) if line.startswith("VERSION "))
    head = patched[first:patched_start + 1]
    routed_head = routed[routed_first:routed_start + 1]
    for offset, (line, routed_line) in enumerate(zip(head, routed_head)):
        if line != routed_line:
            fail(f"line {first + offset + 1} outside NETS differs in {args.routed}: '{routed_line.strip()}'")
    if len(head) != len(routed_head) or patched[patched_end:] != routed[routed_end:]:
        fail(f"the sections outside NETS differ in length in {args.routed}")
    if sorted(patched_nets) != sorted(routed_nets):
        fail(f"{args.routed} does not hold the same nets")
    missing = touched - set(patched_nets)
    if missing:
        fail(f"touched nets not in {args.patched}: {' '.join(sorted(missing))}")
    for name, span in patched_nets.items():
        if name not in touched and entry_text(patched, span) != entry_text(routed, routed_nets[name]):
            fail(f"untouched net {name} differs between {args.patched} and {args.routed}")

    # Touched nets: same pins, wiring on M1 to M5 only
    vias = via_layers(patched, args.lef)
    for name in sorted(touched):
        pins, _, _ = split_entry(entry_text(patched, patched_nets[name]))
        routed_pins, _, wiring = split_entry(entry_text(routed, routed_nets[name]))
        if sorted(pins) != sorted(routed_pins):
            fail(f"net {name} has other pins in {args.routed}")
        if len(pins) > 1 and not wiring:
            fail(f"net {name} has no wiring in {args.routed}")
        layers, unknown = wiring_layers(wiring, vias)
        if unknown:
            fail(f"net {name} uses vias that {args.patched} does not define: {' '.join(sorted(unknown))}")
        if layers - ECO_LAYERS:
            fail(f"net {name} is routed on {' '.join(sorted(layers - ECO_LAYERS))}, above M5 and V4")
        print(f"{name}: {len(pins)} pins, routed on {' '.join(sorted(layers))}")

    # Patched DEF with the touched nets' new entries
    output = patched[:patched_start + 1]
    for name, span in patched_nets.items():
        source, source_span = (routed, routed_nets[name]) if name in touched else (patched, span)
        output.extend(source[source_span[0]:source_span[1]])
    output.extend(patched[patched_end:])
    with open(args.output, "w") as file:
        file.write("\n".join(output))
    print(f"{args.output}: {len(touched)} nets spliced, {len(patched_nets) - len(touched)} unchanged")


if __name__ == "__main__":
    main()
