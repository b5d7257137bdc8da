#!/usr/bin/env python3
"""Draws the static drop of one supply net from the sign-off's voltage table as a PNG map.

Each pixel takes the worst drop among the cell pins inside it, from white (no drop) through
yellow to red (the scale's top). Bump pads are drawn as squares around each group of feed points
of the bump file (green for the net's own, grey for the other rail), and hardened blocks as grey
outlines.
"""
import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path


class InputError(Exception):
    pass


def read_voltages(path, supply):
    points = []
    with open(path, newline="") as table:
        reader = csv.DictReader(table)
        needed = {"X location", "Y location", "Voltage"}
        if reader.fieldnames is None or not needed <= set(reader.fieldnames):
            raise InputError(f"{path}: no columns {sorted(needed)}")
        for row in reader:
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (TypeError, ValueError):
                raise InputError(f"{path}: line {reader.line_num} is not a figure: {row}")
            drop = supply - volts if supply > 0 else volts
            points.append((x, y, drop))
    if not points:
        raise InputError(f"{path}: no pin voltages")
    return points


def read_bumps(path):
    rails = {}
    net = None
    for line in Path(path).read_text().splitlines():
        start = re.match(r"\s*sources\.(\w+)\s*=", line)
        if start:
            net = start.group(1)
            rails[net] = []
        point = re.match(r'\s*\["\w+",\s*([-\d.]+),\s*([-\d.]+)\]', line)
        if point and net:
            rails[net].append((float(point.group(1)), float(point.group(2))))
    if not rails:
        raise InputError(f"{path}: no sources")
    return rails


def group_points(points, reach):
    groups = []
    for x, y in sorted(points):
        for group in groups:
            if abs(group[0] - x) <= reach and abs(group[1] - y) <= reach:
                group[2].append((x, y))
                break
        else:
            groups.append([x, y, [(x, y)]])
    boxes = []
    for _, _, members in groups:
        xs = [x for x, _ in members]
        ys = [y for _, y in members]
        boxes.append(((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))
    return boxes


def read_blocks(def_path, master):
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    die = tuple(int(value) / units for value in die.groups())
    blocks = [(int(x) / units, int(y) / units) for x, y in
              re.findall(rf"- \S+ {master} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text)]
    return die, blocks


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    if fraction < 0.5:
        return (255, 255, int(255 * (1 - 2 * fraction)))
    return (255, int(255 * (2 - 2 * fraction)), 0)


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    Path(path).write_bytes(png)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="NET.voltage.csv of the sign-off's drop check")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, required=True, help="the net's voltage, 0 for a ground net")
    parser.add_argument("--vdd", type=float, default=0.7, help="the supply that a drop is a share of")
    parser.add_argument("--net", required=True)
    parser.add_argument("--size", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--def", dest="def_path", help="layout, for the die and hardened blocks")
    parser.add_argument("--block", default="fxagg_slice")
    parser.add_argument("--block-size", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--bumps", help="bump file with sources.NET lists")
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--scale", type=float, help="drop in mV at full red (default: the worst)")
    parser.add_argument("--um-per-pixel", type=float, default=1.0)
    args = parser.parse_args()

    try:
        points = read_voltages(args.voltages, args.supply)
        blocks = []
        if args.def_path:
            (x0, y0, x1, y1), blocks = read_blocks(args.def_path, args.block)
            if blocks and not args.block_size:
                raise InputError(f"{args.def_path}: {len(blocks)} {args.block} blocks, and no --block-size")
        elif args.size:
            x0, y0, x1, y1 = 0.0, 0.0, args.size[0], args.size[1]
        else:
            raise InputError("give --def or --size")
        rails = read_bumps(args.bumps) if args.bumps else {}
        if args.bumps and args.net not in rails:
            raise InputError(f"{args.bumps}: no sources.{args.net}")
    except (InputError, OSError, AttributeError) as error:
        print(f"drop map: {error}", file=sys.stderr)
        return 2

    step = args.um_per_pixel
    width = int((x1 - x0) / step) + 1
    height = int((y1 - y0) / step) + 1
    worst = [None] * (width * height)
    for x, y, drop in points:
        column = int((x - x0) / step)
        row = height - 1 - int((y - y0) / step)
        if 0 <= column < width and 0 <= row < height:
            index = row * width + column
            if worst[index] is None or drop > worst[index]:
                worst[index] = drop
    top = max(drop for _, _, drop in points)
    scale = args.scale / 1000 if args.scale else top

    pixels = bytearray(b"\xd8" * (width * height * 3))
    for index, drop in enumerate(worst):
        if drop is not None:
            pixels[index * 3:index * 3 + 3] = bytes(colour(drop / scale))

    def outline(cx0, cy0, cx1, cy1, rgb):
        left, right = int((cx0 - x0) / step), int((cx1 - x0) / step)
        bottom, upper = height - 1 - int((cy0 - y0) / step), height - 1 - int((cy1 - y0) / step)
        for column in range(max(left, 0), min(right, width - 1) + 1):
            for row in (bottom, upper):
                if 0 <= row < height:
                    pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(rgb)
        for row in range(max(upper, 0), min(bottom, height - 1) + 1):
            for column in (left, right):
                if 0 <= column < width:
                    pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(rgb)

    for bx, by in blocks:
        outline(bx, by, bx + args.block_size[0], by + args.block_size[1], (90, 90, 90))
    for net, feeds in rails.items():
        rgb = (0, 150, 0) if net == args.net else (120, 120, 120)
        for cx, cy in group_points(feeds, args.pad):
            half = args.pad / 2
            outline(cx - half, cy - half, cx + half, cy + half, rgb)

    write_png(args.png, pixels, width, height)
    print(f"drop map: {args.net} worst {top * 1000:.2f} mV ({top / args.vdd * 100:.3f}%), "
          f"full red at {scale * 1000:.2f} mV, {len(points)} pins, {width} x {height} pixels, "
          f"{len(blocks)} blocks, {sum(len(group_points(f, args.pad)) for f in rails.values())} bumps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
