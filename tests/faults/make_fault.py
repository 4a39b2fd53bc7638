#!/usr/bin/env python3
# Bad inputs for the project's checks

import argparse
import os
import re
import sys
from decimal import Decimal

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))

from netlist import PHYSICAL_ONLY, Netlist, NetlistError, kit_cells  # noqa: E402
from scan_chains import Graph, trace  # noqa: E402

FAULT_CHAIN = 5


def statement_span(text, instance):
    """Start and end of an instance statement in the netlist text."""
    name = instance.name.lstrip("\\")
    pattern = re.compile(r"\b" + re.escape(instance.cell) + r"\s+\\?" + re.escape(name) + r"\s*\(")
    match = pattern.search(text)
    if match is None:
        raise NetlistError(f"cannot find the statement of {instance.name}")
    end = text.find(";", match.end())
    return match.start(), end + 1


def edit_pin(text, instance, pin, value):
    start, end = statement_span(text, instance)
    statement = text[start:end]
    edited, count = re.subn(r"\.\s*" + pin + r"\s*\((?:[^()]*)\)", f".{pin}({value})", statement, count=1)
    if count != 1:
        raise NetlistError(f"{instance.name} has no pin {pin} to edit")
    return text[:start] + edited + text[end:]


def chain_flop(path):
    netlist = Netlist(path, "bislig_sce")
    flops, _, problem = trace(Graph(netlist, kit_cells()), FAULT_CHAIN)
    if problem or len(flops) < 3:
        raise NetlistError(f"chain {FAULT_CHAIN} of {path} cannot serve: {problem or 'too short'}")
    return flops[len(flops) // 2]


def broken_chain(source, target):
    # Cut the scan input of the middle flip-flop of one chain
    with open(source) as handle:
        text = handle.read()
    flop = chain_flop(source)
    text = edit_pin(text, flop, "SI", "1'b0")
    print(f"broken chain: scan input of {flop.name} on chain {FAULT_CHAIN} tied low")
    return text


def scan_enable(source, target):
    # Tie the scan enable of one flip-flop low, so the chain stays whole in the netlist but does not shift there
    with open(source) as handle:
        text = handle.read()
    flop = chain_flop(source)
    text = edit_pin(text, flop, "SE", "1'b0")
    print(f"scan enable cut: SE of {flop.name} on chain {FAULT_CHAIN} tied low")
    return text


def slvt(source, target, share=0.30):
    # Turn cells to SLVT in netlist order until they pass the share
    netlist = Netlist(source, "bislig_sce")
    cells = [instance for instance in netlist.instances
             if "_ASAP7_75t_" in instance.cell and not PHYSICAL_ONLY.match(instance.cell)]
    present = sum(1 for instance in cells if instance.cell.endswith("_SL"))
    needed = max(0, int(share * len(cells)) + 1 - present)
    with open(source) as handle:
        text = handle.read()
    changed = 0

    def swap(match):
        nonlocal changed
        if changed >= needed or PHYSICAL_ONLY.match(match.group(1).strip()):
            return match.group(0)
        changed += 1
        return f"{match.group(1)}_ASAP7_75t_SL{match.group(3)}"

    text = re.sub(r"(?m)^(\s*\w+)_ASAP7_75t_(R|L)(\s)", swap, text)
    if changed < needed:
        raise NetlistError(f"only {changed} of {needed} cells could be turned to SLVT")
    print(f"slvt: {changed} cells turned to SLVT, {present + changed} of {len(cells)} in all")
    return text


def netlist_reset(source, target):
    # Feed the result_valid flip-flop from its own output, so that it keeps its unknown power-up value
    netlist = Netlist(source, "bislig_sce")
    flops = [instance for instance in netlist.instances if instance.name.lstrip("\\").startswith("u_drain.result_valid$")]
    if len(flops) != 1:
        raise NetlistError(f"{source} has {len(flops)} flip-flops of result_valid, and one is needed")
    with open(source) as handle:
        text = handle.read()
    start, end = statement_span(text, flops[0])
    output = re.search(r"\.QN\s*\(([^()]*)\)", text[start:end])
    if output is None:
        raise NetlistError(f"{flops[0].name} has no QN pin")
    text = edit_pin(text, flops[0], "D", output.group(1).strip())
    print(f"netlist reset: D of {flops[0].name} fed from its own QN")
    return text


def rtl_reset(file_list, target_dir):
    # Copy the RTL and drop the reset of result_valid, so that it keeps its unknown power-up value
    with open(file_list) as handle:
        sources = [line.strip() for line in handle if line.strip() and not line.strip().startswith(("//", "#"))]
    os.makedirs(target_dir, exist_ok=True)
    copies = []
    edited = 0
    for source in sources:
        with open(source) as handle:
            text = handle.read()
        if os.path.basename(source) == "drain.sv":
            text, edited = re.subn(r"result_valid\s*<=\s*1'b0\s*;", "result_valid <= result_valid;", text, count=1)
        copy = os.path.join(os.path.abspath(target_dir), os.path.basename(source))
        with open(copy, "w") as handle:
            handle.write(text)
        copies.append(copy)
    if edited != 1:
        raise NetlistError("drain.sv has no reset of result_valid to drop")
    with open(os.path.join(target_dir, "files.f"), "w") as handle:
        handle.write("\n".join(copies) + "\n")
    print(f"rtl reset: {len(copies)} files copied to {target_dir}, the reset of result_valid in drain.sv dropped")


def def_section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        raise NetlistError(f"the DEF has no {name} section")
    return start, end


def def_units(text):
    found = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if found is None:
        raise NetlistError("the DEF has no UNITS line")
    return int(found.group(1))


def turn_instance(text, instance, orient):
    start, end = def_section(text, "COMPONENTS")
    pattern = re.compile(r"(^\s*- " + re.escape(instance) + r" [^;]*?\+ (?:PLACED|FIXED|FIRM|COVER) \( -?\d+ -?\d+ \) )(\w+)",
                         re.M)
    match = pattern.search(text, start, end)
    if match is None:
        raise NetlistError(f"the DEF places no instance {instance}")
    return text[:match.start(2)] + orient + text[match.end(2):]


def move_pin(text, port, x, y):
    start, end = def_section(text, "PINS")
    pattern = re.compile(r"(^\s*- " + re.escape(port) + r" \+ NET [^;]*?\+ (?:PLACED|FIXED|FIRM) \( )(-?\d+) (-?\d+)", re.M)
    match = pattern.search(text, start, end)
    if match is None:
        raise NetlistError(f"the DEF places no pin {port}")
    units = def_units(text)
    return text[:match.start(2)] + f"{round(float(x) * units)} {round(float(y) * units)}" + text[match.end(3):]


def plant_edits(edit_file, root):
    # Apply each line of an edit file, in place, to the files that it names under root
    for line in open(edit_file):
        line = line.rstrip("\n")
        words = line.split(" ", 2)
        if not words[0] or words[0].startswith("#"):
            continue
        if len(words) < 3:
            raise NetlistError(f"{edit_file}: cannot read the line {line!r}")
        action, path, rest = words[0], os.path.join(root, words[1]), words[2]
        with open(path) as handle:
            text = handle.read()
        if action == "append":
            text += ("\n" if text and not text.endswith("\n") else "") + rest.replace("\\n", "\n") + "\n"
        elif action == "replace":
            old, new = rest.split(" => ")
            if old not in text:
                raise NetlistError(f"{words[1]} holds no {old!r} to replace")
            text = text.replace(old, new.replace("\\n", "\n"))
        elif action == "orient":
            text = turn_instance(text, *rest.split())
        elif action == "pin":
            text = move_pin(text, *rest.split())
        else:
            raise NetlistError(f"{edit_file}: unknown edit {action}")
        with open(path, "w") as handle:
            handle.write(text)
        print(f"edits: {action} {words[1]} {rest}")


def track_pitches(tech_lef):
    """Direction and pitch of each routing layer of a technology LEF"""
    with open(tech_lef) as handle:
        text = handle.read()
    layers = {}
    for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1\b", text, re.M | re.S):
        body = match.group(2)
        direction = re.search(r"^\s*DIRECTION (HORIZONTAL|VERTICAL)\s*;", body, re.M)
        pitch = re.search(r"^\s*PITCH ([\d.]+)", body, re.M)
        if re.search(r"^\s*TYPE ROUTING\s*;", body, re.M) and direction and pitch:
            layers[match.group(1)] = (direction.group(1), Decimal(pitch.group(1)))
    if not layers:
        raise NetlistError(f"{tech_lef} defines no routing layer with a pitch")
    return layers


def lef_pins(text):
    """Each pin block of a LEF as (name, start, end), in file order"""
    pins = []
    for match in re.finditer(r"^[ \t]*PIN[ \t]+(\S+)[ \t]*\n", text, re.M):
        end = re.compile(r"^[ \t]*END[ \t]+" + re.escape(match.group(1)) + r"[ \t]*\n", re.M).search(text, match.end())
        if end is None:
            raise NetlistError(f"pin {match.group(1)} has no END")
        pins.append((match.group(1), match.start(), end.end()))
    if not pins:
        raise NetlistError("the LEF holds no pin")
    return pins


def abstract_shape(source, target, tech_lef):
    # Move the one shape of the first signal pin by one track of its layer, along the edge that it sits on
    with open(source) as handle:
        text = handle.read()
    pitches = track_pitches(tech_lef)
    for name, start, end in lef_pins(text):
        block = text[start:end]
        rects = list(re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", block))
        layers = re.findall(r"LAYER\s+(\S+)\s*;", block)
        if "USE SIGNAL" not in block or len(rects) != 1 or len(layers) != 1 or layers[0] not in pitches:
            continue
        direction, pitch = pitches[layers[0]]
        x0, y0, x1, y1 = (Decimal(value) for value in rects[0].groups())
        if direction == "HORIZONTAL":
            y0, y1 = y0 + pitch, y1 + pitch
        else:
            x0, x1 = x0 + pitch, x1 + pitch
        moved = f"RECT  {x0} {y0} {x1} {y1} ;"
        print(f"abstract shape: pin {name} on {layers[0]} moved by one track ({pitch} um, {direction.lower()}): "
              f"{rects[0].group(0)} to {moved}")
        block = block[:rects[0].start()] + moved + block[rects[0].end():]
        return text[:start] + block + text[end:]
    raise NetlistError(f"{source} has no signal pin with one shape on a routing layer")


def abstract_swap(source, target):
    # Swap the shapes of the first two signal pins of one layer on the west edge, so that their order along it changes
    with open(source) as handle:
        text = handle.read()
    west = {}
    for name, start, end in lef_pins(text):
        block = text[start:end]
        rects = list(re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", block))
        layers = re.findall(r"LAYER\s+(\S+)\s*;", block)
        if "USE SIGNAL" in block and len(rects) == 1 and len(layers) == 1 and Decimal(rects[0].group(1)) == 0:
            west.setdefault(layers[0], []).append((name, start, end, rects[0]))
    pair = next((pins[:2] for pins in west.values() if len(pins) >= 2), None)
    if pair is None:
        raise NetlistError(f"{source} has no two signal pins on one layer of the west edge")
    (name_a, start_a, end_a, rect_a), (name_b, start_b, end_b, rect_b) = sorted(pair, key=lambda pin: pin[1])
    block_a = text[start_a:end_a].replace(rect_a.group(0), rect_b.group(0))
    block_b = text[start_b:end_b].replace(rect_b.group(0), rect_a.group(0))
    print(f"abstract swap: pins {name_a} and {name_b} exchanged their places on the west edge")
    return text[:start_a] + block_a + text[end_a:start_b] + block_b + text[end_b:]


def abstract_pin(source, target):
    # Remove the last signal pin of the abstract
    with open(source) as handle:
        text = handle.read()
    signal = [(name, start, end) for name, start, end in lef_pins(text) if "USE SIGNAL" in text[start:end]]
    if not signal:
        raise NetlistError(f"{source} has no signal pin")
    name, start, end = signal[-1]
    print(f"abstract pin: pin {name} removed")
    return text[:start] + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Write a bad input for one of the project's checks")
    parser.add_argument("fault", choices=["broken-chain", "scan-enable", "slvt", "netlist-reset", "rtl-reset", "edits",
                                          "abstract-shape", "abstract-pin", "abstract-swap"])
    parser.add_argument("source", help="netlist, the RTL file list for rtl-reset, an edit file, or a LEF abstract")
    parser.add_argument("target", help="netlist or LEF to write, a folder for rtl-reset, or the folder that the edits "
                                       "name files in")
    parser.add_argument("--tech", help="the technology LEF, whose track pitches abstract-shape reads")
    options = parser.parse_args()
    try:
        if options.fault == "rtl-reset":
            rtl_reset(options.source, options.target)
            return 0
        if options.fault == "edits":
            plant_edits(options.source, options.target)
            return 0
        if options.fault == "abstract-shape":
            if not options.tech:
                raise NetlistError("abstract-shape needs --tech")
            text = abstract_shape(options.source, options.target, options.tech)
        else:
            making = {"broken-chain": broken_chain, "scan-enable": scan_enable, "slvt": slvt,
                      "netlist-reset": netlist_reset, "abstract-pin": abstract_pin,
                      "abstract-swap": abstract_swap}[options.fault]
            text = making(options.source, options.target)
    except (NetlistError, OSError) as error:
        print(f"{options.fault}: {error}")
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(options.target)), exist_ok=True)
    with open(options.target, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
