#!/usr/bin/env python3
"""Read-back of source_enable on CONTROL as a small addition to the released read mux."""

import argparse
import re
import sys
from pathlib import Path

from scan_netlist import PLAIN_FLOP, SCAN_FLOP, module_body, read_instances, read_instances_text

OUTPUT_PINS = {"Y", "QN", "Q", "L", "H", "GCLK", "CON", "SN"}
RESPONSE = "\\u_registers.response_rdata[{bit}]$_DFFE_PP_"
SOURCE_ENABLE = "\\u_registers.source_enable[{bit}]$_SDFFE_PP1P_"
ADDRESS = "\\u_register_port.request_address[{bit}]$_DFFE_PP_"
REQUEST_SEEN = "\\u_registers.u_request_sync.data_out$_DFF_P_"
ACKNOWLEDGE = "\\u_registers.acknowledge$_SDFFE_PP0P_"
RESET = "\\u_clk_reset.u_sync.data_out$_DFF_P_"


def drivers_of(instances):
    drivers = {}
    for master, name, pins, _ in instances:
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or (master.startswith("fake") and pin.endswith("out")):
                drivers[net] = (master, name, pin)
    return drivers


def is_state(master):
    return bool(PLAIN_FLOP.match(master) or SCAN_FLOP.match(master) or master.startswith(("fake", "ICG")))


def remove_unloaded(text):
    removed = 0
    while True:
        _, instances = read_instances_text(text)
        loads = {}
        for master, name, pins, _ in instances:
            for pin, connection in pins.items():
                if pin not in OUTPUT_PINS:
                    for net in connection.strip("{} ").split(","):
                        loads[net.strip()] = loads.get(net.strip(), 0) + 1
        ports = set(re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s+)?(\S+);", text, flags=re.M))
        dead = []
        for master, name, pins, span in instances:
            outputs = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
            if is_state(master) or not outputs:
                continue
            if not any(loads.get(net) or net.split("[")[0] in ports for net in outputs):
                dead.append(span)
        if not dead:
            print(f"{removed} cells without loads removed")
            return text
        removed += len(dead)
        pieces = []
        cursor = 0
        for first, last in dead:
            pieces.append(text[cursor:first])
            cursor = last
        pieces.append(text[cursor:])
        text = "".join(pieces)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="scan form of the changed netlist")
    parser.add_argument("released", help="released synthesized netlist, whose read mux the layout holds")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text, instances = read_instances(args.netlist)
    _, released = read_instances(args.released)
    by_name = {name: (master, pins) for master, name, pins, _ in instances}
    released_drivers = drivers_of(released)
    released_pins = {name: pins for _, name, pins, _ in released}
    inputs = set(re.findall(r"^\s*input\s+(?:\[\d+:\d+\]\s+)?(\S+);", text, flags=re.M))
    new_pins = {(name, pin): net for _, name, pins, _ in instances for pin, net in pins.items()}

    def qn(flop):
        return by_name[flop][1]["QN"]

    # Released cone of each response bit, copied with its leaves on the same registers and ports
    gates = []
    copied = {}

    def copy_net(net):
        if net in copied:
            return copied[net]
        if net not in released_drivers:
            if net.split("[")[0] not in inputs:
                sys.exit(f"{net} of the released read mux has no driver that the changed netlist shares")
            copied[net] = net
            return net
        master, name, pin = released_drivers[net]
        if is_state(master):
            copied[net] = new_pins[(name, pin)]
            return copied[net]
        result = f"read_back_{len(copied)}"
        copied[net] = result
        pins = {}
        for other_pin, other_net in released_pins[name].items():
            pins[other_pin] = result if other_pin == pin else copy_net(other_net)
        gates.append((master, f"read_back_{name.strip(chr(92)).strip()}", pins))
        return result

    kept = {bit: copy_net(released_pins[RESPONSE.format(bit=bit)]["D"]) for bit in range(4, 8)}

    # Control read: perform with the address at CONTROL (0)
    address = [qn(ADDRESS.format(bit=bit)) for bit in range(8)]
    gates += [
        ("AND4x1_ASAP7_75t_R", "read_back_address_low", {"A": address[0], "B": address[1], "C": address[2],
                                                         "D": address[3], "Y": "read_back_address_low"}),
        ("AND4x1_ASAP7_75t_R", "read_back_address_high", {"A": address[4], "B": address[5], "C": address[6],
                                                          "D": address[7], "Y": "read_back_address_high"}),
        ("NOR2x1_ASAP7_75t_R", "read_back_request", {"A": qn(REQUEST_SEEN), "B": qn(RESET),
                                                     "Y": "read_back_request"}),
        ("AND4x1_ASAP7_75t_R", "read_back_control", {"A": "read_back_address_low", "B": "read_back_address_high",
                                                     "C": "read_back_request", "D": qn(ACKNOWLEDGE),
                                                     "Y": "read_back_control"}),
        ("INVx1_ASAP7_75t_R", "read_back_control_n", {"A": "read_back_control", "Y": "read_back_control_n"}),
    ]
    data = {}
    for bit in range(4, 8):
        gates.append(("NOR2x1_ASAP7_75t_R", f"read_back_enable_{bit}",
                      {"A": "read_back_control_n", "B": qn(SOURCE_ENABLE.format(bit=bit - 4)),
                       "Y": f"read_back_enable_{bit}"}))
        gates.append(("OR2x2_ASAP7_75t_R", f"read_back_data_{bit}",
                      {"A": kept[bit], "B": f"read_back_enable_{bit}", "Y": f"read_back_data_{bit}"}))
        data[RESPONSE.format(bit=bit)] = f"read_back_data_{bit}"

    # Response flops take the new data; the changed netlist's own read mux for these bits is left without loads
    pieces = []
    cursor = 0
    for master, name, pins, (first, last) in instances:
        if name in data:
            statement = text[first:last]
            statement = re.sub(r"\.D\(\s*[^()]*?\s*\)", f".D({data[name]})", statement)
            pieces.append(text[cursor:first] + statement)
            cursor = last
    pieces.append(text[cursor:])
    result = "".join(pieces)

    # Cells of the changed netlist left without loads go, since the netlist update may take a dead copy of a
    # function in place of the released cells.
    result = remove_unloaded(result)

    nets = sorted({net for _, _, pins in gates for net in pins.values() if net.startswith("read_back_")})
    cells = "".join(f"\n  {master} \\{name} (" + ", ".join(f".{pin}({net})" for pin, net in pins.items()) + ");"
                    for master, name, pins in gates)
    start, end = module_body(result)
    result = (result[:start] + "".join(f"\n  wire {net};" for net in nets) + result[start:end] + cells + "\n"
              + result[end:])
    Path(args.output).write_text(result)
    print(f"read-back: {len(gates)} cells, {len(gates) - 13} of them copied from the released read mux")
    return 0


if __name__ == "__main__":
    sys.exit(main())
