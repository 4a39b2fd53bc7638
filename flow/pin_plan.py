#!/usr/bin/env python3
"""Pin plan of a layout: every signal pin's layer and rectangle, read from its DEF"""

import argparse
import re
import sys
from pathlib import Path

PIN = re.compile(r"^\s*- (\S+) \+ NET \S+(.*?);", re.S | re.M)
LAYER = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACE = re.compile(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF of the layout whose pins are kept")
    parser.add_argument("--run", required=True, help="the name of that layout's run, for the file's title")
    parser.add_argument("--out", required=True)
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

    with open(args.out, "w") as handle:
        handle.write(f"# Signal pins of run {args.run}, in database units from the die's SW corner\n")
        handle.write(f"# Written by flow/pin_plan.py from that run's final DEF; do not edit\n")
        for row in rows:
            handle.write("\t".join(str(value) for value in row) + "\n")
    print(f"pin_plan: {len(rows)} signal pins of run {args.run} written to {args.out}")


if __name__ == "__main__":
    main()
