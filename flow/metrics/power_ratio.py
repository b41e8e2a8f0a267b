#!/usr/bin/env python3
# ============================================================================
# power_ratio.py
# Idle and partial-load standard-cell power against full load
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

TILE_COPIES = 16
WORKLOADS = ("full", "partial", "idle")
RUNS = {"full": "test=workload", "partial": "test=partial", "idle": "test=idle"}
BARS = {"partial": 65.0, "idle": 15.0}
PARTS = ("clock", "sequential", "combinational")


class CannotMeasure(Exception):
    pass


def standard_cell_power(path, run):
    """Standard-cell mW of one sign-off power run, with its corner."""
    path = Path(path)
    if path.is_dir():
        path = path / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise CannotMeasure(f"cannot read {path}: {error}") from None

    check = report.get("checks", {}).get("power")
    if check is None:
        raise CannotMeasure(f"{path} has no power check")
    if check.get("status") != "pass":
        raise CannotMeasure(f"{path}: the power check is {check.get('status')}, so it gives no figures")
    total = next((item for item in check.get("items", []) if item.get("name") == "total"), None)
    found = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", total["text"]) if total else None
    if not found:
        raise CannotMeasure(f"{path}: no run named in the power check")
    if found[1] != run:
        raise CannotMeasure(f"{path} is the power of {found[1]}, not of {run}")

    # The check gives each figure as {"value": ..., "recorded": ..., "scale": ...}
    names = [f"{part}_power_mw" for part in PARTS] + ["power_mw", "macro_power_mw", "pad_power_mw"]
    given = check.get("figures") or {}
    missing = [name for name in names if name not in given]
    if missing:
        raise CannotMeasure(f"{path}: the power check lacks {', '.join(missing)}")
    figures = {}
    for name in names:
        entry = given[name]
        value = entry.get("value") if isinstance(entry, dict) else None
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise CannotMeasure(f"{path}: the power check's {name} is not a figure with a value: {entry!r}")
        figures[name] = float(value)

    # Macros, hardened tiles among them, are left out
    standard = sum(figures[f"{part}_power_mw"] for part in PARTS)
    rest = figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]
    if abs(standard - rest) > 1e-3 * max(figures["power_mw"], 1e-9):
        raise CannotMeasure(f"{path}: cell groups give {standard:.4g} mW, the total less macros {rest:.4g} mW")
    return standard, found[3]


def main():
    parser = argparse.ArgumentParser()
    for level in ("tile", "top"):
        for workload in WORKLOADS:
            parser.add_argument(f"--{level}-{workload}", required=True,
                                help="sign-off report.json, or the folder that holds it")
    for workload in WORKLOADS:
        parser.add_argument(f"--{workload}-run", default=RUNS[workload], help="bench run named in that report")
    arguments = parser.parse_args()

    try:
        power = {}
        corners = set()
        for level in ("tile", "top"):
            for workload in WORKLOADS:
                path = getattr(arguments, f"{level}_{workload}")
                run = getattr(arguments, f"{workload}_run")
                power[level, workload], corner = standard_cell_power(path, run)
                corners.add(corner)
        if len(corners) != 1:
            raise CannotMeasure(f"the reports come from different corners: {', '.join(sorted(corners))}")
        for level in ("tile", "top"):
            if power[level, "full"] <= 0:
                raise CannotMeasure(f"the {level}'s full-load power is {power[level, 'full']} mW")
    except CannotMeasure as error:
        print(f"FAIL power_ratio: {error}")
        return 2

    levels = {"abt_tile": {workload: power["tile", workload] for workload in WORKLOADS},
              "abt_top": {workload: power["top", workload] for workload in WORKLOADS}}
    levels["block"] = {workload: TILE_COPIES * power["tile", workload] + power["top", workload]
                       for workload in WORKLOADS}

    # Standard-cell power by workload
    print(f"standard-cell power in mW at corner {corners.pop()}, the tile counted {TILE_COPIES} times in the block")
    print(f"{'level':10} {'full':>10} {'partial':>10} {'idle':>10} {'partial %':>10} {'idle %':>8}")
    ratios = {}
    for name, values in levels.items():
        ratios[name] = {workload: 100.0 * values[workload] / values["full"] for workload in BARS}
        print(f"{name:10} {values['full']:10.3f} {values['partial']:10.3f} {values['idle']:10.3f}"
              f" {ratios[name]['partial']:10.1f} {ratios[name]['idle']:8.1f}")

    # Figures against the bars
    failed = False
    for name, shares in ratios.items():
        for workload, share in shares.items():
            label = f"power_{workload}_ratio_{name}"
            print(f"FIGURE {label}_pct {share:.2f}")
            verdict = "PASS" if share <= BARS[workload] else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{verdict} {label}: {share:.2f}% of full load, bar at most {BARS[workload]:g}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
