#!/usr/bin/env python3
"""Holds the SDCs to the aged derates of the specification and to the macro derates of each corner role."""
import argparse
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "constraints"))
import macro_scaling  # noqa: E402

MODE_SDCS = ["constraints/delta_prefetcher_func.sdc", "constraints/delta_prefetcher_shift.sdc"]
FLOW_SDCS = ["constraints/delta_prefetcher_flow.sdc"]
ROLES = ["slow", "fast", "typical", None]

# Late cells carry 5% OCV and 4% aging; nets and early paths carry OCV alone
DESIGN = {
    ("late", "cell", "clock"): 1.09,
    ("late", "cell", "data"): 1.09,
    ("late", "net", "clock"): 1.05,
    ("late", "net", "data"): 1.05,
    ("early", "cell", "clock"): 0.95,
    ("early", "cell", "data"): 0.95,
    ("early", "net", "clock"): 0.95,
    ("early", "net", "data"): 0.95,
}

MACROS = ["fakeram7_64x21", "fakeram_256x64", "fakeregfile_128x64"]

# The SDC runs in a plain Tcl shell in which every timer command is a stub, and the derates are printed as set.
# The signoff helper is skipped, since at_mean_arrival only shifts port delays.
STUBS = r"""
rename source real_source
proc source {file} { if {[file tail $file] ne "sdc.tcl"} { uplevel #0 [list real_source $file] } }
proc unknown {args} { return "" }
foreach kind {lib_cells cells pins nets} {
  proc get_$kind {args} [format {
    set names {}
    foreach word $args { if {![string match -* $word]} { lappend names {*}$word } }
    return [list OBJECTS %s {*}$names]
  } $kind]
}
proc set_timing_derate {args} { puts "DERATE\t[join $args \t]" }
proc unset_timing_derate {args} { puts "UNSET" }
"""


def run_sdc(path, role, tclsh):
    """The set_timing_derate calls of the SDC when sign-off names role (None: no role), as lists of words."""
    if not Path(path).exists():
        raise ValueError(f"{path}: no such file")
    script = STUBS
    if role:
        script += f"set ::SIGNOFF_ROLE {role}\nset ::env(SIGNOFF_ROLE) {role}\n"
    script += "cd {%s}\nreal_source {%s}\nputs END\n" % (ROOT, Path(path).resolve())
    with tempfile.TemporaryDirectory() as folder:
        script_path = Path(folder) / "derates.tcl"
        script_path.write_text(script)
        run = subprocess.run([tclsh, str(script_path)], capture_output=True, text=True, timeout=60)
    if run.returncode != 0 or run.stdout.splitlines()[-1:] != ["END"]:
        message = (run.stderr.strip() or run.stdout.strip() or "no output").splitlines()[0]
        raise ValueError(f"{path} does not run{' as ' + role if role else ''}: {message}")
    calls = []
    for line in run.stdout.splitlines():
        if line == "UNSET":
            calls = []
        elif line.startswith("DERATE\t"):
            calls.append(line.split("\t")[1:])
    return calls


def derates(calls, where):
    """{target: {(edge, kind, side): value}}, with "" as the target for the whole design."""
    found = {}
    for words in calls:
        flags = {word for word in words if word.startswith("-")}
        rest = [word for word in words if not word.startswith("-")]
        try:
            value = float(rest[0])
        except (IndexError, ValueError):
            raise ValueError(f"{where}: set_timing_derate {' '.join(words)} has no value")
        targets = [""]
        if rest[1:]:
            targets = []
            for objects in rest[1:]:
                kind, *names = objects.split()
                if kind != "OBJECTS" or names[:1] != ["lib_cells"]:
                    raise ValueError(f"{where}: derate on {objects}, where only library cells are expected")
                targets += [macro for macro in MACROS if any(
                    re.fullmatch(name.split("/")[-1].replace("*", ".*"), macro) for name in names[1:])]
        edges = [edge for edge in ("early", "late") if f"-{edge}" in flags] or ["early", "late"]
        kinds = [kind for kind in ("cell", "net") if f"-{kind}_delay" in flags]
        if "-cell_check" in flags:
            kinds.append("check")
        elif not kinds:
            kinds = ["cell", "net"]
        sides = [side for side in ("clock", "data") if f"-{side}" in flags] or ["clock", "data"]
        for target in targets:
            for edge in edges:
                for kind in kinds:
                    for side in sides:
                        found.setdefault(target, {})[edge, kind, side] = value
    return found


def macro_expected(figures):
    return {(edge, kind, side): value for side in ("clock", "data") for edge, kind, value in (
        ("late", "cell", figures["late"]), ("early", "cell", figures["early"]),
        ("late", "check", figures["check"]), ("early", "check", figures["check"]))}


def problems(found, macro):
    wrong = []
    for target, expected in [("", DESIGN)] + [(name, macro_expected(macro)) for name in MACROS]:
        given = found.get(target, {})
        for key, value in expected.items():
            edge, kind, side = key
            actual = given.get(key, found.get("", {}).get(key) if target else None)
            where = f"on {target}" if target else "on the design"
            if actual is None:
                wrong.append(f"{edge} {kind} derate on {side} paths {where} is not set (expected {value:g})")
            elif abs(actual - value) > 1e-9:
                wrong.append(f"{edge} {kind} derate on {side} paths {where} is {actual:g}, expected {value:g}")
    return wrong


def check(path, mode_roles, macro, tclsh):
    """Failures of one SDC under every role; a flow SDC must give the envelope whatever the role."""
    wrong = []
    for role in ROLES:
        label = role or "no role"
        expected = macro[role if mode_roles and role else macro_scaling.ENVELOPE]
        try:
            found = derates(run_sdc(path, role, tclsh), path)
        except (OSError, ValueError, subprocess.SubprocessError) as error:
            wrong.append(f"{label}: {error}")
            continue
        wrong += [f"{label}: {line}" for line in problems(found, expected)]
    return wrong


def shown(path):
    """A path from the working folder where it lies below it."""
    try:
        return str(path.relative_to(Path.cwd()))
    except ValueError:
        return str(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", nargs="*", help="mode SDCs, whose macro derates follow SIGNOFF_ROLE "
                                               "(default: the func and shift modes)")
    parser.add_argument("--flow", nargs="*", help="SDCs that hold the envelope for every role (default: the flow's)")
    parser.add_argument("--cells", nargs="+", default=[str(path) for path in macro_scaling.LOOP_CELLS],
                        help="lists of table-loop cells, one per traced netlist; each factor takes the harsher")
    parser.add_argument("--tclsh", default="tclsh", help="Tcl shell that runs the SDCs")
    arguments = parser.parse_args()
    modes = arguments.sdc
    flows = arguments.flow
    if not modes and flows is None:
        modes, flows = [shown(ROOT / name) for name in MODE_SDCS], [shown(ROOT / name) for name in FLOW_SDCS]

    if not shutil.which(arguments.tclsh):
        print(f"FAIL derates: no Tcl shell '{arguments.tclsh}'")
        sys.exit(1)
    try:
        macro = macro_scaling.derive(arguments.cells)["derates"]
    except (OSError, macro_scaling.ScalingError) as error:
        print(f"FAIL derates: the macro derates cannot be derived: {error}")
        sys.exit(1)

    failed = False
    for name, mode_roles in [(name, True) for name in modes] + [(name, False) for name in flows or []]:
        wrong = check(name, mode_roles, macro, arguments.tclsh)
        for line in wrong:
            print(f"FAIL {name}: {line}")
        if not wrong:
            figures = "; ".join(f"{role} {sides['late']:.3f}/{sides['early']:.3f}/{sides['check']:.3f}"
                                for role, sides in macro.items() if mode_roles or role == macro_scaling.ENVELOPE)
            print(f"PASS {name}: late cells 1.09, late nets 1.05, early 0.95; macros late/early/check {figures}")
        failed |= bool(wrong)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
