#!/usr/bin/env python3
"""Reads one named path from two full timing reports of the table loop script (PATH_DETAIL) and prints it cell by
cell side by side: the launch and capture clock arrivals, each data cell's type, delay, input wire delay, slew and
fanout, and the sums. Fails when a report or the named path is missing or a line of the path cannot be read."""
import argparse
import re
import sys

ROW = re.compile(r"^\s*(?:(\d+)\s+([\d.]+)\s+)?([\d.]+)?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
NET = re.compile(r"^\s+\S+ \(net\)\s*$")
TAIL = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(clock uncertainty|clock reconvergence pessimism|library setup time)")
SLACK = re.compile(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


def sections(path):
    found, name, lines = {}, None, []
    with open(path) as report:
        for line in report:
            if line.startswith("== "):
                if name:
                    found[name] = lines
                name, lines = line[3:].strip(), []
            elif name:
                lines.append(line.rstrip("\n"))
    if name:
        found[name] = lines
    return found


def parse(lines, where):
    """Launch side rows, capture side rows, the tail terms and the slack."""
    launch, capture, tail, slack = [], [], {}, None
    side = launch
    for line in lines:
        if "data arrival time" in line:
            side = capture
            continue
        match = ROW.match(line)
        if match:
            fanout, cap, slew, incr, time, edge, pin, cell = match.groups()
            side.append({"pin": pin, "cell": cell, "fanout": fanout, "slew": float(slew) if slew else None,
                         "incr": float(incr), "time": float(time)})
            continue
        match = TAIL.match(line)
        if match:
            tail[match.group(3)] = float(match.group(1))
            continue
        match = SLACK.match(line)
        if match:
            slack = float(match.group(1))
    if not launch or not capture or slack is None or len(tail) != 3:
        sys.exit(f"FAIL paths: {where}: path not read in full")
    return launch, capture, tail, slack


def split(rows):
    """Clock rows up to the launching pin, then the data rows (pairs of input pin and output pin)."""
    launching = None
    for index, row in enumerate(rows[:-1]):
        same_cell = rows[index + 1]["pin"].rsplit("/", 1)[0] == row["pin"].rsplit("/", 1)[0]
        if re.search(r"/(clk|CLK|rclk|wclk)$", row["pin"]) and same_cell:
            launching = index
    if launching is None:
        sys.exit("FAIL paths: no launching clock pin")
    return rows[:launching + 1], rows[launching + 1:]


def cells(data):
    """One entry per data cell: type, input wire delay, cell delay, output slew and fanout."""
    entries, wire = [], 0.0
    for row in data:
        if row["fanout"] is None:
            wire = row["incr"]
            continue
        entries.append((row["pin"].rsplit("/", 1)[0], row["cell"], wire, row["incr"], row["slew"], row["fanout"]))
        wire = 0.0
    return entries, wire


def summary(label, lines, where):
    launch, capture, tail, slack = parse(lines, where)
    clock, data = split(launch)
    entries, end_wire = cells(data)
    return {"label": label, "launch": clock[-1]["time"], "entries": entries, "end_wire": end_wire,
            "arrival": launch[-1]["time"], "capture": capture[-1]["time"], "tail": tail, "slack": slack}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("name", help="path name in both reports, as after '== '")
    parser.add_argument("first", help="first report (PATH_DETAIL file)")
    parser.add_argument("second", help="second report")
    parser.add_argument("--labels", nargs=2, default=["first", "second"])
    arguments = parser.parse_args()

    runs = []
    for label, path in zip(arguments.labels, (arguments.first, arguments.second)):
        found = sections(path)
        if arguments.name not in found:
            sys.exit(f"FAIL paths: {path} has no path '{arguments.name}'")
        runs.append(summary(label, found[arguments.name], f"{path}: {arguments.name}"))

    print(f"Path {arguments.name}")
    print(f"{'':34}" + "".join(f"{run['label']:>14}" for run in runs))
    rows = [("launch clock at start pin", lambda run: run["launch"]),
            ("data cells' delay", lambda run: sum(entry[3] for entry in run["entries"])),
            ("data wires' delay", lambda run: sum(entry[2] for entry in run["entries"]) + run["end_wire"]),
            ("data cells", lambda run: len(run["entries"])),
            ("arrival", lambda run: run["arrival"]),
            ("capture clock at end pin", lambda run: run["capture"] - 1052.0),
            ("uncertainty", lambda run: run["tail"]["clock uncertainty"]),
            ("reconvergence credit", lambda run: run["tail"]["clock reconvergence pessimism"]),
            ("setup or macro check", lambda run: run["tail"]["library setup time"]),
            ("slack", lambda run: run["slack"])]
    for name, value in rows:
        print(f"{name:34}" + "".join(f"{value(run):14.1f}" for run in runs))
    for run in runs:
        print(f"\n{run['label']}: cell, type, input wire ps, cell ps, output slew ps, fanout")
        for entry in run["entries"]:
            print(f"  {entry[0][-48:]:48} {entry[1]:24} {entry[2]:6.1f} {entry[3]:6.1f} {entry[4]:6.1f} {entry[5]:>4}")
        print(f"  {'wire into the end pin':48} {'':24} {run['end_wire']:6.1f}")


if __name__ == "__main__":
    main()
