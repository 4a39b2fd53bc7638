#!/usr/bin/env python3
# Static IR drop map

import argparse
import csv
import re
import struct
import sys
import tomllib
import zlib

import numpy

from grid_tracks import read_layout, recorded_run, rst_table

# 5 x 7 glyphs, one hex byte a row, bit 4 the leftmost column
GLYPHS = {
    " ": "00000000000000", ".": "00000000000C0C", ",": "000000000C0408", ":": "000C0C000C0C00",
    "(": "02040808080402", ")": "08040202020408", "%": "18190204081303", "-": "0000001F000000",
    "+": "0004041F040400", "=": "00001F001F0000", "/": "00010204081000", "_": "0000000000001F",
    "[": "0E08080808080E", "]": "0E02020202020E", "$": "040F140E051E04", "x": "0000110A040A11",
    "0": "0E11131519110E", "1": "040C040404040E", "2": "0E11010204081F", "3": "1F02040201110E",
    "4": "02060A121F0202", "5": "1F101E0101110E", "6": "0608101E11110E", "7": "1F010204080808",
    "8": "0E11110E11110E", "9": "0E11110F01020C",
    "A": "0E1111111F1111", "B": "1E11111E11111E", "C": "0E11101010110E", "D": "1C12111111121C",
    "E": "1F10101E10101F", "F": "1F10101E101010", "G": "0E11101711110F", "H": "1111111F111111",
    "I": "0E04040404040E", "J": "0702020202120C", "K": "11121418141211", "L": "1010101010101F",
    "M": "111B1515111111", "N": "11111915131111", "O": "0E11111111110E", "P": "1E11111E101010",
    "Q": "0E11111115120D", "R": "1E11111E141211", "S": "0F10100E01011E", "T": "1F040404040404",
    "U": "1111111111110E", "V": "111111110A0A04", "W": "1111111515150A", "X": "11110A040A1111",
    "Y": "1111110A040404", "Z": "1F01020408101F",
    "a": "00000E010F110F", "b": "1010161911111E", "c": "00000E1010110E", "d": "01010D1311110F",
    "e": "00000E111F100E", "f": "0609081C080808", "g": "000F11110F010E", "h": "10101619111111",
    "i": "04000C0404040E", "j": "0200060202120C", "k": "10101214181412", "l": "0C04040404040E",
    "m": "00001A15151111", "n": "00001619111111", "o": "00000E1111110E", "p": "00001E111E1010",
    "q": "00000D130F0101", "r": "00001619101010", "s": "00000E100E011E", "t": "08081C08080906",
    "u": "0000111111130D", "v": "000011110A0A04", "w": "0000111115150A", "y": "000011110F010E",
    "z": "00001F0204081F",
}
WHITE = (255, 255, 255)
GREY = (150, 150, 150)
MARK = (255, 0, 255)


def fail(message):
    sys.exit(f"ir_map: {message}")


def supply_volts(log):
    """The supply that the drop solver used, from its report."""
    for line in open(log):
        found = re.match(r"\s*Supply voltage\s*:\s*([0-9.eE+-]+)\s*V", line)
        if found:
            return float(found.group(1))
    fail(f"{log} states no supply voltage")


def read_drops(path, net, supply):
    """Pin names, places and drops in mV from sign-off's voltage file of one net."""
    names, xs, ys, values = [], [], [], []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            names.append(row["Instance"].replace("\\", ""))
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            values.append(((supply - volts) if net == "VDD" else volts) * 1000.0)
    if not values:
        fail(f"{path} holds no voltage")
    return names, numpy.array(xs), numpy.array(ys), numpy.array(values)


def colour(fraction):
    """Blue through green and yellow to red for 0 to 1."""
    stops = numpy.array([[0, 0, 128], [0, 96, 255], [0, 200, 120], [255, 230, 0], [230, 0, 0]], dtype=float)
    position = numpy.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
    part = (position - low)[..., None]
    return (stops[low] * (1 - part) + stops[low + 1] * part).astype(numpy.uint8)


def text(image, x, y, string, size=2, ink=WHITE):
    """Write a string with its top left corner at pixel (x, y)."""
    for index, character in enumerate(string):
        glyph = GLYPHS.get(character)
        if glyph is None:
            fail(f"no glyph for {character!r}")
        for row in range(7):
            bits = int(glyph[2 * row:2 * row + 2], 16)
            for column in range(5):
                if bits & (0x10 >> column):
                    top, left = y + row * size, x + (index * 6 + column) * size
                    image[max(top, 0):top + size, max(left, 0):left + size] = ink
    return len(string) * 6 * size


def rectangle(image, x0, y0, x1, y1, ink, width=1):
    image[y0:y0 + width, x0:x1 + 1] = ink
    image[y1 - width + 1:y1 + 1, x0:x1 + 1] = ink
    image[y0:y1 + 1, x0:x0 + width] = ink
    image[y0:y1 + 1, x1 - width + 1:x1 + 1] = ink


def ring(image, cx, cy, radius, ink, width=2):
    top, left = max(int(cy - radius) - 1, 0), max(int(cx - radius) - 1, 0)
    window = image[top:int(cy + radius) + 2, left:int(cx + radius) + 2]
    rows, columns = numpy.ogrid[top:top + window.shape[0], left:left + window.shape[1]]
    distance = numpy.sqrt((rows - cy) ** 2 + (columns - cx) ** 2)
    window[(distance <= radius) & (distance > radius - width)] = ink


def write_png(path, image, note):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"tEXt", b"Comment\x00" + note.encode()))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the static drop of each rail from a sign-off run and report the worst pins")
    parser.add_argument("--signoff", required=True, help="sign-off's folder of the block, with ir/VDD.voltage.csv and ir/VSS.voltage.csv")
    parser.add_argument("--layout", required=True, help="the layout's results folder, with 6_final.def")
    parser.add_argument("--lef", required=True, nargs="+", help="the macros' LEF files")
    parser.add_argument("--bumps", required=True, help="the bump table (flow/bumps.csv)")
    parser.add_argument("--sources", required=True, help="the feed points given to sign-off (signoff/bumps.toml)")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad size in um")
    parser.add_argument("--limit-pct", type=float, default=3.0, help="the drop limit in percent of the supply")
    parser.add_argument("--power-factor", type=float, default=1.25, help="the power, as a multiple of the workload's, at which the limit holds")
    parser.add_argument("--bin", type=float, default=1.0, help="bin size in um")
    parser.add_argument("--scale", type=int, default=3, help="pixels a bin")
    parser.add_argument("--records", required=True, help="the run records (runs/), with the recorded figures")
    parser.add_argument("--level", required=True, help="the sign-off level, as named in the records (bislig_sce)")
    parser.add_argument("--verdicts", required=True, help="the recorded run's verdict lines, whose title names the run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Name the run, and read the layout, the bumps and the feed points
    run = recorded_run(args.records, args.level, args.verdicts, args.signoff, f"{args.layout}/6_final.def")
    layout, _, _ = read_layout(f"{args.layout}/6_final.def", args.lef)
    die = layout["die"]
    macros = [box for name, master, box in layout["outlines"]]
    bumps = [row for row in csv.DictReader(line for line in open(args.bumps) if not line.startswith("#"))]
    with open(args.sources, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    supply = supply_volts(f"{args.signoff}/ir/VDD.log")
    limit_mv = supply * args.limit_pct / 100.0 / args.power_factor * 1000.0
    print(f"ir_map: {len(macros)} macros, {len(bumps)} bumps, supply {supply:.3f} V, "
          f"full scale {limit_mv:.2f} mV ({args.limit_pct}% at {args.power_factor} times the power)", file=sys.stderr)

    # Lay out the picture: a title strip, the two rails side by side, and the scale below
    columns = int(numpy.ceil((die[2] - die[0]) / args.bin))
    rows = int(numpy.ceil((die[3] - die[1]) / args.bin))
    pixel = args.scale / args.bin
    panel_width, panel_height = columns * args.scale, rows * args.scale
    margin, title, footer = 16, 44, 110
    width = 2 * panel_width + 3 * margin
    height = title + panel_height + footer
    image = numpy.full((height, width, 3), 24, dtype=numpy.uint8)

    def place(x, y, left):
        return int(round(left + (x - die[0]) * pixel)), int(round(title + panel_height - 1 - (y - die[1]) * pixel))

    results = []
    for number, net in enumerate(("VDD", "VSS")):
        names, xs, ys, values = read_drops(f"{args.signoff}/ir/{net}.voltage.csv", net, supply)
        worst = int(numpy.argmax(values))
        drop, percent = values[worst], values[worst] / supply / 10.0
        scaled, scaled_percent = drop * args.power_factor, percent * args.power_factor
        verdict = "met" if scaled_percent <= args.limit_pct else "EXCEEDED"
        print(f"ir_map: {net} worst {drop:.2f} mV ({percent:.2f}%) at {names[worst]} ({xs[worst]:.3f}, {ys[worst]:.3f}) over {len(values)} pins", file=sys.stderr)
        print(f"ir_map: {net} at {args.power_factor} times the power {scaled:.2f} mV ({scaled_percent:.2f}%), limit {args.limit_pct}%: {verdict}", file=sys.stderr)
        results.append((net, f"{drop:.2f} mV ({percent:.2f}%)", f"{scaled:.2f} mV ({scaled_percent:.2f}%)",
                        f"``{names[worst]}``", f"{xs[worst]:.3f}, {ys[worst]:.3f}"))

        # Bin the worst drop of each bin, leaving out pins inside macros
        inside = numpy.zeros(len(values), dtype=bool)
        for x0, y0, x1, y1 in macros:
            inside |= (xs >= x0) & (xs <= x1) & (ys >= y0) & (ys <= y1)
        grid = numpy.full((rows, columns), -1.0)
        column = numpy.clip(((xs - die[0]) / args.bin).astype(int), 0, columns - 1)
        row = numpy.clip(((ys - die[1]) / args.bin).astype(int), 0, rows - 1)
        numpy.maximum.at(grid, (row[~inside], column[~inside]), values[~inside])
        panel = colour(grid / limit_mv)
        panel[grid < 0] = (60, 60, 60)
        panel[grid > limit_mv] = WHITE
        panel = panel[::-1].repeat(args.scale, axis=0).repeat(args.scale, axis=1)
        left = margin + number * (panel_width + margin)
        image[title:title + panel_height, left:left + panel_width] = panel

        # Outline the macros
        for x0, y0, x1, y1 in macros:
            a, b = place(x0, y1, left)
            c, d = place(x1, y0, left)
            image[b:d + 1, a:c + 1] = (75, 75, 75)
            rectangle(image, a, b, c, d, (200, 200, 200))

        # Mark the bumps, the rail's own as white rings, and its feed points
        for bump in bumps:
            cx, cy = place(float(bump["x_um"]), float(bump["y_um"]), left)
            own = bump["net"] == net
            ring(image, cx, cy, args.pad / 2 * pixel, WHITE if own else GREY, 3 if own else 1)
            image[cy - 1:cy + 2, cx - 6:cx + 7] = WHITE if own else GREY
            image[cy - 6:cy + 7, cx - 1:cx + 2] = WHITE if own else GREY
            if own:
                text(image, cx - len(bump["bump"]) * 3, cy + int(args.pad / 2 * pixel) + 4, bump["bump"], 1)
        for layer, x, y in sources.get(net, []):
            px, py = place(x, y, left)
            image[py - 1:py + 2, px - 1:px + 2] = WHITE

        # Mark the worst pin
        wx, wy = place(xs[worst], ys[worst], left)
        ring(image, wx, wy, 14, MARK, 3)
        image[wy - 1:wy + 2, wx - 22:wx - 8] = MARK
        image[wy - 1:wy + 2, wx + 9:wx + 23] = MARK
        label = f"{drop:.1f} mV"
        label_x = wx + 26 if wx + 26 + len(label) * 12 < left + panel_width else wx - 26 - len(label) * 12
        image[wy - 9:wy + 9, label_x - 3:label_x + len(label) * 12 + 1] = (24, 24, 24)
        text(image, label_x, wy - 7, label, 2, MARK)

        # Frame the panel and write its title
        rectangle(image, left - 1, title - 1, left + panel_width, title + panel_height, (200, 200, 200))
        text(image, left, 12, f"{net}: worst {drop:.1f} mV ({percent:.2f}%), {scaled:.1f} mV ({scaled_percent:.2f}%) at "
                              f"{args.power_factor:g}x power", 2)

    # Draw the scale in mV, with a tick every 2 mV
    bar_left, bar_top, bar_width, bar_height = margin, title + panel_height + 20, 2 * panel_width + margin, 18
    ramp = colour(numpy.linspace(0.0, 1.0, bar_width))
    image[bar_top:bar_top + bar_height, bar_left:bar_left + bar_width] = ramp[None, :, :]
    step = 2.0
    tick = 0.0
    while tick <= limit_mv + 1e-9:
        x = bar_left + int(round(tick / limit_mv * (bar_width - 1)))
        image[bar_top + bar_height:bar_top + bar_height + 6, x - 1:x + 1] = WHITE
        label = f"{tick:g}"
        text(image, x - len(label) * 6, bar_top + bar_height + 10, label, 2)
        tick += step
    text(image, bar_left + bar_width + 8 - 5 * 12, bar_top + bar_height + 10, "   mV", 2)
    legend = [f"Static drop, worst pin of each {args.bin:g} um bin, full scale {limit_mv:.1f} mV = {args.limit_pct:g}% at {args.power_factor:g}x power",
              "Rings: bumps (white: the rail itself, grey: the other rail)  Dots: feed points  Magenta: worst pin  Boxes: SRAMs"]
    for line, words in enumerate(legend):
        text(image, bar_left, bar_top + bar_height + 36 + 22 * line, words, 2)

    note = f"Generated by flow/ir_map.py from run {run}"
    write_png(args.out, image, note)
    print(f"ir_map: wrote {args.out}", file=sys.stderr)
    print(f".. Printed by flow/ir_map.py from the sign-off run of run {run}\n")
    print(rst_table(("Rail", "Worst drop", f"At {args.power_factor:g}x power", "Worst pin", "Place (um)"), results))


if __name__ == "__main__":
    main()
