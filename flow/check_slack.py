#!/usr/bin/env python3
"""Fail on negative setup slack in a flow timing report unless signoff/pending lists it."""

import argparse
import re
import sys
from pathlib import Path


def pending_rows(path):
    rows = {}
    if not path.exists():
        return rows
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        rows[key] = reason.strip()
    return rows


def matches(pattern, name):
    """A pending key's NAME or ITEM against a name as the sign-off command matches them: only * is
    special, and it spans slashes too."""
    return re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), name) is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", help="fxagg or fxagg_slice")
    parser.add_argument("stage", help="the stage that wrote the report, such as place")
    parser.add_argument("report")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    report = Path(args.report)
    if not report.is_file():
        print(f"check_slack: no report {report}")
        return 1
    text = report.read_text()
    worst = re.search(r"^worst slack max\s+(-?[\d.]+)", text, re.M)
    total = re.search(r"^tns max\s+(-?[\d.]+)", text, re.M)
    if not worst or not total:
        print(f"check_slack: {report} has no worst slack or TNS line")
        return 1
    wns, tns = float(worst[1]), float(total[1])
    key = f"{args.stage}_setup_{args.level}"
    print(f"{key}: WNS {wns:g} ps, TNS {tns:g} ps")
    if wns >= 0:
        return 0

    rows = pending_rows(Path(args.pending))
    if key in rows:
        print(f"{key}: negative slack listed in {args.pending}: {rows[key]}")
        return 0
    print(f"{key}: negative slack that {args.pending} does not list")
    return 1


if __name__ == "__main__":
    sys.exit(main())
