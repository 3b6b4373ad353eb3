#!/usr/bin/env python3
"""Corner scaling of the SRAM macros' typical views, taken from the kit's own cells on the table loop."""

import argparse
import gzip
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
# One list per traced netlist: release 1.0's, run r20's (release 1.3 with the checks at 1.400) and run r22's (with
# the checks at 1.452). Each factor is the harsher of the lists' derivations for the check that it serves.
LOOP_CELLS = [ROOT / "constraints" / name for name in
              ("table_loop_cells.txt", "table_loop_cells_r20.txt", "table_loop_cells_r22.txt")]
NETLIST = "build/synth/delta_prefetcher.synth.v"
TRACE_SDC = "constraints/delta_prefetcher_func.sdc"

# The kit's views, as sign-off reads them
LIBRARY_FILES = [("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
                 ("SEQ", "220123.lib"), ("SIMPLE", "211120.lib.gz")]
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
MACROS = ["fakeram_256x64", "fakeram7_64x21", "fakeregfile_128x64"]

# Margins on top of the kit's scaling
OCV_AGING_LATE = 1.09
OCV_EARLY = 0.95
TYPICAL_VIEW_LATE = 1.19
TYPICAL_VIEW_EARLY = 0.85

ROLES = {"slow": "SS", "fast": "FF", "typical": "TT"}
ENVELOPE = "envelope"


class ScalingError(Exception):
    pass


def library_dir():
    if "FLOW_HOME" not in os.environ:
        raise ScalingError("FLOW_HOME is not set, so the kit's Liberty files cannot be found")
    return Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lib" / "NLDM"


def library_paths(flavour, corner):
    paths = [library_dir() / f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{end}" for group, end in LIBRARY_FILES]
    for path in paths:
        if not path.exists():
            raise ScalingError(f"missing Liberty file {path}")
    return paths


def flavour_of(master):
    match = re.fullmatch(r"\w+_ASAP7_75t_(R|L|SL)", master)
    if not match:
        raise ScalingError(f"{master} is not a kit cell with a Vt suffix")
    return FLAVOURS[match[1]]


# Liberty reading

BRACE = re.compile(r"[{}]")
CELL = re.compile(r"cell \(\s*\"?(\w+)\"?\s*\)\s*\{")


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as stream:
        return re.sub(r"/\*.*?\*/", " ", stream.read(), flags=re.S)


def group_end(text, start):
    """Index after the brace that closes the group whose opening brace is at start."""
    depth = 0
    for brace in BRACE.finditer(text, start):
        depth += 1 if brace[0] == "{" else -1
        if depth == 0:
            return brace.end()
    raise ScalingError("unbalanced braces in a Liberty group")


def groups(text, name):
    """Bodies of every group called name, such as timing () { ... }, found at any depth."""
    for match in re.finditer(rf"\b{name}\s*\([^)]*\)\s*\{{", text):
        start = match.end() - 1
        yield text[start:group_end(text, start)]


def middle(table, where):
    """The table's value at the middle index of index_1 and index_2."""
    found = re.search(r"values\s*\((.*?)\)\s*;", table, re.S)
    if not found:
        raise ScalingError(f"{where}: a table without values")
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', found[1])]
    if not rows or any(len(row) != len(rows[0]) for row in rows):
        raise ScalingError(f"{where}: a table whose rows differ in length")
    return rows[len(rows) // 2][len(rows[0]) // 2]


def cell_starts(text):
    """(name, index of the opening brace) of every cell group."""
    at = text.find("cell (")
    while at >= 0:
        found = CELL.match(text, at)
        if found:
            yield found[1], found.end() - 1
        at = text.find("cell (", at + 6)


def cell_figures(text, start, master, where):
    """Mid-table delay over every delay arc and mid-table setup_rising constraint of the cell group opening at start."""
    body = text[start:group_end(text, start)]
    delays, setups = [], []
    for timing in groups(body, "timing"):
        kind = re.search(r"\btiming_type\s*:\s*\"?(\w+)", timing)
        for table in ("cell_rise", "cell_fall"):
            delays += [middle(one, f"{where} {master} {table}") for one in groups(timing, table)]
        if kind and kind[1] == "setup_rising":
            for table in ("rise_constraint", "fall_constraint"):
                setups += [middle(one, f"{where} {master} {table}") for one in groups(timing, table)]
    return {"delay": sum(delays) / len(delays) if delays else None,
            "setup": sum(setups) / len(setups) if setups else None}


def corner_figures(masters, corner):
    """{master: {"delay": ps, "setup": ps}} at one corner, each master from the files of its own Vt."""
    by_flavour = {}
    for master in masters:
        by_flavour.setdefault(flavour_of(master), []).append(master)
    figures = {}
    for flavour, names in by_flavour.items():
        for path in library_paths(flavour, corner):
            text = read_text(path)
            for master, start in cell_starts(text):
                if master in names and master not in figures:
                    figures[master] = cell_figures(text, start, master, path.name)
    missing = sorted(set(masters) - set(figures))
    if missing:
        raise ScalingError(f"no {corner} Liberty view of {', '.join(missing)}")
    return figures


# Derivation

def read_loop_cells(path):
    """{"delay": Counter, "setup": Counter} from the committed list."""
    cells = {"delay": Counter(), "setup": Counter()}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 3 or words[0] not in cells or not words[2].isdigit():
            raise ScalingError(f"{path}:{number}: expected 'delay|setup MASTER COUNT', got '{line}'")
        cells[words[0]][words[1]] += int(words[2])
    if not cells["delay"] or not cells["setup"]:
        raise ScalingError(f"{path}: needs delay cells and setup cells of the table loop")
    return cells


def weighted(cells, figures, kind):
    total = 0.0
    for master, count in cells.items():
        value = figures[master][kind]
        if value is None:
            raise ScalingError(f"{master} has no {kind} table")
        total += count * value
    return total


def derive_one(loop_cells):
    """Sums, ratios and macro derates for each corner role and for the envelope, from one list of loop cells."""
    cells = read_loop_cells(loop_cells)
    masters = set(cells["delay"]) | set(cells["setup"])
    figures = {corner: corner_figures(masters, corner) for corner in ("TT", "SS", "FF")}
    sums = {corner: {kind: weighted(cells[kind], figures[corner], kind) for kind in ("delay", "setup")}
            for corner in figures}
    for kind in ("delay", "setup"):
        if sums["TT"][kind] <= 0:
            raise ScalingError(f"the weighted {kind} at TT is {sums['TT'][kind]:g}, so no ratio can be taken")
    ratios = {corner: {kind: sums[corner][kind] / sums["TT"][kind] for kind in ("delay", "setup")}
              for corner in figures}

    derates = {}
    for role, corner in ROLES.items():
        delay, setup = ratios[corner]["delay"], ratios[corner]["setup"]
        derates[role] = {"late": max(delay * OCV_AGING_LATE, TYPICAL_VIEW_LATE),
                         "early": min(delay * OCV_EARLY, TYPICAL_VIEW_EARLY),
                         "check": max(setup, 1.0)}
    derates[ENVELOPE] = {"late": max(derates["slow"]["late"], derates["fast"]["late"]),
                         "early": min(derates["slow"]["early"], derates["fast"]["early"]),
                         "check": max(derates["slow"]["check"], derates["fast"]["check"])}
    rounded = {role: {side: round3(value) for side, value in sides.items()} for role, sides in derates.items()}
    return {"cells": cells, "figures": figures, "sums": sums, "ratios": ratios, "derates": rounded}


def harsher(first, second):
    """Per role, the larger late derate and check derate and the smaller early derate of two derivations."""
    return {role: {"late": max(first[role]["late"], second[role]["late"]),
                   "early": min(first[role]["early"], second[role]["early"]),
                   "check": max(first[role]["check"], second[role]["check"])} for role in first}


def derive(loop_cells=LOOP_CELLS):
    """The derivation of each list, and in "derates" the harsher of them for every factor of every role."""
    if isinstance(loop_cells, (str, Path)):
        loop_cells = [loop_cells]
    if not loop_cells:
        raise ScalingError("no list of table-loop cells")
    traces = [(Path(path), derive_one(path)) for path in loop_cells]
    derates = traces[0][1]["derates"]
    for _, result in traces[1:]:
        derates = harsher(derates, result["derates"])
    return {"traces": traces, "derates": derates}


def round3(value):
    return float(f"{value:.3f}")


def report_one(result, loop_cells):
    lines = [f"Table-loop cells ({display(loop_cells)}), mid-table ps at TT, SS and FF", ""]
    figures = result["figures"]
    for kind in ("delay", "setup"):
        for master, count in sorted(result["cells"][kind].items(), key=lambda item: (-item[1], item[0])):
            values = "  ".join(f"{figures[corner][master][kind]:7.2f}" for corner in ("TT", "SS", "FF"))
            lines.append(f"  {kind:5}  {master:26} {count:4}  {values}")
    sums, ratios = result["sums"], result["ratios"]
    lines += ["", "Weighted sums and ratios to TT"]
    for kind in ("delay", "setup"):
        lines.append(f"  {kind:5}  TT {sums['TT'][kind]:9.1f}  SS {sums['SS'][kind]:9.1f}  FF {sums['FF'][kind]:9.1f}"
                     f"   SS/TT {ratios['SS'][kind]:.4f}  FF/TT {ratios['FF'][kind]:.4f}")
    lines += ["", "Macro derates of this list (late cell delay, early cell delay, setup and hold checks)"]
    lines += derate_lines(result["derates"])
    return lines


def derate_lines(derates):
    return [f"  {role:8}  {sides['late']:.3f}  {sides['early']:.3f}  {sides['check']:.3f}"
            for role, sides in derates.items()]


def report(result):
    lines = []
    for path, one in result["traces"]:
        lines += report_one(one, path) + [""]
    lines += ["Macro derates, the harsher of the lists for each factor (late: larger, early: smaller, checks: larger)"]
    lines += derate_lines(result["derates"])
    return "\n".join(lines) + "\n"


def display(path):
    path = Path(os.path.abspath(path))
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


# Loop cells from the synthesized netlist

TRACE_SCRIPT = """
suppress_msg 1212
foreach lib {libs} {{ read_liberty $lib }}
read_verilog {netlist}
link_design delta_prefetcher
set ::SIGNOFF_ROLE slow
set ::env(SIGNOFF_ROLE) slow
read_sdc {sdc}

# Worst paths from each delta-table macro's read data and to its address and enables
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
puts "MACROS [llength $macros]"
foreach macro $macros {{
  set name [get_full_name $macro]
  puts "FROM $name"
  report_checks -from [get_pins $name/clk] -path_delay max -group_path_count {paths} -endpoint_path_count 1 -format json
  puts "TO $name"
  report_checks -to [get_pins "$name/addr_in* $name/ce_in $name/we_in"] -path_delay max \\
    -group_path_count {paths} -endpoint_path_count 1 -format json
}}
puts "END"
"""


def trace(netlist, sdc, paths, output, timer):
    libs = [str(path) for flavour in ("RVT", "LVT") for path in library_paths(flavour, "SS")]
    libs += [str(library_dir() / f"{name}.lib") for name in MACROS]
    script = TRACE_SCRIPT.format(libs=tcl_list(libs), netlist=tcl_word(Path(netlist).resolve()),
                                 sdc=tcl_word(Path(sdc).resolve()), paths=paths)
    with tempfile.TemporaryDirectory() as folder:
        script_path = Path(folder) / "trace.tcl"
        script_path.write_text(script)
        run = subprocess.run([timer, "-no_init", "-no_splash", "-threads", "4", "-exit", str(script_path)],
                             capture_output=True, text=True, cwd=ROOT, timeout=1200)
    log = run.stdout + run.stderr
    if run.returncode != 0 or "\nEND" not in log:
        raise ScalingError(f"{timer} failed ({run.returncode}):\n" + "\n".join(log.splitlines()[-20:]))

    sections = re.split(r"^(FROM|TO) (\S+)$", log, flags=re.M)
    count = re.search(r"^MACROS (\d+)$", log, re.M)
    if not count or int(count[1]) != 8:
        raise ScalingError(f"expected the eight delta-table macros, found {count[1] if count else 'none'}")
    delay, setup, summary = Counter(), Counter(), []
    for side, macro, text in zip(sections[1::3], sections[2::3], sections[3::3]):
        checks = json_checks(text.split("\nEND")[0], f"{side} {macro}")
        if not checks:
            raise ScalingError(f"no path {side.lower()} {macro}")
        for check in checks:
            instances = path_cells(check)
            for instance, cell in instances:
                if not cell.startswith(("fakeram", "fakeregfile")) and (side == "TO" or instance != instances[-1][0]):
                    delay[cell] += 1
            if side == "FROM" and not instances[-1][1].startswith(("fakeram", "fakeregfile")):
                setup[instances[-1][1]] += 1
        summary.append((side, macro, len(checks), min(check["slack"] for check in checks)))

    command = f"python3 constraints/macro_scaling.py --trace {display(netlist)} --sdc {display(sdc)} --paths {paths}"
    lines = [f"# Generated by: {command}",
             f"# Cells on the {paths} worst paths at SS from each delta-table macro's clock pin and to its address "
             "and enables.",
             "# The delay lines count every cell on them but the macros and the capturing flops, which the setup lines "
             "count."]
    lines += [f"delay {master} {count}" for master, count in sorted(delay.items())]
    lines += [f"setup {master} {count}" for master, count in sorted(setup.items())]
    Path(output).write_text("\n".join(lines) + "\n")
    return summary


def json_checks(text, where):
    start = text.find('{"checks"')
    if start < 0:
        raise ScalingError(f"{where}: no path report")
    try:
        return json.JSONDecoder().raw_decode(text[start:])[0]["checks"]
    except (ValueError, KeyError) as error:
        raise ScalingError(f"{where}: unreadable path report ({error})")


def path_cells(check):
    """(instance, cell) in path order, each once, ports left out."""
    cells = []
    for point in check["source_path"]:
        if point["instance"] and (not cells or cells[-1][0] != point["instance"]):
            cells.append((point["instance"], point["cell"]))
    if not cells:
        raise ScalingError(f"a path to {check.get('endpoint')} passes no cell")
    return cells


def tcl_word(text):
    return "{" + str(text) + "}"


def tcl_list(items):
    return "{" + " ".join(tcl_word(item) for item in items) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", nargs="+", default=[str(path) for path in LOOP_CELLS],
                        help="lists of table-loop cells, one per traced netlist (with --trace, the one to write)")
    parser.add_argument("--report", help="also write the derivation to this file")
    parser.add_argument("--trace", metavar="NETLIST", nargs="?", const=NETLIST,
                        help=f"write the list of table-loop cells first, from this netlist (default {NETLIST})")
    parser.add_argument("--sdc", default=TRACE_SDC, help="constraints for --trace")
    parser.add_argument("--paths", type=int, default=10, help="worst paths from and to each macro, for --trace")
    parser.add_argument("--timer", default="sta", help="OpenSTA binary, for --trace")
    arguments = parser.parse_args()

    try:
        if arguments.trace:
            if len(arguments.cells) != 1:
                raise ScalingError("--trace writes one list: give --cells one file")
            for side, macro, count, slack in trace(arguments.trace, arguments.sdc, arguments.paths, arguments.cells[0],
                                                   arguments.timer):
                print(f"{side.lower():4} {macro}: {count} paths, worst slack {slack * 1e12:.1f} ps")
            print(f"wrote {display(arguments.cells[0])}\n")
        text = report(derive(arguments.cells))
    except (OSError, ScalingError, subprocess.SubprocessError) as error:
        print(f"FAIL macro scaling: {error}")
        sys.exit(1)
    print(text, end="")
    if arguments.report:
        Path(arguments.report).write_text(text)


if __name__ == "__main__":
    main()
