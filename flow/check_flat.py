#!/usr/bin/env python3
"""Fail on negative flat setup or hold in any mode and corner, on a clock insertion over 650 ps or
a skew across slices over 120 ps, unless signoff/pending lists the miss."""

import argparse
import re
import sys
from pathlib import Path

from check_slack import pending_rows

MODES = ("func", "shift", "bist")
CORNERS = ("slow", "fast")
INSERTION_LIMIT = 650.0
SKEW_LIMIT = 120.0

NUMBER = r"(-?\d+(?:\.\d+)?)"
SLACK = re.compile(rf"^(\S+) (\S+) (setup|hold) {NUMBER}$")
OWNER = re.compile(rf"^\S+\s+registers\s+\d+\s+insertion mean\s+{NUMBER}\s+min\s+{NUMBER}\s+max\s+{NUMBER}$")
CLOCK = re.compile(rf"^insertion {NUMBER} ps \(limit \d+\), skew across slices {NUMBER} ps \(limit \d+\)$")


class Unreadable(Exception):
    pass


def lines_of(path):
    if not path.is_file():
        raise Unreadable(f"no {path}")
    lines = [line.strip() for line in path.read_text().splitlines() if line.strip()]
    if not lines:
        raise Unreadable(f"{path} is empty")
    return lines


def read_slack(path, mode, corner):
    found = {}
    for line in lines_of(path):
        match = SLACK.match(line)
        if not match or match[1] != mode or match[2] != corner or match[3] in found:
            raise Unreadable(f"{path}: unexpected line '{line}'")
        found[match[3]] = float(match[4])
    if sorted(found) != ["hold", "setup"]:
        raise Unreadable(f"{path} lacks a setup or a hold line")
    return found


def read_clock(path):
    *owners, last = lines_of(path)
    for line in owners:
        if not OWNER.match(line):
            raise Unreadable(f"{path}: unexpected line '{line}'")
    # eight slice copies and the top's own registers
    if len(owners) != 9:
        raise Unreadable(f"{path} has {len(owners)} owners of registers, not 9")
    match = CLOCK.match(last)
    if not match:
        raise Unreadable(f"{path}: unexpected last line '{last}'")
    return float(match[1]), float(match[2])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flat", help="folder of the flat timing, with a MODE.CORNER folder for each run")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    figures = []
    try:
        for mode in MODES:
            for corner in CORNERS:
                folder = Path(args.flat) / f"{mode}.{corner}"
                slack = read_slack(folder / "slack.txt", mode, corner)
                insertion, skew = read_clock(folder / "clock.txt")
                figures += [
                    (f"flat_setup_{mode}_{corner}", "", slack["setup"], ">=", 0.0),
                    (f"flat_hold_{mode}_{corner}", "", slack["hold"], ">=", 0.0),
                    (f"flat_insertion_{corner}", f" in {mode}", insertion, "<=", INSERTION_LIMIT),
                    (f"flat_skew_{corner}", f" in {mode}", skew, "<=", SKEW_LIMIT),
                ]
    except Unreadable as error:
        print(f"check_flat: {error}")
        return 1

    rows = pending_rows(Path(args.pending))
    failed = False
    missed = set()
    for key, where, value, sense, bound in figures:
        bar = f"at least {bound:g}" if sense == ">=" else f"at most {bound:g}"
        met = value >= bound if sense == ">=" else value <= bound
        if met:
            verdict = "met"
        elif key in rows:
            verdict = f"missed, listed in {args.pending}"
            missed.add(key)
        else:
            verdict = f"missed, and {args.pending} does not list it"
            failed = True
        print(f"{key}{where}: {value:.1f} ps ({bar}): {verdict}")

    # a row whose every figure is met must go
    for key in rows:
        if key.startswith("flat_") and key not in missed:
            print(f"check_flat: nothing misses under {key} in {args.pending}; remove the row")
            failed = True

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
