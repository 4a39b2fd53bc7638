#!/usr/bin/env python3
# SLVT share of the standard cells

import argparse
import sys
from collections import Counter

from netlist import PHYSICAL_ONLY, Netlist, NetlistError


def arguments():
    parser = argparse.ArgumentParser(description="Count the SLVT cells of a netlist against a limit")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="bislig_sce")
    parser.add_argument("--limit-pct", type=float, required=True)
    return parser.parse_args()


def main():
    options = arguments()
    print(f"slvt share: reading {options.netlist}")
    try:
        netlist = Netlist(options.netlist, options.top)
    except NetlistError as error:
        print(f"slvt share: {error}")
        print("FAIL slvt share: the netlist could not be read")
        return 1

    # Count standard cells by flavour, leaving out fill, decap and tap cells and the macros
    counts = Counter()
    physical = Counter()
    others = Counter()
    for instance in netlist.instances:
        if "_ASAP7_75t_" not in instance.cell:
            others[instance.cell] += 1
        elif PHYSICAL_ONLY.match(instance.cell):
            physical[instance.cell] += 1
        else:
            counts[instance.cell.rsplit("_ASAP7_75t_", 1)[1]] += 1
    cells = sum(counts.values())
    print(f"slvt share: {len(netlist.instances)} instances, {sum(physical.values())} fill, decap and tap cells "
          f"left out, {sum(others.values())} other instances left out ({', '.join(sorted(others)) or 'none'})")
    if cells == 0:
        print("FAIL slvt share: no standard cell found")
        return 1
    names = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
    for suffix in sorted(counts, key=lambda key: -counts[key]):
        name = names.get(suffix, suffix)
        print(f"slvt share: {name:4s} {counts[suffix]:7d} cells, {100.0 * counts[suffix] / cells:5.1f}%")

    share = 100.0 * counts["SL"] / cells
    figure = f"{counts['SL']} of {cells} standard cells are SLVT, {share:.2f}% against {options.limit_pct:g}%"
    if share > options.limit_pct:
        print(f"FAIL slvt share: {figure}")
        return 1
    print(f"PASS slvt share: {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
