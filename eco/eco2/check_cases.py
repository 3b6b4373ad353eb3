#!/usr/bin/env python3
"""Holds the locked vectors and ECO 2's own to the model of ECO 2's patched copy: each clk period's files are written
again and compared byte for byte, both ways, with the locked folder and ECO 2's folder taken together.

A run that ECO 2 adds needs its vectors at the default period and in every clk_NNNNps folder, since its register
writes are placed at chosen clk edges.
"""
import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "checks"))

from check_cases import PERIOD_FOLDER, vector_files  # noqa: E402


def period_folders(*trees):
    names = set()
    for tree in trees:
        if tree.is_dir():
            names |= {path.name for path in tree.iterdir() if path.is_dir() and PERIOD_FOLDER.fullmatch(path.name)}
    return sorted(names)


def committed(folders, wrong):
    """Vector file name to its committed path, over folders that must not share a name."""
    files = {}
    for folder in folders:
        if not folder.is_dir():
            continue
        for name in sorted(vector_files(folder)):
            if name in files:
                wrong.append(f"{folder / name} is also committed as {files[name]}")
            files[name] = folder / name
    return files


def generate(generator, out, period_ps, runs):
    out.mkdir(parents=True, exist_ok=True)
    command = [sys.executable, str(generator), "--out", str(out.resolve())]
    if period_ps is not None:
        command += ["--clk-period-ps", str(period_ps)]
    run = subprocess.run(command + runs, cwd=generator.parent.parent, capture_output=True, text=True)
    (out / "generator.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        tail = (run.stderr.strip() or run.stdout.strip() or "no output").splitlines()[-1]
        raise RuntimeError(f"the generator failed ({run.returncode}) for {out}: {tail}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", default="build/eco2/src", help="ECO 2's patched copy (default build/eco2/src)")
    parser.add_argument("--locked", default="tests/cases", help="locked vectors (default tests/cases)")
    parser.add_argument("--cases", default="eco/eco2/cases", help="ECO 2's vectors (default eco/eco2/cases)")
    parser.add_argument("--work", default="build/eco2/cases", help="folder for the written vectors (emptied first)")
    arguments = parser.parse_args()

    locked, cases, work = Path(arguments.locked), Path(arguments.cases), Path(arguments.work)
    generator = Path(arguments.source).resolve() / "model" / "gen_cases.py"
    for needed in (generator, locked, cases):
        if not needed.exists():
            print(f"FAIL cases: no {needed}")
            sys.exit(1)
    if work.exists():
        subprocess.run(["rm", "-rf", str(work)], check=True)

    eco_runs = sorted({Path(name).stem for name in vector_files(cases)})
    if not eco_runs:
        print(f"FAIL cases: {cases} holds no vectors")
        sys.exit(1)

    # Every run at the default period, and at each other period the runs that either folder holds there
    groups = [(None, locked, cases, work / "default", [])]
    for name in period_folders(locked, cases):
        runs = set(eco_runs)
        for folder in (locked / name, cases / name):
            if folder.is_dir():
                runs |= {Path(file).stem for file in vector_files(folder)}
        period_ps = int(PERIOD_FOLDER.fullmatch(name)[1])
        groups.append((period_ps, locked / name, cases / name, work / name, sorted(runs)))

    wrong, summary = [], []
    for period_ps, locked_folder, eco_folder, written, runs in groups:
        period = f"clk at {period_ps} ps" if period_ps else "the default clk period"
        files = committed([locked_folder, eco_folder], wrong)
        try:
            generate(generator, written, period_ps, runs)
        except (OSError, RuntimeError) as error:
            wrong.append(str(error))
            continue
        ours = vector_files(written)
        for name in sorted(set(files) - ours):
            wrong.append(f"{files[name]} is committed but the generator does not write it")
        for name in sorted(ours - set(files)):
            wrong.append(f"{name} for {period} is written by the generator but committed in neither "
                         f"{locked_folder} nor {eco_folder}")
        for name in sorted(ours & set(files)):
            if files[name].read_bytes() != (written / name).read_bytes():
                wrong.append(f"{files[name]} differs from its generator's output")
        summary.append(f"{locked_folder} and {eco_folder}: {len(files)} files at {period}")

    for line in wrong:
        print(f"FAIL cases: {line}")
    if wrong:
        sys.exit(1)
    for line in summary:
        print(f"PASS cases: {line}, byte for byte as ECO 2's model writes them")


if __name__ == "__main__":
    main()
