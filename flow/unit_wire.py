#!/usr/bin/env python3
# Switched wire of the units

import argparse
import collections
import fnmatch
import os
import re
import sys
import time

import numpy

import unit_spread
from unit_spread import (LEFT_OUT, PHYSICAL_ONLY, add_wrappers, box_text, core_box, macro_outlines, placement_flag,
                         read_def, read_lefs, read_plan, unit_of, unit_regions, wrapper_kind)

CLOCK_TREE = dict(LEFT_OUT)["clock tree"]
SPARE = dict(LEFT_OUT)["spare cells"]
CLOCK_GATE = re.compile(r"ICG")
CLOCK_PORTS = ("clk", "reg_clk")
SUPPLY = 0.7
MIN_COVERAGE = 0.90
TOP_PAIRS = 30
TOP_CLASSES = 8

# Groups that hold cells but are no unit: they keep their place and cast no vote
CLOCK_GROUP = "clock tree"
SPARE_GROUP = "spare cells"
PORT_GROUP = "ports"
NO_GROUP = "unassigned"

# Macro pin offsets by orientation, from the LEF point (x, y) and the macro size (w, h)
ORIENT = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
}

PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
ROUTE = re.compile(r"^(?:\+ ROUTED|NEW) M\d+(?: TAPER)? \( (-?\d+) (-?\d+)(?: -?\d+)? \) "
                   r"(?:\( (\*|-?\d+) (\*|-?\d+)(?: -?\d+)? \)|RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \)|[A-Za-z]\S*)\s*;?$")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def fail(message):
    sys.exit(f"unit_wire: {message}")


def progress(message):
    print(f"unit_wire: {message}", flush=True)


# Report the shared readers' failures under this script's name
unit_spread.fail = fail


def read_pins(paths):
    """Direction of every pin of every LEF macro, and the centre of its first shape in microns."""
    pins = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no LEF {path}")
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro, pin = words[1], None
                pins[macro] = {}
            elif macro is None:
                continue
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                pins[macro][pin] = ["", None]
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) == 2 and words[1] == macro:
                macro = None
            elif pin is not None and words[0] == "DIRECTION":
                pins[macro][pin][0] = words[1]
            elif pin is not None and words[0] == "RECT" and pins[macro][pin][1] is None:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                pins[macro][pin][1] = ((x0 + x1) / 2, (y0 + y1) / 2)
    return pins


def read_connections(path):
    """Signal ports and nets of a DEF: ports by name (x, y, direction, use), nets as (name, use, pins, routed)."""
    ports = {}
    nets = []
    section = None
    declared = {}
    statement = []
    name = use = None
    pins = []
    routed = 0
    in_pins = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                if line.startswith("PINS ") or line.startswith("NETS "):
                    section = line.split()[0]
                    declared[section] = int(line.split()[1])
                continue
            stripped = line.strip()
            where = f"{path}:{number}"

            # Ports, one statement up to its semicolon
            if section == "PINS":
                if stripped.startswith("END PINS"):
                    section = None
                    continue
                if not statement and not stripped.startswith("- "):
                    fail(f"{where}: unparsed PINS line: {stripped}")
                statement.append(stripped)
                if not stripped.endswith(";"):
                    continue
                text = " ".join(statement)
                statement = []
                found = re.match(r"- (\S+) \+ NET (\S+)", text)
                if found is None:
                    fail(f"{where}: unparsed PINS statement: {text[:120]}")
                direction = re.search(r"\+ DIRECTION (\w+)", text)
                kind = re.search(r"\+ USE (\w+)", text)
                placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
                if placed is None:
                    fail(f"{where}: the port {found.group(1)} has no placement")
                ports[found.group(1).replace("\\", "")] = (int(placed.group(1)), int(placed.group(2)),
                                                           direction.group(1) if direction else "",
                                                           kind.group(1) if kind else "SIGNAL")
                continue

            # Nets: the header and its pins, then the routes
            if stripped.startswith("END NETS"):
                if name is not None:
                    fail(f"{where}: the net {name} has no closing semicolon")
                section = "done"
                break
            if stripped.startswith("- "):
                if name is not None:
                    fail(f"{where}: the net {name} has no closing semicolon")
                words = stripped.split(None, 2)
                name, pins, routed, use, in_pins = words[1].replace("\\", ""), [], 0, "SIGNAL", True
                stripped = words[2] if len(words) > 2 else ""
            elif name is None:
                fail(f"{where}: unparsed NETS line: {stripped}")
            if in_pins:
                cut = min([index for index in (stripped.find("+"), stripped.find(";")) if index >= 0],
                          default=len(stripped))
                listed = stripped[:cut]
                found = PIN.findall(listed)
                if PIN.sub("", listed).strip():
                    fail(f"{where}: unparsed pin in NETS line: {line.strip()}")
                pins += [(instance.replace("\\", ""), pin) for instance, pin in found]
                if cut < len(stripped):
                    in_pins = False
                    kind = re.search(r"\+ USE (\w+)", stripped)
                    if kind:
                        use = kind.group(1)
            elif stripped.startswith("NEW ") or stripped.startswith("+ ROUTED "):
                found = ROUTE.match(stripped)
                if found is None:
                    fail(f"{where}: unparsed route in NETS line: {stripped}")
                if found.group(3) is not None:
                    x, y = int(found.group(1)), int(found.group(2))
                    x2 = x if found.group(3) == "*" else int(found.group(3))
                    y2 = y if found.group(4) == "*" else int(found.group(4))
                    routed += abs(x2 - x) + abs(y2 - y)
            elif stripped.startswith("+ "):
                kind = re.search(r"\+ USE (\w+)", stripped)
                if kind:
                    use = kind.group(1)
            else:
                fail(f"{where}: unparsed NETS line: {stripped}")
            if stripped.endswith(";"):
                nets.append((name, use, pins, routed))
                name = None
    if section != "done" or "PINS" not in declared:
        fail(f"{path} lacks a complete PINS or NETS section")
    if len(ports) != declared["PINS"] or len(nets) != declared["NETS"]:
        fail(f"{path} declares {declared['PINS']} pins and {declared['NETS']} nets, and holds {len(ports)} and "
             f"{len(nets)}")
    return ports, nets


def read_activity(path):
    """Transition density (per second) of every pin and port that the simulation saw."""
    if not os.path.isfile(path):
        fail(f"no activity {path}")
    density = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            # The table ends where the file starts to apply it
            if line.startswith("foreach"):
                break
            found = ACTIVITY.match(line.rstrip("\n"))
            if found is None:
                if not line.strip():
                    continue
                fail(f"{path}:{number}: unparsed activity line: {line.strip()}")
            try:
                density[found.group(1).replace("\\", "")] = float(found.group(2))
            except ValueError:
                fail(f"{path}:{number}: unparsed density in: {line.strip()}")
    if not density:
        fail(f"{path} holds no activity")
    return density


def read_spef(path):
    """Total capacitance in fF of every net of a SPEF, by name."""
    if not os.path.isfile(path):
        fail(f"no SPEF {path}")
    scale = None
    names = {}
    total = {}
    in_map = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("*"):
                if in_map and line.strip():
                    fail(f"{path}:{number}: unparsed NAME_MAP line: {line.strip()}")
                continue
            words = line.split()
            if in_map:
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1].replace("\\", "")
                    continue
                in_map = False
            if words[0] == "*NAME_MAP":
                in_map = True
            elif words[0] == "*C_UNIT":
                units = {"PF": 1e3, "FF": 1.0}
                if len(words) != 3 or words[2] not in units:
                    fail(f"{path}:{number}: unparsed C_UNIT line: {line.strip()}")
                scale = float(words[1]) * units[words[2]]
            elif words[0] == "*D_NET":
                if len(words) != 3 or scale is None:
                    fail(f"{path}:{number}: unparsed D_NET line: {line.strip()}")
                name = names.get(words[1], words[1].replace("\\", ""))
                try:
                    total[name] = float(words[2]) * scale
                except ValueError:
                    fail(f"{path}:{number}: unparsed D_NET line: {line.strip()}")
    if not total:
        fail(f"{path} holds no D_NET")
    return total


def vote(index, group, object_nets, net_objects, unit_count):
    """Weight of each unit among the pins that share a signal net with a cell."""
    scores = collections.defaultdict(float)
    for net in object_nets[index]:
        weight = 1.0 / (len(net_objects[net]) - 1)
        for neighbour in net_objects[net]:
            if neighbour != index and 0 <= group[neighbour] < unit_count:
                scores[group[neighbour]] += weight
    return scores


def display_name(group, wrappers):
    """Wrappers of one kind share a row, as in the unit spread's picture."""
    return wrapper_kind(group) if group in wrappers else group


def class_name(group, wrappers):
    """Lanes and wrappers of one kind form one class of net."""
    return re.sub(r"^lane_\d+$", "lane_*", display_name(group, wrappers))


def hpwl(pin_net, pin_x, pin_y, starts):
    """Half-perimeter of every net, from its pins sorted by net."""
    return (numpy.maximum.reduceat(pin_x, starts) - numpy.minimum.reduceat(pin_x, starts)
            + numpy.maximum.reduceat(pin_y, starts) - numpy.minimum.reduceat(pin_y, starts))


def number(value, digits=0):
    return f"{value:,.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description="Switched wire of each unit in a final layout at a workload's "
                                                 "activity, and its change when units are moved into their regions")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--activity", required=True, help="sign-off's activity table of the workload")
    parser.add_argument("--spef", required=True, help="extracted parasitics of the same layout")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--override", help="plan whose region lines replace the plan's regions of the units they name")
    parser.add_argument("--level", required=True, help="sign-off level, the plan's level column")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of the standard cells and macros")
    parser.add_argument("--move", action="append", default=[],
                        help="comma-separated units (globs) moved together into their regions, after the default "
                             "moves of each flagged unit alone and of all of them together")
    parser.add_argument("--out", help="file for the report")
    parser.add_argument("--run", help="layout run that made the DEF, for the title")
    args = parser.parse_args()
    started = time.time()

    # Read the plan, the views and the layout
    units, wrapper_plan, regions = read_plan(args.plan)
    sizes, sites = read_lefs(args.lef)
    pin_views = read_pins(args.lef)
    progress(f"reading {args.def_path}")
    dbu, _, rows, components = read_def(args.def_path)
    ports, nets = read_connections(args.def_path)
    progress(f"{len(components)} components, {len(ports)} ports and {len(nets)} nets read in "
             f"{time.time() - started:.1f} s")

    core = core_box(rows, sites, dbu)
    macros = macro_outlines(components, sizes, dbu)
    units, wrappers = add_wrappers(units, wrapper_plan, macros)
    wrappers = set(wrappers)
    unit_names = [name for name, _ in units]
    boxes = unit_regions(args.level, unit_names, regions, macros, core)

    # Replace the regions of the units that the override names
    if args.override:
        extra_units, (extra_wrappers, extra_sides), replaced = read_plan(args.override)
        if extra_units or extra_wrappers or extra_sides or any(kind != "box" for _, _, _, kind, _ in replaced):
            fail(f"{args.override} may hold region lines only")
        replaced = [region for region in replaced if region[1] == args.level]
        if not replaced:
            fail(f"{args.override} has no regions of the level {args.level}")
        cleared = set()
        for where, _, selector, _, box in replaced:
            chosen = [name for name in unit_names if fnmatch.fnmatchcase(name, selector)]
            if not chosen:
                fail(f"{where}: {selector} names no unit")
            for name in chosen:
                if name not in cleared:
                    boxes[name] = []
                    cleared.add(name)
                boxes[name].append(box)

    # Place the components and ports as objects, with the group of each
    groups = unit_names + [CLOCK_GROUP, SPARE_GROUP, PORT_GROUP, NO_GROUP]
    group_index = {name: index for index, name in enumerate(groups)}
    unit_count = len(unit_names)
    object_index = {}
    object_names, masters, centre_x, centre_y, width, height, group, origin = [], [], [], [], [], [], [], []
    unnamed = []
    unmatched = []
    for name, master, x, y, orient in components:
        if PHYSICAL_ONLY.match(master):
            continue
        if master not in sizes or master not in pin_views:
            fail(f"no LEF view of {master}, the master of {name}")
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        object_index[name] = len(object_names)
        object_names.append(name)
        masters.append(master)
        origin.append((x / dbu, y / dbu, orient))
        centre_x.append(x / dbu + cell_width / 2)
        centre_y.append(y / dbu + cell_height / 2)
        width.append(cell_width)
        height.append(cell_height)
        if "." in name:
            unit = unit_of(name, units)
            if unit is None:
                unmatched.append(name)
                group.append(-1)
            else:
                group.append(group_index[unit[0]])
        elif CLOCK_TREE.match(name):
            group.append(group_index[CLOCK_GROUP])
        elif SPARE.match(name):
            group.append(group_index[SPARE_GROUP])
        else:
            group.append(-1)
            unnamed.append(len(object_names) - 1)
    if unmatched:
        fail(f"{len(unmatched)} cells with a unit name match no unit of the plan, such as {unmatched[0]}")
    cell_objects = len(object_names)
    for name, (x, y, _, use) in ports.items():
        if use in ("POWER", "GROUND"):
            continue
        object_index[name] = len(object_names)
        object_names.append(name)
        masters.append(None)
        origin.append(None)
        centre_x.append(x / dbu)
        centre_y.append(y / dbu)
        width.append(0.0)
        height.append(0.0)
        group.append(group_index[PORT_GROUP])
    centre_x = numpy.array(centre_x)
    centre_y = numpy.array(centre_y)
    width = numpy.array(width)
    height = numpy.array(height)
    is_macro = numpy.array([master is not None and master.startswith("fakeram") for master in masters])

    # Sort the nets into signal and clock, with each pin's object, offset and direction
    clock_nets = set()
    signal = []
    marked_clock = 0
    empty = 0
    for name, use, pins, routed in nets:
        if use in ("POWER", "GROUND"):
            continue
        if not pins:
            empty += 1
            continue
        marked_clock += use == "CLOCK"
        resolved = []
        drivers = []
        for instance, pin in pins:
            if instance == "PIN":
                if pin not in object_index:
                    fail(f"the net {name} names the port {pin}, which the DEF lacks")
                index = object_index[pin]
                resolved.append((index, 0.0, 0.0))
                if ports[pin][2] == "INPUT":
                    drivers.append((pin, index))
                continue
            if instance not in object_index:
                fail(f"the net {name} names the component {instance}, which the DEF lacks")
            index = object_index[instance]
            view = pin_views[masters[index]].get(pin)
            if view is None:
                fail(f"the net {name} names the pin {pin} of {instance}, which its master {masters[index]} lacks")
            offset = (0.0, 0.0)
            if is_macro[index]:
                x, y, orient = origin[index]
                if orient not in ORIENT or view[1] is None:
                    fail(f"the pin {pin} of the macro {instance} has no position")
                cell_width, cell_height = sizes[masters[index]]
                dx, dy = ORIENT[orient](view[1][0], view[1][1], cell_width, cell_height)
                offset = (x + dx - centre_x[index], y + dy - centre_y[index])
            resolved.append((index, offset[0], offset[1]))
            if view[0] == "OUTPUT":
                drivers.append((f"{instance}.{pin}", index))
        if len(drivers) > 1:
            fail(f"the net {name} has {len(drivers)} drivers: {', '.join(driver for driver, _ in drivers)}")
        driver = drivers[0] if drivers else None
        if driver is not None and (driver[0] in CLOCK_PORTS or CLOCK_TREE.match(object_names[driver[1]])
                                   or (masters[driver[1]] and CLOCK_GATE.match(masters[driver[1]]))):
            clock_nets.add(name)
            continue
        signal.append((name, driver, resolved, routed))
    progress(f"{len(signal)} signal nets and {len(clock_nets)} clock nets ({marked_clock} marked as clock in the DEF), "
             f"{empty} nets without pins left out")

    # Take each signal net's toggle rate from its driver pin
    density = read_activity(args.activity)
    undriven = [name for name, driver, _, _ in signal if driver is None]
    covered = [driver[0] in density for _, driver, _, _ in signal if driver is not None]
    coverage = sum(covered) / max(len(covered), 1)
    missing = [driver[0] for _, driver, _, _ in signal if driver is not None and driver[0] not in density]
    progress(f"activity covers {sum(covered)} of {len(covered)} driver pins of signal nets ({coverage:.1%}), "
             f"{len(undriven)} signal nets have no driver")
    if coverage < MIN_COVERAGE:
        fail(f"the activity covers {coverage:.1%} of the driver pins of signal nets, under {MIN_COVERAGE:.0%}, "
             f"such as {missing[0]}")
    rate = numpy.array([density.get(driver[0], numpy.nan) / 1e9 if driver else numpy.nan
                        for _, driver, _, _ in signal])
    known = ~numpy.isnan(rate)

    # Assign the unnamed cells to units, a ring of neighbours at a time
    # Each signal net votes with its unit-held pins, weighted by one over the net's other pins, so that a buffer
    # on a broadcast goes with its source. Ties go to the unit first in the plan.
    net_objects = [sorted({index for index, _, _ in resolved}) for _, _, resolved, _ in signal]
    object_nets = collections.defaultdict(list)
    for net, members in enumerate(net_objects):
        if len(members) > 1:
            for index in members:
                object_nets[index].append(net)
    group = numpy.array(group)
    candidates = {neighbour for index in range(cell_objects) if 0 <= group[index] < unit_count
                  for net in object_nets[index] for neighbour in net_objects[net] if group[neighbour] < 0}
    rounds = []
    while candidates:
        chosen = {}
        for index in candidates:
            scores = vote(index, group, object_nets, net_objects, unit_count)
            if scores:
                best = max(scores.values())
                chosen[index] = min(unit for unit, score in scores.items() if score >= best - 1e-9)
        for index, unit in chosen.items():
            group[index] = unit
        rounds.append(len(chosen))
        candidates = {neighbour for index in chosen for net in object_nets[index] for neighbour in net_objects[net]
                      if group[neighbour] < 0}

    # Let each cell change to a unit that outvotes its own, until none does
    # A cell first reached from its loads, such as a buffer inside a broadcast tree, goes over to its source's unit
    # once the cells before it are assigned. Every change raises the weight of the pins that share a unit, so the
    # passes end.
    movable = set(unnamed)
    pending = {index for index in unnamed if group[index] >= 0}
    passes = changes = 0
    while pending:
        changed = set()
        for index in sorted(pending):
            scores = vote(index, group, object_nets, net_objects, unit_count)
            best = max(scores.values())
            if scores.get(group[index], 0.0) < best - 1e-9:
                group[index] = min(unit for unit, score in scores.items() if score >= best - 1e-9)
                changed.add(index)
        passes += 1
        changes += len(changed)
        pending = {neighbour for index in changed for net in object_nets[index] for neighbour in net_objects[net]
                   if neighbour in movable and group[neighbour] >= 0}
    unassigned = [index for index in unnamed if group[index] < 0]
    group[unassigned] = group_index[NO_GROUP]
    assigned_by_kind = collections.Counter()
    left_by_kind = collections.Counter()
    for index in unnamed:
        label = next((label for label, pattern in LEFT_OUT if pattern.match(object_names[index])), "other")
        (left_by_kind if group[index] == group_index[NO_GROUP] else assigned_by_kind)[label] += 1
    progress(f"{len(unnamed) - len(unassigned)} of {len(unnamed)} cells without a unit name assigned in "
             f"{len(rounds)} rounds, {changes} changes in {passes} passes after them, {len(unassigned)} unassigned")

    # Lay out the pins by net for the half-perimeters
    pin_net, pin_object, pin_dx, pin_dy = [], [], [], []
    for net, (_, _, resolved, _) in enumerate(signal):
        for index, dx, dy in resolved:
            pin_net.append(net)
            pin_object.append(index)
            pin_dx.append(dx)
            pin_dy.append(dy)
    pin_object = numpy.array(pin_object)
    pin_dx = numpy.array(pin_dx)
    pin_dy = numpy.array(pin_dy)
    starts = numpy.flatnonzero(numpy.r_[True, numpy.diff(pin_net) != 0])
    if len(starts) != len(signal):
        fail("a signal net without pins")
    length = hpwl(pin_net, centre_x[pin_object] + pin_dx, centre_y[pin_object] + pin_dy, starts)
    switched = numpy.where(known, length * numpy.nan_to_num(rate), 0.0)

    # Take the wire capacitance per um of half-perimeter from the SPEF
    capacitance = read_spef(args.spef)
    routed = numpy.array([net[3] / dbu for net in signal])
    lacking = [name for (name, _, _, _), wire in zip(signal, routed) if wire > 0 and name not in capacitance]
    if lacking:
        fail(f"the SPEF lacks {len(lacking)} routed signal nets, such as {lacking[0]}")
    wire_cap = numpy.array([capacitance.get(name, 0.0) for name, _, _, _ in signal])
    active = known & (length > 0)
    per_um = (wire_cap[active] * rate[active]).sum() / switched[active].sum()
    per_routed = wire_cap.sum() / routed.sum()
    per_hpwl = wire_cap.sum() / length.sum()
    milliwatt = 0.5 * per_um * 1e-15 * SUPPLY ** 2 * 1e9 * 1e3


    # Share each net's switched wire between the groups of its pins
    # A net between groups is split evenly between its driver's group and each other group on it.
    shown = [display_name(name, wrappers) for name in groups]
    order = list(dict.fromkeys(shown))
    rank = {name: index for index, name in enumerate(order)}
    inside_wire, inside_nets = collections.Counter(), collections.Counter()
    pair_wire, pair_nets, pair_length = collections.Counter(), collections.Counter(), collections.Counter()
    for net in numpy.flatnonzero(known):
        source = shown[group[signal[net][1][1]]]
        others = sorted({shown[group[index]] for index in net_objects[net]} - {source}, key=rank.get)
        if not others:
            inside_wire[source] += switched[net]
            inside_nets[source] += 1
        for other in others:
            key = tuple(sorted((source, other), key=rank.get))
            pair_wire[key] += switched[net] / len(others)
            pair_length[key] += length[net] / len(others)
            pair_nets[key] += 1
    shared_wire = collections.Counter()
    for (first, second), wire in pair_wire.items():
        shared_wire[first] += wire
        shared_wire[second] += wire

    # Report the inputs, the capacitance and the assignment
    total = switched.sum()
    made = f", run {args.run}" if args.run else ""
    lines = [f"Switched wire of the units of {args.level}{made}, plan {args.plan}"
             + (f" with the regions of {args.override}" if args.override else ""),
             f"DEF       {os.path.abspath(args.def_path)}",
             f"Activity  {os.path.abspath(args.activity)}",
             f"SPEF      {os.path.abspath(args.spef)}",
             "",
             "Switched wire is a net's half-perimeter (um) times its driver's transitions per ns. Pins stand at cell",
             "centres, at their shapes on the macros and at their placements on the ports. Clock nets (driven by the",
             "clock tree, a clock gate or a clock port) are left out.",
             "",
             f"Signal nets        {number(len(signal)):>10}, {number(known.sum())} with activity "
             f"({coverage:.1%} of the driven ones), {len(undriven)} without a driver, {empty} without pins",
             f"Clock nets         {number(len(clock_nets)):>10}",
             f"Half-perimeter     {number(length.sum()):>10} um, routed length {number(routed.sum())} um",
             f"Wire capacitance   {number(wire_cap.sum() / 1e3, 1):>10} pF in the SPEF: {per_routed:.4f} fF per um routed, "
             f"{per_hpwl:.4f} fF per um of half-perimeter",
             f"Switched wire      {number(total):>10} um/ns",
             "",
             f"The power uses {per_um:.4f} fF per um, the SPEF's wire capacitance of the nets with activity weighted by",
             "their transitions, over their switched wire, so that the layout's own total equals the SPEF's wire",
             f"switching power of those nets: P = 0.5 C V^2 x density at {SUPPLY} V, {milliwatt * 1e3:.4f} uW per um/ns,",
             f"{number(total * milliwatt, 2)} mW in all.",
             "",
             f"Cells without a unit name: {len(unnamed) - len(unassigned)} assigned by the units on their nets in "
             f"{len(rounds)} rounds and {passes} passes of revision ({changes} changes), {len(unassigned)} left "
             "unassigned"]
    for label in sorted(set(assigned_by_kind) | set(left_by_kind), key=lambda label: -assigned_by_kind[label]):
        lines.append(f"  {label:<34} {assigned_by_kind[label]:>6} assigned {left_by_kind[label]:>6} unassigned")

    # Tabulate the units
    named = numpy.zeros(len(object_names), dtype=bool)
    named[:cell_objects] = True
    named[unnamed] = False
    standard = numpy.zeros(len(object_names), dtype=bool)
    standard[:cell_objects] = ~is_macro[:cell_objects]
    cells_named = collections.Counter(shown[index] for index in group[standard & named])
    cells_assigned = collections.Counter(shown[index] for index in group[standard & ~named])
    header = "{:<16} {:>6} {:>8} {:>7} {:>12} {:>12} {:>12} {:>8}".format(
        "Unit", "Named", "Assigned", "Nets in", "Inside um/ns", "Shared um/ns", "All um/ns", "All mW")
    lines += ["", "Units: nets inside a unit, and nets it shares with others (each pair's wire counted in both)", "",
              header, "-" * len(header)]
    for name in order:
        wire = inside_wire[name] + shared_wire[name]
        lines.append("{:<16} {:>6} {:>8} {:>7} {:>12} {:>12} {:>12} {:>8.3f}".format(
            name, cells_named[name], cells_assigned[name], inside_nets[name], number(inside_wire[name]),
            number(shared_wire[name]), number(wire), wire * milliwatt))
    lines += ["-" * len(header),
              "{:<16} {:>6} {:>8} {:>7} {:>12} {:>12} {:>12} {:>8.3f}".format(
                  "All", sum(cells_named.values()), sum(cells_assigned.values()), sum(inside_nets.values()),
                  number(sum(inside_wire.values())), number(sum(pair_wire.values())), number(total),
                  total * milliwatt),
              "The All row counts each shared net once."]

    # Tabulate the pairs of units
    header = "{:<34} {:>6} {:>10} {:>11} {:>8} {:>6}".format("Pair", "Nets", "HPWL um", "Wire um/ns", "mW", "Share")
    lines += ["", f"The {TOP_PAIRS} pairs of units with the most switched wire between them", "", header,
              "-" * len(header)]
    for key, wire in pair_wire.most_common(TOP_PAIRS):
        lines.append("{:<34} {:>6} {:>10} {:>11} {:>8.3f} {:>6.1%}".format(
            f"{key[0]} - {key[1]}", pair_nets[key], number(pair_length[key]), number(wire), wire * milliwatt,
            wire / total))
    rest = sum(pair_wire.values()) - sum(wire for _, wire in pair_wire.most_common(TOP_PAIRS))
    lines.append("{:<34} {:>6} {:>10} {:>11} {:>8.3f} {:>6.1%}".format(
        f"{max(len(pair_wire) - TOP_PAIRS, 0)} other pairs", "", "", number(rest), rest * milliwatt, rest / total))

    # Flag the units outside their regions by their named cells, as the unit spread does
    # Wrappers are not moved by default, since their regions are the channels beside their fixed macros.
    flagged = []
    for index, name in enumerate(unit_names):
        members = numpy.flatnonzero(standard & named & (group == index))
        if len(members) == 0:
            fail(f"the unit {name} of the plan has no cells in {args.def_path}")
        _, flag = placement_flag(centre_x[members], centre_y[members], boxes[name])
        if flag and name not in wrappers:
            flagged.append(name)
    scenarios = [(name, [name]) for name in flagged]
    if len(flagged) > 1:
        scenarios.append((f"every flagged unit ({len(flagged)})", list(flagged)))
    for written in args.move:
        chosen = []
        for pattern in written.split(","):
            matched = [name for name in unit_names if fnmatch.fnmatchcase(name, pattern)]
            if not matched:
                fail(f"--move names {pattern}, which matches no unit of the plan")
            chosen += [name for name in matched if name not in chosen]
        scenarios.append((written, chosen))

    # Move each scenario's units and measure the nets again
    lines += ["", f"Moves into the planned regions of {args.level}. Flagged: {', '.join(flagged) or 'none'}.",
              "This is an estimate on half-perimeters with each unit's cells moved rigidly and clamped into its",
              "region, without legalization, timing repair or rerouting. It is not a placement. The median of a",
              "unit goes to the nearest point that keeps its central 80% (p10 to p90) inside the region, and each cell",
              "is then clamped into it."]
    macro_boxes = [macro["box"] for macro in macros.values()]
    summary = []
    for label, chosen in scenarios:
        x, y = centre_x.copy(), centre_y.copy()
        moved = numpy.zeros(len(object_names), dtype=bool)
        used = []
        lines += ["", f"Move {label}"]
        for name in chosen:
            members = numpy.flatnonzero(standard & (group == unit_names.index(name)))
            xs, ys = centre_x[members], centre_y[members]
            x_median, y_median = numpy.median(xs), numpy.median(ys)
            x10, x90 = numpy.percentile(xs, [10, 90])
            y10, y90 = numpy.percentile(ys, [10, 90])
            best = None
            for rect in boxes[name]:
                x_target = target(x_median, x10, x90, rect[0], rect[2])
                y_target = target(y_median, y10, y90, rect[1], rect[3])
                distance = abs(x_target - x_median) + abs(y_target - y_median)
                if best is None or distance < best[0]:
                    best = (distance, rect, x_target, y_target)
            _, rect, x_target, y_target = best
            shifted_x = xs + x_target - x_median
            shifted_y = ys + y_target - y_median
            x[members] = numpy.clip(shifted_x, rect[0] + width[members] / 2, rect[2] - width[members] / 2)
            y[members] = numpy.clip(shifted_y, rect[1] + height[members] / 2, rect[3] - height[members] / 2)
            clamped = int(((x[members] != shifted_x) | (y[members] != shifted_y)).sum())
            moved[members] = True
            if rect not in used:
                used.append(rect)
            shift = numpy.abs(x[members] - xs) + numpy.abs(y[members] - ys)
            lines.append(f"  {name}: {len(members)} cells ({numpy.count_nonzero(named[members])} named), median "
                         f"({x_median:.1f}, {y_median:.1f}) to ({x_target:.1f}, {y_target:.1f}) in {box_text(rect)}, "
                         f"mean shift {shift.mean():.1f} um, {clamped} cells clamped")

        after = hpwl(pin_net, x[pin_object] + pin_dx, y[pin_object] + pin_dy, starts)
        switched_after = numpy.where(known, after * numpy.nan_to_num(rate), 0.0)
        touched = numpy.maximum.reduceat(moved[pin_object].astype(numpy.int8), starts).astype(bool) & known
        for name in chosen if len(chosen) > 1 else []:
            index = unit_names.index(name)
            mine = numpy.maximum.reduceat((group[pin_object] == index).astype(numpy.int8), starts).astype(bool) & known
            before_wire, after_wire = switched[mine].sum(), switched_after[mine].sum()
            lines.append(f"    nets of {name}: {mine.sum()}, {number(before_wire)} to {number(after_wire)} um/ns, "
                         f"{before_wire * milliwatt:.3f} to {after_wire * milliwatt:.3f} mW")

        # Compare the cell area in each region with its free area
        for rect in used:
            free = (rect[2] - rect[0]) * (rect[3] - rect[1]) - sum(overlap(rect, box) for box in macro_boxes)
            area = width * height
            before_area = area[standard & inside_rect(centre_x, centre_y, rect)].sum()
            after_area = area[standard & inside_rect(x, y, rect)].sum()
            lines.append(f"  cell area in {box_text(rect)}: {number(before_area)} to {number(after_area)} um2 of "
                         f"{number(free)} um2 free of macros ({before_area / free:.0%} to {after_area / free:.0%})")

        # Sum the change by class of net
        before_wire, after_wire = switched[touched].sum(), switched_after[touched].sum()
        classes = collections.defaultdict(lambda: [0, 0.0, 0.0])
        inside_change = 0.0
        for net in numpy.flatnonzero(touched):
            held = {group[index] for index in net_objects[net]}
            if len(held) == 1:
                inside_change += switched_after[net] - switched[net]
            source = class_name(groups[group[signal[net][1][1]]], wrappers)
            others = sorted({class_name(groups[index], wrappers) for index in held} - {source})
            key = f"{source} > {', '.join(others)}" if others else f"{source} inside"
            classes[key][0] += 1
            classes[key][1] += switched[net]
            classes[key][2] += switched_after[net]
        between_change = after_wire - before_wire - inside_change
        lines.append(f"  nets touched: {touched.sum()}, switched wire {number(before_wire)} to {number(after_wire)} "
                     f"um/ns ({after_wire - before_wire:+,.0f}: {inside_change:+,.0f} inside units, "
                     f"{between_change:+,.0f} between units), {before_wire * milliwatt:.3f} to "
                     f"{after_wire * milliwatt:.3f} mW ({(after_wire - before_wire) * milliwatt:+.3f} mW)")
        ranked = sorted(classes.items(), key=lambda item: -abs(item[1][2] - item[1][1]))[:TOP_CLASSES]
        header = "    {:<44} {:>6} {:>10} {:>10} {:>10} {:>8}".format(
            "Class of net (driver > loads)", "Nets", "Before", "After", "Change", "mW")
        lines += [header, "    " + "-" * (len(header) - 4)]
        for key, (count, before, later) in ranked:
            lines.append("    {:<44} {:>6} {:>10} {:>10} {:>+10,.0f} {:>+8.3f}".format(
                key[:44], count, number(before), number(later), later - before, (later - before) * milliwatt))
        summary.append((label, touched.sum(), before_wire, after_wire, inside_change, between_change))

    # Sum up the moves
    header = "{:<40} {:>6} {:>9} {:>9} {:>8} {:>8} {:>8} {:>7} {:>7} {:>7} {:>7}".format(
        "Move", "Nets", "Before", "After", "Change", "Inside", "Between", "mW", "mW", "Change", "Between")
    lines += ["", "Moves: switched wire (um/ns) and its power (mW) on the nets touched, before and after, with the",
              "change on nets inside one unit and on nets between units", "", header, "-" * len(header)]
    for label, count, before, later, inside_change, between_change in summary:
        lines.append("{:<40} {:>6} {:>9} {:>9} {:>+8,.0f} {:>+8,.0f} {:>+8,.0f} {:>7.3f} {:>7.3f} {:>+7.3f} {:>+7.3f}"
                     .format(label[:40], count, number(before), number(later), later - before, inside_change,
                             between_change, before * milliwatt, later * milliwatt, (later - before) * milliwatt,
                             between_change * milliwatt))

    report = "\n".join(lines) + "\n"
    print(report, end="")
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write(report)
        progress(f"report written to {args.out}")
    progress(f"done in {time.time() - started:.1f} s")
    return 0


def target(median, low, high, start, end):
    """Nearest place for a median whose p10 and p90 stand at low and high, keeping both within start and end, or
    the nearest place within them when the two do not fit."""
    lowest = start + (median - low)
    highest = end - (high - median)
    if lowest > highest:
        lowest, highest = start, end
    return min(max(median, lowest), highest)


def inside_rect(xs, ys, rect):
    return (xs >= rect[0]) & (xs <= rect[2]) & (ys >= rect[1]) & (ys <= rect[3])


def overlap(first, second):
    return max(0.0, min(first[2], second[2]) - max(first[0], second[0])) * \
        max(0.0, min(first[3], second[3]) - max(first[1], second[1]))


if __name__ == "__main__":
    sys.exit(main())
