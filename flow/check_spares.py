#!/usr/bin/env python3
# Spare cell check of the final layout

import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan  # noqa: E402


def read_plan(path):
    """Planned spares: name, cell and the net of its inputs"""
    kinds, ties, clusters = [], {}, []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "cell":
            kinds.append((words[1], words[2], int(words[3]), int(words[4])))
        elif words[0] == "tie":
            ties[words[1]] = words[2]
        elif words[0] == "cluster":
            clusters.append(words[1])
    planned = {}
    for index in clusters:
        planned[f"spare_{index}_tiehi"] = (ties["tiehi"], None)
        planned[f"spare_{index}_tielo"] = (ties["tielo"], None)
        for kind, master, count, tie in kinds:
            for n in range(count):
                planned[f"spare_{index}_{kind}_{n}"] = (master, f"spare_{index}_{'hi' if tie else 'lo'}")
    return planned


def read_placed(path):
    placed = {}
    for line in open(path):
        words = line.split()
        if words and not words[0].startswith("#"):
            placed[words[0]] = (words[1], int(words[2]), int(words[3]), words[4])
    return placed


def netlist_spares(path):
    found = {}
    for line in open(path):
        match = re.match(r"\s*(\w+)\s+\\?(spare_\w+)\s*\(", line)
        if match:
            found[match.group(2)] = match.group(1)
    return found


def apply_edits(design, path):
    """Test edits: 'remove NAME', 'move NAME DX DY' (database units), 'cell NAME CELL'"""
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "remove":
            del design["components"][words[1]]
        elif words[0] == "move":
            design["components"][words[1]]["x"] += float(words[2])
            design["components"][words[1]]["y"] += float(words[3])
        elif words[0] == "cell":
            design["components"][words[1]]["master"] = words[2]
        print(f"check_spares: edit  {' '.join(words)}")


def main():
    parser = argparse.ArgumentParser(description="Check that every planned spare is in the final layout as placed")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--placed", required=True, help="the spare stage's list of the spares as placed")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--edit", help="faults to write into the design as read, for a test")
    parser.add_argument("--expect-fail", action="store_true")
    args = parser.parse_args()

    planned = read_plan(args.plan)
    placed = read_placed(args.placed)
    print(f"check_spares: {len(planned)} spares planned, {len(placed)} placed by the spare stage; reading "
          f"{args.def_path}", flush=True)
    design = check_floorplan.read_def(args.def_path)
    if args.edit:
        apply_edits(design, args.edit)
    lefs = check_floorplan.read_lefs(args.lef)
    in_netlist = netlist_spares(args.netlist)
    components = design["components"]
    pin_net = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            if inst.startswith("spare_"):
                pin_net[(inst, pin)] = net

    faults = collections.defaultdict(list)
    for name, (master, tie_net) in sorted(planned.items()):
        component = components.get(name)
        if name not in placed:
            faults["not placed by the spare stage"].append(name)
        if component is None:
            faults["missing from the DEF"].append(name)
            continue
        if component["master"] != master:
            faults["resized or swapped"].append(f"{name} is {component['master']}, planned {master}")
        if name in placed:
            _, x, y, orient = placed[name]
            orient_as_placed = check_floorplan.ORIENT_NAME.get(component["orient"], component["orient"])
            if (component["x"], component["y"], orient_as_placed) != (x, y, orient):
                faults["moved"].append(f"{name} at {component['x']:.0f} {component['y']:.0f} {orient_as_placed}, "
                                       f"placed at {x} {y} {orient}")
        if component["status"] != "FIXED":
            faults["not fixed"].append(f"{name} is {component['status']}")
        if in_netlist.get(name) != master:
            faults["missing or changed in the netlist"].append(f"{name}: {in_netlist.get(name)}")
        pins = lefs.get(component["master"], {}).get("pins", {})
        for pin, shape in pins.items():
            if shape["use"] != "SIGNAL":
                continue
            net = pin_net.get((name, pin))
            if shape["direction"] == "INPUT" and net != tie_net:
                faults["input off its tie net"].append(f"{name}/{pin} on {net}, planned {tie_net}")
            if shape["direction"] == "OUTPUT" and tie_net is not None and net is not None:
                faults["output connected"].append(f"{name}/{pin} drives {net}")
    extra = sorted(name for name in components if name.startswith("spare_") and name not in planned)
    if extra:
        faults["not in the plan"].extend(extra)

    counts = collections.Counter(master for master, _ in planned.values())
    for master, count in sorted(counts.items()):
        found = sum(1 for name, (planned_master, _) in planned.items()
                    if components.get(name, {}).get("master") == planned_master == master)
        print(f"check_spares: {master:22s} {found:4d} in the DEF, {count:4d} planned")
    for kind, items in faults.items():
        print(f"check_spares: FAIL  {len(items)} {kind}, such as {'; '.join(items[:3])}")
    if faults:
        print(f"check_spares: FAIL  {sum(len(items) for items in faults.values())} faults in {len(planned)} spares")
    else:
        print(f"check_spares: ok    all {len(planned)} spares are in the DEF and the netlist as the spare stage "
              f"placed them, fixed, inputs on their tie nets and outputs open")
    failed = bool(faults)
    if args.expect_fail:
        print("check_spares: the faults were found, as expected" if failed else
              "check_spares: FAIL  the faults written into the design were not found")
        return 0 if failed else 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
