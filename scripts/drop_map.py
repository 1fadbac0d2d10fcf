#!/usr/bin/env python3
# Usage: scripts/drop_map.py RUN_FOLDER VDD|VSS OUT.png [--bin UM] [--full PERCENT]
# The worst drop in each bin, from blue (none) to red (FULL percent of the
# supply and over), with a colour bar of the same scale under the map. VSS
# counts its rise above 0 V against the 0.7 V supply.
import argparse
import csv
import struct
import sys
import zlib


def fail(message):
    print(f"drop_map: FAIL ({message})")
    sys.exit(1)


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (40, 60, 160)), (0.33, (40, 170, 90)), (0.66, (235, 210, 40)), (1.0, (210, 30, 30))]
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(round(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("net", choices=["VDD", "VSS"])
    parser.add_argument("out")
    parser.add_argument("--bin", type=float, default=2.0)
    parser.add_argument("--full", type=float, default=2.4)
    args = parser.parse_args()

    path = f"{args.run}/ir/{args.net}.voltage.csv"
    points = []
    try:
        with open(path, newline="") as file:
            reader = csv.reader(file)
            header = next(reader, None)
            if header is None or [h.strip() for h in header[3:6]] != ["X location", "Y location", "Voltage"]:
                fail(f"{path}: unexpected header {header}")
            for number, row in enumerate(reader, start=2):
                try:
                    points.append((float(row[3]), float(row[4]), float(row[5])))
                except (IndexError, ValueError):
                    fail(f"{path} line {number}: not read: {row}")
    except OSError as error:
        fail(f"{path} not read: {error}")
    if not points:
        fail(f"{path} has no rows")

    supply = max(v for _, _, v in points) if args.net == "VDD" else 0.7
    drop = (lambda v: supply - v) if args.net == "VDD" else (lambda v: v)
    width = int(max(x for x, _, _ in points) / args.bin) + 1
    height = int(max(y for _, y, _ in points) / args.bin) + 1
    worst = [[None] * width for _ in range(height)]
    for x, y, v in points:
        i, j = int(y / args.bin), int(x / args.bin)
        d = drop(v)
        if worst[i][j] is None or d > worst[i][j]:
            worst[i][j] = d

    full = args.full / 100.0 * supply
    rows = []
    for i in reversed(range(height)):
        row = []
        for j in range(width):
            row.extend((255, 255, 255) if worst[i][j] is None else colour(worst[i][j] / full))
        rows.append(row)
    rows.extend([[255] * 3 * width] * 4)
    bar = []
    for j in range(width):
        bar.extend(colour(j / (width - 1)))
    rows.extend([bar] * 8)
    write_png(args.out, width, len(rows), rows)

    peak = max(d for line in worst for d in line if d is not None)
    print(f"drop_map {args.net}: worst {peak * 1000:.2f} mV ({peak / supply * 100:.2f}%), "
          f"scale 0 to {args.full}% of {supply:.3f} V, {width} x {height} bins of {args.bin} um -> {args.out}")


if __name__ == "__main__":
    main()
