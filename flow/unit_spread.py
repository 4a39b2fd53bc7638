#!/usr/bin/env python3
# Placement of the units against their planned regions

import argparse
import fnmatch
import os
import re
import sys
import time

import numpy

from ir_map import rectangle, text, write_png

# Cells without a unit name, by instance name
LEFT_OUT = [
    ("logic without a unit name", re.compile(r"_\d+_$")),
    ("hold cells", re.compile(r"hold\d+$")),
    ("repair buffers", re.compile(r"(rebuffer|remap|load_slew|split|wire)\d+$")),
    ("port buffers", re.compile(r"(input|output|port_buffer)\d+$")),
    ("clock tree", re.compile(r"clk(buf|load|inv)_")),
    ("spare cells", re.compile(r"spare_")),
    ("scan-out gates", re.compile(r"scan_out_gate_")),
]
PHYSICAL_ONLY = re.compile(r"(FILLER|DECAP|TAPCELL)")

# A unit is flagged when the median of its cells lies outside its region, or when fewer of its cells than this
# share lie inside it.
MIN_INSIDE = 0.75

PIN_SIDE = {"N": "west", "FS": "west", "FN": "east", "S": "east"}

# Colours of the units in the plan's order, then of the wrappers by kind
# The plan lists the drain's control, the drain, the issue pipeline, the accumulator and the eight lanes first, so
# they get white, the brightest colours and one clear hue a lane.
PALETTE = [
    (255, 255, 255), (255, 200, 150), (240, 50, 230), (0, 150, 150),
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48), (145, 30, 180), (70, 240, 240),
    (250, 150, 200),
    (255, 255, 128), (220, 190, 255), (170, 255, 195), (0, 255, 128), (200, 80, 80), (255, 250, 200),
    (120, 120, 255), (128, 128, 0), (200, 200, 200),
]
WRAPPER_PALETTE = [(125, 95, 135), (140, 120, 90), (90, 110, 150), (200, 160, 120), (95, 135, 115)]
SMALL_UNIT = 200
BACKGROUND = (0, 0, 0)
CORE = (22, 22, 22)
UNNAMED = (60, 60, 60)
OUTLINE = (160, 160, 160)


def fail(message):
    sys.exit(f"unit_spread: {message}")


def progress(message):
    print(f"unit_spread: {message}", flush=True)


def read_lefs(paths):
    """Size of each LEF macro and the height of its site, in microns."""
    sizes, sites = {}, {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no LEF {path}")
        macro = site = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, site = words[1], None
            elif words[0] == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if macro is not None:
                    sizes[macro] = size
                elif site is not None:
                    sites[site] = size
            elif words[0] == "END" and len(words) == 2 and words[1] in (macro, site):
                macro = site = None
    return sizes, sites


COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s*(.*?)\s*;\s*$")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)\b")
ROW = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")


def read_def(path):
    """Database units, die, rows and components (name, master, x, y, orientation) of a DEF."""
    if not os.path.isfile(path):
        fail(f"no DEF {path}")
    units = die = None
    rows = []
    components = []
    declared = None
    inside = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if inside:
                if line.startswith("END COMPONENTS"):
                    inside = False
                    break
                found = COMPONENT.match(line)
                placed = PLACEMENT.search(found.group(3)) if found else None
                if placed is None:
                    fail(f"{path}:{number}: unparsed COMPONENTS line: {line.strip()}")
                components.append((found.group(1).replace("\\", ""), found.group(2), int(placed.group(2)),
                                   int(placed.group(3)), placed.group(4)))
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                found = re.match(r"DIEAREA\s+\(\s*0\s+0\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)\s*;", line)
                if found is None:
                    fail(f"{path}:{number}: unparsed DIEAREA line: {line.strip()}")
                die = (int(found.group(1)), int(found.group(2)))
            elif line.startswith("ROW "):
                found = ROW.match(line)
                if found is None:
                    fail(f"{path}:{number}: unparsed ROW line: {line.strip()}")
                rows.append((found.group(1), int(found.group(2)), int(found.group(3)), int(found.group(4)),
                             int(found.group(6))))
            elif line.startswith("COMPONENTS "):
                declared = int(line.split()[1])
                inside = True
    if units is None or die is None or declared is None or inside or not rows:
        fail(f"{path} lacks its units, die area, rows or a complete COMPONENTS section")
    if len(components) != declared:
        fail(f"{path} declares {declared} components and holds {len(components)}")
    return units, (die[0] / units, die[1] / units), rows, components


def glob_pattern(pattern):
    """Instance name pattern in which only * is a wildcard, since names hold brackets."""
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


def read_plan(path):
    if not os.path.isfile(path):
        fail(f"no plan {path}")
    # Join each line that begins with + to the one above
    statements = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if words and words[0] == "+":
            if not statements:
                fail(f"{path}:{number}: a continued line without a line above")
            statements[-1][1].extend(words[1:])
        elif words:
            statements.append((number, words))

    units, wrappers, sides, regions = [], [], [], []
    for number, words in statements:
        line = " ".join(words)
        where = f"{path}:{number}"
        try:
            if words[0] == "unit" and len(words) >= 3:
                units.append((words[1], [(pattern, glob_pattern(pattern)) for pattern in words[2:]]))
            elif words[0] == "wrappers" and len(words) >= 2:
                wrappers += words[1:]
            elif words[0] == "side" and len(words) >= 3:
                if any(name == words[1] for name, _ in sides):
                    fail(f"{where}: the side {words[1]} is given twice")
                sides.append((words[1], words[2:]))
            elif words[0] == "region" and len(words) == 7:
                box = tuple(float(value) for value in words[3:7])
                if box[0] >= box[2] or box[1] >= box[3]:
                    fail(f"{where}: empty rectangle")
                regions.append((where, words[1], words[2], "box", box))
            elif words[0] == "channel" and len(words) == 4:
                regions.append((where, words[1], words[2], "channel", float(words[3])))
            elif words[0] == "with" and len(words) == 4:
                regions.append((where, words[1], words[2], "with", words[3]))
            else:
                fail(f"{where}: unparsed plan line: {line.strip()}")
        except ValueError:
            fail(f"{where}: unparsed number in: {line.strip()}")
    if sides and not wrappers:
        fail(f"{path}: sides without a wrappers line")
    return units, (wrappers, sides), regions


def macro_outlines(components, sizes, dbu):
    """Outline in microns and pin side of every macro, by wrapper name."""
    macros = {}
    for name, master, x, y, orient in components:
        if not master.startswith("fakeram"):
            continue
        if master not in sizes:
            fail(f"no LEF size of {master}")
        if orient not in PIN_SIDE:
            fail(f"{name} stands {orient}, so its pin side is unknown")
        width, height = sizes[master]
        x0, y0 = x / dbu, y / dbu
        macros[name.rsplit(".", 1)[0]] = {"master": master, "box": (x0, y0, x0 + width, y0 + height),
                                          "side": PIN_SIDE[orient]}
    return macros


def unit_regions(level, units, regions, macros, core):
    """Rectangles of each unit at the level."""
    mine = [region for region in regions if region[1] == level]
    if not mine:
        levels = sorted({region[1] for region in regions})
        fail(f"the plan has no regions of the level {level} (it has {', '.join(levels)})")
    boxes = {name: [] for name in units}
    borrowed = []
    for where, _, selector, kind, value in mine:
        chosen = [name for name in units if fnmatch.fnmatchcase(name, selector)]
        if not chosen:
            fail(f"{where}: {selector} names no unit")
        for name in chosen:
            if kind == "box":
                boxes[name].append(value)
                continue
            if kind == "with":
                if value not in boxes:
                    fail(f"{where}: {value} is no unit of the plan")
                borrowed.append((where, name, value))
                continue
            wrapper = name.split(".", 1)[0]
            if wrapper not in macros:
                fail(f"{where}: {name} has no macro, so it has no channel")
            x0, y0, x1, y1 = macros[wrapper]["box"]
            if macros[wrapper]["side"] == "east":
                boxes[name].append((x1, y0, x1 + value, y1))
            else:
                boxes[name].append((x0 - value, y0, x0, y1))

    # Lend each unit's own rectangles to the units placed with it
    own = {name: list(rects) for name, rects in boxes.items()}
    for where, name, other in borrowed:
        if not own[other]:
            fail(f"{where}: {other} has no region of its own at the level {level} to lend to {name}")
        boxes[name] += [rect for rect in own[other] if rect not in boxes[name]]
    for name, rects in boxes.items():
        if not rects:
            fail(f"the unit {name} has no region at the level {level}")
        for rect in rects:
            if rect[0] < core[0] - 0.01 or rect[1] < core[1] - 0.01 or rect[2] > core[2] + 0.01 \
                    or rect[3] > core[3] + 0.01:
                fail(f"a region of {name} at the level {level} reaches outside the core: {box_text(rect)}")
    return boxes


def core_box(rows, sites, dbu):
    """Core rectangle in microns, from the rows and their sites."""
    for site, *_ in rows:
        if site not in sites:
            fail(f"no LEF size of the site {site}")
    return (min(row[1] for row in rows) / dbu, min(row[2] for row in rows) / dbu,
            max(row[1] + row[3] * row[4] for row in rows) / dbu,
            max(row[2] / dbu + sites[row[0]][1] for row in rows))


def add_wrappers(units, wrapper_plan, macros):
    """The plan's units followed by one unit for each wrapper whose macro matches, or one for each side of each
    such wrapper, and the names of those units."""
    wrapper_patterns, sides = wrapper_plan
    wrappers = sorted(name for name in macros if any(fnmatch.fnmatchcase(name, pattern) for pattern in wrapper_patterns))
    for pattern in wrapper_patterns:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in macros):
            fail(f"the wrapper pattern {pattern} of the plan names no macro")
    if sides:
        added = [(f"{name}.{side}", [(f"{name}.{pattern}", glob_pattern(f"{name}.{pattern}")) for pattern in patterns])
                 for name in wrappers for side, patterns in sides]
    else:
        added = [(name, [(name + ".*", glob_pattern(name + ".*"))]) for name in wrappers]
    wrappers = [name for name, _ in added]
    units = units + added
    names = [name for name, _ in units]
    if len(set(names)) != len(names):
        fail("the plan names a unit twice")
    return units, wrappers


def wrapper_kind(name):
    """Name of a wrapper unit with its index as a wildcard, such as u_acc_*.read for u_acc_0_1.read."""
    return re.sub(r"_\d+(_\d+)?(?=(\.\w+)?$)", "_*", name)


def unit_of(name, units):
    """First unit of the plan whose pattern matches an instance name, with that pattern, or None."""
    return next(((unit, written) for unit, patterns in units for written, pattern in patterns if pattern.match(name)),
                None)


def placement_flag(xs, ys, rects):
    """Share of the cell centres inside the rectangles, and out, low or nothing."""
    share = inside(xs, ys, rects).mean()
    centred = inside(numpy.array([numpy.median(xs)]), numpy.array([numpy.median(ys)]), rects)[0]
    return share, "" if centred and share >= MIN_INSIDE else ("out" if not centred else "low")


def box_text(box):
    return "{:.1f}-{:.1f} x {:.1f}-{:.1f}".format(box[0], box[2], box[1], box[3])


def inside(xs, ys, rects):
    mask = numpy.zeros(len(xs), dtype=bool)
    for x0, y0, x1, y1 in rects:
        mask |= (xs >= x0) & (xs <= x1) & (ys >= y0) & (ys <= y1)
    return mask


def picture(path, title, core, die, macros, cells, unit_names, colours, regions, legend):
    width = 1600
    scale = (width - 40) / die[0]
    plot_height = int(round(die[1] * scale))
    columns = 4
    legend_rows = (len(legend) + columns - 1) // columns
    height = 20 + 30 + plot_height + 20 + legend_rows * 22 + 20
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:] = BACKGROUND
    top = 50

    def pixel(x, y):
        return int(round(20 + x * scale)), int(round(top + (die[1] - y) * scale))

    # Draw the core, the cells without a unit, then the units from the largest
    # A unit of fewer than SMALL_UNIT cells is drawn at least 3 px square, since a row is about 1.3 px high.
    left, bottom = pixel(core[0], core[1])
    right, upper = pixel(core[2], core[3])
    image[upper:bottom, left:right] = CORE
    for x0, y0, x1, y1 in cells[None]:
        a, b = pixel(x0, y1)
        c, d = pixel(x1, y0)
        image[b:max(d, b + 1), a:max(c, a + 1)] = UNNAMED
    for name in sorted(unit_names, key=lambda name: -len(cells[name])):
        least = 3 if len(cells[name]) < SMALL_UNIT else 1
        for x0, y0, x1, y1 in cells[name]:
            a, b = pixel(x0, y1)
            c, d = pixel(x1, y0)
            image[b:max(d, b + least), a:max(c, a + least)] = colours[name]

    # Outline the planned regions, then the macros with their wrapper names
    for name, rects, ink in regions:
        for x0, y0, x1, y1 in rects:
            a, b = pixel(x0, y1)
            c, d = pixel(x1, y0)
            rectangle(image, a, b, c, d, ink, 2)
    for name, macro in sorted(macros.items()):
        x0, y0, x1, y1 = macro["box"]
        a, b = pixel(x0, y1)
        c, d = pixel(x1, y0)
        rectangle(image, a, b, c, d, OUTLINE, 2)
        label = name[2:] if name.startswith("u_") else name
        text(image, a + 4, b + 4, label, 1, OUTLINE)

    text(image, 20, 16, title, 2, OUTLINE)
    for index, (label, ink) in enumerate(legend):
        x = 20 + (index // legend_rows) * ((width - 40) // columns)
        y = top + plot_height + 20 + (index % legend_rows) * 22
        image[y:y + 14, x:x + 24] = ink
        text(image, x + 32, y, label, 2, OUTLINE)
    write_png(path, image, title)


def main():
    parser = argparse.ArgumentParser(description="Spread of each unit's cells in a final DEF against the plan")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--level", required=True, help="sign-off level, the plan's level column")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of the standard cells and macros")
    parser.add_argument("--out", help="file for the table")
    parser.add_argument("--picture", help="PNG of the standard cells coloured by unit")
    parser.add_argument("--regions", default="", help="comma-separated units whose regions the picture outlines")
    parser.add_argument("--run", help="layout run that made the DEF, for the titles")
    parser.add_argument("--check", action="store_true", help="fail when a unit is flagged")
    args = parser.parse_args()
    started = time.time()

    # Read the plan and the views
    units, wrapper_plan, regions = read_plan(args.plan)
    sizes, sites = read_lefs(args.lef)
    progress(f"reading {args.def_path}")
    dbu, die, rows, components = read_def(args.def_path)
    progress(f"{len(components)} components read in {time.time() - started:.1f} s")

    # Take the core from the rows and the macros from their masters
    core = core_box(rows, sites, dbu)
    macros = macro_outlines(components, sizes, dbu)
    units, wrappers = add_wrappers(units, wrapper_plan, macros)
    unit_names = [name for name, _ in units]
    boxes = unit_regions(args.level, unit_names, regions, macros, core)

    # Sort the standard cells into units, first match of the plan's order
    members = {name: [] for name in unit_names}
    left_out = {label: 0 for label, _ in LEFT_OUT}
    left_out["other cells without a unit name"] = 0
    unmatched = []
    used = set()
    physical = 0
    for name, master, x, y, orient in components:
        if master.startswith("fakeram"):
            unit = unit_of(name, units)
            if unit is not None:
                used.add(unit)
            continue
        if PHYSICAL_ONLY.match(master):
            physical += 1
            continue
        if master not in sizes:
            fail(f"no LEF size of {master}, the master of {name}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cell = (x / dbu, y / dbu, x / dbu + width, y / dbu + height)
        if "." in name:
            unit = unit_of(name, units)
            if unit is None:
                unmatched.append(name)
            else:
                members[unit[0]].append(cell)
                used.add(unit)
            continue
        for label, pattern in LEFT_OUT:
            if pattern.match(name):
                left_out[label] += 1
                break
        else:
            left_out["other cells without a unit name"] += 1
    if unmatched:
        fail(f"{len(unmatched)} cells with a unit name match no unit of the plan, such as {unmatched[0]}")
    for name in unit_names:
        if not members[name]:
            fail(f"the unit {name} of the plan has no cells in {args.def_path}")
    for name, patterns in units:
        for pattern, _ in patterns:
            if (name, pattern) not in used:
                fail(f"the pattern {pattern} of the unit {name} matches no cell of {args.def_path}")

    # Measure each unit
    made = f", run {args.run}" if args.run else ""
    lines = [f"Units of {args.level}{made} against {args.plan}", f"DEF {os.path.abspath(args.def_path)}",
             f"A unit is flagged when its median lies outside its region or under {MIN_INSIDE:.0%} of its cells "
             "lie inside it. x and y are cell centres in um.", ""]
    header = "{:<16} {:>6}  {:>23}  {:>23}  {:>7}  {:<4}  {}".format(
        "Unit", "Cells", "x p10 / median / p90", "y p10 / median / p90", "Inside", "Flag", "Region")
    lines += [header, "-" * len(header)]
    flagged = []
    for name in unit_names:
        cells = numpy.array(members[name])
        xs = (cells[:, 0] + cells[:, 2]) / 2
        ys = (cells[:, 1] + cells[:, 3]) / 2
        x10, x50, x90 = numpy.percentile(xs, [10, 50, 90])
        y10, y50, y90 = numpy.percentile(ys, [10, 50, 90])
        share, flag = placement_flag(xs, ys, boxes[name])
        if flag:
            flagged.append(name)
        lines.append("{:<16} {:>6}  {:>6.1f} / {:>6.1f} / {:>5.1f}  {:>6.1f} / {:>6.1f} / {:>5.1f}  {:>6.1%}  {:<4}  {}"
                     .format(name, len(cells), x10, x50, x90, y10, y50, y90, share, flag,
                             " + ".join(box_text(box) for box in boxes[name])))
    counted = sum(len(cells) for cells in members.values())
    lines += ["", f"{counted} cells in {len(unit_names)} units, {sum(left_out.values())} cells without a unit name "
              f"left out, {physical} fill and tap cells and {len(macros)} macros not counted:"]
    lines += [f"  {label:<34} {count:>6}" for label, count in left_out.items()]
    lines += ["", "Macros (um), for the plan's rectangles:"]
    lines += [f"  {name:<12} {macro['master']:<16} {box_text(macro['box'])}, pins {macro['side']}"
              for name, macro in sorted(macros.items())]
    lines += ["  core         {:<16} {}".format("", box_text(core))]
    lines += ["", f"{len(flagged)} of {len(unit_names)} units flagged" + (f": {', '.join(flagged)}" if flagged else "")]
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write(report)
        progress(f"table written to {args.out}")

    # Draw the picture, wrappers coloured by their kind
    if args.picture:
        kinds = {name: wrapper_kind(name) for name in wrappers}
        colours, legend = {}, []
        for name in unit_names:
            key = kinds.get(name, name)
            if key not in colours:
                if key in kinds.values():
                    colours[key] = WRAPPER_PALETTE[len(set(colours) & set(kinds.values())) % len(WRAPPER_PALETTE)]
                    label = re.sub(r"^u_|_\*(?=(\.\w+)?$)", "", key) + (" wrappers" if "*" in key else " wrapper")
                else:
                    colours[key] = PALETTE[len(legend) % len(PALETTE)]
                    label = key
                legend.append((label, colours[key]))
            colours[name] = colours[key]
        legend.append(("no unit name", UNNAMED))
        cells = dict(members)
        cells[None] = []
        for name, master, x, y, orient in components:
            if "." not in name and not master.startswith("fakeram") and not PHYSICAL_ONLY.match(master):
                width, height = sizes[master]
                cells[None].append((x / dbu, y / dbu, x / dbu + width, y / dbu + height))
        outlined = [name for name in args.regions.split(",") if name]
        for name in outlined:
            if name not in boxes:
                fail(f"--regions names {name}, which is no unit of the plan")
        title = f"{args.level}{made}: standard cells by unit, {os.path.basename(args.def_path)}"
        if outlined:
            title += f", regions of {', '.join(outlined)}"
        os.makedirs(os.path.dirname(os.path.abspath(args.picture)), exist_ok=True)
        picture(args.picture, title, core, die, macros, cells, unit_names, colours,
                [(name, boxes[name], colours[name]) for name in outlined], legend)
        progress(f"picture written to {args.picture}")

    progress(f"done in {time.time() - started:.1f} s")
    if args.check and flagged:
        fail(f"FAIL {len(flagged)} of {len(unit_names)} units flagged: {', '.join(flagged)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
