#!/usr/bin/env python3
"""Groups failing setup endpoints by path class.

Reads the list that flow/scripts/timing_paths.tcl writes (one Tcl list a line: slack in ps, startpoint, endpoint,
and the data path's cells as {instance master}), gives each endpoint the first class whose rule matches its start
and end, and prints each class's endpoint count, worst slack, total negative slack, the repair cells on its worst
path, and that path's start and end. An endpoint that no rule matches is counted as "other", and a line that can't
be read stops the script with exit status 1.
"""

import argparse
import re
import sys
from collections import defaultdict

# (class, start pattern, end pattern), tried in order; names have the flow's register suffixes removed
TABLES = r"u_core\.u_tables\.u_dt[123]"
MACRO = TABLES + r"\.g_macro\[\d+\]\.u_sram\.u_macro"
LOOP = r"u_core\.u_chain\.|" + TABLES + r"\.answer_"
RULES = [
    ("table loop out of the macros", MACRO + r"/rd_out", LOOP),
    ("table answer into the keep stage", MACRO + r"/rd_out", r"."),
    ("table loop into the macros", LOOP, MACRO + r"/"),
    ("macro gate enables", r".", TABLES + r"\..*u_clock_gate\.u_icg/"),
    ("update write into the macros", TABLES + r"\.pending_", MACRO + r"/"),
    ("update write into the kept words", TABLES + r"\.pending_", r"u_core\.u_history\.g_entry"),
    ("S2 address path", r"u_core\.u_history\.", MACRO + r"/|" + TABLES + r"\.(pending|looked)"),
    ("training queue into the history select", r"u_training\.", r"u_core\.u_history\.(select|s2_)"),
    ("history select into the replacement state", r"u_core\.u_history\.select", r"u_core\.u_history\."),
    ("keep stage into the kept words", r"u_core\.u_tables\.(u_dt[123]\.)?(kept|keep)", r"u_core\.u_history\.g_entry"),
    ("pf_ready into the request issue", r"pf_ready$", r"."),
    ("request issue", r"u_issue\.", r"u_issue\."),
    ("filter read into the counters", r"u_filter\..*u_macro/", r"u_registers\."),
    ("filter read into its own write", r"u_filter\..*u_macro/", r"u_filter\..*u_macro/"),
    ("register bank counters", r"u_registers\.", r"u_registers\."),
    ("throttle", r"u_throttle\.", r"u_throttle\."),
    ("configuration into the throttle", r"u_registers\.", r"u_throttle\."),
    ("sweep into the training queue", r"u_sweep\.", r"u_training\."),
    ("offset table update", r"u_core\.s3_", r"u_core\.u_offset\."),
    ("reset into the filter macros", r"u_clk_reset\.", r"u_filter\."),
    ("training queue", r"u_training\.", r"u_training\."),
]
REPAIR = re.compile(r"^(rebuffer|load_slew|hold|remap|split|wire|max_cap|fanout)\d*")


def clean(name):
    return re.sub(r"\$_[A-Z0-9_]+", "", name).replace("\\", "")


def classify(start, end):
    for label, start_rule, end_rule in RULES:
        if re.match(start_rule, start) and re.match(end_rule, end):
            return label
    return "other"


def read_tcl_list(line):
    """Splits one line of Tcl list words with brace nesting, as timing_paths.tcl writes them."""
    words, depth, word = [], 0, ""
    for char in line.strip():
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth < 0:
                raise ValueError("unbalanced braces")
            if depth:
                word += char
        elif char == " " and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if depth:
        raise ValueError("unbalanced braces")
    if word:
        words.append(word)
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("paths")
    parser.add_argument("--show", type=int, default=8, help="cells of each class's worst path to print")
    args = parser.parse_args()

    groups = defaultdict(list)
    with open(args.paths) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip():
                continue
            try:
                slack, start, end, cells = read_tcl_list(line)
                slack = float(slack)
                cells = [read_tcl_list(cell) for cell in read_tcl_list(cells)] if cells else []
            except ValueError as error:
                sys.exit(f"FAIL {args.paths}:{number}: cannot read the line ({error})")
            groups[classify(clean(start), clean(end))].append((slack, clean(start), clean(end), cells))

    total = sum(len(entries) for entries in groups.values())
    print(f"{total} endpoints in {len(groups)} classes")
    print(f"{'Class':45s} {'Ends':>5s} {'Worst':>8s} {'TNS':>9s} {'Repair cells on worst':>22s}")
    order = sorted(groups, key=lambda label: min(entry[0] for entry in groups[label]))
    for label in order:
        entries = sorted(groups[label])
        worst = entries[0]
        repair = sum(1 for instance, _ in worst[3] if REPAIR.match(instance))
        tns = sum(min(0.0, entry[0]) for entry in entries)
        print(f"{label:45s} {len(entries):5d} {worst[0]:8.1f} {tns:9.1f} {repair:10d} of {len(worst[3]):3d} cells")
    for label in order:
        worst = sorted(groups[label])[0]
        print(f"\n{label}: {worst[0]:.1f} ps, {worst[1]} to {worst[2]}")
        for instance, master in worst[3][:args.show]:
            print(f"    {master:28s} {instance}")
        if len(worst[3]) > args.show:
            print(f"    ... {len(worst[3]) - args.show} more cells")


if __name__ == "__main__":
    main()
