#!/usr/bin/env python3
"""Supply-drop map of one rail as a small PNG."""

import argparse
import csv
import struct
import sys
import zlib


def read_points(path):
    points = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        wanted = {"X location", "Y location", "Voltage"}
        if reader.fieldnames is None or not wanted <= set(reader.fieldnames):
            sys.exit(f"ir_map: {path} lacks the columns {sorted(wanted)}")
        for number, row in enumerate(reader, start=2):
            try:
                points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
            except (TypeError, ValueError):
                sys.exit(f"ir_map: {path} line {number} does not parse: {row}")
    if not points:
        sys.exit(f"ir_map: {path} holds no points")
    return points


def colour(fraction):
    # Blue through green and yellow to red
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 180, 90)), (0.66, (240, 220, 40)), (1.0, (220, 40, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\0" + bytes(value for pixel in row for value in pixel) for row in pixels)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("csv", help="voltage file of one rail (Instance,Terminal,Layer,X,Y,Voltage)")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage at the sources (V)")
    parser.add_argument("--ground", action="store_true", help="the rail is the ground, so its drop is its rise above 0 V")
    parser.add_argument("--width", type=int, default=480, help="picture width in pixels")
    parser.add_argument("--block", type=int, default=4, help="pixels a side of each binned square")
    args = parser.parse_args()

    # Bin the worst drop of each square
    points = read_points(args.csv)
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    x0, x1, y0, y1 = min(xs), max(xs), min(ys), max(ys)
    columns = max(2, args.width // args.block)
    scale = (columns - 1) / max(x1 - x0, 1e-6)
    rows = max(2, int((y1 - y0) * scale) + 1)
    worst = [[None] * columns for _ in range(rows)]
    for x, y, volts in points:
        drop = volts if args.ground else args.supply - volts
        column = int((x - x0) * scale)
        row = rows - 1 - int((y - y0) * scale)
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop

    # Colour from zero to the worst drop, grey where no point falls
    peak = max(value for row in worst for value in row if value is not None)
    squares = [[(235, 235, 235) if value is None else colour(max(0.0, value) / peak if peak > 0 else 0.0)
                for value in row] for row in worst]
    pixels = [[pixel for pixel in row for _ in range(args.block)] for row in squares for _ in range(args.block)]
    width = columns * args.block
    height = rows * args.block
    write_png(args.png, width, height, pixels)
    print(f"ir_map: {len(points)} points, worst drop {peak * 1000:.2f} mV "
          f"({100 * peak / args.supply:.3f}% of {args.supply} V), {width} x {height} px into {args.png}")


if __name__ == "__main__":
    main()
