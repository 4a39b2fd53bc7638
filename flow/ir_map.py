#!/usr/bin/env python3
# Static IR drop map

import argparse
import csv
import struct
import sys
import zlib

import numpy


def drops(path, supply):
    """Arrays of x, y and drop in mV from sign-off's voltage file of one net."""
    xs, ys, values = [], [], []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            values.append(abs(supply - float(row["Voltage"])) * 1000.0)
    if not values:
        sys.exit(f"ir_map: {path} holds no voltage")
    return numpy.array(xs), numpy.array(ys), numpy.array(values)


def colour(fraction):
    """Blue through green and yellow to red for 0 to 1."""
    stops = numpy.array([[0, 0, 128], [0, 96, 255], [0, 200, 120], [255, 230, 0], [230, 0, 0]], dtype=float)
    position = numpy.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
    part = (position - low)[..., None]
    return (stops[low] * (1 - part) + stops[low + 1] * part).astype(numpy.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the worst static drop of each bin, VDD on the left, VSS on the right")
    parser.add_argument("--ir", required=True, help="sign-off's ir folder, with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--limit-mv", type=float, required=True, help="the drop that maps to full red")
    parser.add_argument("--bin", type=float, default=1.0, help="bin size in um")
    parser.add_argument("--scale", type=int, default=2, help="pixels a bin")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    columns = int(numpy.ceil(args.width / args.bin))
    rows = int(numpy.ceil(args.height / args.bin))
    panels = []
    for net, supply in (("VDD", 0.7), ("VSS", 0.0)):
        xs, ys, values = drops(f"{args.ir}/{net}.voltage.csv", supply)
        grid = numpy.full((rows, columns), -1.0)
        column = numpy.clip((xs / args.bin).astype(int), 0, columns - 1)
        row = numpy.clip((ys / args.bin).astype(int), 0, rows - 1)
        numpy.maximum.at(grid, (row, column), values)
        print(f"ir_map: {net} worst {values.max():.1f} mV over {len(values)} pins")

        # Draw empty bins (macros, halos) in grey, north up
        image = colour(grid / args.limit_mv)
        image[grid < 0] = (60, 60, 60)
        panels.append(image[::-1])

    gap = numpy.full((rows, 4, 3), 255, dtype=numpy.uint8)
    image = numpy.concatenate([panels[0], gap, panels[1]], axis=1)
    image = image.repeat(args.scale, axis=0).repeat(args.scale, axis=1)
    write_png(args.out, image)
    print(f"ir_map: wrote {args.out}")


main()
