#!/usr/bin/env python3
# Floorplan and scan check of the placed design

import argparse
import collections
import fnmatch
import glob
import math
import os
import re
import sys

# Planned pin side of each macro, by wrapper name
PIN_SIDE = [
    ("u_coord", "east"),
    ("u_map_*", "west"),
    ("u_feature_*", "east"),
    ("u_weight_*", "east"),
    ("u_acc_*", "west"),
]

# Planned edge of each port, by name; clk is held to the south-west corner on its own
PORT_EDGE = [
    ("clk", "south"),
    ("rst_n", "west"),
    ("reg_*", "west"),
    ("load_*", "west"),
    ("scan_*", "west"),
    ("result_*", "east"),
]

CORNER_REACH = 10.0
# Macros stand on the grid of both the rows and the M4 pitch of their pins, so flush means within one step of it.
PIN_GRID = 2.16
SCAN_ENABLE_FANOUT = 64
UTILIZATION_TOLERANCE = 0.5
ASPECT_TOLERANCE = 0.001
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
TOP_SIGNAL_LAYER = "M7"
ORIENT_NAME = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


class Report:
    def __init__(self):
        self.failures = []

    def ok(self, text):
        print(f"check_floorplan: ok    {text}")

    def fail(self, text):
        print(f"check_floorplan: FAIL  {text}")
        self.failures.append(text)

    def expect(self, condition, text, detail=""):
        if condition:
            self.ok(text)
        else:
            self.fail(text + (f": {detail}" if detail else ""))


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in open(path):
            found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def read_lefs(paths):
    """Size, class and pins (direction, use, rectangles) of each LEF macro."""
    macros = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": (0.0, 0.0), "class": "", "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "rects": []}
                macro["pins"][words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["rects"].append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
                pin = None
    return macros


def def_statements(lines, end):
    """Statements of one DEF section, each from '-' to ';'."""
    statement = []
    for line in lines:
        if line.startswith(end):
            return
        statement.append(line.strip())
        if line.rstrip().endswith(";"):
            text = " ".join(statement)
            statement = []
            if text.startswith("-"):
                yield text


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [], "special": {}}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] == "ROW":
                x, y = float(words[3]), float(words[4])
                count_x, step_x = int(words[7]), float(words[11])
                design["rows"].append((x, y, x + count_x * step_x, words[2]))
            elif words[0] == "COMPONENTS":
                for text in def_statements(lines, "END COMPONENTS"):
                    parts = text.split()
                    found = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                    halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", text)
                    design["components"][parts[1]] = {
                        "master": parts[2],
                        "status": found.group(1) if found else "UNPLACED",
                        "x": float(found.group(2)) if found else None,
                        "y": float(found.group(3)) if found else None,
                        "orient": found.group(4) if found else None,
                        "halo": tuple(float(value) for value in halo.groups()) if halo else None,
                    }
            elif words[0] == "PINS":
                for text in def_statements(lines, "END PINS"):
                    parts = text.split()
                    net = re.search(r"\+ NET (\S+)", text)
                    use = re.search(r"\+ USE (\w+)", text)
                    layer = re.search(r"\+ LAYER (\w+)", text)
                    found = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text)
                    design["pins"][parts[1]] = {
                        "net": net.group(1) if net else parts[1],
                        "use": use.group(1) if use else "SIGNAL",
                        "layer": layer.group(1) if layer else None,
                        "x": float(found.group(2)) if found else None,
                        "y": float(found.group(3)) if found else None,
                    }
            elif words[0] == "BLOCKAGES":
                for text in def_statements(lines, "END BLOCKAGES"):
                    if text.startswith("- PLACEMENT"):
                        numbers = [float(value) for value in re.findall(r"\( (-?\d+) (-?\d+) \)", text)[0]
                                   + re.findall(r"\( (-?\d+) (-?\d+) \)", text)[1]]
                        design["blockages"].append(tuple(numbers))
            elif words[0] == "SPECIALNETS":
                for text in def_statements(lines, "END SPECIALNETS"):
                    name = text.split()[1]
                    wires = re.findall(r"(?:NEW|ROUTED) (\w+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) "
                                       r"\( (\*|-?\d+) (\*|-?\d+) \)", text)
                    design["special"][name] = wires
            elif words[0] == "NETS":
                for text in def_statements(lines, "END NETS"):
                    name = text.split()[1]
                    body = text.split("+")[0]
                    design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", body)
    return design


def count_masters(netlist, top):
    counts = collections.Counter()
    inside = False
    for line in open(netlist):
        if re.match(r"\s*module\s+" + re.escape(top) + r"\b", line):
            inside = True
            continue
        if inside and re.match(r"\s*endmodule", line):
            break
        found = re.match(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line) if inside else None
        if found and found.group(1) not in {"module", "input", "output", "inout", "wire", "assign", "reg"}:
            counts[found.group(1)] += 1
    return counts


def wrapper_of(name):
    return re.split(r"[./]", name.replace("\\", ""))[0]


def macro_box(component, lef, dbu):
    width, height = lef["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x0 = component["x"] / dbu
    y0 = component["y"] / dbu
    return (x0, y0, x0 + width, y0 + height)


def pin_side(lef, orient):
    """Edge of the macro that holds its signal pins once placed in this orientation."""
    width, height = lef["size"]
    xs = [(rect[0] + rect[2]) / 2 for pin in lef["pins"].values() if pin["use"] == "SIGNAL" for rect in pin["rects"]]
    mean = sum(xs) / len(xs)
    own = "west" if mean < width / 2 else "east"
    flipped = {"west": "east", "east": "west"}
    if orient in ("N", "FS"):
        return own
    if orient in ("FN", "S"):
        return flipped[own]
    return "north or south"


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_outline(design, settings, report):
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    core = [float(value) for value in settings["CORE_AREA"].split()]
    aspect = float(settings.get("OUTLINE_ASPECT", 1.5))
    die_ratio = (die[2] - die[0]) / (die[3] - die[1])
    core_ratio = (core[2] - core[0]) / (core[3] - core[1])
    report.expect(abs(die_ratio / aspect - 1) <= ASPECT_TOLERANCE,
                  f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um is {aspect}:1 within 0.1%",
                  f"ratio {die_ratio:.4f}")
    report.expect(abs(core_ratio / aspect - 1) <= ASPECT_TOLERANCE,
                  f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um is {aspect}:1 within 0.1%",
                  f"ratio {core_ratio:.4f}")
    rows = design["rows"]
    if rows:
        row_box = (min(row[0] for row in rows) / dbu, min(row[1] for row in rows) / dbu,
                   max(row[2] for row in rows) / dbu, max(row[1] for row in rows) / dbu + 0.27)
        report.expect(all(abs(row_box[k] - core[k]) < 0.3 for k in range(4)),
                      "the rows fill the core of the settings", f"rows span {row_box}, core {core}")
    return die, core


def check_utilization(netlist, lefs, core, settings, report):
    counts = count_masters(netlist, "bislig_sce")
    cell_area = 0.0
    macro_area = 0.0
    missing = set()
    for master, count in counts.items():
        if master not in lefs:
            missing.add(master)
            continue
        width, height = lefs[master]["size"]
        if lefs[master]["class"].startswith("BLOCK"):
            macro_area += count * width * height
        else:
            cell_area += count * width * height
    report.expect(not missing, "every cell of the netlist has a LEF", ", ".join(sorted(missing)))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100 * (cell_area + macro_area) / core_area
    target = float(settings.get("TARGET_UTILIZATION", 63))
    report.expect(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                  f"floorplan utilization {utilization:.2f}% of the netlist ({cell_area:.0f} um2 of cells, "
                  f"{macro_area:.0f} um2 of macros) is {target:.0f}% within {UTILIZATION_TOLERANCE} points",
                  f"the outline belongs to another netlist; run make layout-outline")


def check_macros(design, lefs, core, settings, report):
    dbu = design["dbu"]
    halo = float(settings["MACRO_HALO"])
    least_rows = float(settings["MACRO_WEST_ROWS"])
    channel = float(settings["MACRO_CHANNEL"])
    weight_channel = float(settings["MACRO_CHANNEL_WEIGHT"])
    acc_channel = float(settings.get("MACRO_CHANNEL_ACC") or channel)
    macros = {name: component for name, component in design["components"].items()
              if lefs.get(component["master"], {}).get("class", "").startswith("BLOCK")}
    report.expect(len(macros) == 25, f"{len(macros)} macros in the layout, 25 planned")
    boxes = {name: macro_box(component, lefs[component["master"]], dbu) for name, component in macros.items()}

    for name in sorted(macros):
        component = macros[name]
        lef = lefs[component["master"]]
        box = boxes[name]
        problems = []

        # Orientation and pin side
        if component["orient"] not in ("N", "FN"):
            problems.append(f"turned {ORIENT_NAME.get(component['orient'], component['orient'])}, not R0 or MY")
        planned = next((side for pattern, side in PIN_SIDE if fnmatch.fnmatch(wrapper_of(name), pattern)), None)
        side = pin_side(lef, component["orient"])
        if planned is None:
            problems.append("no planned pin side")
        elif side != planned:
            problems.append(f"pins face {side}, planned {planned}")

        # Place, grids and core edges
        if component["status"] not in ("FIXED", "FIRM"):
            problems.append(f"status {component['status']}")
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            problems.append("outside the core")
        if round((box[0] - core[0]) / 0.054, 3) % 1 or round((box[1] - core[1]) / 0.27, 3) % 1:
            problems.append("off the site and row grid")
        for edge, gap in (("west", box[0] - core[0]), ("east", core[2] - box[2]),
                          ("south", box[1] - core[1]), ("north", core[3] - box[3])):
            if PIN_GRID + 1e-6 < gap < least_rows + 2 * halo - 1e-6:
                problems.append(f"{gap:.2f} um from the {edge} core edge, neither flush nor {least_rows} um of rows")

        # Keep-out and channel
        if component["halo"] is None or min(component["halo"]) < halo * dbu - 1:
            problems.append(f"keep-out {component['halo']} under {halo} um")
        keep_out = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        if side in ("west", "east"):
            reach = (weight_channel if fnmatch.fnmatch(wrapper_of(name), "u_weight_*")
                     else acc_channel if fnmatch.fnmatch(wrapper_of(name), "u_acc_*") else channel) - 0.1
            lane = (box[0] - reach, box[1], box[0], box[3]) if side == "west" else (box[2], box[1], box[2] + reach,
                                                                                       box[3])
            crowding = [other for other, near in boxes.items() if other != name and overlaps(lane, near)]
            if crowding:
                problems.append(f"no {reach + 0.1:.2f} um channel on its pin side, {crowding[0]} is in it")
        for other, near in boxes.items():
            if other != name and overlaps(box, near):
                problems.append(f"overlaps {other}")

        if problems:
            report.fail(f"macro {name}: " + "; ".join(problems))
        else:
            report.ok(f"macro {name} {ORIENT_NAME[component['orient']]}, pins {side}, keep-out, channel")
        macros[name]["keep_out"] = keep_out
        macros[name]["box"] = box

    # Rows and cells inside keep-outs
    rows_inside = [row for row in design["rows"] for name in macros
                   if overlaps((row[0] / dbu + 1e-3, row[1] / dbu + 1e-3, row[2] / dbu - 1e-3, row[1] / dbu + 0.269),
                               macros[name]["keep_out"])]
    report.expect(not rows_inside, "no row reaches into a macro keep-out", f"{len(rows_inside)} rows do")
    return macros


def check_cells(design, lefs, macros, core, report):
    dbu = design["dbu"]
    inside = []
    cell_area = 0.0
    for name, component in design["components"].items():
        lef = lefs.get(component["master"])
        if name in macros or lef is None or component["x"] is None:
            continue
        width, height = lef["size"]
        cell_area += width * height
        box = (component["x"] / dbu, component["y"] / dbu, component["x"] / dbu + width, component["y"] / dbu + height)
        box = (box[0] + 1e-3, box[1] + 1e-3, box[2] - 1e-3, box[3] - 1e-3)
        for macro in macros.values():
            if overlaps(box, macro["keep_out"]):
                inside.append(name)
                break
    report.expect(not inside, "no standard cell inside a macro keep-out", f"{len(inside)}, such as {inside[:3]}")
    macro_area = sum((macro["box"][2] - macro["box"][0]) * (macro["box"][3] - macro["box"][1])
                     for macro in macros.values())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    print(f"check_floorplan: note  placed utilization {100 * (cell_area + macro_area) / core_area:.1f}% "
          f"({cell_area:.0f} um2 of cells with taps, scan flip-flops and buffers)")
    unplaced = [name for name, component in design["components"].items() if component["status"] == "UNPLACED"]
    report.expect(not unplaced, "every instance is placed", f"{len(unplaced)}, such as {unplaced[:3]}")


def check_pins(design, die, settings, report):
    dbu = design["dbu"]
    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        port = re.sub(r"\\?\[.*", "", name)
        planned = next((edge for pattern, edge in PORT_EDGE if fnmatch.fnmatch(port, pattern)), None)
        if pin["x"] is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = pin["x"] / dbu, pin["y"] / dbu
        gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(gaps, key=gaps.get)
        if planned is None or edge != planned:
            wrong.append(f"{name} on the {edge} edge, planned {planned}")
        if pin["layer"] not in SIGNAL_LAYERS[:SIGNAL_LAYERS.index(TOP_SIGNAL_LAYER) + 1]:
            wrong.append(f"{name} on {pin['layer']}")
    report.expect(not wrong, "every port on its planned edge and on a signal layer up to M7",
                  f"{len(wrong)}: " + "; ".join(wrong[:4]))
    clock = design["pins"].get("clk")
    if clock and clock["x"] is not None:
        x, y = clock["x"] / dbu - die[0], clock["y"] / dbu - die[1]
        report.expect(y < 1.0 and x <= CORNER_REACH, f"clk on the south edge within {CORNER_REACH} um of the "
                      f"south-west corner", f"at {x:.2f} {y:.2f} from the corner")
    else:
        report.fail("clk is not placed")


def check_layers(settings, report):
    top = settings.get("MAX_ROUTING_LAYER", "")
    clock_top = settings.get("MAX_CLK_ROUTING_LAYER", top)
    allowed = SIGNAL_LAYERS[:SIGNAL_LAYERS.index(TOP_SIGNAL_LAYER) + 1]
    report.expect(top in allowed and clock_top in allowed,
                  f"signal routing stops at {top}, no higher than {TOP_SIGNAL_LAYER}", f"set to {top}")
    pin_layers = (settings.get("IO_PLACER_H", "") + " " + settings.get("IO_PLACER_V", "")).split()
    report.expect(all(layer in allowed for layer in pin_layers), f"pin layers {' '.join(pin_layers)} are signal layers")


def check_scan(design, lefs, settings, report):
    components = design["components"]
    pin_net = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            pin_net[(inst, pin)] = net
    port_of_net = {pin["net"]: name for name, pin in design["pins"].items()}

    def direction(inst, pin):
        master = lefs.get(components[inst]["master"], {})
        return master.get("pins", {}).get(pin, {}).get("direction", "")

    def passes(master):
        return re.match(r"(BUF|INV|HB|CKINV)", master) is not None

    # Trace each clock pin back to its port
    clock_cache = {}

    def clock_port(net, depth=0):
        if net in clock_cache:
            return clock_cache[net]
        result = "?"
        if net in port_of_net:
            result = port_of_net[net]
        elif depth < 64:
            for inst, pin in design["nets"].get(net, []):
                if inst == "PIN" or direction(inst, pin) != "OUTPUT":
                    continue
                master = components[inst]["master"]
                source = "CLK" if master.startswith("ICG") else "A" if passes(master) else None
                if source and (inst, source) in pin_net:
                    result = clock_port(pin_net[(inst, source)], depth + 1)
        clock_cache[net] = result
        return result

    # Follow a chain net through buffers to the next SI pin or scan output
    def successors(net, seen=None):
        seen = seen if seen is not None else set()
        if net in seen:
            return []
        seen.add(net)
        found = []
        if net in port_of_net and port_of_net[net].startswith("scan_out"):
            found.append(("PIN", port_of_net[net]))
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                continue
            master = components[inst]["master"]
            if pin == "SI" and master.startswith("SDF"):
                found.append((inst, pin))
            elif re.fullmatch(r"scan_out_gate_\d+", inst) and pin == "A":
                # The scan output gate passes the chain while scan_en is 1
                if (inst, "Y") in pin_net:
                    found.extend(successors(pin_net[(inst, "Y")], seen))
            elif passes(master) and direction(inst, pin) == "INPUT":
                for out in ("Y",):
                    if (inst, out) in pin_net:
                        found += successors(pin_net[(inst, out)], seen)
        return found

    chains = []
    stitched = set()
    broken = []
    for name in sorted(design["pins"], key=lambda text: int(re.sub(r"\D", "", text) or 0)):
        if not name.startswith("scan_in"):
            continue
        chain = []
        net = design["pins"][name]["net"]
        end = None
        while True:
            following = successors(net)
            if len(following) != 1:
                broken.append(f"{name} after {len(chain)} flip-flops reaches {len(following)} next stages")
                break
            inst, pin = following[0]
            if inst == "PIN":
                end = pin
                break
            if inst in stitched:
                broken.append(f"{name} loops at {inst}")
                break
            stitched.add(inst)
            chain.append(inst)
            net = pin_net.get((inst, "QN"))
        chains.append((name, end, chain))
    report.expect(not broken, "every scan input leads through one chain to a scan output", "; ".join(broken[:3]))

    # Judge count, clocks, lengths and ends
    report.expect(len(chains) == 17, f"{len(chains)} chains, 17 planned")
    core_lengths = []
    first_stage = settings.get("SCAN_SYNC_FIRST_STAGE", "*first_stage*")
    for name, end, chain in chains:
        index = re.sub(r"\D", "", name)
        clocks = collections.Counter(clock_port(pin_net.get((inst, "CLK"), "")) for inst in chain)
        planned = "reg_clk" if index == "16" else "clk"
        problems = []
        if end != f"scan_out[{index}]":
            problems.append(f"ends at {end}")
        if set(clocks) != {planned}:
            problems.append(f"clocks {dict(clocks)}, planned {planned} alone")
        if chain and fnmatch.fnmatch(chain[-1].replace("\\", ""), first_stage):
            problems.append(f"ends on the synchroniser first stage {chain[-1]}")
        if planned == "clk":
            core_lengths.append(len(chain))
        if problems:
            report.fail(f"chain {index}: " + "; ".join(problems))
        else:
            report.ok(f"chain {index} on {planned}, {len(chain)} flip-flops, ends on {chain[-1] if chain else '-'}")
    if core_lengths:
        report.expect(max(core_lengths) - min(core_lengths) <= 1,
                      f"clk chains balanced, {min(core_lengths)} to {max(core_lengths)} flip-flops")
    # Follow scan_en through its buffer tree to every SE pin
    enables = 0
    widest = 0
    frontier = [design["pins"]["scan_en"]["net"]] if "scan_en" in design["pins"] else []
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        widest = max(widest, len(design["nets"].get(net, [])) - 1)
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                continue
            master = components[inst]["master"]
            if pin == "SE" and master.startswith("SDF"):
                enables += 1
            elif passes(master) and direction(inst, pin) == "INPUT" and (inst, "Y") in pin_net:
                frontier.append(pin_net[(inst, "Y")])
    # Spare flip-flops stay out of the chains, with SE, SI and CLK on their cluster's tie net
    spares = [name for name, component in components.items()
              if name.startswith("spare_") and component["master"].startswith("SDF")]
    loose_spares = [f"{name}/{pin}" for name in spares for pin in ("SE", "SI", "CLK")
                    if not re.fullmatch(r"spare_\d+_(lo|hi)", pin_net.get((name, pin), ""))]
    report.expect(not loose_spares, f"all {len(spares)} spare flip-flops have SE, SI and CLK on tie nets",
                  f"{len(loose_spares)} pins do not, such as {loose_spares[:3]}")
    scan_flops = sum(1 for name, component in components.items()
                     if component["master"].startswith("SDF") and not name.startswith("spare_"))
    report.expect(enables == scan_flops and widest <= SCAN_ENABLE_FANOUT,
                  f"scan_en reaches all {scan_flops} scan flip-flops through a buffer tree of fanout {widest}",
                  f"{enables} reached, fanout up to {widest} against {SCAN_ENABLE_FANOUT}")

    flops = [name for name, component in components.items()
             if re.match(r"(SDF|DFF|DHL|DLL)", component["master"]) and not name.startswith("spare_")]
    loose = [name for name in flops if name not in stitched]
    report.expect(not loose, f"all {len(flops)} flip-flops are scan flip-flops in a chain",
                  f"{len(loose)} are not, such as {loose[:3]}")


def check_sources(design, path, report):
    dbu = design["dbu"]
    text = open(path).read()
    missed = []
    total = 0
    for net in ("VDD", "VSS"):
        found = re.search(r"sources\.%s\s*=\s*\[(.*)\]\s*$" % net, text, re.M)
        points = re.findall(r'\["(\w+)",\s*(-?[\d.]+),\s*(-?[\d.]+)\]', found.group(1)) if found else []
        wires = [wire for wire in design["special"].get(net, []) if wire[0] == "M9"]
        for layer, x, y in points:
            total += 1
            x, y = float(x) * dbu, float(y) * dbu
            on = False
            for _, width, x0, y0, x1, y1 in wires:
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                x0, y0, x1, y1, half = float(x0), float(y0), float(x1), float(y1), float(width) / 2
                if min(x0, x1) - half <= x <= max(x0, x1) + half and min(y0, y1) - 1 <= y <= max(y0, y1) + 1:
                    on = True
                    break
            if not on:
                missed.append(f"{net} {x / dbu:.3f} {y / dbu:.3f}")
    report.expect(total > 0 and not missed, f"{total} sign-off feed points lie on M9 straps of their nets",
                  f"{len(missed)} do not, such as {missed[:3]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True, help="the placed DEF")
    parser.add_argument("--netlist", required=True, help="the synthesized netlist")
    parser.add_argument("--outline", required=True, help="the outline settings")
    parser.add_argument("--config", required=True, nargs="+",
                        help="the flow settings, and a speed grade's settings file, whose definitions replace them")
    parser.add_argument("--sources", default="signoff/bumps.toml", help="the sign-off feed points")
    parser.add_argument("--lef", nargs="*", help="LEF files; default the platform's cells and the SRAMs")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef_files = args.lef or (glob.glob(f"{flow_home}/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef")
                             + [f"{flow_home}/platforms/asap7/lef/{name}.lef"
                                for name in ("fakeram_256x128", "fakeram_256x64", "fakeram7_64x256")])
    print(f"check_floorplan: reading {args.placed}")
    lefs = read_lefs(lef_files)
    settings = read_settings([*args.config, args.outline])
    design = read_def(args.placed)

    report = Report()
    die, core = check_outline(design, settings, report)
    check_utilization(args.netlist, lefs, core, settings, report)
    macros = check_macros(design, lefs, core, settings, report)
    check_cells(design, lefs, macros, core, report)
    check_pins(design, die, settings, report)
    check_layers(settings, report)
    check_scan(design, lefs, settings, report)
    if os.path.exists(args.sources):
        check_sources(design, args.sources, report)
    else:
        report.fail(f"no feed points in {args.sources}; run make bumps")

    if report.failures:
        print(f"check_floorplan: {len(report.failures)} checks failed")
    else:
        print("check_floorplan: all checks passed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
