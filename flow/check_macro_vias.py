#!/usr/bin/env python3
"""Supply vias placed over the SRAM macros draw only legal M4.

    check_macro_vias.py DEF --lef TECH.lef --lef MACRO.lef ... [--masters NAME,...]

The memories' layouts are empty, so the M4 that a via draws over a memory is the only M4 there
once the GDS is merged. Each via definition placed over a macro is listed with its M4 size and
fails when its M4 height is an even multiple of the minimum width (M4.W.3), or when its M4 stands
closer than 40 nm beside a signal pin of the macro (M4.S.2), or when it reaches out of the
macro's M4 supply rail, which the router takes for a short to the macro's obstruction.
"""
import argparse
import re
import sys
from collections import defaultdict

M4_MIN_WIDTH = 24
M4_MAX_WIDTH = 480
M4_SPACING = 40

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def parse_lef(paths, dbu):
    macros = {}
    vias = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^VIA (\S+)(.*?)^END \1", text, re.S | re.M):
            rects = layer_rects(match.group(2), "M4", dbu)
            if rects:
                vias[match.group(1)] = rects[0]
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = []
            rails = []
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    rails += layer_rects(pin.group(2), "M4", dbu)
                else:
                    pins += layer_rects(pin.group(2), "M4", dbu)
            macros[name] = (round(float(size.group(1)) * dbu), round(float(size.group(2)) * dbu), pins, rails)
    return macros, vias


def layer_rects(body, layer, dbu):
    rects = []
    current = None
    for line in body.splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            current = words[1]
        elif words and words[0] == "RECT" and current == layer:
            x1, y1, x2, y2 = (round(float(value) * dbu) for value in words[1:5])
            rects.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return rects


def transform(rect, orient, width, height, x, y):
    x1, y1, x2, y2 = rect
    if orient in ("FN", "S"):
        x1, x2 = width - x2, width - x1
    if orient in ("FS", "S"):
        y1, y2 = height - y2, height - y1
    if orient not in ("N", "FN", "S", "FS"):
        sys.exit(f"FAIL macro vias: orientation {orient} not handled")
    return (x + x1, y + y1, x + x2, y + y2)


def def_vias(text):
    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if not section:
        return vias
    for entry in section.group(1).split(";"):
        words = entry.split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        if "VIARULE" in words:
            get = lambda key, count: [int(value) for value in words[words.index(key) + 1:words.index(key) + 1 + count]]
            layers = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
            if layers[0] != "M4" and layers[2] != "M4":
                continue
            cut_x, cut_y = get("CUTSIZE", 2)
            space_x, space_y = get("CUTSPACING", 2)
            bottom_x, bottom_y, top_x, top_y = get("ENCLOSURE", 4)
            rows, columns = get("ROWCOL", 2)
            enclose_x, enclose_y = (bottom_x, bottom_y) if layers[0] == "M4" else (top_x, top_y)
            offset_x = offset_y = 0
            if "OFFSET" in words:
                offsets = get("OFFSET", 4)
                offset_x, offset_y = offsets[0:2] if layers[0] == "M4" else offsets[2:4]
            width = columns * cut_x + (columns - 1) * space_x + 2 * enclose_x
            height = rows * cut_y + (rows - 1) * space_y + 2 * enclose_y
            vias[name] = (offset_x - width // 2, offset_y - height // 2,
                          offset_x + width - width // 2, offset_y + height - height // 2)
        else:
            rects = re.findall(r"RECT M4 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            rects += re.findall(r"POLYGON M4 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            if rects:
                boxes = [tuple(int(value) for value in rect) for rect in rects]
                vias[name] = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                              max(box[2] for box in boxes), max(box[3] for box in boxes))
    return vias


def placed_vias(text, names):
    placed = []
    for section in ("SPECIALNETS", "NETS"):
        body = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
        if not body:
            continue
        for match in re.finditer(r"\( (-?\d+) (-?\d+)(?: -?\d+)? \) (\S+)", body.group(1)):
            x, y, name = match.groups()
            if name in names:
                placed.append((name, int(x), int(y)))
    return placed


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--masters", default="fakeram7_128x64,fakeram_256x128")
    args = parser.parse_args()

    text = open(args.def_file).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    macros, lef_vias = parse_lef(args.lef, dbu)
    masters = args.masters.split(",")
    for master in masters:
        if master not in macros:
            sys.exit(f"FAIL macro vias: no LEF for {master}")

    # placed macros with their outlines and pin shapes
    instances = []
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        name, master, x, y, orient = match.groups()
        if master in masters:
            width, height, pins, rails = macros[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            outline = (int(x), int(y), int(x) + width, int(y) + height)
            pins = [transform(pin, orient, *macros[master][:2], int(x), int(y)) for pin in pins]
            rails = [transform(rail, orient, *macros[master][:2], int(x), int(y)) for rail in rails]
            instances.append((name, master, outline, pins, rails))

    vias = dict(lef_vias)
    vias.update(def_vias(text))
    placed = placed_vias(text, vias)

    # M4 of every via over a macro, grouped by via definition
    found = defaultdict(int)
    bad_width = defaultdict(int)
    bad_spacing = defaultdict(list)
    outside = defaultdict(int)
    shapes = defaultdict(list)
    for name, x, y in placed:
        x1, y1, x2, y2 = vias[name]
        box = (x + x1, y + y1, x + x2, y + y2)
        for instance, master, outline, pins, rails in instances:
            if not overlaps(box, outline):
                continue
            found[(master, name)] += 1
            if not any(rail[0] <= box[0] and rail[1] <= box[1] and box[2] <= rail[2] and box[3] <= rail[3]
                       for rail in rails if overlaps(box, rail)):
                outside[(master, name)] += 1
            shapes[instance].append(box)
            for pin in pins:
                vertical = box[1] < pin[3] and pin[1] < box[3]
                gap = max(pin[0] - box[2], box[0] - pin[2])
                if vertical and 0 <= gap < M4_SPACING:
                    bad_spacing[(master, name)].append((instance, box, gap))
            break

    # abutting vias merge into one M4 shape, so heights are judged on the merged columns
    for instance, boxes in shapes.items():
        columns = defaultdict(list)
        for box in boxes:
            columns[(box[0], box[2])].append((box[1], box[3]))
        for (left, right), spans in columns.items():
            spans.sort()
            merged = [list(spans[0])]
            for low, high in spans[1:]:
                if low <= merged[-1][1]:
                    merged[-1][1] = max(merged[-1][1], high)
                else:
                    merged.append([low, high])
            for low, high in merged:
                height = high - low
                if height % (2 * M4_MIN_WIDTH) == 0 and height <= M4_MAX_WIDTH:
                    bad_width[instance] += 1

    failed = False
    print(f"{'master':<18} {'via':<30} {'placed':>7} {'M4 x (nm)':>10} {'M4 y (nm)':>10}  verdict")
    for (master, name), count in sorted(found.items()):
        x1, y1, x2, y2 = vias[name]
        height = (y2 - y1) * 1000 // dbu
        verdicts = []
        if height % (2 * M4_MIN_WIDTH) == 0 and height <= M4_MAX_WIDTH:
            verdicts.append(f"M4.W.3: {height} nm is {height // M4_MIN_WIDTH} x {M4_MIN_WIDTH} nm")
        if outside[(master, name)]:
            verdicts.append(f"{outside[(master, name)]} reach out of the rail")
        if bad_spacing[(master, name)]:
            verdicts.append(f"M4.S.2: {len(bad_spacing[(master, name)])} within {M4_SPACING} nm of a pin")
        failed |= bool(verdicts)
        print(f"{master:<18} {name:<30} {count:>7} {(x2 - x1) * 1000 // dbu:>10} {height:>10}  "
              + ("; ".join(verdicts) if verdicts else "ok"))
    for (master, name), hits in sorted(bad_spacing.items()):
        if not hits:
            continue
        instance, box, gap = hits[0]
        print(f"  first M4.S.2 of {name}: {instance}, via M4 at ({box[0] / dbu:.3f}, {box[1] / dbu:.3f}), "
              f"{gap * 1000 // dbu} nm from a pin")
    merged_bad = sum(bad_width.values())
    if merged_bad:
        failed = True
        print(f"merged via M4 of an even multiple of {M4_MIN_WIDTH} nm: {merged_bad} shapes on "
              f"{len(bad_width)} macros")
    if not found:
        print("FAIL macro vias: no via placed over the macros")
        return 1
    print(("FAIL" if failed else "PASS") + f" macro vias: {sum(found.values())} vias over {len(instances)} macros")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
