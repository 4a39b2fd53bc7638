#!/usr/bin/env python3
"""Pin plan of a layout: every signal pin's layer and rectangle, read from its DEF

With --die, the plan is fitted to another outline: each pin keeps its edge, layer, size and the order along its
edge, the south edge keeps its distances from the south-west corner, and the pins of the west and east edges move
into the spans that --west and --east give, on their layers' tracks."""

import argparse
import re
import sys
from pathlib import Path

PIN = re.compile(r"^\s*- (\S+) \+ NET \S+(.*?);", re.S | re.M)
LAYER = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACE = re.compile(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def section_die(text):
    found = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
    if not found:
        sys.exit("pin_plan: the DEF has no DIEAREA from the origin")
    return int(found.group(1)), int(found.group(2))


def fit(rows, die, new_die, west, east, tracks):
    """Move the pins of the west and east edges into their spans on the new outline, keeping their order"""
    grid = {}
    for entry in tracks:
        layer, offset, step = entry.split(":")
        grid[layer] = (int(offset), int(step))
    edges = {"west": [], "east": [], "south": []}
    for row in rows:
        name, layer, x1, y1, x2, y2 = row
        if x1 == 0:
            edges["west"].append(row)
        elif x2 == die[0]:
            edges["east"].append(row)
        elif y1 == 0:
            edges["south"].append(row)
        else:
            sys.exit(f"pin_plan: pin {name} is on no west, east or south edge")
    fitted = []
    for name, layer, x1, y1, x2, y2 in edges["south"]:
        if x2 > new_die[0]:
            sys.exit(f"pin_plan: south pin {name} lies beyond the new outline")
        fitted.append((name, layer, x1, y1, x2, y2))
    for edge, (low, high) in (("west", west), ("east", east)):
        pins = sorted(edges[edge], key=lambda row: (row[3] + row[5]) / 2)
        if not pins:
            continue
        centres = [(row[3] + row[5]) / 2 for row in pins]
        span = centres[-1] - centres[0]
        low, high = round(low * 1000), round(high * 1000)
        # Keep the spacing where the pins fit, else shrink it; centre the group in the span in either case
        scale = min(1.0, (high - low - 2 * max(step for _, step in grid.values())) / span) if span else 1.0
        start = (low + high) / 2 - scale * span / 2
        last = None
        for row, centre in zip(pins, centres):
            name, layer, x1, y1, x2, y2 = row
            if layer not in grid:
                sys.exit(f"pin_plan: no tracks given for {layer} of {name}")
            offset, step = grid[layer]
            target = start + scale * (centre - centres[0])
            track = offset + round((target - offset) / step) * step
            while last is not None and track <= last:
                track += step
            if track < low or track > high:
                sys.exit(f"pin_plan: {edge} pin {name} falls outside its span at {track / 1000:.3f} um")
            half = (y2 - y1) // 2
            if edge == "east":
                x1, x2 = new_die[0] - (x2 - x1), new_die[0]
            fitted.append((name, layer, x1, track - half, x2, track - half + (y2 - y1)))
            last = track
        print(f"pin_plan: {len(pins)} {edge} pins from y {fitted[-len(pins)][3] / 1000:.3f} to "
              f"{fitted[-1][5] / 1000:.3f} um, spacing scaled by {scale:.4f}")
    return fitted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF of the layout whose pins are kept")
    parser.add_argument("--run", required=True, help="the name of that layout's run, for the file's title")
    parser.add_argument("--out", required=True)
    parser.add_argument("--die", nargs=2, type=int, metavar=("WIDTH", "HEIGHT"),
                        help="the outline to fit the plan to, in database units")
    parser.add_argument("--west", nargs=2, type=float, metavar=("LOW", "HIGH"), help="span of the west pins (um)")
    parser.add_argument("--east", nargs=2, type=float, metavar=("LOW", "HIGH"), help="span of the east pins (um)")
    parser.add_argument("--tracks", nargs="+", default=["M4:12:48", "M6:16:64"],
                        help="LAYER:OFFSET:STEP of the horizontal pin layers' tracks, in database units")
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit(f"pin_plan: {args.def_file} has no PINS section")
    rows = []
    for match in PIN.finditer(section.group(2)):
        name, body = match.group(1), match.group(2)
        if "+ SPECIAL" in body or "USE POWER" in body or "USE GROUND" in body:
            continue
        layers = LAYER.findall(body)
        place = PLACE.search(body)
        if len(layers) != 1 or not place or place.group(4) != "N":
            sys.exit(f"pin_plan: pin {name} is not one rectangle placed N: {body.strip()}")
        layer, x1, y1, x2, y2 = layers[0]
        x, y = int(place.group(2)), int(place.group(3))
        rows.append((name, layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))
    if not rows:
        sys.exit(f"pin_plan: {args.def_file} has no signal pin")

    title = f"# Signal pins of run {args.run}, in database units from the die's SW corner\n"
    if args.die:
        if not (args.west and args.east):
            sys.exit("pin_plan: --die needs --west and --east")
        rows = fit(rows, section_die(text), args.die, args.west, args.east, args.tracks)
        title = (f"# Signal pins of run {args.run}, fitted to a die of {args.die[0] / 1000:.3f} x "
                 f"{args.die[1] / 1000:.3f} um: west pins in y {args.west[0]} to {args.west[1]} um, east pins in "
                 f"y {args.east[0]} to {args.east[1]} um,\n# each on its edge and layer and in the same order along "
                 f"its edge, in database units from the die's SW corner\n")
    with open(args.out, "w") as handle:
        handle.write(title)
        handle.write(f"# Written by flow/pin_plan.py from that run's final DEF; do not edit\n")
        for row in rows:
            handle.write("\t".join(str(value) for value in row) + "\n")
    print(f"pin_plan: {len(rows)} signal pins of run {args.run} written to {args.out}")


if __name__ == "__main__":
    main()
