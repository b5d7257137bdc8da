#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets of one level."""

import argparse
import glob
import os
import re
import sys

# The slice die is sized for 63% of the core after placement repair. A placed slice below
# 60% wastes die area, and above 66% the clock tree and hold repair still to come carry it
# well past its target.
SLICE_UTILIZATION_RANGE = (60.0, 66.0)
SLICE_SPINE_MIN_UM = 10.0
SLICE_ROUTING_LAYER = "M6"
TOP_ROUTING_LAYER = "M7"
TOP_ASPECT = (1.8, 2.2)
TOP_CHANNEL_MAX_UM = 12.0
TOP_CLOCK_CORNER_UM = 60.0

SLICE_INNER = re.compile(r"^(upd_(?!release)\w*|clk|rst_n)(\[\d+\])?$")
SLICE_OUTER = re.compile(r"^(upd_release|fil_\w+|cfg_\w+|bist_\w+|mem_busy|idle|bk_\w+|scan_\w+)(\[\d+\])?$")
TOP_SIDES = [
    (re.compile(r"^(lad_|fil_)"), "W"),
    (re.compile(r"^bk0_"), "E"),
    (re.compile(r"^bk1_"), "E"),
    (re.compile(r"^(h\w+|test_mode|scan_\w+)"), "S"),
]
MIRRORED = {"FN", "FS", "MY", "MX"}


def read_lefs(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([A-Z ]+?) ;", body)
            left = right = 0
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                if "USE POWER" in pin.group(2) or "USE GROUND" in pin.group(2):
                    continue
                rect = re.search(r"RECT ([\d.]+) [\d.]+ ([\d.]+)", pin.group(2))
                if rect and float(rect.group(1)) == 0.0:
                    left += 1
                elif rect:
                    right += 1
            macros[match.group(1)] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "class": kind.group(1).strip() if kind else "",
                "pins_west": left > right,
            }
    return macros


def read_config(path):
    settings = {}
    if not path:
        return settings
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)", line)
        if match:
            settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name = match.group(1).replace("\\", "")
            components[name] = {
                "master": match.group(2),
                "x": float(match.group(4)) / units,
                "y": float(match.group(5)) / units,
                "orient": match.group(6),
            }
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        if name and place:
            pins[name.group(1).replace("\\", "")] = {
                "x": float(place.group(1)) / units,
                "y": float(place.group(2)) / units,
                "layer": layer.group(1) if layer else "",
                "use": use.group(1) if use else "SIGNAL",
            }
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if name:
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
            nets[name.group(1).replace("\\", "")] = [(a.replace("\\", ""), b.replace("\\", "")) for a, b in connections]
    wires = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", section.group(1) if section else ""))
    rows = []
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M):
        rows.append((float(x) / units, float(y) / units, (float(x) + int(count) * float(step)) / units))
    return {"die": die, "components": components, "pins": pins, "nets": nets, "wires": wires, "rows": rows}


def edge_of(point, die, tolerance=0.5):
    x, y = point
    distances = {"W": abs(x - die[0]), "S": abs(y - die[1]), "E": abs(x - die[2]), "N": abs(y - die[3])}
    side = min(distances, key=distances.get)
    return side if distances[side] <= tolerance else "inside"


def footprint(component, macros):
    size = macros.get(component["master"], {"width": 0.0, "height": 0.0})
    width, height = size["width"], size["height"]
    if component["orient"] in {"E", "W", "FE", "FW"}:
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def pins_face_east(component, macros):
    west = macros[component["master"]]["pins_west"]
    flipped = component["orient"] in {"FN", "S", "MY", "R180"}
    return west == flipped


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def layer_number(layer):
    match = re.match(r"M(\d+)$", layer)
    return int(match.group(1)) if match else 0


def check_layers(report, layout, settings, planned):
    configured = settings.get("MAX_ROUTING_LAYER", "")
    report.check("routing layers", configured == planned,
                 f"MAX_ROUTING_LAYER is {configured or 'unset'}, planned {planned}")
    high = sorted(name for name, pin in layout["pins"].items()
                  if pin["use"] == "SIGNAL" and layer_number(pin["layer"]) > layer_number(planned))
    above = sorted(layer for layer in layout["wires"] if layer_number(layer) > layer_number(planned))
    report.check("pin and wire layers", not high and not above,
                 f"{len(high)} pins and wires on {above or 'no layer'} above {planned}" + (f", first {high[0]}" if high else ""))


def trace_chain(layout, start_net, scan_flop):
    """Follow a chain from a net through buffers and inverters to each next SI pin or scan_out port."""
    net_of = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net

    def next_stop(net):
        waiting = [net]
        visited = set()
        while waiting:
            current = waiting.pop(0)
            if current in visited:
                continue
            visited.add(current)
            for instance, pin in layout["nets"].get(current, []):
                master = layout["components"].get(instance, {}).get("master", "")
                if instance == "PIN" and pin.startswith("scan_out"):
                    return "port", pin
                if scan_flop(master) and pin == "SI":
                    return "flop", instance
                if re.match(r"(BUF|INV|CKINV|HB)", master) and pin == "A" and (instance, "Y") in net_of:
                    waiting.append(net_of[(instance, "Y")])
        return None, None

    flops = []
    net = start_net
    while net:
        kind, name = next_stop(net)
        if kind == "port":
            return flops, name
        if kind != "flop" or name in flops:
            return flops, None
        flops.append(name)
        net = net_of.get((name, "QN"))
    return flops, None


def check_slice(report, layout, macros, settings):
    die = layout["die"]
    components = layout["components"]

    # die against the flow settings
    planned = [float(v) for v in settings.get("DIE_AREA", "").split()]
    report.check("die", len(planned) == 4 and all(abs(a - b) < 1e-3 for a, b in zip(planned, die)),
                 f"{die[2] - die[0]:.3f} by {die[3] - die[1]:.3f} um, DIE_AREA {settings.get('DIE_AREA', 'unset')}")

    # utilization over the rows
    rows = layout["rows"]
    levels = sorted({row[1] for row in rows})
    row_height = min(b - a for a, b in zip(levels, levels[1:]))
    core = [min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + row_height]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in components.values():
        master = component["master"]
        if re.match(r"(FILLER|DECAP)", master):
            continue
        size = macros.get(master)
        if size:
            used += size["width"] * size["height"]
    utilization = 100.0 * used / core_area
    low, high = SLICE_UTILIZATION_RANGE
    report.check("utilization", low <= utilization <= high,
                 f"{utilization:.1f}% of the core ({used:.0f} of {core_area:.0f} um2), range {low:.0f} to {high:.0f}%")

    # macros
    blocks = {name: c for name, c in components.items() if macros.get(c["master"], {}).get("class") == "BLOCK"}
    ladder = {}
    credit = {}
    for name, component in blocks.items():
        bank = re.search(r"bank\[?(\d)", name)
        half = re.search(r"g_macro\[(\d)\]", name)
        if component["master"] == "fakeram_256x128" and bank and half:
            ladder[(int(bank.group(1)), int(half.group(1)))] = component
        elif component["master"] == "fakeram7_128x64" and bank:
            credit[int(bank.group(1))] = component
    report.check("macros found", len(ladder) == 8 and len(credit) == 4,
                 f"{len(ladder)} ladder macros by bank and level pair, {len(credit)} credit macros by bank")
    if len(ladder) == 8 and len(credit) == 4:
        order = sorted(range(4), key=lambda bank: ladder[(bank, 0)]["x"])
        report.check("column order", order == [0, 1, 2, 3], f"banks west to east {order}")
        wrong = [f"bank {b}" for b in range(4)
                 if (ladder[(b, 0)]["orient"] in MIRRORED) != (b % 2 == 0)
                 or (ladder[(b, 1)]["orient"] in MIRRORED) != (b % 2 == 0)]
        report.check("column orientation", not wrong, f"columns 0 and 2 mirrored, 1 and 3 not; wrong: {wrong or 'none'}")
        stacked = [f"bank {b}" for b in range(4) if not ladder[(b, 0)]["y"] < ladder[(b, 1)]["y"]]
        report.check("level order", not stacked, f"levels 0-1 at the inner end of each column; wrong: {stacked or 'none'}")
        facing = []
        for bank in range(4):
            for half in (0, 1):
                left, _, right, _ = footprint(ladder[(bank, half)], macros)
                east = pins_face_east(ladder[(bank, half)], macros)
                pin_x = right if east else left
                neighbours = [footprint(ladder[(b, h)], macros) for b in range(4) for h in (0, 1) if b != bank]
                edge = die[2] if east else die[0]
                gap = min([abs(edge - pin_x)] + [abs((n[0] if east else n[2]) - pin_x) for n in neighbours
                                                  if (n[0] >= pin_x - 0.01 if east else n[2] <= pin_x + 0.01)])
                if gap < SLICE_SPINE_MIN_UM:
                    facing.append(f"bank {bank} half {half}")
        report.check("pins face spines", not facing, f"every ladder macro has a spine before its pins; wrong: {facing or 'none'}")
        pairs = []
        for west, east in ((0, 1), (2, 3)):
            if not (pins_face_east(credit[west], macros) and not pins_face_east(credit[east], macros)
                    and credit[west]["x"] < credit[east]["x"]):
                pairs.append(f"banks {west} and {east}")
        report.check("credit macros face", not pairs, f"credit banks face each other across their buffer; wrong: {pairs or 'none'}")

    # keep-outs
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0") or 0)
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0") or 0)
    zones = [(box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
             for box in (footprint(c, macros) for c in blocks.values())]
    intruders = []
    for name, component in components.items():
        if name in blocks or component["master"] not in macros:
            continue
        box = footprint(component, macros)
        for zone in zones:
            if box[0] < zone[2] - 1e-3 and box[2] > zone[0] + 1e-3 and box[1] < zone[3] - 1e-3 and box[3] > zone[1] + 1e-3:
                intruders.append(name)
                break
    report.check("keep-outs", not intruders,
                 f"{len(intruders)} standard cells inside a macro halo of {halo_x} by {halo_y} um" +
                 (f", first {intruders[0]}" if intruders else ""))

    # pin sides
    misplaced = []
    unplanned = []
    for name, pin in layout["pins"].items():
        if pin["use"] in {"POWER", "GROUND"}:
            continue
        side = edge_of((pin["x"], pin["y"]), die)
        if SLICE_INNER.match(name):
            planned = "S"
        elif SLICE_OUTER.match(name):
            planned = "N"
        else:
            unplanned.append(name)
            continue
        if side != planned:
            misplaced.append(f"{name} on {side}")
    report.check("pin sides", not misplaced and not unplanned,
                 f"{len(misplaced)} pins off their edge, {len(unplanned)} without a plan" +
                 (f": {(misplaced + unplanned)[:4]}" if misplaced or unplanned else ""))

    # scan chains
    def scan_flop(master):
        return master.startswith("SDFH")
    plain = [name for name, c in components.items() if re.match(r"DFF", c["master"])]
    total = sum(1 for c in components.values() if scan_flop(c["master"]))
    chains = sorted(name for name in layout["pins"] if name.startswith("scan_in"))
    counted = 0
    for scan_in in chains:
        index = scan_in[scan_in.index("["):]
        start = next((net for net, connections in layout["nets"].items() if ("PIN", scan_in) in connections), None)
        flops, end = trace_chain(layout, start, scan_flop)
        counted += len(flops)
        report.check(f"chain {scan_in}", end == f"scan_out{index}" and flops,
                     f"{len(flops)} scan flops, ends on {end or 'nothing'}")
    report.check("chains", len(chains) == 2 and counted == total and not plain,
                 f"{len(chains)} chains hold {counted} of {total} scan flops, {len(plain)} flops without scan")

    check_layers(report, layout, settings, SLICE_ROUTING_LAYER)


def check_top(report, layout, macros, settings):
    die = layout["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    ratio = width / height
    report.check("outline", TOP_ASPECT[0] <= ratio <= TOP_ASPECT[1], f"{width:.0f} by {height:.0f} um, {ratio:.2f}:1")

    slices = {name: c for name, c in layout["components"].items() if c["master"] == "fxagg_slice"}
    report.check("slices found", len(slices) == 8, f"{len(slices)} slices placed")
    if slices:
        boxes = {name: footprint(c, macros) for name, c in slices.items()}
        middle = (die[1] + die[3]) / 2
        wrong = [name for name, c in slices.items()
                 if (boxes[name][3] <= middle + 1e-3) != (c["orient"] in {"FS", "MX"})]
        report.check("slice orientation", not wrong, f"south row mirrored about x, north row upright; wrong: {wrong or 'none'}")
        gaps = []
        for name, box in boxes.items():
            east = [other[0] - box[2] for other in boxes.values() if other[0] >= box[2] - 1e-3 and other[1] < box[3] and other[3] > box[1]]
            north = [other[1] - box[3] for other in boxes.values() if other[1] >= box[3] - 1e-3 and other[0] < box[2] and other[2] > box[0]]
            gaps += [min(east)] if east else []
            gaps += [min(north)] if north else []
        names = sorted(boxes)
        overlaps = [f"{a} and {b}" for i, a in enumerate(names) for b in names[i + 1:]
                    if boxes[a][0] < boxes[b][2] and boxes[b][0] < boxes[a][2] and boxes[a][1] < boxes[b][3] and boxes[b][1] < boxes[a][3]]
        widest = max(gaps) if gaps else 0.0
        report.check("channels", gaps and widest <= TOP_CHANNEL_MAX_UM and not overlaps,
                     f"widest channel between slices {widest:.1f} um, bound {TOP_CHANNEL_MAX_UM:.0f}; overlapping: {overlaps or 'none'}")

    clock = layout["pins"].get("clk")
    if clock:
        distance = max(clock["x"] - die[0], die[3] - clock["y"])
        report.check("clock pin", edge_of((clock["x"], clock["y"]), die) in {"W", "N"} and distance <= TOP_CLOCK_CORNER_UM,
                     f"clk at ({clock['x']:.1f}, {clock['y']:.1f}), {distance:.1f} um from the northwest corner")
    else:
        report.check("clock pin", False, "clk is not placed")

    misplaced = []
    for name, pin in layout["pins"].items():
        if pin["use"] in {"POWER", "GROUND"} or name in {"clk"}:
            continue
        side = edge_of((pin["x"], pin["y"]), die)
        for pattern, planned in TOP_SIDES:
            if pattern.match(name):
                half = (pin["y"] >= (die[1] + die[3]) / 2) if name.startswith("bk0_") else \
                       (pin["y"] < (die[1] + die[3]) / 2) if name.startswith("bk1_") else True
                if side != planned or not half:
                    misplaced.append(f"{name} on {side}")
                break
    report.check("pin sides", not misplaced, f"{len(misplaced)} pins off their edge" + (f": {misplaced[:4]}" if misplaced else ""))

    check_layers(report, layout, settings, TOP_ROUTING_LAYER)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["slice", "top"])
    parser.add_argument("def_file", help="placed DEF, or the floorplan's at the top")
    parser.add_argument("--config", help="the level's flow settings (config.mk)")
    parser.add_argument("--lef", action="append", help="LEF files (default: the ASAP7 platform's and the slice's abstract)")
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    slice_views = os.environ.get("FXAGG_SLICE_VIEWS", "build/fxagg_slice")
    lefs = arguments.lef or sorted(glob.glob(os.path.join(flow_home, "platforms/asap7/lef/*.lef"))) + sorted(
        glob.glob(os.path.join(slice_views, "fxagg_slice.lef")))
    macros = read_lefs(lefs)
    settings = read_config(arguments.config)
    layout = read_def(arguments.def_file)

    report = Report()
    if arguments.level == "slice":
        check_slice(report, layout, macros, settings)
    else:
        check_top(report, layout, macros, settings)
    print(f"{report.failures} checks failed" if report.failures else "floorplan checks passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
