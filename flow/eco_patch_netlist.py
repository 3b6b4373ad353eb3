#!/usr/bin/env python3
"""Apply a metal-only ECO's patch list to a routed DEF, and drop the wiring of every net it touches."""

import argparse
import re
import sys

from eco_splice import ECO_LAYERS, entry_text, read_def, read_patch, split_entry, via_layers, wiring_layers


def fail(message):
    sys.exit(f"eco_patch_netlist: {message}")


def net_entry(name, pins, properties):
    words = [f"( {instance} {pin} )" for instance, pin in pins] + ([properties] if properties else [])
    lines = [" ".join([f"    - {name}"] + words[:7])]
    lines += ["      " + " ".join(words[i:i + 7]) for i in range(7, len(words), 7)]
    lines[-1] += " ;"
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", default=[], help="technology LEF (for its vias)")
    parser.add_argument("patch", help="patch list: net instance pin connect|disconnect")
    parser.add_argument("start", help="routed DEF")
    parser.add_argument("output", help="patched DEF")
    args = parser.parse_args()

    rows = read_patch(args.patch)
    lines, start, end, entries = read_def(args.start)
    components = set()
    in_components = False
    for line in lines[:start]:
        in_components = (in_components or line.startswith("COMPONENTS ")) and line != "END COMPONENTS"
        found = re.match(r"\s*- (\S+) ", line) if in_components else None
        if found:
            components.add(found.group(1))

    # Pins and wiring of the nets before the patch
    nets = {}
    owner = {}
    for name, span in entries.items():
        pins, properties, wiring = split_entry(entry_text(lines, span))
        nets[name] = (pins, properties, wiring)
        for pin in pins:
            owner[pin] = name
    vias = via_layers(lines, args.lef)
    touched = []
    for name, _, _, _ in rows:
        if name in touched:
            continue
        touched.append(name)
        if name in nets:
            layers, unknown = wiring_layers(nets[name][2], vias)
            if layers - ECO_LAYERS or unknown:
                fail(f"net {name} has wiring on {' '.join(sorted((layers - ECO_LAYERS) | unknown))}, "
                     "which a metal-only ECO must keep")

    # Connections
    new_nets = []
    for name, instance, pin, action in rows:
        key = (instance, pin)
        if instance not in components:
            fail(f"no component {instance}")
        if action == "disconnect":
            if owner.get(key) != name:
                fail(f"{instance} {pin} is not on net {name}")
            nets[name][0].remove(key)
            del owner[key]
        else:
            if key in owner:
                fail(f"{instance} {pin} is still on net {owner[key]}: disconnect it first")
            if name not in nets:
                nets[name] = ([], "+ USE SIGNAL", "")
                new_nets.append(name)
            nets[name][0].append(key)
            owner[key] = name
    for name in touched:
        if len(nets[name][0]) < 2:
            print(f"eco_patch_netlist: warning: net {name} is left with {len(nets[name][0])} pin(s)")

    # Patched DEF: touched nets rewritten without wiring, new nets at the end
    output = lines[:start]
    output.append(re.sub(r"\d+", str(len(entries) + len(new_nets)), lines[start], count=1))
    for name, span in entries.items():
        if name in touched:
            output.extend(net_entry(name, nets[name][0], nets[name][1]))
        else:
            output.extend(lines[span[0]:span[1]])
    for name in new_nets:
        output.extend(net_entry(name, nets[name][0], nets[name][1]))
    output.extend(lines[end:])
    with open(args.output, "w") as file:
        file.write("\n".join(output))
    print(f"{args.output}: {len(rows)} connections changed, {len(touched)} nets to route "
          f"({len(new_nets)} new): {' '.join(touched)}")


if __name__ == "__main__":
    main()
