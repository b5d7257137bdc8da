#!/usr/bin/env python3
"""Hold a placed DEF to the layout targets that sign-off does not judge: the SLVT share, the slice's
utilization and the channels between the slices of the top."""

import argparse
import re
import sys

# doc/spec.rst, "Slice outline and utilization": the die is sized for 63% of the core after
# placement repair, so a placed slice more than a point away from it was sized on other figures
SLICE_UTILIZATION_PCT = 63.0
SLICE_UTILIZATION_TOLERANCE = 1.0
SLVT_SHARE_MAX_PCT = 25.0
CHANNEL_MAX_UM = 12.0
SLICE_MASTER = "fxagg_slice"
SLICES = 8

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
NO_LOGIC = {"CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL"}


class LayoutError(Exception):
    pass


def read_lefs(paths):
    macros = {}
    sites = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise LayoutError(f"cannot read LEF {path}: {error.strerror}")
        block = None
        skip_until = None
        for number, line in enumerate(lines, 1):
            words = line.split()
            where = f"{path}:{number}"
            if skip_until is not None:
                if words == skip_until:
                    skip_until = None
                continue
            if block is None:
                if len(words) == 2 and words[0] in {"MACRO", "SITE"}:
                    block = {"kind": words[0], "name": words[1], "class": None, "size": None}
                continue
            if words == ["END", block["name"]]:
                if block["size"] is None or (block["kind"] == "MACRO" and block["class"] is None):
                    raise LayoutError(f"{where}: {block['kind']} {block['name']} has no SIZE or CLASS")
                (macros if block["kind"] == "MACRO" else sites)[block["name"]] = block
                block = None
            elif words[:1] == ["PIN"] and len(words) == 2:
                skip_until = ["END", words[1]]
            elif words == ["OBS"]:
                skip_until = ["END"]
            elif words[:1] == ["CLASS"]:
                if words[-1] != ";" or len(words) < 3:
                    raise LayoutError(f"{where}: cannot read the line '{line.strip()}'")
                block["class"] = " ".join(words[1:-1])
            elif words[:1] == ["SIZE"]:
                match = re.fullmatch(r"\s*SIZE\s+(\d+(?:\.\d+)?)\s+BY\s+(\d+(?:\.\d+)?)\s*;\s*", line)
                if not match:
                    raise LayoutError(f"{where}: cannot read the line '{line.strip()}'")
                block["size"] = (float(match.group(1)), float(match.group(2)))
        if block is not None:
            raise LayoutError(f"{path}: {block['kind']} {block['name']} has no END")
    return macros, sites


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not match:
        raise LayoutError(f"{path}: no {name} section")
    return int(match.group(1)), match.group(2)


def read_component(statement):
    parts = statement.split("+")
    head = parts[0].split()
    if len(head) != 3 or head[0] != "-":
        return None
    component = {"name": head[1], "master": head[2], "place": None}
    for part in parts[1:]:
        words = part.split()
        if words[:1] == ["SOURCE"] and len(words) == 2:
            continue
        if words == ["UNPLACED"]:
            continue
        if words[:1] in (["PLACED"], ["FIXED"], ["COVER"]) and len(words) == 6 \
                and words[1] == "(" and words[4] == ")" and words[5] in ORIENTATIONS:
            try:
                component["place"] = (int(words[2]), int(words[3]), words[5])
            except ValueError:
                return None
            continue
        if words[:1] in (["WEIGHT"], ["HALO"], ["REGION"], ["PROPERTY"], ["ROUTEHALO"], ["EEQMASTER"]):
            continue
        return None
    return component


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise LayoutError(f"cannot read DEF {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;$", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$", text, re.M)
    if not units or not die:
        raise LayoutError(f"{path}: no UNITS or DIEAREA line that can be read")
    scale = float(units.group(1))

    rows = []
    for line in re.findall(r"^ROW\b.*$", text, re.M):
        match = re.fullmatch(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", line)
        if not match or match.group(7) != "1":
            raise LayoutError(f"{path}: cannot read the line '{line}'")
        rows.append({"site": match.group(2), "x": int(match.group(3)) / scale, "y": int(match.group(4)) / scale,
                     "width": int(match.group(6)) * int(match.group(8)) / scale})

    count, body = section(text, "COMPONENTS", path)
    components = []
    for statement in body.split(";"):
        if not statement.strip():
            continue
        component = read_component(statement)
        if component is None:
            raise LayoutError(f"{path}: cannot read the component '{' '.join(statement.split())}'")
        components.append(component)
    if len(components) != count:
        raise LayoutError(f"{path}: COMPONENTS announces {count} and holds {len(components)}")
    return {"scale": scale, "die": [int(v) / scale for v in die.groups()], "rows": rows, "components": components}


def master_of(component, macros):
    master = macros.get(component["master"])
    if master is None:
        raise LayoutError(f"{component['master']} of {component['name']} is in none of the LEFs")
    return master


def footprint(component, macros, scale):
    """The outline in database units, so that a channel of exactly the bound passes."""
    width, height = (round(size * scale) for size in master_of(component, macros)["size"])
    if component["place"] is None:
        raise LayoutError(f"{component['name']} is not placed")
    x, y, orient = component["place"]
    if orient in {"E", "W", "FE", "FW"}:
        width, height = height, width
    return x, y, x + width, y + height


def check_slvt(layout, macros, sites):
    counts = {"SLVT": 0, "LVT": 0, "RVT": 0}
    for component in layout["components"]:
        master = master_of(component, macros)
        if not master["class"].startswith("CORE") or master["class"] in NO_LOGIC:
            continue
        suffix = VT_SUFFIX.search(component["master"])
        if not suffix:
            raise LayoutError(f"{component['master']} of {component['name']} has no threshold voltage in its name")
        counts[VT_NAMES[suffix.group(1)]] += 1
    total = sum(counts.values())
    if total == 0:
        raise LayoutError("no standard cells in the layout")
    for name, count in counts.items():
        print(f"{name:5} {count:8d} {100.0 * count / total:6.1f}%")
    share = 100.0 * counts["SLVT"] / total
    return share <= SLVT_SHARE_MAX_PCT, \
        f"SLVT share {share:.1f}% of {total} standard cells without taps and fill, bound {SLVT_SHARE_MAX_PCT:.0f}%"


def check_utilization(layout, macros, sites):
    rows = layout["rows"]
    if not rows:
        raise LayoutError("the layout has no rows")
    for row in rows:
        if row["site"] not in sites:
            raise LayoutError(f"site {row['site']} is in none of the LEFs")
    top = max(row["y"] + sites[row["site"]]["size"][1] for row in rows)
    core = (min(row["x"] for row in rows), min(row["y"] for row in rows), max(row["x"] + row["width"] for row in rows), top)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in layout["components"]:
        master = master_of(component, macros)
        if master["class"] == "CORE SPACER":
            continue
        used += master["size"][0] * master["size"][1]
    utilization = 100.0 * used / core_area
    low = SLICE_UTILIZATION_PCT - SLICE_UTILIZATION_TOLERANCE
    high = SLICE_UTILIZATION_PCT + SLICE_UTILIZATION_TOLERANCE
    return low <= utilization <= high, \
        f"utilization {utilization:.1f}% ({used:.0f} of {core_area:.0f} um2 of core), sized for {SLICE_UTILIZATION_PCT:.0f}%, " \
        f"range {low:.0f} to {high:.0f}%"


def check_channels(layout, macros, sites):
    boxes = {c["name"]: footprint(c, macros, layout["scale"]) for c in layout["components"] if c["master"] == SLICE_MASTER}
    if len(boxes) != SLICES:
        raise LayoutError(f"{len(boxes)} instances of {SLICE_MASTER}, {SLICES} expected")
    channels = []
    overlaps = []
    names = sorted(boxes)
    for name in names:
        box = boxes[name]
        east = [(other[0] - box[2], key) for key, other in boxes.items()
                if key != name and other[0] >= box[0] and other[1] < box[3] and other[3] > box[1]]
        north = [(other[1] - box[3], key) for key, other in boxes.items()
                 if key != name and other[1] >= box[1] and other[0] < box[2] and other[2] > box[0]]
        for gaps, side in ((east, "east"), (north, "north")):
            if gaps:
                gap, neighbour = min(gaps)
                channels.append((gap, f"{name} to {neighbour} ({side})"))
                if gap < 0:
                    overlaps.append(f"{name} and {neighbour}")
    if not channels:
        raise LayoutError("no two slices face each other")
    scale = layout["scale"]
    for gap, where in channels:
        print(f"{gap / scale:8.3f} um  {where}")
    widest = max(channels)
    return widest[0] <= round(CHANNEL_MAX_UM * scale) and not overlaps, \
        f"{len(channels)} channels, widest {widest[0] / scale:.3f} um ({widest[1]}), bound {CHANNEL_MAX_UM:.0f} um; " \
        f"overlapping slices: {', '.join(overlaps) or 'none'}"


CHECKS = {"slvt": check_slvt, "utilization": check_utilization, "channels": check_channels}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("checks", help=f"one or more of {', '.join(sorted(CHECKS))}, separated by commas")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="a LEF file; give every one that the DEF uses")
    arguments = parser.parse_args()
    checks = arguments.checks.split(",")
    unknown = [name for name in checks if name not in CHECKS]
    if unknown:
        parser.error(f"no check named {', '.join(unknown)}")

    try:
        macros, sites = read_lefs(arguments.lef)
        layout = read_def(arguments.def_file)
    except LayoutError as error:
        print(f"FAIL {arguments.checks}: {error}")
        return 2
    failures = 0
    for name in checks:
        try:
            passed, detail = CHECKS[name](layout, macros, sites)
        except LayoutError as error:
            passed, detail = False, str(error)
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        failures += not passed
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
