#!/usr/bin/env python3
# Power by cell class and by unit

import argparse
import json
import math
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

from netlist import PHYSICAL_ONLY, Netlist, NetlistError, kit_cells, rvt_name

TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw"]
TOLERANCE_MW = 0.01

MACRO = re.compile(r"^fakeram")
MACRO_OUTPUTS = {"rd_out"}
SEQUENTIAL = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_TREE_NAME = re.compile(r"^clk(buf|inv|load)")
HOLD_NAME = re.compile(r"^hold\d+$")
SPARE_NAME = re.compile(r"^spare_")
THRESHOLDS = {"_R": "RVT", "_L": "LVT", "_SL": "SLVT"}

TREE = "clock tree buffers and inverters"
GATES = "clock gates"
QN_INVERTERS = "inverters on a flip-flop's QN"
HOLD = "hold cells"
REPAIR = "repair buffers"
SPARES = "spare cells"
LOGIC = "other logic"
PHYSICAL = "fill, decap and tap cells"
MACROS = "SRAM macros, own pins"
ESTIMATE = "SRAM estimate"
CLASSES = [TREE, GATES, QN_INVERTERS, HOLD, REPAIR, SPARES, LOGIC, PHYSICAL, MACROS]

# Units in the order of the data flow; any other instance of the top level follows them
UNIT_ORDER = ["u_loader", "u_probe", "u_compactor", "u_pair_issue", "u_weight_fetch", "u_feature_fetch", "g_lane[*]",
              "u_accumulator, u_acc_*", "u_drain", "u_coord", "u_map_*", "u_feature_*", "u_weight_*", "u_reg_port",
              "u_csr", "reset synchronisers"]
UNREACHED = "top level, no named cell reached"
CLOCK_TREE = "clock tree"
FIXED_UNITS = {TREE: CLOCK_TREE, SPARES: SPARES, MACROS: MACROS}
LAST_UNITS = [UNREACHED, CLOCK_TREE, SPARES, PHYSICAL, MACROS]


class Failure(Exception):
    pass


def say(text):
    print(f"power_classes: {text}", flush=True)


def split_master(master):
    for suffix, threshold in THRESHOLDS.items():
        if master.endswith("_ASAP7_75t" + suffix):
            return master[: -len("_ASAP7_75t" + suffix)], threshold
    return master, ""


def kind(master):
    return split_master(master)[0]


def unit_of_name(name):
    top = name.split(".", 1)[0]
    if top.startswith("g_lane["):
        return top
    # The accumulator's adders lie between its banks' read and write registers, so their nets can't part the two
    if top == "u_accumulator" or re.fullmatch(r"u_acc_\d+_\d+", top):
        return "u_accumulator, u_acc_*"
    if re.fullmatch(r"u_\w*reset", top):
        return "reset synchronisers"
    indexed = re.fullmatch(r"(u_[a-z]+?)(_\d+)+", top)
    return indexed.group(1) + "_*" if indexed else top


def unit_rank(unit):
    lane = re.fullmatch(r"g_lane\[(\d+)\]", unit)
    if lane:
        return (UNIT_ORDER.index("g_lane[*]"), int(lane.group(1)), "")
    if unit in UNIT_ORDER:
        return (UNIT_ORDER.index(unit), 0, "")
    if unit in LAST_UNITS:
        return (len(UNIT_ORDER) + 1 + LAST_UNITS.index(unit), 0, "")
    return (len(UNIT_ORDER), 0, unit)


def read_report(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"{path} is no JSON ({error})")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise Failure(f"{path} holds no figures")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failure(f"{path} lacks {', '.join(missing)}")
    layouts = [digest for name, digest in (report.get("inputs") or {}).items() if name.endswith("final.def")]
    about = report.get("name", "?") + (f", layout DEF sha256 {layouts[0][:16]}" if layouts else "")
    if isinstance(figures.get("workload_ns"), (int, float)):
        about += f", workload {figures['workload_ns']:.0f} ns"
    return about, {name: float(figures[name]) for name in FIGURES}


def read_table(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    rows = {}
    with path.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != TABLE_HEADER:
            raise Failure(f"{path}:1: the header is not {' '.join(TABLE_HEADER)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not fields[0] or not fields[1]:
                    raise ValueError
                power = [float(field) for field in fields[2:]]
                if not all(math.isfinite(value) for value in power):
                    raise ValueError
            except ValueError:
                raise Failure(f"{path}:{number}: can't read this line: {line.strip()[:120]}")
            # The timer rounds each part, so the total may differ from their sum by about 1e-7 of itself
            if abs(sum(power[:3]) - power[3]) > 1e-6 * abs(power[3]) + 1e-15:
                raise Failure(f"{path}:{number}: the parts of {fields[0]} do not add up to its total")
            if fields[0] in rows:
                raise Failure(f"{path}:{number}: {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], power)
    if not rows:
        raise Failure(f"{path} holds no instance")
    return rows


class Design:
    """Cells of the netlist with their nets, matched to the rows of the power table."""

    def __init__(self, netlist, rows):
        directions = kit_cells()
        self.names = []
        self.masters = []
        self.pins = []
        self.driver = {}
        self.loads = defaultdict(list)
        for instance in netlist.instances:
            # The table writes names without their escapes
            name = instance.name.replace("\\", "")
            index = len(self.names)
            self.names.append(name)
            self.masters.append(instance.cell)
            if MACRO.match(instance.cell):
                outputs = MACRO_OUTPUTS
            elif rvt_name(instance.cell) in directions:
                direction = directions[rvt_name(instance.cell)][1]
                outputs = {pin for pin, side in direction.items() if side == "output"}
                unknown = set(instance.pins) - set(direction)
                if unknown:
                    raise Failure(f"{netlist.path}: {name} has pins {', '.join(sorted(unknown))}, "
                                  f"which {instance.cell} lacks")
            else:
                raise Failure(f"{netlist.path}: {name} is a {instance.cell}, which no library of the kit holds")
            connections = []
            for pin, bits in instance.pins.items():
                for bit in bits:
                    net = netlist.find(bit)
                    if net.startswith("'"):
                        continue
                    output = pin in outputs
                    connections.append((pin, net, output))
                    if not output:
                        self.loads[net].append((index, pin))
                    elif net in self.driver:
                        raise Failure(f"{netlist.path}: the net {net} has two drivers, "
                                      f"{self.names[self.driver[net][0]]} and {name}")
                    else:
                        self.driver[net] = (index, pin)
            self.pins.append(connections)
        self.inputs = {netlist.find(bit): bit for bit in netlist.module.port_bits("input")}

        # Match the netlist to the table; fill, decap and tap cells have no pins, so only the table holds them
        self.index = {}
        for index, name in enumerate(self.names):
            if name in self.index:
                raise Failure(f"{netlist.path}: two instances are named {name}")
            self.index[name] = index
        missing = [name for name in self.names if name not in rows]
        if missing:
            raise Failure(f"the table lacks {len(missing)} instances of the netlist, such as {missing[0]}")
        self.physical = []
        for name, (master, power) in rows.items():
            if name in self.index:
                if self.masters[self.index[name]] != master:
                    raise Failure(f"{name} is a {master} in the table and a {self.masters[self.index[name]]} "
                                  f"in the netlist")
            elif PHYSICAL_ONLY.match(master) and power[3] == 0:
                self.physical.append(name)
            else:
                raise Failure(f"the netlist lacks {name} ({master}) of the table")

    def outputs(self, index):
        return [net for _, net, output in self.pins[index] if output]

    def cells_on(self, net):
        found = [index for index, _ in self.loads.get(net, [])]
        if net in self.driver:
            found.append(self.driver[net][0])
        return found


class ClockTree:
    """Buffers, inverters and clock gates from the clock ports to the sinks, and the nets between them."""

    def __init__(self, design, ports):
        self.buffers = set()
        self.gates = set()
        self.sinks = 0
        self.strays = []
        pending = []
        for port in ports:
            found = [net for net, bit in design.inputs.items() if bit == port]
            if not found:
                raise Failure(f"the netlist has no input port {port}")
            pending.extend(found)
        self.nets = set(pending)
        while pending:
            net = pending.pop()
            for index, pin in design.loads.get(net, []):
                master = kind(design.masters[index])
                if BUFFER.match(master) or INVERTER.match(master):
                    self.buffers.add(index)
                elif CLOCK_GATE.match(master) and pin == "CLK":
                    self.gates.add(index)
                elif (SEQUENTIAL.match(master) and pin == "CLK") or (MACRO.match(master) and pin == "clk"):
                    self.sinks += 1
                    continue
                else:
                    self.strays.append(f"{design.names[index]}/{pin}")
                    continue
                for following in design.outputs(index):
                    if following not in self.nets:
                        self.nets.add(following)
                        pending.append(following)


def driven_by_qn(design, index):
    for _, net, output in design.pins[index]:
        if not output and net in design.driver:
            driver, pin = design.driver[net]
            if pin == "QN" and SEQUENTIAL.match(kind(design.masters[driver])):
                return True
    return False


def classify(design, tree):
    """Class of each cell of the netlist, the classes of flip-flops, and the spares that drive logic."""
    spares = {index for index, name in enumerate(design.names) if SPARE_NAME.match(name)}
    used_spares = {index for index in spares for net in design.outputs(index)
                   if any(load not in spares for load, _ in design.loads.get(net, []))}
    classes = []
    flops = set()
    for index, master in enumerate(design.masters):
        base, threshold = split_master(master)
        name = design.names[index]
        if MACRO.match(master):
            classes.append(MACROS)
        elif index in spares and index not in used_spares:
            classes.append(SPARES)
        elif index in tree.buffers:
            classes.append(TREE)
        elif CLOCK_GATE.match(base):
            classes.append(GATES)
        elif SEQUENTIAL.match(base):
            classes.append(f"{base} {threshold}".strip())
            flops.add(classes[-1])
        elif HOLD_NAME.match(name) and BUFFER.match(base):
            classes.append(HOLD)
        elif INVERTER.match(base) and driven_by_qn(design, index):
            classes.append(QN_INVERTERS)
        elif BUFFER.match(base):
            classes.append(REPAIR)
        else:
            classes.append(LOGIC)
    order = list(THRESHOLDS.values())
    flops = sorted(flops, key=lambda group: (group.split()[0], order.index(group.split()[-1])
                                             if group.split()[-1] in order else -1))
    return classes, flops, used_spares


def assign_units(design, classes, clock_nets):
    """Unit of each cell: by its name, or else by the units of the cells on its nets, in waves from the named ones."""
    units = [None] * len(design.names)
    voters = {}
    for index, name in enumerate(design.names):
        if "." in name:
            voters[index] = unit_of_name(name)
        units[index] = FIXED_UNITS.get(classes[index], voters.get(index))

    # Leave out the clock nets, which reach every unit
    nets_of = [[net for _, net, _ in pins if net not in clock_nets] for pins in design.pins]
    votes = defaultdict(Counter)
    for index, unit in voters.items():
        for net in nets_of[index]:
            votes[net][unit] += 1
    pending = {index for index, unit in enumerate(units) if unit is None}
    frontier = {other for index in voters for net in nets_of[index] for other in design.cells_on(net)} & pending
    by_nets = set()
    close = set()
    waves = 0

    # Decide a whole wave on the votes before it, so that the order of the cells does not matter
    while frontier:
        waves += 1
        chosen = {}
        for index in frontier:
            tally = Counter()
            for net in nets_of[index]:
                tally.update(votes.get(net, {}))
            if tally:
                ranked = sorted(tally, key=lambda unit: (-tally[unit], unit_rank(unit)))
                chosen[index] = ranked[0]
                if len(ranked) > 1 and tally[ranked[0]] - tally[ranked[1]] <= 1:
                    close.add(index)
        frontier = set()
        for index, unit in chosen.items():
            units[index] = unit
            pending.discard(index)
            by_nets.add(index)
            for net in nets_of[index]:
                votes[net][unit] += 1
                frontier.update(other for other in design.cells_on(net) if other in pending)
    for index in pending:
        units[index] = UNREACHED
    return units, by_nets, close, waves


class Sums:
    def __init__(self):
        self.power = defaultdict(lambda: [0.0] * 4)
        self.cells = Counter()
        self.by_nets = Counter()
        self.masters = defaultdict(Counter)
        self.names = defaultdict(Counter)

    def add(self, key, master, power, by_nets=False, name=None):
        for column in range(4):
            self.power[key][column] += power[column]
        self.cells[key] += 1
        self.by_nets[key] += by_nets
        self.masters[key][master] += 1
        if name is not None:
            self.names[key]["hierarchical" if "." in name else re.sub(r"\d+", "N", name)] += 1

    def rows(self, keys, estimate_w):
        rows = [(key, self.cells[key], self.by_nets[key], self.power[key]) for key in keys if self.cells[key]]
        rows.append((ESTIMATE, None, None, [0.0, 0.0, 0.0, estimate_w]))
        total = [sum(row[3][column] for row in rows) for column in range(4)]
        rows.append(("total", sum(self.cells.values()), sum(self.by_nets.values()), total))
        return rows

    def milliwatts(self, *keys):
        return sum(self.power[key][3] for key in keys) * 1e3


def table_lines(title, rows, by_nets=False):
    lines = [title, f"{'':38} {'cells':>7}{' by nets' if by_nets else ''} {'internal':>9} {'switching':>9} "
                    f"{'leakage':>9} {'total':>9}  (mW)"]
    for name, cells, assigned, power in rows:
        counts = f"{cells:7d}" if cells is not None else " " * 7
        if by_nets:
            counts += f" {assigned:7d}" if assigned is not None else " " * 8
        lines.append(f"{name:38} {counts} " + " ".join(f"{value * 1e3:9.3f}" for value in power))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Break the power of a sign-off run down by cell class and by unit")
    parser.add_argument("run", help="folder of a sign-off run")
    parser.add_argument("--table", help="power table (default: the run's power/instances.tsv)")
    parser.add_argument("--netlist", help="netlist of the layout (default: the run's layout/final.v)")
    parser.add_argument("--report", help="figures of the run (default: the run's report.json)")
    parser.add_argument("--clocks", nargs="+", default=["clk", "reg_clk"], help="clock ports")
    parser.add_argument("--out", required=True, help="folder for NAME.txt and NAME.tsv, NAME being the run's folder")
    args = parser.parse_args()

    run = Path(args.run)
    table_path = Path(args.table or run / "power" / "instances.tsv")
    netlist_path = Path(args.netlist or run / "layout" / "final.v")
    report_path = Path(args.report or run / "report.json")
    out = Path(args.out)
    stem = run.absolute().name
    for suffix in (".txt", ".tsv"):
        (out / (stem + suffix)).unlink(missing_ok=True)
    started = time.time()

    # Read and classify
    try:
        about, figures = read_report(report_path)
        say(f"reading {table_path}")
        rows = read_table(table_path)
        say(f"{len(rows)} instances; reading {netlist_path}")
        if not netlist_path.is_file():
            raise Failure(f"{netlist_path} is missing")
        try:
            netlist = Netlist(str(netlist_path))
            design = Design(netlist, rows)
        except NetlistError as error:
            raise Failure(f"can't read the netlist: {error}")
        say(f"{len(design.names)} cells in the netlist, and {len(design.physical)} fill, decap and tap cells in the "
            f"table alone; walking the clock tree from {', '.join(args.clocks)}")
        tree = ClockTree(design, args.clocks)
        classes, flops, used_spares = classify(design, tree)
        say(f"{len(tree.buffers)} buffers and inverters, {len(tree.gates)} clock gates and {tree.sinks} sinks; "
            f"assigning units")
        units, by_nets, close, waves = assign_units(design, classes, tree.nets)
    except Failure as error:
        sys.exit(f"power_classes: {error}")

    # Add up by class and by unit
    by_class = Sums()
    by_unit = Sums()
    spare_flops_mw = 0.0
    for index, name in enumerate(design.names):
        master, power = rows[name]
        by_class.add(classes[index], master, power, name=name)
        by_unit.add(units[index], master, power, index in by_nets)
        if classes[index] == SPARES and SEQUENTIAL.match(kind(master)):
            spare_flops_mw += power[3] * 1e3
    for name in design.physical:
        master, power = rows[name]
        by_class.add(PHYSICAL, master, power)
        by_unit.add(PHYSICAL, master, power)
    close_mw = sum(rows[design.names[index]][1][3] for index in close) * 1e3
    table_total = [sum(power[column] for _, power in rows.values()) * 1e3 for column in range(4)]
    macros_mw = by_class.milliwatts(MACROS)
    estimate_mw = figures["macro_power_mw"] - macros_mw
    if estimate_mw < -TOLERANCE_MW:
        sys.exit(f"power_classes: FAIL the macros' rows ({macros_mw:.3f} mW) exceed macro_power_mw of {report_path}")
    class_rows = by_class.rows(flops + CLASSES, estimate_mw / 1e3)
    unit_rows = by_unit.rows(sorted(by_unit.cells, key=unit_rank), estimate_mw / 1e3)

    # Compare with the table and report.json
    sequential_mw = by_class.milliwatts(*flops) + spare_flops_mw
    combinational_mw = by_class.milliwatts(QN_INVERTERS, HOLD, REPAIR, SPARES, LOGIC, PHYSICAL) - spare_flops_mw
    parts_mw = sum(figures[name] for name in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                                              "macro_power_mw", "pad_power_mw"))
    checks = [
        ("table rows, each in one class", len(rows), sum(by_class.cells.values()), None),
        ("internal: table, report.json", table_total[0], figures["internal_power_mw"], TOLERANCE_MW),
        ("switching: table, report.json", table_total[1], figures["switching_power_mw"], TOLERANCE_MW),
        ("leakage: table, report.json", table_total[2], figures["leakage_power_mw"], TOLERANCE_MW),
        ("table and estimate: power_mw", table_total[3] + estimate_mw, figures["power_mw"], TOLERANCE_MW),
        ("classes: power_mw", class_rows[-1][3][3] * 1e3, figures["power_mw"], TOLERANCE_MW),
        ("units: power_mw", unit_rows[-1][3][3] * 1e3, figures["power_mw"], TOLERANCE_MW),
        ("clock tree and gates: clock", by_class.milliwatts(TREE, GATES), figures["clock_power_mw"], TOLERANCE_MW),
        ("all flip-flops: sequential", sequential_mw, figures["sequential_power_mw"], TOLERANCE_MW),
        ("SRAM pins and estimate: macro", macros_mw + estimate_mw, figures["macro_power_mw"], TOLERANCE_MW),
        ("all other cells: combinational", combinational_mw, figures["combinational_power_mw"], TOLERANCE_MW),
        ("report.json's parts: power_mw", parts_mw, figures["power_mw"], TOLERANCE_MW),
    ]

    # Report
    lines = [f"Power of the sign-off run {run} ({about})", ""]
    lines += table_lines("By class", class_rows)
    lines += ["", f"The SRAM estimate is macro_power_mw ({figures['macro_power_mw']:.3f} mW) less the macros' own "
              f"rows ({macros_mw:.3f} mW).", "", "Cells of each class"]
    for group, cells, _, _ in class_rows[:-2]:
        common = by_class.masters[group].most_common()
        shown = ", ".join(f"{master} {count}" for master, count in common[:8])
        more = f", {len(common) - 8} other cell types" if len(common) > 8 else ""
        lines.append(f"  {group}: {cells} ({shown}{more})")
        names = by_class.names[group]
        if set(names) - {"hierarchical"}:
            lines.append("    names: " + ", ".join(f"{pattern} {count}" for pattern, count in names.most_common(6)))
    named = {index for index, name in enumerate(design.names) if CLOCK_TREE_NAME.match(name)}
    lines += ["", f"The clock tree from {', '.join(args.clocks)} has {len(tree.buffers)} buffers and inverters, "
              f"{len(tree.gates)} clock gates and {tree.sinks} flip-flop and SRAM clock pins. Of its buffers and "
              f"inverters, {len(tree.buffers - named)} lack a clock tree name (clkbuf, clkinv, clkload), and "
              f"{len(named - tree.buffers)} cells with such a name are off the tree."]
    if tree.strays:
        lines.append(f"The clock nets also reach {len(tree.strays)} other pins, such as {', '.join(tree.strays[:3])}.")
    off_tree = [design.names[index] for index, group in enumerate(classes) if group == GATES
                and index not in tree.gates]
    if off_tree:
        lines.append(f"{len(off_tree)} clock gates are off the tree, such as {off_tree[0]}.")
    if used_spares:
        lines.append(f"{len(used_spares)} cells named spare_* drive logic, so they count as the cells that they are, "
                     f"such as {design.names[min(used_spares)]}.")
    lines.append("")
    lines += table_lines("By unit", unit_rows, by_nets=True)
    lines += ["", f"{len(by_nets)} of the {len(design.names)} cells of the netlist have no hierarchical name and took "
              f"the unit of most cells on their nets, clock nets left out, in {waves} waves from the named cells "
              f"(column 'by nets'). {len(close)} of them ({close_mw:.3f} mW) were decided by a tie or by one vote, "
              f"and {by_unit.cells[UNREACHED]} reach no named cell.", ""]
    lines.append(f"{'Check (mW)':38} {'ours':>11} {'reference':>11} {'difference':>11}")
    failed = []
    for name, ours, reference, tolerance in checks:
        good = ours == reference if tolerance is None else abs(ours - reference) <= tolerance
        figure = "{:11d}" if tolerance is None else "{:11.3f}"
        shown = (ours, reference, ours - reference) if tolerance is None else (
            round(ours, 3) + 0.0, round(reference, 3) + 0.0, round(ours - reference, 3) + 0.0)
        lines.append(f"{name:38} " + " ".join(figure.format(value) for value in shown)
                     + ("  ok" if good else "  FAIL"))
        if not good:
            failed.append(name)
    print("\n".join(lines), flush=True)
    if failed:
        sys.exit(f"power_classes: FAIL the sums do not reconcile ({'; '.join(failed)})")

    # Write the text and the table
    out.mkdir(parents=True, exist_ok=True)
    (out / (stem + ".txt")).write_text("\n".join(lines) + "\n")
    with (out / (stem + ".tsv")).open("w") as handle:
        handle.write("table\trow\tcells\tby_nets\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
        for title, table in (("class", class_rows), ("unit", unit_rows)):
            for name, cells, assigned, power in table:
                counts = ["" if cells is None else str(cells),
                          "" if assigned is None or title == "class" else str(assigned)]
                handle.write("\t".join([title, name] + counts + [f"{value * 1e3:.6f}" for value in power]) + "\n")
    say(f"PASS {class_rows[-1][3][3] * 1e3:.3f} mW by class and by unit, equal to power_mw within {TOLERANCE_MW} mW; "
        f"written to {out / (stem + '.txt')} and .tsv in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
