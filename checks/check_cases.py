#!/usr/bin/env python3
"""Holds the committed vectors to their generator: every folder is written again from the reference model, each at
its own clk period, and compared byte for byte, both ways.

The top folder holds every run's vectors at the generator's default period. A folder clk_NNNNps below it holds
vectors written with --clk-period-ps NNNN, for the runs whose files it holds.
"""
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
GENERATOR = ROOT / "model" / "gen_cases.py"
KINDS = (".stim", ".exp", ".reg")
PERIOD_FOLDER = re.compile(r"clk_(\d+)ps")


def vector_files(folder):
    return {path.name for path in folder.iterdir() if path.is_file() and path.suffix in KINDS}


def generate(out, period_ps, runs):
    out.mkdir(parents=True, exist_ok=True)
    command = [sys.executable, str(GENERATOR), "--out", str(out)]
    if period_ps is not None:
        command += ["--clk-period-ps", str(period_ps)]
    command += runs
    run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (out / "generator.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        tail = (run.stderr.strip() or run.stdout.strip() or "no output").splitlines()[-1]
        raise RuntimeError(f"the generator failed ({run.returncode}) for {out}: {tail}")


def compare(committed, written, label):
    """Lines naming each file that differs, is missing from either side, or is empty."""
    wrong = []
    ours, theirs = vector_files(committed), vector_files(written)
    for name in sorted(ours - theirs):
        wrong.append(f"{label}/{name} is committed but the generator does not write it")
    for name in sorted(theirs - ours):
        wrong.append(f"{label}/{name} is written by the generator but not committed")
    for name in sorted(ours & theirs):
        if (committed / name).read_bytes() != (written / name).read_bytes():
            wrong.append(f"{label}/{name} differs from its generator's output")
    return wrong


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", default="tests/cases", help="committed vectors (default tests/cases)")
    parser.add_argument("--work", default="build/cases", help="folder for the written vectors (emptied first)")
    arguments = parser.parse_args()

    cases, work = Path(arguments.cases), Path(arguments.work)
    if not cases.is_dir():
        print(f"FAIL cases: no folder {cases}")
        sys.exit(1)
    if work.exists():
        subprocess.run(["rm", "-rf", str(work)], check=True)

    folders = [(cases, work, None, [])]
    for sub in sorted(path for path in cases.iterdir() if path.is_dir() and PERIOD_FOLDER.fullmatch(path.name)):
        runs = sorted({Path(name).stem for name in vector_files(sub)})
        if not runs:
            print(f"FAIL cases: {sub} holds no vectors")
            sys.exit(1)
        folders.append((sub, work / sub.name, int(PERIOD_FOLDER.fullmatch(sub.name)[1]), runs))

    wrong, summary = [], []
    for committed, written, period_ps, runs in folders:
        label = str(committed)
        try:
            generate(written, period_ps, runs)
        except (OSError, RuntimeError) as error:
            wrong.append(str(error))
            continue
        wrong += compare(committed, written, label)
        period = f"clk at {period_ps} ps" if period_ps else "the default clk period"
        summary.append(f"{label}: {len(vector_files(committed))} files at {period}")

    for line in wrong:
        print(f"FAIL cases: {line}")
    if wrong:
        sys.exit(1)
    for line in summary:
        print(f"PASS cases: {line}, byte for byte as generated")


if __name__ == "__main__":
    main()
