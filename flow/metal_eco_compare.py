#!/usr/bin/env python3
# Metal-only ECO against its base

import argparse
import re
import sys


def read_sections(path):
    """The DEF's COMPONENTS, PINS, SPECIALNETS and NETS, each as a dict of statement text by name."""
    sections = {}
    name = None
    statements = None
    current = []
    for line in open(path):
        head = re.match(r"^(COMPONENTS|PINS|SPECIALNETS|NETS)\s+\d+\s*;", line)
        if head:
            name = head.group(1)
            statements = {}
            current = []
            continue
        if name is None:
            continue
        if line.startswith(f"END {name}"):
            if current:
                store(statements, current)
            sections[name] = statements
            name = None
            continue
        if line.lstrip().startswith("- ") and current:
            store(statements, current)
            current = []
        current.append(line.rstrip("\n"))
    return sections


def store(statements, lines):
    words = lines[0].split()
    statements[words[1]] = lines


def split_net(lines):
    """A net's connections and its wiring"""
    text = " ".join(line.strip() for line in lines)
    cut = text.find(" + ")
    connections = text if cut < 0 else text[:cut]
    wiring = "" if cut < 0 else text[cut:]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)), wiring


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the base DEF")
    parser.add_argument("--final", required=True, help="the DEF of the ECO")
    parser.add_argument("--changed", required=True, help="the nets that the change file touched, one a line")
    args = parser.parse_args()

    print(f"metal_eco_compare: reading {args.base}")
    base = read_sections(args.base)
    print(f"metal_eco_compare: reading {args.final}")
    final = read_sections(args.final)
    changed = {line.strip() for line in open(args.changed) if line.strip()}
    failures = []

    # Cells, fill, pins and supply wiring stay as in the base
    for section, label in (("COMPONENTS", "cells and fill"), ("PINS", "pins"), ("SPECIALNETS", "supply wiring")):
        before = base.get(section)
        after = final.get(section)
        if before is None or after is None:
            failures.append(f"{section} missing")
            continue
        differ = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
        if differ:
            failures.append(f"{len(differ)} {label} differ, such as {', '.join(differ[:3])}")
        print(f"metal_eco_compare: {label}: {len(before)} in the base, {len(differ)} differ")

    # Nets: the changed ones must be the only ones joined anew; count the wiring that moved
    before = base.get("NETS", {})
    after = final.get("NETS", {})
    rejoined = []
    rerouted = []
    for name in sorted(set(before) | set(after)):
        old = split_net(before[name]) if name in before else ([], None)
        new = split_net(after[name]) if name in after else ([], None)
        key = name.replace("\\", "")
        if old[0] != new[0] and key not in changed:
            rejoined.append(key)
        if old[1] != new[1]:
            rerouted.append(key)
    if rejoined:
        failures.append(f"{len(rejoined)} nets outside the change are joined anew, such as {', '.join(rejoined[:3])}")
    others = [name for name in rerouted if name not in changed]
    print(f"metal_eco_compare: {len(before)} nets in the base, {len(after)} in the ECO")
    print(f"metal_eco_compare: {len(rerouted)} nets rerouted: {len(rerouted) - len(others)} of the "
          f"{len(changed)} changed nets and {len(others)} others")
    for name in others[:40]:
        print(f"metal_eco_compare:   moved {name}")

    for failure in failures:
        print(f"metal_eco_compare: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("metal_eco_compare: cells, fill, pins and supply wiring as in the base")


if __name__ == "__main__":
    main()
