#!/usr/bin/env python3
# Reach of the spare cells

import argparse
import re
import sys

import numpy

# Cells that a fix never changes: fill, decap, taps, ties, SRAMs, hold delay cells, the clock tree and the spares
NOT_LOGIC = re.compile(r"^(FILLER|DECAP|TAPCELL|TIE|HB|fakeram)")
NOT_LOGIC_NAME = re.compile(r"^(spare_|clkbuf_|clkload|hold)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def cell_kind(name, master):
    """flop or logic for the design's own cells, spare_flop, spare_gate or spare_tie for spares, else None"""
    name = name.replace("\\", "")
    if name.startswith("spare_"):
        return "spare_tie" if master.startswith("TIE") else "spare_flop" if master.startswith("SDF") else "spare_gate"
    if master.startswith("SDF"):
        return "flop"
    if NOT_LOGIC.match(master) or NOT_LOGIC_NAME.match(name):
        return None
    return "logic"


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_cells(path, sizes):
    """Centre (um) of every placed cell of the DEF, by kind"""
    cells = {}
    dbu = None
    inside = False
    for line in open(path):
        if dbu is None and line.startswith("UNITS DISTANCE MICRONS"):
            dbu = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = COMPONENT.match(line)
            if not match:
                continue
            name, master, x, y = match.groups()
            kind = cell_kind(name, master)
            if kind is None:
                continue
            if master not in sizes:
                sys.exit(f"spare reach: no LEF size for {master}")
            width, height = sizes[master]
            cells.setdefault(kind, []).append((name, float(x) / dbu + width / 2, float(y) / dbu + height / 2))
    if dbu is None or not inside:
        sys.exit(f"spare reach: {path} has no units or no components")
    return cells


def nearest(targets, sources):
    """Distance from each target to its nearest source, and that source's index"""
    points = numpy.array([(x, y) for _, x, y in sources])
    distances = numpy.empty(len(targets))
    for start in range(0, len(targets), 4096):
        chunk = numpy.array([(x, y) for _, x, y in targets[start:start + 4096]])
        gaps = numpy.hypot(chunk[:, None, 0] - points[None, :, 0], chunk[:, None, 1] - points[None, :, 1])
        distances[start:start + len(chunk)] = gaps.min(axis=1)
    return distances


def main():
    parser = argparse.ArgumentParser(description="Distance of every flip-flop and logic cell to its nearest spare")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--flop-limit", type=float, required=True, help="um")
    parser.add_argument("--gate-limit", type=float, required=True, help="um")
    parser.add_argument("--drop-cluster", help="leave out the spares of this cluster, for a test")
    parser.add_argument("--expect-fail", action="store_true")
    args = parser.parse_args()

    print(f"spare reach: reading {args.def_path}", flush=True)
    cells = read_cells(args.def_path, read_sizes(args.lef))
    if args.drop_cluster:
        prefix = f"spare_{args.drop_cluster}_"
        for kind in ("spare_flop", "spare_gate", "spare_tie"):
            cells[kind] = [cell for cell in cells.get(kind, []) if not cell[0].startswith(prefix)]
        print(f"spare reach: edit  spares of cluster {args.drop_cluster} left out")
    labels = {"flop": "flip-flops", "logic": "logic cells", "spare_flop": "spare flip-flops",
              "spare_gate": "spare gates", "spare_tie": "spare tie cells"}
    counts = {kind: len(cells.get(kind, [])) for kind in labels}
    print("spare reach: " + ", ".join(f"{count} {labels[kind]}" for kind, count in counts.items()))

    failed = False
    if not all(counts.values()):
        print("FAIL spare reach: the DEF lacks a kind of cell that the check needs")
        failed = True
    else:
        for kind, spare, limit in (("flop", "spare_flop", args.flop_limit), ("logic", "spare_gate", args.gate_limit)):
            distances = nearest(cells[kind], cells[spare])
            worst = int(distances.argmax())
            over = int((distances > limit).sum())
            name, x, y = cells[kind][worst]
            target = labels[spare][:-1]
            print(f"spare reach: {labels[kind]} to the nearest {target}: worst {distances[worst]:.2f} um "
                  f"({name} at {x:.1f} {y:.1f}), 99th percentile {numpy.percentile(distances, 99):.2f} um, "
                  f"mean {distances.mean():.2f} um, {over} over {limit:g} um")
            if over:
                print(f"FAIL spare reach: {over} {labels[kind]} lie over {limit:g} um from a {target}")
                failed = True
    if not failed:
        print(f"PASS spare reach: every flip-flop within {args.flop_limit:g} um of a spare flip-flop and every logic "
              f"cell within {args.gate_limit:g} um of a spare gate")
    if args.expect_fail:
        print("spare reach: failed, as expected" if failed else "FAIL spare reach: the test input passed")
        return 0 if failed else 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
