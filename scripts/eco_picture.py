#!/usr/bin/env python3
"""Picture of the ECO's route against the frozen route (PNG).

Reads the NETS of the frozen final DEF and of the ECO's DEF with
eco/def_wires.py, sorts each signal net of the ECO as kept (its routing
statements equal the frozen ones, router patches aside) or rewired, and
draws the die from above: wire of kept nets in grey, darker where there is
more of it, wire of rewired nets in red over it, and the SRAM macros framed
in blue. Each pixel is --pixel um square. The figures printed are the net
and wire-length counts of both kinds.
"""

import argparse
import os
import re
import struct
import sys
import zlib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
import def_wires  # noqa: E402


def points_of(shape):
    tokens = shape.split()
    if not tokens or "RECT" in tokens or "VIRTUAL" in tokens:
        return []
    return [tuple(int(v) for v in t.strip("()").split()[:2])
            for t in re.findall(r"\([^)]*\)", shape)]


def draw(grid, shapes, step, width, height):
    """Add the wire length (DEF units) of each statement to the pixels it crosses."""
    total = 0
    for shape in shapes:
        points = points_of(shape)
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            length = abs(x1 - x0) + abs(y1 - y0)
            total += length
            count = max(1, length // step)
            for k in range(count + 1):
                x = x0 + (x1 - x0) * k // count
                y = y0 + (y1 - y0) * k // count
                col, row = x // step, y // step
                if 0 <= col < width and 0 <= row < height:
                    grid[row * width + col] += length / (count + 1)
    return total


def png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF files with the macros' sizes")
    parser.add_argument("--pixel", type=float, default=0.5, help="pixel size in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, _, nets_a = def_wires.read(args.frozen)
    units_b, comps_b, nets_b = def_wires.read(args.eco)
    if units != units_b:
        def_wires.fail(f"DEF units differ: {units} and {units_b}")
    step = max(1, round(args.pixel * units))
    x_max = y_max = 0
    for _, _, shapes in nets_b.values():
        for shape in shapes:
            for x, y in points_of(shape):
                x_max, y_max = max(x_max, x), max(y_max, y)
    if x_max == 0 or y_max == 0:
        def_wires.fail(f"{args.eco}: no routed wire found")
    width, height = x_max // step + 1, y_max // step + 1
    kept_grid = [0.0] * (width * height)
    new_grid = [0.0] * (width * height)
    counts = {"kept": 0, "kept, with router patches": 0, "rewired": 0}
    lengths = dict.fromkeys(counts, 0)
    for name, (pins, use, shapes) in nets_b.items():
        if use in ("POWER", "GROUND") or not shapes:
            continue
        old = nets_a.get(name)
        if old is not None and shapes == old[2]:
            kind = "kept"
        elif old is not None and set(old[2]) < set(shapes) and all(
                "RECT" in extra.split() for extra in set(shapes) - set(old[2])):
            kind = "kept, with router patches"
        else:
            kind = "rewired"
        counts[kind] += 1
        lengths[kind] += draw(new_grid if kind == "rewired" else kept_grid, shapes, step, width, height)

    sizes = def_wires.cell_sizes(args.lef, units) if args.lef else {}
    frames = []
    for name, (master, place) in comps_b.items():
        if master in sizes and place is not None and not master.endswith(("_L", "_R", "_SL")) \
                and "ASAP7" not in master:
            w, h = sizes[master]
            if place[2] in ("E", "W", "FE", "FW"):
                w, h = h, w
            x, y = int(place[0]), int(place[1])
            frames.append((x // step, y // step, (x + w) // step, (y + h) // step))

    full = 12.0 * step  # wire length in a pixel drawn at full shade
    rows = []
    for row in range(height - 1, -1, -1):
        line = bytearray()
        for col in range(width):
            kept = min(1.0, kept_grid[row * width + col] / full)
            new = min(1.0, new_grid[row * width + col] / full)
            if new > 0:
                shade = int(230 - 150 * new)
                line += bytes((235, shade // 3, shade // 3))
            else:
                grey = int(250 - 150 * kept)
                line += bytes((grey, grey, grey))
        rows.append(line)
    for x0, y0, x1, y1 in frames:
        for x in range(max(0, x0), min(width, x1 + 1)):
            for y in (y0, y1):
                if 0 <= y < height:
                    rows[height - 1 - y][3 * x:3 * x + 3] = b"\x20\x50\xa0"
        for y in range(max(0, y0), min(height, y1 + 1)):
            for x in (x0, x1):
                if 0 <= x < width:
                    rows[height - 1 - y][3 * x:3 * x + 3] = b"\x20\x50\xa0"
    png(args.out, width, height, rows)
    for kind in counts:
        print(f"eco_picture: {kind}: {counts[kind]} signal nets, {lengths[kind] / units:.0f} um of wire")
    print(f"eco_picture: {len(frames)} macros framed; {width} x {height} pixels of {step / units:g} um written to {args.out}")


if __name__ == "__main__":
    main()
