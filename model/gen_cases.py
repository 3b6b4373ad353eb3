#!/usr/bin/env python3
"""Writes every bench run's vectors from the reference model."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import case_builder  # noqa: E402
from case_builder import CaseBuilder  # noqa: E402
from scenarios import RUNS  # noqa: E402


def summary_line(name, figures, extra):
    text = (f"{name}: {figures['cycles']} cycles, {figures['events']} events, {figures['admitted']} admitted, "
            f"{figures['train_drops']} training drops, {figures['candidates']} candidates, "
            f"{figures['requests']} requests, {figures['filter_hits']} filter hits, "
            f"{figures['queue_drops']} queue drops, {figures['accesses']} register accesses")
    if figures["hits_skipped"]:
        text += f", {figures['hits_skipped']} prefetch hits not trained"
    if figures["latency_count"]:
        text += f"; first-request latency worst {figures['latency_max']} over {figures['latency_count']}"
    if figures["interval_count"]:
        text += f"; chain interval worst {figures['interval_max']} over {figures['interval_count']}"
    for key, value in extra.items():
        text += f"; {key} {value:.2f}" if isinstance(value, float) else f"; {key} {value}"
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases", help="folder for NAME.stim, NAME.exp and NAME.reg")
    parser.add_argument("--history-entries", type=int, default=12)
    parser.add_argument("--clk-period-ps", type=int, default=case_builder.CLK_PERIOD_PS,
                        help="the bench's clk period that register accesses are timed for")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    arguments = parser.parse_args()

    # The bench's first clk edge comes half a period after time 0.
    case_builder.CLK_PERIOD_PS = arguments.clk_period_ps
    case_builder.CLK_FIRST_EDGE_PS = arguments.clk_period_ps // 2

    unknown = [name for name in arguments.runs if name not in RUNS]
    if unknown:
        parser.error(f"unknown run {', '.join(unknown)}; runs are {', '.join(RUNS)}")
    for name in arguments.runs or RUNS:
        scenario, seed = RUNS[name]
        builder = CaseBuilder(name, arguments.history_entries)
        scenario(builder, random.Random(seed))
        builder.finish()
        builder.write_files(arguments.out)
        figures, coverage = builder.summary()
        print(summary_line(name, figures, builder.extra))
        print("  reached: " + ", ".join(f"{key} ({count})" for key, count in sorted(coverage.items())))


if __name__ == "__main__":
    main()
