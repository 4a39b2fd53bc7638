# Hold cells and scan hops of a final netlist

import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

from netlist import Netlist, NetlistError, kit_cells, rvt_name

HOLD_NAME = re.compile(r"^hold\d+$")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKBUF|CKINV)")
SRAM = re.compile(r"^fakeram")
KINDS = [
    "scan-in pins",
    "SRAM write data",
    "SRAM address",
    "SRAM write and chip enables",
    "flip-flop data pins",
    "scan enable pins",
    "output ports",
    "other logic",
    "several kinds",
    "none",
]


def arguments():
    parser = argparse.ArgumentParser(description="Count hold cells by the pin they end on, and the cells on scan hops")
    parser.add_argument("netlist")
    parser.add_argument("--lef-dir", help="folder of the kit's cell LEFs, for the cell areas")
    parser.add_argument("--run", default="", help="name of the run, printed in the heading")
    return parser.parse_args()


def cell_areas(folder):
    areas = {}
    for path in glob.glob(os.path.join(folder, "asap7sc7p5t_28_*_1x_*.lef")):
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    areas[macro] = float(words[1]) * float(words[3])
    if not areas:
        raise NetlistError(f"{folder}: no cell sizes read")
    return areas


def end_kind(instance, pin):
    if instance is None:
        return "output ports"
    if instance.cell.startswith("SDF"):
        return {"SI": "scan-in pins", "D": "flip-flop data pins", "SE": "scan enable pins"}.get(pin, "other logic")
    if SRAM.match(instance.cell):
        if pin.startswith("wd_in"):
            return "SRAM write data"
        if pin.startswith("addr_in"):
            return "SRAM address"
        if pin in ("we_in", "ce_in"):
            return "SRAM write and chip enables"
    return "other logic"


def main():
    options = arguments()
    try:
        netlist = Netlist(options.netlist)
        models = kit_cells()
    except NetlistError as error:
        print(f"FAIL hold report: {error}")
        return 1

    # Connect each net to its driver and loads
    def direction(instance, pin):
        if SRAM.match(instance.cell):
            return "output" if pin.startswith("rd_out") else "input"
        model = models.get(rvt_name(instance.cell))
        if model is None:
            raise NetlistError(f"no model of {instance.cell}")
        return model[1].get(pin, "input")

    driver = {}
    loads = defaultdict(list)
    try:
        for instance in netlist.instances:
            for pin, bits in instance.pins.items():
                kind = direction(instance, pin)
                for bit in bits:
                    net = netlist.find(bit)
                    if net.startswith("'"):
                        continue
                    if kind == "output":
                        driver[net] = (instance, pin)
                    else:
                        loads[net].append((instance, pin))
    except NetlistError as error:
        print(f"FAIL hold report: {error}")
        return 1
    for bit in netlist.module.port_bits("output"):
        loads[netlist.find(bit)].append((None, bit))

    # Follow each hold cell through the hold cells behind it to the pins where the string ends
    hold_cells = [instance for instance in netlist.instances if HOLD_NAME.match(instance.name)]
    by_kind = Counter()
    for instance in hold_cells:
        ends = set()
        stack = [instance]
        seen = set()
        while stack:
            cell = stack.pop()
            if cell.name in seen:
                continue
            seen.add(cell.name)
            output = netlist.net(cell, "Y")
            for load, pin in loads.get(output, []):
                if load is not None and HOLD_NAME.match(load.name):
                    stack.append(load)
                else:
                    ends.add(end_kind(load, pin))
        if not ends:
            by_kind["none"] += 1
        elif len(ends) == 1:
            by_kind[ends.pop()] += 1
        else:
            by_kind["several kinds"] += 1

    area = None
    if options.lef_dir:
        try:
            areas = cell_areas(options.lef_dir)
        except NetlistError as error:
            print(f"FAIL hold report: {error}")
            return 1
        missing = sorted({instance.cell for instance in hold_cells if instance.cell not in areas})
        if missing:
            print(f"FAIL hold report: no size for {', '.join(missing)}")
            return 1
        area = sum(areas[instance.cell] for instance in hold_cells)

    # Trace each scan-in pin back through buffers and inverters to the flip-flop before it
    # Spare flip-flops have SI tied and stand on no chain.
    hops_same = hops_cross = cells_same = cells_cross = from_port = 0
    for instance in netlist.instances:
        if not instance.cell.startswith("SDF") or instance.name.startswith("spare_"):
            continue
        net = netlist.net(instance, "SI")
        cells = 0
        source = None
        while net is not None and net in driver:
            cell, pin = driver[net]
            if cell.cell.startswith("SDF"):
                source = cell
                break
            if not PASS_THROUGH.match(cell.cell):
                break
            cells += 1
            net = netlist.net(cell, "A")
        if source is None:
            from_port += 1
            continue
        if netlist.net(source, "CLK") == netlist.net(instance, "CLK"):
            hops_same += 1
            cells_same += cells
        else:
            hops_cross += 1
            cells_cross += cells

    title = f"Hold cells and scan hops{' of run ' + options.run if options.run else ''}"
    print(title)
    print(f"netlist: {options.netlist}")
    print(f"hold cells: {len(hold_cells)}")
    if area is not None:
        print(f"hold cell area: {area:.1f} um2")
    for kind in KINDS:
        print(f"  ending on {kind}: {by_kind[kind]}")
    print(f"scan hops: {hops_same + hops_cross} between flip-flops, {from_port} from a port or other logic")
    print(f"  same leaf: {hops_same} hops, {cells_same} cells on them")
    print(f"  across leaves: {hops_cross} hops, {cells_cross} cells on them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
