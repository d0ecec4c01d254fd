#!/usr/bin/env python3
"""Draw a static IR drop map from the sign-off's voltage CSV as a small PNG."""
import argparse
import csv
import struct
import sys
import zlib


def png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def colour(fraction):
    # Dark blue through green and yellow to red at the full scale.
    stops = [(0.0, (20, 20, 90)), (0.33, (30, 150, 80)), (0.66, (230, 210, 40)), (1.0, (200, 20, 20))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, required=True, help="rail voltage of VDD in V")
    parser.add_argument("--ground", action="store_true", help="the net is a ground: drop is the voltage itself")
    parser.add_argument("--scale", type=float, default=3.0, help="full scale of the colours, percent of supply")
    parser.add_argument("--bin", type=float, default=1.0, help="pixel size in um")
    args = parser.parse_args()

    points = []
    with open(args.csv) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = volts if args.ground else args.supply - volts
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        sys.exit(f"drop_map: {args.csv} holds no points")

    width = int(max(x for x, _, _ in points) / args.bin) + 1
    height = int(max(y for _, y, _ in points) / args.bin) + 1
    worst = [0.0] * (width * height)
    for x, y, drop in points:
        index = (height - 1 - int(y / args.bin)) * width + int(x / args.bin)
        worst[index] = max(worst[index], drop)
    full = args.scale / 100.0 * args.supply
    pixels = []
    for drop in worst:
        pixels.extend(colour(drop / full) if drop > 0 else (255, 255, 255))
    png(args.png, width, height, pixels)

    x, y, drop = max(points, key=lambda point: point[2])
    print(f"drop_map: worst {drop * 1000:.1f} mV ({100 * drop / args.supply:.2f}%) at ({x:.1f}, {y:.1f}) um, "
          f"scale 0 to {args.scale}% -> {args.png}")


if __name__ == "__main__":
    main()
