#!/usr/bin/env python3
# SRAM views without power tables

import argparse
import os
import re
import sys


def without_group(text, name):
    """The Liberty text less every group of this name, braces matched."""
    pieces = []
    position = 0
    pattern = re.compile(r"\b" + name + r"\s*\([^)]*\)\s*\{")
    while True:
        found = pattern.search(text, position)
        if not found:
            pieces.append(text[position:])
            return "".join(pieces), len(pieces) - 1
        pieces.append(text[position:found.start()])
        depth = 1
        index = found.end()
        while depth:
            if index >= len(text):
                sys.exit(f"macro_power_views: unbalanced braces in a {name} group")
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        position = index


def main():
    parser = argparse.ArgumentParser(description="Write SRAM Liberty views whose power tables are removed")
    parser.add_argument("--out", required=True, help="folder of the views")
    parser.add_argument("libs", nargs="+", help="the kit's Liberty views of the SRAMs")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    for path in args.libs:
        text = open(path).read()

        # Remove the placeholder energies, so that each macro counts only the specification's estimate
        text, removed = without_group(text, "internal_power")
        text = re.sub(r"(\bcell_leakage_power\s*:\s*)[-\d.eE+]+", r"\g<1>0", text)
        if removed == 0:
            sys.exit(f"macro_power_views: {path} has no internal_power group")
        target = os.path.join(args.out, os.path.basename(path))
        with open(target, "w") as handle:
            handle.write(f"/* Written by flow/macro_power_views.py from {os.path.basename(path)}, power tables removed */\n")
            handle.write(text)
        print(f"macro_power_views: {target}: {removed} power groups removed")


main()
