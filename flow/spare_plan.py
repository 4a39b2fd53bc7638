#!/usr/bin/env python3
# Spare cell plan

import argparse
import glob
import gzip
import itertools
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
import check_floorplan  # noqa: E402
from spare_reach import cell_kind  # noqa: E402

# Mix of one cluster: kind, cell, count
# Flip-flops take the design's LVT, gates its most common RVT. The AND2 clears a spare flip-flop synchronously,
# as the design resets, and the AO22 with a spare inverter on its select is the 2:1 select, which the kit lacks.
MIX = [
    ("sdf", "SDFHx1_ASAP7_75t_L", 4),
    ("and2", "AND2x2_ASAP7_75t_R", 4),
    ("nand2", "NAND2x1_ASAP7_75t_R", 3),
    ("nor2", "NOR2x1_ASAP7_75t_R", 3),
    ("inv", "INVx2_ASAP7_75t_R", 4),
    ("aoi21", "AOI21x1_ASAP7_75t_R", 2),
    ("aoi22", "AOI22x1_ASAP7_75t_R", 1),
    ("oai21", "OAI21x1_ASAP7_75t_R", 2),
    ("oai22", "OAI22x1_ASAP7_75t_R", 1),
    ("xor2", "XOR2x2_ASAP7_75t_R", 1),
    ("xnor2", "XNOR2x2_ASAP7_75t_R", 1),
    ("ao22", "AO22x1_ASAP7_75t_R", 1),
    ("buf", "BUFx2_ASAP7_75t_R", 1),
    ("bufx4", "BUFx4_ASAP7_75t_R", 1),
]
TIES = [("tiehi", "TIEHIx1_ASAP7_75t_R"), ("tielo", "TIELOx1_ASAP7_75t_R")]

# Inputs of a spare flip-flop, all on the tie-low net: no clock, no scan, data 0
FLOP_TIES = {"CLK": 0, "D": 0, "SE": 0, "SI": 0}

# Reach targets (um) and the allowance for the spread of a cluster and the moves of legalisation
GATE_REACH = 30.0
FLOP_REACH = 40.0
ALLOWANCE = 4.0

# A cluster for every LOGIC_SHARE logic cells of a region at most
LOGIC_SHARE = 1500

def regions(design):
    """Standard-cell regions: the band of rows across the die and each row span of the two macro banks"""
    dbu = design["dbu"]
    spans = {}
    for x0, y, x1, _ in design["rows"]:
        spans.setdefault(y, []).append((x0 / dbu, x1 / dbu))
    heights = sorted(spans)
    row_height = (heights[1] - heights[0]) / dbu
    core_x0 = min(x0 for row in spans.values() for x0, _ in row)
    core_x1 = max(x1 for row in spans.values() for _, x1 in row)
    wide = [y for y in heights if max(x1 - x0 for x0, x1 in spans[y]) > (core_x1 - core_x0) / 2]
    band = (wide[0] / dbu, wide[-1] / dbu + row_height)
    found = [("band", core_x0, core_x1, band[0], band[1])]
    for bank, rows in (("south", [y for y in heights if y / dbu < band[0]]),
                       ("north", [y for y in heights if y / dbu >= band[1]])):
        y0, y1 = rows[0] / dbu, rows[-1] / dbu + row_height
        for x0, x1 in sorted(set(span for y in rows for span in spans[y])):
            found.append((f"{bank} {x0:.1f}-{x1:.1f}", x0, x1, y0, y1))
    return found


def grid(region, count, reach):
    """Cluster points on an nx x ny grid over a region: the fewest that reach every point, and at least count"""
    _, x0, x1, y0, y1 = region
    width, height = x1 - x0, y1 - y0
    best = None
    for nx in range(1, 40):
        for ny in range(1, 40):
            half_diagonal = math.hypot(width / nx / 2, height / ny / 2)
            if half_diagonal > reach or nx * ny < count:
                continue
            key = (nx * ny, half_diagonal)
            if best is None or key < best[0]:
                best = (key, nx, ny)
    _, nx, ny = best
    return [(x0 + (i + 0.5) * width / nx, y0 + (j + 0.5) * height / ny) for j in range(ny) for i in range(nx)]


def clear_of_blockages(point, blockages, region, margin=2.5):
    """The point, moved along x out of any placement blockage that holds it, to the nearer side in the region"""
    x, y = point
    _, x0, x1, _, _ = region
    for bx0, by0, bx1, by1 in blockages:
        if bx0 < x < bx1 and by0 < y < by1:
            sides = [side for side in (bx0 - margin, bx1 + margin) if x0 + margin <= side <= x1 - margin]
            if not sides:
                sys.exit(f"spare_plan: the cluster point {x:.3f} {y:.3f} lies in a placement blockage with no "
                         f"room beside it in its region")
            x = min(sides, key=lambda side: abs(side - x))
    return x, y


def read_cells(path, lefs):
    design = check_floorplan.read_def(path)
    dbu = design["dbu"]
    cells = []
    for name, component in design["components"].items():
        kind = cell_kind(name, component["master"])
        if kind not in ("flop", "logic") or component["x"] is None:
            continue
        width, height = lefs.get(component["master"], {"size": (0.0, 0.0)})["size"]
        cells.append((kind, component["x"] / dbu + width / 2, component["y"] / dbu + height / 2))
    return cells


def leakage_tables(paths, masters):
    """The state-dependent leakage entries (pW, condition) of each cell"""
    found = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            master = match.group(1)
            if master not in masters:
                continue
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            found[master] = re.findall(r"leakage_power\s*\(\s*\)\s*\{\s*value\s*:\s*([\d.eE+-]+)\s*;\s*"
                                       r"when\s*:\s*\"([^\"]*)\"", body)
    missing = sorted(set(masters) - set(found))
    if missing:
        sys.exit(f"spare_plan: no leakage in the Liberty files for {', '.join(missing)}")
    return found


def tied_leakage(entries, inputs):
    names = sorted({name for _, when in entries for name in re.findall(r"[A-Za-z_]\w*", when)})
    free = [name for name in names if name not in inputs]
    compiled = [(float(value), compile(re.sub(r"!\s*([A-Za-z_]\w*)", r"(1-\1)", when).replace("*", "&")
                                       .replace("+", "|"), "when", "eval")) for value, when in entries]
    states = []
    for values in itertools.product((0, 1), repeat=len(free)):
        scope = dict(inputs, **dict(zip(free, values)))
        matched = [value for value, code in compiled if eval(code, {}, scope)]
        if matched:
            states.append(sum(matched))
    if not states:
        sys.exit(f"spare_plan: no leakage state matches the ties {inputs}")
    return sum(states) / len(states) / 1000.0


def input_pins(lefs, master):
    return [name for name, pin in lefs[master]["pins"].items()
            if pin["direction"] == "INPUT" and pin["use"] == "SIGNAL"]


def main():
    parser = argparse.ArgumentParser(description="Derive the spare clusters from the floorplan and the placement")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan")
    parser.add_argument("--placed", required=True, help="DEF of a placement, for the logic of each region")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib-tt", nargs="+", required=True, help="Liberty files at TT")
    parser.add_argument("--lib-ss", nargs="+", required=True, help="Liberty files at SS")
    parser.add_argument("--out", required=True)
    parser.add_argument("--source", default="run L", help="the layout whose floorplan and placement are read")
    args = parser.parse_args()

    lefs = check_floorplan.read_lefs(args.lef)
    floorplan = check_floorplan.read_def(args.floorplan)
    cells = read_cells(args.placed, lefs)
    print(f"spare_plan: {sum(kind == 'logic' for kind, _, _ in cells)} logic cells and "
          f"{sum(kind == 'flop' for kind, _, _ in cells)} flip-flops in {args.placed}", file=sys.stderr)

    masters = [master for _, master, _ in MIX] + [master for _, master in TIES]
    tables_tt = leakage_tables(glob_libs(args.lib_tt), masters)
    tables_ss = leakage_tables(glob_libs(args.lib_ss), masters)

    # Tie each gate's inputs to the constant at which it leaks least at TT
    ties = {}
    for kind, master, _ in MIX:
        if kind == "sdf":
            ties[kind] = (0, dict(FLOP_TIES))
            continue
        pins = input_pins(lefs, master)
        level = min((0, 1), key=lambda value: tied_leakage(tables_tt[master], {pin: value for pin in pins}))
        ties[kind] = (level, {pin: level for pin in pins})

    # Place clusters on a grid in each region
    reach = GATE_REACH - ALLOWANCE
    clusters = []
    table = []
    for region in regions(floorplan):
        name, x0, x1, y0, y1 = region
        logic = sum(1 for kind, x, y in cells if kind == "logic" and x0 <= x <= x1 and y0 <= y <= y1)
        flops = sum(1 for kind, x, y in cells if kind == "flop" and x0 <= x <= x1 and y0 <= y <= y1)
        points = grid(region, math.ceil(logic / LOGIC_SHARE), reach)
        dbu = floorplan["dbu"]
        blockages = [tuple(value / dbu for value in box) for box in floorplan["blockages"]]
        points = [clear_of_blockages(point, blockages, region) for point in points]
        table.append((name, x1 - x0, y1 - y0, logic, flops, len(points)))
        clusters.extend((x, y, name) for x, y in points)
    clusters.sort(key=lambda point: (round(point[1], 1), point[0]))

    # Judge the points against the placement
    def worst(kind, targets):
        return max(min(math.hypot(x - tx, y - ty) for tx, ty, _ in targets) for k, x, y in cells if k == kind)

    print(f"spare_plan: {len(clusters)} clusters; farthest logic cell {worst('logic', clusters):.1f} um and "
          f"farthest flip-flop {worst('flop', clusters):.1f} um from a cluster point", file=sys.stderr)

    # Cost of the spares at TT and SS
    tied_inputs = {master: ties[kind][1] for kind, master, _ in MIX}
    tied_inputs.update({master: {} for _, master in TIES})
    leakage_tt = {master: tied_leakage(tables_tt[master], inputs) for master, inputs in tied_inputs.items()}
    leakage_ss = {master: tied_leakage(tables_ss[master], inputs) for master, inputs in tied_inputs.items()}
    per_cluster = [(kind, master, count) for kind, master, count in MIX] + [(kind, master, 1) for kind, master in TIES]
    area = sum(lefs[master]["size"][0] * lefs[master]["size"][1] * count for _, master, count in per_cluster)
    print(f"spare_plan: a cluster holds {sum(count for _, _, count in per_cluster)} cells, {area:.3f} um2, "
          f"{sum(leakage_tt[m] * c for _, m, c in per_cluster):.3f} nW at TT and "
          f"{sum(leakage_ss[m] * c for _, m, c in per_cluster):.3f} nW at SS", file=sys.stderr)
    print(f"spare_plan: all clusters {area * len(clusters):.1f} um2", file=sys.stderr)
    for kind, master, count in per_cluster:
        width, height = lefs[master]["size"]
        print(f"spare_plan:   {kind:6s} {master:22s} {count}  {width * height:.4f} um2  "
              f"{leakage_tt[master]:8.4f} nW TT  {leakage_ss[master]:8.4f} nW SS  inputs at "
              f"{ties.get(kind, ('-',))[0]}", file=sys.stderr)
    for name, width, height, logic, flops, count in table:
        print(f"spare_plan:   region {name:18s} {width:6.1f} x {height:5.1f} um  {logic:6d} logic cells  "
              f"{flops:5d} flip-flops  {count:2d} clusters", file=sys.stderr)

    with open(args.out, "w") as handle:
        handle.write(f"# Generated by flow/spare_plan.py from the floorplan and the placement of {args.source}; "
                     "do not edit\n")
        handle.write("# cell KIND MASTER COUNT TIE: each input of a spare goes to the tie-low (0) or tie-high (1) net\n")
        for kind, master, count in MIX:
            handle.write(f"cell {kind} {master} {count} {ties[kind][0]}\n")
        for kind, master in TIES:
            handle.write(f"tie {kind} {master}\n")
        handle.write("# cluster INDEX X Y (um), in its region\n")
        for index, (x, y, region) in enumerate(clusters):
            handle.write(f"cluster {index:02d} {x:.3f} {y:.3f} {region.replace(' ', '_')}\n")
    print(f"spare_plan: {args.out}", file=sys.stderr)


def glob_libs(patterns):
    paths = sorted(path for pattern in patterns for path in glob.glob(pattern))
    if not paths:
        sys.exit(f"spare_plan: no Liberty file matches {' '.join(patterns)}")
    return paths


if __name__ == "__main__":
    main()
