#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_flow.py   stage summaries against the flow's pass rules
# ------------------------------------------------------------------

import argparse
import fnmatch
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PENDING = ROOT / "signoff" / "pending"

STAGES = ["floorplan", "pdn", "place", "cts", "grt", "route", "eco", "final"]

# Figures that fail any stage outright. Supplies exist from the power grid on.
HARD = {
    "unconstrained_endpoints": ("unconstrained endpoints", "floorplan"),
    "no_clock": ("unclocked registers", "floorplan"),
    "unmatched_constraints": ("constraints that match nothing", "floorplan"),
    "illegal_macros": ("illegal macros", "floorplan"),
    "unconnected_supply_pins": ("unconnected supply pins", "pdn"),
    "supply_grid_faults": ("supply grid faults", "pdn"),
    "unrouted_nets": ("unrouted nets", "floorplan"),
}

# The flow's result, judged on the last stage that gives it; a miss may
# stand in the pending list. Hold counts once the clock tree is built.
RESULT = {
    "setup_wns_slow_ns": ("setup slack at slow", "floorplan"),
    "hold_wns_slow_ns": ("hold slack at slow", "cts"),
    "hold_wns_fast_ns": ("hold slack at fast", "cts"),
    "overflow": ("global route overflow", "floorplan"),
    "router_drc": ("router DRC violations", "floorplan"),
    "electrical_violations": ("slew, capacitance and fanout violations", "cts"),
}


def after(stage, first):
    return stage not in STAGES or STAGES.index(stage) >= STAGES.index(first)


# Own rows of the pending file are keyed flow.STAGE.FIGURE, with the figure
# named as in summary.json and * allowed, such as flow.route.router_drc.
def pending_rows():
    rows = []
    if not PENDING.exists():
        return rows
    for line in PENDING.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        rows.append((key, reason.strip()))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Check the summaries of the flow stages that ran.")
    parser.add_argument("--build", default="build/tmu")
    parser.add_argument("--through", help="last stage of this run; later ones are left from older runs")
    arguments = parser.parse_args()
    build = Path(arguments.build)

    found = [stage for stage in STAGES
             if (build / stage / "tmu.odb").exists() or (build / stage / "summary.json").exists()]
    found += sorted(path.parent.name for path in build.glob("*/summary.json")
                    if path.parent.name not in STAGES)
    if arguments.through in STAGES:
        found = [stage for stage in found if stage in STAGES and after(arguments.through, stage)]
    elif arguments.through:
        print(f"FAIL  --through {arguments.through}: not a stage of the flow")
        return 1
    if not found:
        print(f"FAIL  {build}: no stage of the flow has run")
        return 1

    rows = pending_rows()
    used = set()
    failed = 0
    listed = 0

    def judge(stage, figure, value, text, listable):
        nonlocal failed, listed
        key = f"flow.{stage}.{figure}"
        if listable:
            for row, reason in rows:
                if row.startswith("flow.") and fnmatch.fnmatchcase(key, row):
                    used.add(row)
                    listed += 1
                    print(f"PEND  {key:<40} {value} ({text}); pending: {reason}")
                    return
        failed += 1
        print(f"FAIL  {key:<40} {value} ({text})")

    summaries = {}
    for stage in found:
        path = build / stage / "summary.json"
        if not path.exists():
            judge(stage, "summary", "missing", f"{path} was not written, so nothing of it is judged", False)
            continue
        summaries[stage] = json.loads(path.read_text())

    for stage, summary in summaries.items():
        for figure, (text, first) in HARD.items():
            value = summary.get(figure)
            if not after(stage, first):
                continue
            if figure not in summary:
                judge(stage, figure, "missing", f"{text} not in the summary", False)
            elif value is not None and value > 0:
                judge(stage, figure, value, text, False)

        # The stage's own verdict, for figures not named here
        for figure in summary.get("failures", []):
            if figure not in HARD and figure not in RESULT:
                judge(stage, figure, summary.get(figure), "failed by the stage's report", True)

    for figure, (text, first) in RESULT.items():
        given = [stage for stage in summaries if after(stage, first) and summaries[stage].get(figure) is not None]
        if not given:
            if figure.endswith("_ns") and any(after(stage, first) for stage in found):
                judge(found[-1], figure, "missing", f"{text} not in the summary", False)
            continue
        stage = given[-1]
        value = summaries[stage][figure]
        if figure.endswith("_ns") and value < 0:
            judge(stage, figure, f"{value:.3f} ns", text, True)
        elif not figure.endswith("_ns") and value > 0:
            judge(stage, figure, value, text, True)

    for stage, summary in summaries.items():
        figures = ", ".join(f"{name} {summary[name]}" for name in
                            ("setup_wns_slow_ns", "hold_wns_slow_ns", "hold_wns_fast_ns", "utilization_pct",
                             "cells", "overflow", "router_drc") if summary.get(name) is not None)
        print(f"      flow.{stage:<35} {figures}")

    # A row must cover a miss of a stage that ran
    for row, reason in rows:
        if not row.startswith("flow.") or row in used:
            continue
        parts = row.split(".")
        stage = parts[1] if len(parts) == 3 else "*"
        if any(fnmatch.fnmatchcase(name, stage) for name in found):
            failed += 1
            print(f"FAIL  {row:<40} pending, but nothing under it fails: remove the row")

    print(f"check_flow: stages {' '.join(found)}: {failed} failed, {listed} pending")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
