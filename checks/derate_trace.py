#!/usr/bin/env python3
"""Traces the table loop's cells in a built netlist and fails where the macro derates that they give are harsher than
the committed ones, which take the harsher of every committed list (the specification's budgets).

A built netlist that traces harsher needs its list committed beside the others, and the layout built again.
"""
import argparse
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "constraints"))
import macro_scaling  # noqa: E402

# Which way is harsher for each factor
HARSHER = {"late": 1, "early": -1, "check": 1}


def harsher_factors(built, committed):
    """Lines for every role and factor in which the built netlist's derate is harsher than the committed one."""
    lines = []
    for role, sides in built.items():
        for side, value in sides.items():
            limit = committed[role][side]
            if (value - limit) * HARSHER[side] > 1e-9:
                lines.append(f"{role} {side} derate traces {value:.3f} on the built netlist, harsher than the "
                             f"committed {limit:.3f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=macro_scaling.NETLIST, help="synthesized netlist to trace")
    parser.add_argument("--cells", nargs="+", default=[str(path) for path in macro_scaling.LOOP_CELLS],
                        help="committed lists of table-loop cells")
    parser.add_argument("--sdc", default=macro_scaling.TRACE_SDC, help="constraints for the trace")
    parser.add_argument("--out", help="where to write the built netlist's list (default: a scratch file)")
    parser.add_argument("--timer", default="sta", help="OpenSTA binary")
    arguments = parser.parse_args()

    if not Path(arguments.netlist).exists():
        print(f"FAIL derate trace: no netlist {arguments.netlist}")
        sys.exit(1)
    try:
        committed = macro_scaling.derive(arguments.cells)["derates"]
        with tempfile.TemporaryDirectory() as folder:
            out = Path(arguments.out or Path(folder) / "table_loop_cells_built.txt")
            out.parent.mkdir(parents=True, exist_ok=True)
            macro_scaling.trace(arguments.netlist, arguments.sdc, 10, out, arguments.timer)
            built = macro_scaling.derive([out])["derates"]
    except (OSError, macro_scaling.ScalingError, subprocess.SubprocessError) as error:
        print(f"FAIL derate trace: {error}")
        sys.exit(1)

    lines = harsher_factors(built, committed)
    figures = "; ".join(f"{role} {sides['late']:.3f}/{sides['early']:.3f}/{sides['check']:.3f}"
                        for role, sides in built.items())
    for line in lines:
        print(f"FAIL derate trace: {line}")
    if lines:
        sys.exit(1)
    print(f"PASS derate trace: {arguments.netlist} traces late/early/check {figures}, none harsher than the "
          f"committed derates")


if __name__ == "__main__":
    main()
