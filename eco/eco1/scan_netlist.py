#!/usr/bin/env python3
"""Scan form of a resynthesized netlist, with the flops, masters and chain order of a released layout."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

STATEMENT = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PASS_THROUGH = re.compile(r"(BUF|HB|INV)\w*_ASAP7_75t_")
INVERTING = re.compile(r"INV\w*_ASAP7_75t_")
SCAN_FLOP = re.compile(r"SDFH\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7_75t_")
PLAIN_FLOP = re.compile(r"DFFHQN\w*_ASAP7_75t_")
NEW_FLOP_MASTER = "SDFHx1_ASAP7_75t_R"


def module_body(text):
    start = text.index(");", text.index("module delta_prefetcher")) + 2
    return start, text.rindex("endmodule")


def read_instances(path):
    """Instances in file order as (master, name, {pin: net}, start, end) with the statement's span in the text."""
    return read_instances_text(Path(path).read_text(), path)


def read_instances_text(text, path="the netlist"):
    start, end = module_body(text)
    instances = []
    position = start
    for statement in text[start:end].split(";"):
        span = (position, position + len(statement) + 1)
        position = span[1]
        words = statement.split(None, 1)
        if not words or words[0] in ("input", "output", "inout", "wire", "assign"):
            continue
        match = STATEMENT.match(statement)
        if match is None:
            sys.exit(f"cannot read '{' '.join(statement.split())[:100]}' in {path}")
        master, name, connections = match.groups()
        instances.append((master, name.rstrip(), dict(CONNECTION.findall(connections)), span))
    return text, instances


def chain_count(text):
    """Number of scan chains, from the width of the scan_in port"""
    match = re.search(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?scan_in\s*;", text, flags=re.M)
    if match is None:
        sys.exit("no scan_in port in the released netlist")
    return abs(int(match.group(1)) - int(match.group(2))) + 1 if match.group(1) else 1


def clock_roots(instances):
    """Net at the root of each scan flop's clock, traced back through the clock tree's buffers, inverters and gates"""
    upstream = {}
    for master, name, pins, _ in instances:
        if PASS_THROUGH.match(master) and "Y" in pins:
            upstream[pins["Y"]] = pins["A"]
        elif CLOCK_GATE.match(master) and "GCLK" in pins:
            upstream[pins["GCLK"]] = pins["CLK"]
    roots = {}
    for master, name, pins, _ in instances:
        if SCAN_FLOP.match(master):
            net = pins["CLK"]
            while net in upstream:
                net = upstream[net]
            roots[name] = net
    return roots


def released_chains(instances, chain_count):
    """Chains of the released layout as lists of flop names, from scan_in to scan_out, with any odd link."""
    by_name = {name: (master, pins) for master, name, pins, _ in instances}
    drivers = {}
    for master, name, pins, _ in instances:
        if SCAN_FLOP.match(master) and "QN" in pins:
            drivers[pins["QN"]] = ("flop", name)
        elif PASS_THROUGH.match(master) and "Y" in pins:
            drivers[pins["Y"]] = ("buffer", name)

    # Source of a net through buffers and inverters: a flop, or a scan_in port
    def source(net):
        inverted = False
        while True:
            port = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if port:
                return ("port", int(port.group(1))), inverted
            kind, name = drivers.get(net, (None, None))
            if kind == "flop":
                return ("flop", name), inverted
            if kind is None:
                return None, inverted
            master, pins = by_name[name]
            inverted ^= bool(INVERTING.match(master))
            net = pins["A"]

    successor = {}
    odd = []
    for master, name, pins, _ in instances:
        if not SCAN_FLOP.match(master):
            continue
        origin, inverted = source(pins["SI"])
        if origin is None:
            sys.exit(f"scan input of {name} comes from neither a flop nor a scan_in port")
        if origin in successor:
            sys.exit(f"{origin} feeds two scan inputs")
        successor[origin] = name
        if inverted:
            odd.append(name)

    ends = {index: source(f"scan_out[{index}]") for index in range(chain_count)}

    chains = []
    for index in range(chain_count):
        chain = []
        node = ("port", index)
        while node in successor:
            chain.append(successor[node])
            node = ("flop", successor[node])
        end, inverted = ends.get(index, (None, False))
        if end != node:
            sys.exit(f"chain {index} ends on {node}, but scan_out[{index}] comes from {end}")
        if inverted:
            odd.append(f"scan_out[{index}]")
        chains.append(chain)
    return chains, odd


def plain(name):
    """Instance name without Verilog's or DEF's escapes"""
    return name.strip().lstrip("\\").replace("\\", "")


def flop_places(path):
    """Placed origin of every component of a DEF, in microns, by plain name."""
    places = {}
    units = 1000.0
    component = re.compile(r"\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        match = component.match(line)
        if match:
            places[plain(match.group(1))] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return places


def scan_input_buffers(instances, flop):
    """Buffers and inverters on a flop's released scan input, from the flop back to the source."""
    by_output = {pins.get("Y"): (master, name, pins) for master, name, pins, _ in instances
                 if PASS_THROUGH.match(master)}
    pins = next(pins for _, name, pins, _ in instances if name == flop)
    buffers = []
    net = pins["SI"]
    while net in by_output:
        buffers.append(by_output[net])
        net = by_output[net][2]["A"]
    return buffers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("synthesized", help="netlist of the changed RTL, flops as DFFHQN")
    parser.add_argument("released", help="netlist of the released layout")
    parser.add_argument("--output", required=True)
    parser.add_argument("--near", required=True, help="register of the released layout that the new flops sit beside")
    parser.add_argument("--def", dest="def_file", required=True, help="released layout, for the flops' places")
    parser.add_argument("--links", required=True, help="list of each new flop and the flop that it now precedes")
    args = parser.parse_args()

    # Released chains and flop masters
    released_text, released = read_instances(args.released)
    masters = {name: master for master, name, _, _ in released if SCAN_FLOP.match(master)}
    chains, odd = released_chains(released, chain_count(released_text))
    inverted_ports = {name for name in odd if name.startswith("scan_out")}
    if set(odd) - inverted_ports:
        sys.exit(f"scan links through an odd count of inverters: {' '.join(sorted(set(odd) - inverted_ports)[:10])}")
    print(f"released layout: {len(masters)} scan flops in {len(chains)} chains")

    # Flops of the new netlist
    text, instances = read_instances(args.synthesized)
    flops = {name: pins for master, name, pins, _ in instances if PLAIN_FLOP.match(master)}
    added = sorted(set(flops) - set(masters))
    dropped = sorted(set(masters) - set(flops))
    if dropped:
        sys.exit(f"{len(dropped)} released flops are gone from the netlist, such as {dropped[0]}")
    print(f"new flops: {' '.join(added)}")

    # Each new flop joins one of the shortest chains of the clock that it shares with the register that the new flops
    # sit beside, so that those chains stay within one flop of each other, just ahead of that chain's flop nearest to
    # the register. Among chains of equal length the one that passes nearest goes first.
    places = flop_places(args.def_file)
    near = next((name for name in masters if name.lstrip("\\").startswith(args.near + "$")), None)
    if near is None or plain(near) not in places:
        sys.exit(f"{args.near} is no placed scan flop of the released layout")
    near_x, near_y = places[plain(near)]

    # Chains of that clock, by the clock root of their flops
    roots = clock_roots(released)
    clock = roots[near]
    balanced = [index for index, chain in enumerate(chains) if chain and all(roots[flop] == clock for flop in chain)]
    if not balanced:
        sys.exit(f"no chain holds {clock} flops alone")
    print(f"chains of {clock}: {' '.join(str(index) for index in balanced)}")

    def distance(name):
        x, y = places[plain(name)]
        return abs(x - near_x) + abs(y - near_y)

    links = []
    for name in added:
        index = min(balanced,
                    key=lambda i: (len(chains[i]), min(distance(flop) for flop in chains[i] if flop not in added)))
        chain = chains[index]
        anchor_flop = min((flop for flop in chain if flop not in added), key=distance)
        chain.insert(chain.index(anchor_flop), name)
        masters[name] = NEW_FLOP_MASTER
        # The anchor's hold buffers stay on the link that now enters the new flop
        links.append((name, anchor_flop, index, scan_input_buffers(released, anchor_flop)))
        print(f"{name}: chain {index}, ahead of {anchor_flop} ({distance(anchor_flop):.1f} um from {args.near})")
    lengths = [len(chains[index]) for index in balanced]
    if max(lengths) - min(lengths) > 1:
        sys.exit(f"chains of {clock} are {min(lengths)} to {max(lengths)} flops long")

    # Scan inputs from the predecessor's QN, a net made where QN was open
    wires = []
    scan_inputs = {}
    for index, chain in enumerate(chains):
        previous = f"scan_in[{index}]"
        for name in chain:
            scan_inputs[name] = previous
            if "QN" not in flops[name]:
                net = "\\" + name.lstrip("\\") + "__scan_out "
                flops[name]["QN"] = net
                wires.append(net)
            previous = flops[name]["QN"]

    link_cells = []
    for head, _, _, link_buffers in links:
        for index, (master, name, pins) in enumerate(reversed(link_buffers)):
            link_cells.append((master, name, {"A": scan_inputs[head] if index == 0 else pins["A"], "Y": pins["Y"]}))
            wires.append(pins["Y"])
        if link_buffers:
            scan_inputs[head] = link_buffers[0][2]["Y"]
    with open(args.links, "w") as stream:
        for head, anchor_flop, index, _ in links:
            stream.write(f"{plain(head)} {plain(anchor_flop)} {index}\n")

    # scan_out takes the chain end's QN net by name; the tie-low drivers of the port go
    # A port that the released layout drives through an odd count of inverters keeps its driver as an inverter.
    port_of_net = {}
    for index, chain in enumerate(chains):
        if f"scan_out[{index}]" not in inverted_ports:
            port_of_net[flops[chain[-1]]["QN"]] = f"scan_out[{index}]"
    removed = set()
    inverters = {}
    tie_nets = defaultdict(int)
    for master, name, pins, _ in instances:
        port = pins.get("Y", "")
        if re.fullmatch(r"scan_out\[\d+\]", port):
            tie_nets[pins["A"]] += 1
            if port in inverted_ports:
                index = int(port[9:-1])
                inverters[name] = (port, flops[chains[index][-1]]["QN"])
            else:
                removed.add(name)
    for master, name, pins, _ in instances:
        if master.startswith("TIELO") and pins.get("L") in tie_nets:
            loads = sum(1 for _, other, other_pins, _ in instances if other not in removed and other not in inverters
                        and other != name and pins["L"] in other_pins.values())
            if not loads:
                removed.add(name)

    # Rewrite
    pieces = []
    cursor = 0
    start, end = module_body(text)
    for master, name, pins, (first, last) in instances:
        if name not in removed and name not in flops and name not in inverters:
            continue
        pieces.append(text[cursor:first])
        cursor = last
        if name in removed:
            continue
        if name in inverters:
            port, net = inverters[name]
            pieces.append(f"\n  INVx2_ASAP7_75t_R {name} (\n    .A({net}),\n    .Y({port})\n  );")
            continue
        pins = dict(flops[name])
        pins["SE"] = "scan_en"
        pins["SI"] = scan_inputs[name]
        connections = ",\n".join(f"    .{pin}({port_of_net.get(net, net)})" for pin, net in pins.items())
        pieces.append(f"\n  {masters[name]} {name} (\n{connections}\n  );")
    for master, name, pins in link_cells:
        pieces.append(f"\n  {master} {name} (\n    .A({pins['A']}),\n    .Y({pins['Y']})\n  );")
    pieces.append(text[cursor:])
    result = "".join(pieces)

    # Nets that became ports, and the QN nets that were open
    body_start, body_end = module_body(result)
    body = result[body_start:body_end]
    for net, port in port_of_net.items():
        body = re.sub(r"(?<![\w\\$\[])" + re.escape(net) + r"(?![\w$\[])", port, body)
        body = body.replace(f"wire {port};", "")
    body = "".join(f"\n  wire {net};" for net in wires) + body
    result = result[:body_start] + body + result[body_end:]
    Path(args.output).write_text(result)
    print(f"{sum(len(chain) for chain in chains)} scan flops in {len(chains)} chains of "
          f"{' '.join(str(len(chain)) for chain in chains)} flops, {len(removed)} tie-low cells removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
