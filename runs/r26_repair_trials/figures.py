#!/usr/bin/env python3
"""Figures of each measured layout at global route, one line per figure with the report it comes from."""

import os
import re
import sys
from pathlib import Path

# The measured folders of measure.sh and the trials' build folders, each a flow folder of its own
ANALYSIS = Path(os.environ.get("ANALYSIS", "build/repair_trials"))
TRIALS = Path(os.environ.get("TRIALS", "build/repair_trials/flows"))
LAYOUTS = [
    ("rel14", str(TRIALS / "rel14"), "release 1.4 build"),
    ("baseline", str(TRIALS / "baseline"), "release 1.6 sources"),
    ("noise_seed2", str(TRIALS / "noise_seed2"), "release 1.6 sources, placement seed 2"),
    ("noise_seed3", str(TRIALS / "noise_seed3"), "release 1.6 sources, placement seed 3"),
    ("core_bands", str(TRIALS / "core_bands"), "trial core_bands"),
    ("tag_copies", str(TRIALS / "tag_copies"), "trial tag_copies"),
    ("scan_enable_budget", str(TRIALS / "scan_enable_budget"), "trial scan_enable_budget"),
    ("scan_enable_budget_seed2", str(TRIALS / "scan_enable_budget_seed2"),
     "trial scan_enable_budget, placement seed 2"),
    ("synthesis_buffers", str(TRIALS / "synthesis_buffers"), "trial synthesis_buffers"),
]
REPAIR_TOTAL = r"^(\d+) repair cells"
HISTORY_TOTAL = r"^history, all classes\s+(\d+)"
SCAN_ENABLE_TOTAL = r"^scan enable tree\s+(\d+)"
CELL_AREA = r"standard cells ([0-9.]+) um2"
WIRELENGTH = r"wirelength_um (\d+)"
INSERTION_MAX = r"clk_insertion_max_ps ([0-9.]+)"
INSERTION_MIN = r"clk_insertion_min_ps ([0-9.]+)"
REPAIR_POWER = r"repair power total\s+([0-9.]+)"
SLEW_VIOLATIONS = r"Found (\d+) slew"
PLACEMENT_BUFFERS = r"Inserted (\d+) buffers"
CAUSES = ["slew and capacitance", "setup, buffering", "setup, rebuilt logic", "hold", "input ports", "output ports"]


def grab(path, pattern):
    match = re.search(pattern, path.read_text(), re.M)
    return match.group(1) if match else "missing"


def power_of(path, group):
    return float(grab(path, "^" + group + r"\s+\S+\s+\S+\s+\S+\s+(\S+)")) * 1e3


def main():
    lines = []
    for name, flow, title in LAYOUTS:
        work = ANALYSIS / name
        logs = Path(flow) / "logs/asap7/delta_prefetcher/base"
        database = Path(flow) / "results/asap7/delta_prefetcher/base/5_1_grt.odb"
        digest = (work / "database.sha1").read_text().split()[0]
        lines += ["", f"[{name}] {title}", f"database {database} (stage 5_1_grt), sha1 {digest}"]

        repair = work / "repair_cells.txt"
        lines.append(f"repair_cells_total {grab(repair, REPAIR_TOTAL)}  {repair}")
        for cause in CAUSES:
            count = grab(repair, "^" + re.escape(cause) + r": (\d+)")
            lines.append(f"repair_cells {cause}: {count}  {repair}")
        classes = work / "classes.txt"
        lines.append(f"repair_cells_history {grab(classes, HISTORY_TOTAL)}  {classes}")
        lines.append(f"repair_cells_scan_enable_tree {grab(classes, SCAN_ENABLE_TOTAL)}  {classes}")

        utilization = work / "utilization.txt"
        lines.append(f"standard_cell_area_um2 {grab(utilization, CELL_AREA)}  {utilization}")
        instances = work / "placed_instances.txt"
        count = grab(instances, r"placed_instances_without_taps_and_fill (\d+)")
        lines.append(f"placed_instances_without_taps_and_fill {count}  {instances}")
        regions = work / "regions.txt"
        for region in ("west", "centre", "east"):
            planned = grab(regions, "region_" + region + r"_planned_pct ([0-9.]+)")
            placed = grab(regions, "region_" + region + r"_placed_pct ([0-9.]+)")
            lines.append(f"region_{region} planned_pct {planned} placed_pct {placed}  {regions}")

        grt = logs / "5_1_grt.log"
        text = grt.read_text().split("repair_timing -setup")[1]
        finals = [[field.strip() for field in row.split("|")] for row in re.findall(r"^\s+final \|(.*)$", text, re.M)]
        lines.append(f"setup_wns_ps {finals[0][6]} setup_tns_ps {finals[0][7]}  {grt} (final row of setup repair)")
        lines.append(f"hold_wns_ps {finals[1][4]}  {grt} (final row of hold repair)")
        lines.append(f"global_route_wirelength_um {grab(work / 'route.txt', WIRELENGTH)}  "
                     f"{logs / '5_1_grt.json'}")
        insertion = work / "insertion_delay.txt"
        lines.append(f"clk_insertion_max_ps {grab(insertion, INSERTION_MAX)} "
                     f"min_ps {grab(insertion, INSERTION_MIN)} (placement estimate)  {insertion}")

        power = work / "power.txt"
        cells = sum(power_of(power, group) for group in ("Sequential", "Combinational", "Clock"))
        lines.append(f"power_total_mw {power_of(power, 'Total'):.2f} power_cells_mw {cells:.2f} "
                     f"power_macros_mw {power_of(power, 'Macro'):.2f} "
                     f"power_repair_cells_mw {grab(power, REPAIR_POWER)} (TT estimate)  {power}")
        cts = work / "timing_cts.txt"
        start = re.search(r"^\s+0 \|(.*)$", cts.read_text(), re.M).group(1).split("|")
        lines.append(f"cts_setup_repair_start wns_ps {start[6].strip()} tns_ps {start[7].strip()} "
                     f"endpoints {start[8].strip()}  {logs / '4_1_cts.log'}")
        design = work / "repair_design.txt"
        lines.append(f"placement_repair slew_violations {grab(design, SLEW_VIOLATIONS)} "
                     f"buffers {grab(design, PLACEMENT_BUFFERS)}  {logs / '3_4_place_resized.log'}")
    sys.stdout.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
