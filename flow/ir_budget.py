#!/usr/bin/env python3
"""Static drop of both levels, from the bumps to the slice's cells, at a multiple of peak power."""

import argparse
import json
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")


class InputError(Exception):
    pass


def read_json(path):
    if not path.is_file():
        raise InputError(f"no file {path}")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise InputError(f"{path} is not JSON: {error}")


def slice_figures(run):
    """Peak power and each rail's worst drop, from a slice sign-off run folder."""
    report = read_json(run / "report.json")
    checks = report.get("checks", {})
    try:
        power_mw = float(checks["power"]["figures"]["power_mw"]["value"])
    except (KeyError, TypeError, ValueError):
        raise InputError(f"{run}/report.json has no power figure power_mw")
    if power_mw <= 0:
        raise InputError(f"{run}/report.json gives {power_mw} mW of power")

    items = {item.get("name"): item for item in checks.get("ir", {}).get("items", [])}
    drops = {}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            raise InputError(f"{run}/report.json has no ir item drop/{rail}")
        match = re.match(r"([\d.]+) %.*?([\d.]+) mV at (\S+)", item.get("text", ""))
        if item.get("status") not in ("pass", "fail") or not match:
            raise InputError(f"{run}/report.json ir item drop/{rail} is not a figure: {item}")
        drops[rail] = (float(match[1]), float(match[2]), match[3])

        # the drop must have been solved at the power that the run reports
        log = run / "ir" / f"{rail}.log"
        if not log.is_file():
            raise InputError(f"no file {log}")
        solved = re.search(r"^Total power\s*:\s*([-\d.eE+]+) W", log.read_text(), re.M)
        if not solved:
            raise InputError(f"{log} has no total power line")
        if abs(1e3 * float(solved[1]) - power_mw) > 0.01 * power_mw:
            raise InputError(f"{log} solved at {1e3 * float(solved[1]):.1f} mW, the run reports {power_mw:.1f} mW")
    return power_mw, drops


def grid_figures(log):
    """Loads and each rail's worst drop at the slices and at the top's own cells, from a grid solve."""
    if not log.is_file():
        raise InputError(f"no file {log}")
    text = log.read_text()
    loads = re.search(r"^grid: loads times ([\d.]+) of (\d+) slices of ([\d.]+) mW, top (\d+) cells ([\d.]+) mW, "
                      r"total ([\d.]+) mW$", text, re.M)
    if not loads:
        raise InputError(f"{log} has no line of measured loads")
    figures = {
        "scale": float(loads[1]), "slices": int(loads[2]), "slice_mw": float(loads[3]),
        "top_cells": int(loads[4]), "top_mw": float(loads[5]), "total_mw": float(loads[6]),
    }
    for rail in RAILS:
        for kind in ("slice", "top"):
            worst = re.search(rf"^grid: {rail} worst at {kind} cells ([\d.]+) mV = ([\d.]+)% of ([\d.]+) V, at (\S+)",
                              text, re.M)
            if not worst:
                raise InputError(f"{log} has no worst drop at {kind} cells for {rail}")
            figures[rail, kind] = (float(worst[2]), float(worst[1]), worst[4])
            figures["supply"] = float(worst[3])
    return figures


def slice_power(args):
    power_mw, _ = slice_figures(Path(args.run))
    print(f"{power_mw:.6f}")
    return 0


def check(args):
    power_mw, slice_drops = slice_figures(Path(args.slice_run))
    grid = grid_figures(Path(args.grid_log))
    if abs(grid["scale"] - args.scale) > 1e-6:
        raise InputError(f"{args.grid_log} was solved at {grid['scale']} times the loads, not {args.scale}")
    if abs(grid["slice_mw"] - power_mw) > 0.001:
        raise InputError(f"{args.grid_log} loads each slice with {grid['slice_mw']} mW, the slice run reports {power_mw:.3f}")
    if grid["slices"] != args.slices:
        raise InputError(f"{args.grid_log} loads {grid['slices']} slices, not {args.slices}")

    print(f"peak power {grid['total_mw']:.1f} mW: {grid['slices']} slices of {power_mw:.2f} mW, "
          f"top {grid['top_cells']} cells {grid['top_mw']:.2f} mW; judged at {args.scale:g} times "
          f"against {args.limit_pct:g}% of {grid['supply']:.2f} V")
    misses = []
    for rail in RAILS:
        top_pct, top_mv, top_at = grid[rail, "slice"]
        own_pct, own_mv, own_at = slice_drops[rail]
        own_scaled = args.scale * own_pct
        total = top_pct + own_scaled
        cells_pct = grid[rail, "top"][0]
        verdict = "met" if total <= args.limit_pct and cells_pct <= args.limit_pct else "missed"
        if verdict == "missed":
            misses.append(rail)
        print(f"{rail}: top grid {top_pct:.3f}% to {top_at} + slice {own_scaled:.3f}% "
              f"({args.scale:g} x {own_pct:.4f}% at {own_at}) = {total:.3f}%, "
              f"top's own cells {cells_pct:.3f}%, limit {args.limit_pct:g}%: {verdict}")
    if misses:
        print(f"ir budget: FAIL, {' and '.join(misses)} over {args.limit_pct:g}%")
        return 1
    print("ir budget: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    power = commands.add_parser("slice-power", help="print the slice's peak power in mW from its sign-off run")
    power.add_argument("run", help="the slice's sign-off run folder")
    power.set_defaults(action=slice_power)

    budget = commands.add_parser("check", help="judge each rail's drop of both levels")
    budget.add_argument("slice_run", help="the slice's sign-off run folder")
    budget.add_argument("grid_log", help="log of the top's grid solve at the scaled loads")
    budget.add_argument("--scale", type=float, default=1.25)
    budget.add_argument("--limit-pct", type=float, default=3.0)
    budget.add_argument("--slices", type=int, default=8)
    budget.set_defaults(action=check)

    args = parser.parse_args()
    try:
        return args.action(args)
    except InputError as error:
        print(f"ir budget: FAIL, cannot judge: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
