#!/usr/bin/env python3
# Simulation models for a netlist

import argparse
import os
import re
import sys

from netlist import KIT_MODEL_FILES, Netlist, NetlistError, flavour, kit_cells, kit_model_dir, rvt_name


def arguments():
    parser = argparse.ArgumentParser(description="List the cell models that a gate-level simulation of a netlist needs")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="bislig_sce")
    parser.add_argument("--model", action="append", default=[], help="model file of a macro")
    parser.add_argument("--out", required=True, help="folder for the file list and the flavour wrappers")
    return parser.parse_args()


def wrapper(cell, order, direction):
    base = rvt_name(cell)
    lines = ["`timescale 1ns/10ps", f"module {cell} ({', '.join(order)});"]
    for port in order:
        lines.append(f"  {direction[port]} {port};")
    connections = ", ".join(f".{port}({port})" for port in order)
    lines.append(f"  {base} rvt ({connections});")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    options = arguments()
    print(f"netlist models: reading {options.netlist}")
    try:
        netlist = Netlist(options.netlist, options.top)
        cells = kit_cells()
        folder = kit_model_dir()
    except NetlistError as error:
        print(f"netlist models: {error}")
        print("FAIL netlist models: the netlist or the kit's models could not be read")
        return 1

    # Find the module that each macro model defines
    macros = {}
    for path in options.model:
        if not os.path.isfile(path):
            print(f"netlist models: no model file {path}")
            print("FAIL netlist models: a macro model is missing")
            return 1
        with open(path, errors="replace") as handle:
            for name in re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M):
                macros[name] = path

    # Sort the cells in use into kit models, flavour wrappers and macros
    used = sorted({instance.cell for instance in netlist.instances})
    wrappers = []
    unknown = []
    counts = {"_R": 0, "_L": 0, "_SL": 0, "macro": 0}
    for cell in used:
        if cell in macros:
            counts["macro"] += 1
            continue
        model = cells.get(rvt_name(cell))
        if model is None or flavour(cell) is None:
            unknown.append(cell)
            continue
        counts[flavour(cell)] += 1
        if flavour(cell) != "_R":
            wrappers.append(wrapper(cell, *model))
    print(f"netlist models: {len(netlist.instances)} instances of {len(used)} cells, {counts['_R']} RVT, "
          f"{counts['_L']} LVT and {counts['_SL']} SLVT cells, {counts['macro']} macros")
    if unknown:
        print(f"netlist models: no model for {', '.join(unknown[:8])}")
        print(f"FAIL netlist models: {len(unknown)} cells without a model")
        return 1

    # Write the wrappers and the file list
    os.makedirs(options.out, exist_ok=True)
    flavours = os.path.join(options.out, "flavours.v")
    with open(flavours, "w") as handle:
        handle.write("// LVT and SLVT cells on the RVT models\n\n")
        handle.write("\n\n".join(wrappers) + "\n")
    listing = os.path.join(options.out, "cells.f")
    with open(listing, "w") as handle:
        for name in KIT_MODEL_FILES:
            handle.write(os.path.join(folder, name) + "\n")
        for path in sorted(set(macros.values())):
            handle.write(os.path.abspath(path) + "\n")
        handle.write(os.path.abspath(flavours) + "\n")
        handle.write(os.path.abspath(options.netlist) + "\n")
    print(f"netlist models: {len(wrappers)} flavour wrappers in {flavours}, file list {listing}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
