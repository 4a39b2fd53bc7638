#!/usr/bin/env python3
# Power-grid tables from the final layout

import argparse
import csv
import fnmatch
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

import numpy

from handoff_parasitics import signoff_run

# Floorplan bands from west to east. Each band ends at the west or east edge of a macro group, and the last one at
# the core's east edge.
BANDS = [
    ("west band", "u_feature_*", "west"),
    ("feature and weight columns", "u_weight_*", "east"),
    ("lane region", "u_acc_*", "west"),
    ("accumulator columns", None, None),
]
ROUTING_LAYERS = ["M4", "M5", "M6", "M7"]
GRID_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# Raster step in um
SAMPLE = 0.05


def fail(message):
    sys.exit(f"grid_tracks: {message}")


def recorded_run(records, level, verdicts, signoff, layout):
    """Name of the run whose figures the records hold, once the sign-off run of this layout is shown to be that run"""
    try:
        report, _, _ = signoff_run(signoff, layout)
    except (OSError, ValueError) as error:
        fail(f"cannot name the run: {error}")
    if report.get("name") != level:
        fail(f"the sign-off run in {signoff} is of the level {report.get('name')}, not {level}")

    # Hold the sign-off run's figures to the recorded ones, at the six digits that the record keeps
    figures = report.get("figures", {})
    path = Path(records) / "signoff.csv"
    try:
        recorded = {row["figure"]: float(row["value"]) for row in csv.DictReader(open(path))
                    if row["name"] == level}
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if not recorded:
        fail(f"{path} records no figure of {level}")
    differing = [f"{name} {figures[name]:.6g} against {value:.6g}" if name in figures else f"{name} not measured"
                 for name, value in sorted(recorded.items())
                 if name not in figures or float(f"{figures[name]:.6g}") != value]
    if differing:
        fail(f"the sign-off run in {signoff} is not the recorded run ({', '.join(differing[:4])}); record it, and "
             f"name its layout's run in the title of {verdicts}")

    # Read the run's name from the title of the recorded run's verdict lines, which must be the level's own
    path = Path(verdicts)
    try:
        title = path.read_text().splitlines()[0]
    except (OSError, IndexError) as error:
        fail(f"cannot read the title of {path}: {error}")
    if f"signoff/{level}.toml" not in title:
        fail(f"the title of {path} names no run of signoff/{level}.toml: {title}")
    found = re.match(r"# Verdict lines of the whole sign-off run .* on the layout of run (\w+)\b", title)
    if not found:
        fail(f"the title of {path} names no run ('on the layout of run NAME'): {title}")
    print(f"grid_tracks: the sign-off run matches the {len(recorded)} recorded figures of {level}, run {found.group(1)}",
          file=sys.stderr)
    return found.group(1)


def read_lef(paths):
    """Routing layers (direction, width, spacing) and macros (size, obstructed layers) of the LEF files."""
    layers, macros = {}, {}
    for path in paths:
        section, name = None, None
        for line in open(path):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "PROPERTYDEFINITIONS" and section is None:
                section, name = "properties", words[0]
            elif words[0] == "LAYER" and section is None and len(words) == 2:
                section, name = "layer", words[1]
                layers[name] = {}
            elif words[0] == "MACRO" and section is None:
                section, name = "macro", words[1]
                macros[name] = {"obstructed": set()}
            elif words[0] == "END" and len(words) == 2 and words[1] == name and section != "table":
                section, name = None, None
            elif section == "layer" and words[0] == "SPACINGTABLE" and layers[name].get("type") == "ROUTING":
                layers[name]["table"] = []
                section = "table"
            elif section == "table":
                if words[0] == "WIDTH":
                    layers[name]["table"].append((float(words[1]), float(words[2])))
                if line.rstrip().endswith(";"):
                    section = "layer"
            elif section == "layer" and words[0] == "DEFAULT" and layers[name].get("type") == "CUT" and "spacing" not in layers[name]:
                layers[name]["spacing"] = float(words[1])
            elif section == "layer" and words[0] in ("TYPE", "DIRECTION", "WIDTH", "SPACING") and words[0].lower() not in layers[name]:
                value = words[1]
                layers[name][words[0].lower()] = value if words[0] in ("TYPE", "DIRECTION") else float(value)
            elif section == "macro" and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif section == "macro" and words[0] == "OBS":
                section = "obstruction"
            elif section == "obstruction" and words[0] == "LAYER":
                macros[name]["obstructed"].add(words[1].rstrip(";"))
            elif section == "obstruction" and words[0] == "END":
                section = "macro"
    return layers, macros


def via_shapes(definition, dbu):
    """Metal rectangles by layer and the cut array of one via of the VIAS section, in um about its origin."""
    metal, cuts = defaultdict(list), {}
    if "VIARULE" in definition:
        fields = dict(re.findall(r"\+ (CUTSIZE|LAYERS|CUTSPACING|ENCLOSURE|ROWCOL) ([^+;]+)", definition))
        if re.search(r"\+ (ORIGIN|OFFSET|PATTERN)", definition):
            fail(f"via with an origin, offset or pattern: {definition}")
        cut_x, cut_y = (int(value) / dbu for value in fields["CUTSIZE"].split())
        bottom, cut_layer, top = fields["LAYERS"].split()
        space_x, space_y = (int(value) / dbu for value in fields["CUTSPACING"].split())
        enclosure = [int(value) / dbu for value in fields["ENCLOSURE"].split()]
        rows, columns = (int(value) for value in fields["ROWCOL"].split())
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        for layer, grow_x, grow_y in ((bottom, enclosure[0], enclosure[1]), (top, enclosure[2], enclosure[3])):
            metal[layer].append((-width / 2 - grow_x, -height / 2 - grow_y, width / 2 + grow_x, height / 2 + grow_y))
        cuts = {"layer": cut_layer, "size": (cut_x, cut_y), "pitch": (cut_x + space_x, cut_y + space_y), "array": (rows, columns)}
    else:
        boxes = re.findall(r"\+ RECT (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", definition)
        if not boxes:
            fail(f"via of no known form: {definition}")
        cut_boxes = defaultdict(list)
        for layer, *corners in boxes:
            x0, y0, x1, y1 = (int(value) / dbu for value in corners)
            if layer.startswith("V"):
                cut_boxes[layer].append((x0, y0, x1, y1))
            else:
                metal[layer].append((x0, y0, x1, y1))
        (cut_layer, boxes_of_cut), = cut_boxes.items()
        xs = sorted({round((box[0] + box[2]) / 2, 4) for box in boxes_of_cut})
        ys = sorted({round((box[1] + box[3]) / 2, 4) for box in boxes_of_cut})
        first = boxes_of_cut[0]
        cuts = {"layer": cut_layer, "size": (round(first[2] - first[0], 4), round(first[3] - first[1], 4)),
                "pitch": (round(xs[1] - xs[0], 4) if len(xs) > 1 else None, round(ys[1] - ys[0], 4) if len(ys) > 1 else None),
                "array": (len(ys), len(xs))}
    return dict(metal), cuts


def read_def(path, macro_masters):
    """Die, core, tracks, vias, macros and supply shapes of a DEF file, in um."""
    layout = {"tracks": {}, "vias": {}, "macros": [], "wires": [], "via_uses": [], "rows": []}
    section, net, statement = None, None, ""
    wire_pattern = re.compile(r"^(?:\+ (?:ROUTED|FIXED|COVER)|NEW) (\w+) (\d+)(?: \+ SHAPE (\w+))?(?: \+ MASK \d+)? (.*)$")
    point_pattern = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
    dbu = None
    for line in open(path):
        text = line.strip()
        if section == "NETS":
            if text.startswith("END NETS"):
                section = None
            continue
        words = text.split()
        if not words:
            continue
        if words[0] == "END" and len(words) == 2 and words[1] == section:
            section = None
            continue
        if section is None:
            if words[0] == "UNITS":
                dbu = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) / dbu for value in re.findall(r"-?\d+", text)]
                layout["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                layout["rows"].append((int(words[3]) / dbu, int(words[4]) / dbu, int(words[7]) * int(words[11]) / dbu))
            elif words[0] == "TRACKS":
                start, count, step = int(words[2]) / dbu, int(words[4]), int(words[6]) / dbu
                layout["tracks"].setdefault((words[8], words[1]), (start, count, step))
            elif words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS"):
                section = words[0]
            continue
        if section == "VIAS":
            statement += " " + text
            if text.endswith(";"):
                name = statement.split()[1]
                layout["vias"][name] = via_shapes(statement, dbu)
                statement = ""
        elif section == "COMPONENTS":
            found = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            if found and found.group(2) not in macro_masters and "+ HALO" in text:
                fail(f"no LEF for the macro {found.group(2)} of {found.group(1)}")
            if found and found.group(2) in macro_masters:
                name, master, x, y, orient = found.groups()
                layout["macros"].append((name.replace("\\", ""), master, int(x) / dbu, int(y) / dbu, orient))
        elif section == "SPECIALNETS":
            if words[0] == "-":
                net = words[1]
                continue
            if words[0] == ";" or (words[0] == "+" and words[1] in ("USE", "SOURCE", "WEIGHT", "PROPERTY")):
                continue
            found = wire_pattern.match(text.rstrip(";").strip())
            if not found:
                fail(f"unparsed line of SPECIALNETS: {text}")
            layer, width, shape, rest = found.groups()
            width = int(width) / dbu
            points, previous = [], None
            for x, y in point_pattern.findall(rest):
                x = previous[0] if x == "*" else int(x) / dbu
                y = previous[1] if y == "*" else int(y) / dbu
                points.append((x, y))
                previous = (x, y)
            via = point_pattern.sub("", rest).split()
            if via:
                if len(points) != 1 or via[0] not in layout["vias"]:
                    fail(f"unknown via in SPECIALNETS: {text}")
                layout["via_uses"].append((net, via[0], points[0]))
                continue
            for start, end in zip(points, points[1:]):
                layout["wires"].append((net, layer, width, shape, start, end))
    if "die" not in layout or not layout["rows"] or not layout["wires"]:
        fail(f"{path} has no die area, rows or supply wires")
    xs0 = min(row[0] for row in layout["rows"])
    ys = sorted({row[1] for row in layout["rows"]})
    height = min(b - a for a, b in zip(ys, ys[1:]))
    layout["core"] = (xs0, ys[0], max(row[0] + row[2] for row in layout["rows"]), ys[-1] + height)
    return layout


def macro_outlines(layout, lef_macros):
    outlines = []
    for name, master, x, y, orient in layout["macros"]:
        width, height = lef_macros[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        outlines.append((name, master, (x, y, x + width, y + height)))
    return outlines


def read_layout(def_path, lef_paths):
    lef_layers, lef_macros = read_lef(lef_paths)
    masters = {name for name, macro in lef_macros.items() if "size" in macro}
    layout = read_def(def_path, masters)
    layout["outlines"] = macro_outlines(layout, lef_macros)
    return layout, lef_layers, lef_macros


def wire_box(wire):
    net, layer, width, shape, (x0, y0), (x1, y1) = wire
    if y0 == y1:
        return (min(x0, x1), y0 - width / 2, max(x0, x1), y0 + width / 2)
    if x0 == x1:
        return (x0 - width / 2, min(y0, y1), x0 + width / 2, max(y0, y1))
    fail(f"diagonal supply wire on {layer} from {x0} {y0}")


def supply_boxes(layout):
    """Every supply rectangle by layer: the wires and the metal of each via."""
    boxes = defaultdict(list)
    for wire in layout["wires"]:
        boxes[wire[1]].append(wire_box(wire))
    for net, name, (x, y) in layout["via_uses"]:
        metal, _ = layout["vias"][name]
        for layer, rects in metal.items():
            boxes[layer] += [(x + a, y + b, x + c, y + d) for a, b, c, d in rects]
    return boxes


def over(inner, outer):
    return inner[0] >= outer[0] and inner[2] <= outer[2] and inner[1] >= outer[1] and inner[3] <= outer[3]


def mode(values):
    return Counter(values).most_common(1)[0][0]


def strap_table(layout, lef_layers):
    """One row a layer: direction, width, pitch of one net, and the first VDD and VSS centres in the die."""
    rows = []
    for layer in GRID_LAYERS:
        wires = [wire for wire in layout["wires"] if wire[1] == layer and wire[2] > 0 and wire[3] in ("STRIPE", "FOLLOWPIN", "RING")]

        # Leave out the straps that lie over a macro, which belong to its own grid
        straps = [wire for wire in wires if not any(over(wire_box(wire), box) for name, master, box in layout["outlines"])]
        if not straps:
            continue
        horizontal = Counter(wire[4][1] == wire[5][1] for wire in straps).most_common(1)[0][0]
        axis = 1 if horizontal else 0
        width = mode(wire[2] for wire in straps)
        centres = {net: sorted({round(wire[4][axis] * 1000) for wire in straps if wire[0] == net}) for net in ("VDD", "VSS")}
        if not centres["VDD"] or not centres["VSS"]:
            fail(f"{layer} lacks VDD or VSS straps")

        # Measure the pitch on the straps that run at least half the core, clear of the short pieces at macro edges
        def length(wire):
            return abs(wire[5][1 - axis] - wire[4][1 - axis])
        longest = max(length(wire) for wire in straps)
        long_centres = {net: sorted({round(wire[4][axis] * 1000) for wire in straps if wire[0] == net and length(wire) >= 0.5 * longest})
                        for net in centres}
        pitch = min(b - a for net in long_centres for a, b in zip(long_centres[net], long_centres[net][1:]))

        # Take the first strap of each net on its most common phase, since rounding moves a few by 1 nm
        first = {}
        for net in centres:
            phase = mode(centre % pitch for centre in centres[net])
            first[net] = min(centre for centre in centres[net] if (centre - phase + 1) % pitch <= 2) / 1000
        direction = "horizontal" if horizontal else "vertical"
        rows.append((layer, direction, width, pitch / 1000, first["VDD"], first["VSS"]))
    return rows


def sram_grid(layout, outlines):
    """Straps drawn only over macros: layer, width, pitch and the first VDD and VSS centres from the macro's west edge."""
    found = defaultdict(list)
    for wire in layout["wires"]:
        net, layer, width, shape, start, end = wire
        box = wire_box(wire)
        for name, master, (x0, y0, x1, y1) in outlines:
            if box[0] >= x0 and box[2] <= x1 and box[1] >= y0 - 1.0 and box[3] <= y1 + 1.0 and start[0] == end[0]:
                found[(layer, master)].append((net, width, round(start[0] - x0, 4), name))
    rows = []
    for (layer, master), straps in sorted(found.items()):
        width = mode(strap[1] for strap in straps)
        offsets = {net: sorted({strap[2] for strap in straps if strap[0] == net}) for net in ("VDD", "VSS")}
        pitches = [round(b - a, 4) for net in offsets for a, b in zip(offsets[net], offsets[net][1:])]
        pitch = min(pitches) if pitches else 0.0
        count = len({strap[3] for strap in straps})
        rows.append((layer, master, count, width, pitch, offsets["VDD"][0], offsets["VSS"][0]))
    return rows


def via_table(layout, lef_layers):
    """Supply vias grouped by layers and cut, with the least cut pitch that the technology allows."""
    order = {layer: index for index, layer in enumerate(GRID_LAYERS)}
    groups = defaultdict(lambda: {"arrays": set(), "count": 0})
    for net, name, point in layout["via_uses"]:
        metal, cuts = layout["vias"][name]
        layers = sorted(metal, key=lambda layer: order.get(layer, len(order)))
        key = (order.get(layers[0], len(order)), f"{layers[0]} to {layers[-1]}", cuts["layer"], cuts["size"], cuts["pitch"])
        groups[key]["arrays"].add(cuts["array"])
        groups[key]["count"] += 1
    rows = []
    for key in sorted(groups, key=lambda key: (key[0], key[3])):
        order_key, layers, cut_layer, size, pitch = key
        least = min(size) + lef_layers[cut_layer]["spacing"]
        arrays = sorted(groups[key]["arrays"])
        if len(arrays) == 1:
            array = f"{arrays[0][0]} x {arrays[0][1]}"
        else:
            array = f"{arrays[0][0]} x {arrays[0][1]} to {arrays[-1][0]} x {arrays[-1][1]}"
        rows.append((layers, cut_layer, size, pitch, least, array, groups[key]["count"]))
    return rows


def region_map(layout, channel_max):
    """Label every SAMPLE-sized cell of the die with its region."""
    die, core = layout["die"], layout["core"]
    columns = int(round((die[2] - die[0]) / SAMPLE))
    rows = int(round((die[3] - die[1]) / SAMPLE))

    def index(value, origin):
        return int(round((value - origin) / SAMPLE))

    inside = numpy.zeros((rows, columns), dtype=bool)
    inside[index(core[1], die[1]):index(core[3], die[1]), index(core[0], die[0]):index(core[2], die[0])] = True
    sram = numpy.zeros_like(inside)
    for name, master, (x0, y0, x1, y1) in layout["outlines"]:
        sram[index(y0, die[1]):index(y1, die[1]), index(x0, die[0]):index(x1, die[0])] = True
    free = inside & ~sram

    # Mark free cells whose run between macros or the core edge is narrower than channel_max
    limit = int(channel_max / SAMPLE)

    def narrow(mask):
        result = numpy.zeros_like(mask)
        for line in range(mask.shape[0]):
            padded = numpy.concatenate(([False], mask[line], [False])).astype(numpy.int8)
            edges = numpy.flatnonzero(numpy.diff(padded))
            for start, end in zip(edges[0::2], edges[1::2]):
                if end - start < limit:
                    result[line, start:end] = True
        return result

    channel = free & (narrow(free) | narrow(free.T).T)

    # Cut the core into the floorplan's bands
    edges = [core[0]]
    for band, pattern, side in BANDS[:-1]:
        group = [box for name, master, box in layout["outlines"] if fnmatch.fnmatch(name, pattern)]
        if not group:
            fail(f"no macro matches {pattern}")
        edges.append(min(box[0] for box in group) if side == "west" else max(box[2] for box in group))
    edges.append(core[2])
    labels = numpy.zeros((rows, columns), dtype=numpy.int8)
    names = []
    for number, (band, pattern, side) in enumerate(BANDS):
        band_mask = numpy.zeros_like(inside)
        band_mask[:, index(edges[number], die[0]):index(edges[number + 1], die[0])] = True
        parts = [(f"{band}, over SRAMs", sram), (f"{band}, channels", channel), (f"{band}, rows", free & ~channel)]
        if not (band_mask & sram).any():
            parts = [(band, free)]
        for name, mask in parts:
            selected = band_mask & inside & mask
            if selected.any():
                names.append(name)
                labels[selected] = len(names)
    return labels, names, edges


def wire_spacing(layer, width):
    """Spacing from a shape of this width to a signal wire, by the layer's spacing table where it has one."""
    spacing = layer.get("spacing", 0.0)
    for threshold, value in layer.get("table", []):
        if width >= threshold - 1e-9:
            spacing = max(spacing, value)
    return spacing


def track_usage(layout, lef_layers, lef_macros, channel_max):
    """Percent of each routing layer's track length that the supply shapes take, region by region."""
    die = layout["die"]
    labels, names, edges = region_map(layout, channel_max)
    boxes = supply_boxes(layout)
    obstructed = set.intersection(*(lef_macros[master]["obstructed"] for name, master, box in layout["outlines"]))
    table = {}
    for layer in ROUTING_LAYERS:
        direction = lef_layers[layer]["direction"]
        axis = "Y" if direction == "HORIZONTAL" else "X"
        start, count, step = layout["tracks"][(layer, axis)]
        positions = start + step * numpy.arange(count)
        along = labels.shape[1] if axis == "Y" else labels.shape[0]
        across_origin = die[1] if axis == "Y" else die[0]
        along_origin = die[0] if axis == "Y" else die[1]
        taken = numpy.zeros((count, along), dtype=bool)
        for x0, y0, x1, y1 in boxes.get(layer, []):
            spacing = wire_spacing(lef_layers[layer], min(x1 - x0, y1 - y0))
            keep = spacing + lef_layers[layer]["width"] / 2
            low, high = (y0, y1) if axis == "Y" else (x0, x1)
            first, last = (x0, x1) if axis == "Y" else (y0, y1)
            k0 = numpy.searchsorted(positions, low - keep, side="right")
            k1 = numpy.searchsorted(positions, high + keep, side="left")
            j0 = max(0, int(numpy.floor((first - spacing - along_origin) / SAMPLE)))
            j1 = min(along, int(numpy.ceil((last + spacing - along_origin) / SAMPLE)))
            taken[k0:k1, j0:j1] = True
        rows_of_tracks = numpy.clip(numpy.round((positions - across_origin) / SAMPLE).astype(int), 0,
                                    (labels.shape[0] if axis == "Y" else labels.shape[1]) - 1)
        region = labels[rows_of_tracks, :] if axis == "Y" else labels[:, rows_of_tracks].T
        for number, name in enumerate(names, start=1):
            selected = region == number
            total = selected.sum()
            if total and not (name.endswith("over SRAMs") and layer in obstructed):
                table[(name, layer)] = 100.0 * taken[selected].sum() / total
        inside = region > 0
        table[("whole core", layer)] = 100.0 * taken[inside].sum() / inside.sum()
        print(f"grid_tracks: {layer} {direction.lower()}, {count} tracks at {step:.3f} um, {len(boxes.get(layer, []))} supply shapes", file=sys.stderr)
    areas = {name: (labels == number).sum() * SAMPLE * SAMPLE for number, name in enumerate(names, start=1)}
    areas["whole core"] = (labels > 0).sum() * SAMPLE * SAMPLE
    return table, names + ["whole core"], areas, edges


def bump_table(layout, bumps_path, sources_path, pad):
    """Each bump with the M9 and M8 straps of its net under its pad and its feed points for sign-off."""
    bumps = []
    for row in csv.DictReader(line for line in open(bumps_path) if not line.startswith("#")):
        bumps.append((row["bump"], float(row["x_um"]), float(row["y_um"]), row["net"]))
    if not bumps:
        fail(f"{bumps_path} holds no bump")
    with open(sources_path, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    straps = defaultdict(list)
    for wire in layout["wires"]:
        net, layer, width, shape, start, end = wire
        if layer == "M9" and start[0] == end[0]:
            straps[(net, "M9")].append(start[0])
        if layer == "M8" and start[1] == end[1]:
            straps[(net, "M8")].append(start[1])
    rows = []
    for name, x, y, net in bumps:
        under_x = sorted({centre for centre in straps[(net, "M9")] if abs(centre - x) < pad / 2})
        under_y = sorted({centre for centre in straps[(net, "M8")] if abs(centre - y) < pad / 2})
        points = [point for point in sources.get(net, []) if abs(point[1] - x) < pad / 2 and abs(point[2] - y) < pad / 2]
        if not under_x or not points:
            fail(f"bump {name} has no M9 strap or feed point of {net} under its pad")
        rows.append((name, x, y, net, under_x, under_y, len(points)))
    return rows, {net: len(points) for net, points in sources.items()}


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def numbers(values):
    return ", ".join(f"{value:.2f}" for value in values)


def main():
    parser = argparse.ArgumentParser(description="Print the power grid's tables in reStructuredText from a final layout")
    parser.add_argument("--layout", required=True, help="the layout's results folder, with 6_final.def")
    parser.add_argument("--lef", required=True, nargs="+", help="the technology LEF and the macros' LEF files")
    parser.add_argument("--bumps", required=True, help="the bump table (flow/bumps.csv)")
    parser.add_argument("--sources", required=True, help="the feed points given to sign-off (signoff/bumps.toml)")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad size in um")
    parser.add_argument("--channel-max", type=float, default=15.0, help="widest gap between macros that counts as a channel, in um")
    parser.add_argument("--records", required=True, help="the run records (runs/), with the recorded figures")
    parser.add_argument("--level", required=True, help="the sign-off level, as named in the records (bislig_sce)")
    parser.add_argument("--verdicts", required=True, help="the recorded run's verdict lines, whose title names the run")
    parser.add_argument("--signoff", required=True, help="sign-off's folder of the block, from a run of this layout")
    args = parser.parse_args()

    def_path = f"{args.layout}/6_final.def"
    run = recorded_run(args.records, args.level, args.verdicts, args.signoff, def_path)
    print(f"grid_tracks: reading {def_path}", file=sys.stderr)
    layout, lef_layers, lef_macros = read_layout(def_path, args.lef)
    core = layout["core"]
    print(f"grid_tracks: core {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f} um, {len(layout['outlines'])} macros, "
          f"{len(layout['wires'])} supply wires, {len(layout['via_uses'])} supply vias", file=sys.stderr)
    comment = f".. Printed by flow/grid_tracks.py from the final layout of run {run}"

    # Straps
    rows = [(layer, direction, f"{width:.3f}", f"{pitch:.3f}", f"{vdd:.3f}", f"{vss:.3f}")
            for layer, direction, width, pitch, vdd, vss in strap_table(layout, lef_layers)]
    print(f"{comment}: straps\n")
    print(rst_table(("Layer", "Direction", "Width (um)", "Pitch a net (um)", "First VDD (um)", "First VSS (um)"), rows))
    print()

    # Macro grids
    rows = [(layer, master, count, f"{width:.3f}", f"{pitch:.3f}", f"{vdd:.3f}", f"{vss:.3f}")
            for layer, master, count, width, pitch, vdd, vss in sram_grid(layout, layout["outlines"])]
    print(f"{comment}: SRAM grids\n")
    print(rst_table(("Layer", "Macro", "Count", "Width (um)", "Pitch a net (um)", "First VDD (um)", "First VSS (um)"), rows))
    print()

    # Vias
    rows = []
    for layers, cut_layer, size, pitch, least, array, count in via_table(layout, lef_layers):
        pitch_text = " x ".join("-" if value is None else f"{value:.3f}" for value in pitch)
        rows.append((layers, cut_layer, f"{size[0]:.3f} x {size[1]:.3f}", pitch_text, f"{least:.3f}", array, f"{count:,}"))
    print(f"{comment}: vias\n")
    print(rst_table(("Layers", "Cut", "Cut size (um)", "Cut pitch (um)", "Least pitch (um)", "Cuts (rows x columns)", "Count"), rows))
    print()

    # Bumps
    bumps, feed = bump_table(layout, args.bumps, args.sources, args.pad)
    rows = [(name, f"{x:.1f}, {y:.1f}", net, numbers(under_x), numbers(under_y), points)
            for name, x, y, net, under_x, under_y, points in bumps]
    print(f"{comment}: bumps\n")
    print(rst_table(("Bump", "Centre (um)", "Net", "M9 straps, x (um)", "M8 straps, y (um)", "Feed points"), rows))
    print()
    print(f".. feed points: {', '.join(f'{net} {count}' for net, count in feed.items())}\n")

    # Tracks
    table, names, areas, edges = track_usage(layout, lef_layers, lef_macros, args.channel_max)
    rows = []
    for name in names:
        cells = [f"{table[(name, layer)]:.1f}" if (name, layer) in table else "macro" for layer in ROUTING_LAYERS]
        rows.append((name[0].upper() + name[1:], f"{areas[name]:,.0f}", *cells))
    print(f"{comment}: tracks, bands at x = {', '.join(f'{edge:.2f}' for edge in edges)} um\n")
    print(rst_table(("Region", "Area (um2)", *(f"{layer} (%)" for layer in ROUTING_LAYERS)), rows))
    print("grid_tracks: done", file=sys.stderr)


if __name__ == "__main__":
    main()
