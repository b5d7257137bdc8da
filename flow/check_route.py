#!/usr/bin/env python3
"""Fail on a routed level's router violations or open nets, or on negative routed setup or hold
slack that signoff/pending does not list for that check and corner."""

import argparse
import re
import sys
from pathlib import Path

from check_slack import matches, pending_rows

VIOLATIONS = re.compile(r"Number of violations = (\d+)")
COMPLETE = re.compile(r"Complete detail routing")
ROUTED = re.compile(
    r"^routed (\S+): setup (-?[\d.]+) ps \(TNS (-?[\d.]+)\), hold (-?[\d.]+) ps \(TNS (-?[\d.]+)\)",
    re.M)

# The routed report times the func constraints at both levels, with the kit's SS libraries at the
# flow's slow corner and its FF ones at the fast corner.
SIGNOFF_MODE = "func"
SIGNOFF_CORNERS = {"slow": "SS", "fast": "FF"}


def detailed_routes(text):
    """Violations and opens left by each detailed route in a log, and whether it completed."""
    routes = []
    count = None
    opens = 0
    for line in text.splitlines():
        found = VIOLATIONS.search(line)
        if found:
            count, opens = int(found[1]), 0
        elif line.split()[:1] == ["Open"]:
            opens = sum(int(field) for field in line.split()[1:])
        elif COMPLETE.search(line) and count is not None:
            routes.append((count, opens, True))
            count = None
    if count is not None:
        routes.append((count, opens, False))
    return routes


def listed(rows, level, kind, corner, own):
    """The row that lists a routed miss: its own key, or a sign-off slack row whose item names the
    same check and corner and covers the func mode."""
    if own in rows:
        return own
    item = f"{kind}/{SIGNOFF_MODE}/{SIGNOFF_CORNERS[corner]}"
    for key in rows:
        name, check, pattern = (key.split(":", 2) + ["", ""])[:3]
        named = pattern.split("/")
        if (check == "slack" and matches(name, level) and len(named) == 3
                and named[0] == kind and named[2] == SIGNOFF_CORNERS[corner] and matches(pattern, item)):
            return key
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", help="fxagg or fxagg_slice")
    parser.add_argument("route_log", help="log of the detailed route stage")
    parser.add_argument("eco_log", help="log of the routed repair, which ends with the final slack")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    texts = {}
    for name in (args.route_log, args.eco_log):
        path = Path(name)
        if not path.is_file():
            print(f"check_route: no log {path}")
            return 1
        texts[name] = path.read_text(errors="replace")

    failed = False

    # router violations and opens, after the route and after every route of the repair
    routes = detailed_routes(texts[args.route_log])
    if not routes:
        print(f"check_route: {args.route_log} holds no detailed route")
        return 1
    routes += detailed_routes(texts[args.eco_log])
    count, opens, _ = routes[-1]
    print(f"route_{args.level}: {len(routes)} detailed routes, the last leaves {count} violations, {opens} opens")
    for number, (count, opens, complete) in enumerate(routes, 1):
        if count or opens or not complete:
            state = "complete" if complete else "incomplete"
            print(f"route_{args.level}: route {number} of {len(routes)} ended {state} with {count} violations, {opens} opens")
            failed = True

    # final setup and hold at each corner
    corners = {}
    for corner, setup, setup_tns, hold, hold_tns in ROUTED.findall(texts[args.eco_log]):
        corners[corner] = (float(setup), float(setup_tns), float(hold), float(hold_tns))
    if sorted(corners) != sorted(SIGNOFF_CORNERS):
        print(f"check_route: {args.eco_log} gives routed slack at {', '.join(corners) or 'no corner'}, "
              f"not at {' and '.join(SIGNOFF_CORNERS)}")
        return 1
    rows = pending_rows(Path(args.pending))
    for corner, (setup, setup_tns, hold, hold_tns) in corners.items():
        for kind, slack, tns in (("setup", setup, setup_tns), ("hold", hold, hold_tns)):
            key = f"route_{kind}_{args.level}_{corner}"
            print(f"{key}: WNS {slack:g} ps, TNS {tns:g} ps")
            if slack >= 0:
                if key in rows:
                    print(f"{key}: met, so its row in {args.pending} must go")
                    failed = True
                continue
            row = listed(rows, args.level, kind, corner, key)
            if row:
                print(f"{key}: negative slack listed in {args.pending} as {row}")
            else:
                print(f"{key}: negative slack that {args.pending} does not list for {kind} at {corner}")
                failed = True

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
