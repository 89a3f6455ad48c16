"""Draw a rail's static drop from sign-off's voltage table as a PNG map.

usage: ir_map.py VOLTAGE_CSV NET SUPPLY_VOLTS OUTPUT_PNG [--scale FACTOR] [--pixel UM]
"""
import argparse
import csv
import struct
import sys
import zlib


def colour(fraction):
    # blue through green and yellow to red
    stops = [(0.0, (20, 40, 160)), (0.35, (30, 170, 90)), (0.7, (240, 220, 40)), (1.0, (210, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("net")
    parser.add_argument("supply", type=float)
    parser.add_argument("output")
    parser.add_argument("--scale", type=float, default=1.0)
    parser.add_argument("--pixel", type=float, default=1.0)
    args = parser.parse_args()

    points = []
    with open(args.table) as table:
        for row in csv.DictReader(table):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (KeyError, ValueError):
                sys.exit(f"ir_map: unreadable row in {args.table}: {row}")
            drop = args.supply - volts if args.net != "VSS" else volts
            points.append((x, y, drop * args.scale))
    if not points:
        sys.exit(f"ir_map: {args.table} holds no points")

    width = int(max(p[0] for p in points) / args.pixel) + 1
    height = int(max(p[1] for p in points) / args.pixel) + 1
    worst = [[None] * width for _ in range(height)]
    for x, y, drop in points:
        column = int(x / args.pixel)
        line = height - 1 - int(y / args.pixel)
        if worst[line][column] is None or drop > worst[line][column]:
            worst[line][column] = drop

    peak = max(p[2] for p in points)
    limit = peak if peak > 0 else 1.0
    rows = []
    for line in worst:
        pixels = []
        for drop in line:
            pixels.extend((0, 0, 0) if drop is None else colour(max(0.0, drop) / limit))
        rows.append(pixels)
    write_png(args.output, width, height, rows)
    print(f"ir_map: {args.net} worst drop {1000 * peak:.2f} mV ({100 * peak / args.supply:.3f}% of {args.supply} V)"
          f" with the power scaled by {args.scale}, {len(points)} points, {width} x {height} pixels of {args.pixel} um,"
          f" red at the worst drop; {args.output}")


if __name__ == "__main__":
    main()
