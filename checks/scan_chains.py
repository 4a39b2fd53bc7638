#!/usr/bin/env python3
# Scan chain trace

import argparse
import os
import re
import sys
from collections import defaultdict

from netlist import Netlist, NetlistError, kit_cells, rvt_name

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
PLAIN_FLOP = re.compile(r"^DFF\w*_ASAP7_75t_")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_")
SCAN_OUT_GATE = re.compile(r"^scan_out_gate_\d+$")
INVERTER = re.compile(r"^(INVx\w+|INVxp\w+|CKINVDCx\w+)_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_")


def arguments():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist from scan_in to scan_out")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="bislig_sce")
    parser.add_argument("--chains", type=int, default=17)
    parser.add_argument("--register-chains", default="16", help="chains on reg_clk, comma separated")
    parser.add_argument("--plusargs", required=True, help="file for the testbench's chain lengths and polarities")
    return parser.parse_args()


class Graph:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.loads = defaultdict(list)
        self.driver = {}
        self.unknown_cells = set()
        for instance in netlist.instances:
            model = cells.get(rvt_name(instance.cell))
            if model is None:
                self.unknown_cells.add(instance.cell)
            for pin, bits in instance.pins.items():
                direction = model[1].get(pin) if model else None
                for bit in bits:
                    net = netlist.find(bit)
                    if direction == "output":
                        self.driver[net] = (instance, pin)
                    else:
                        self.loads[net].append((instance, pin))
        self.output_port = {}
        for bit in netlist.module.port_bits("output"):
            self.output_port.setdefault(netlist.find(bit), []).append(bit)
        self.input_port = {netlist.find(bit): bit for bit in netlist.module.port_bits("input")}

    def next_stage(self, net):
        """Scan inputs and output ports that the net reaches through buffers and inverters, with their inversion."""
        reached = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for bit in self.output_port.get(current, []):
                if bit.startswith("scan_out["):
                    reached.append(("port", bit, inverted))
            for instance, pin in self.loads.get(current, []):
                if SCAN_FLOP.match(instance.cell) and pin == "SI":
                    reached.append(("flop", instance, inverted))
                elif SCAN_OUT_GATE.match(instance.name) and pin == "A":
                    # The layout gates each scan output with scan_en, which is 1 during the shift
                    following = self.netlist.net(instance, "Y")
                    if following is not None:
                        pending.append((following, inverted))
                elif (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)) and pin == "A":
                    following = self.netlist.net(instance, "Y")
                    if following is not None:
                        pending.append((following, inverted ^ bool(INVERTER.match(instance.cell))))
        return reached

    def clock_source(self, instance):
        """The clock port behind a flip-flop's clock pin, through buffers, inverters and clock gates."""
        net = self.netlist.net(instance, "CLK")
        for _ in range(200):
            if net is None:
                return None
            if net in self.input_port:
                return self.input_port[net]
            source = self.driver.get(net)
            if source is None:
                return None
            cell, pin = source
            if BUFFER.match(cell.cell) or INVERTER.match(cell.cell):
                net = self.netlist.net(cell, "A")
            elif CLOCK_GATE.match(cell.cell) and pin == "GCLK":
                net = self.netlist.net(cell, "CLK")
            else:
                return f"{cell.cell} {cell.name}"
        return None


def trace(graph, chain):
    start_bit = f"scan_in[{chain}]"
    end_bit = f"scan_out[{chain}]"
    net = graph.netlist.find(start_bit)
    flops = []
    inversions = 0
    on_chain = set()
    while True:
        reached = graph.next_stage(net)
        where = flops[-1].name if flops else start_bit
        if not reached:
            return flops, inversions, f"broken after {where}: its output reaches no scan input and no scan_out"
        if len(reached) > 1:
            names = [item[1] if item[0] == "port" else item[1].name for item in reached[:4]]
            listed = ", ".join(names)
            return flops, inversions, f"fork after {where}: it reaches {len(reached)} places, such as {listed}"
        kind, target, inverted = reached[0]
        inversions += inverted
        if kind == "port":
            if target != end_bit:
                return flops, inversions, f"ends on {target}, not on {end_bit}"
            return flops, inversions, None
        if target.name in on_chain:
            return flops, inversions, f"loop at {target.name}"
        on_chain.add(target.name)
        flops.append(target)
        inversions += 1
        net = graph.netlist.net(target, "QN")
        if net is None:
            return flops, inversions, f"{target.name} has no QN connection"


def main():
    options = arguments()
    register_chains = {int(word) for word in options.register_chains.split(",") if word}
    problems = []

    print(f"scan chains: reading {options.netlist}")
    try:
        netlist = Netlist(options.netlist, options.top)
        cells = kit_cells()
    except NetlistError as error:
        print(f"scan chains: {error}")
        print("FAIL scan chains: the netlist could not be read")
        return 1
    graph = Graph(netlist, cells)
    scan_flops = [instance for instance in netlist.instances if SCAN_FLOP.match(instance.cell)]
    plain_flops = [instance for instance in netlist.instances if PLAIN_FLOP.match(instance.cell)]
    print(f"scan chains: {len(netlist.instances)} instances, {len(scan_flops)} scan flip-flops, "
          f"{len(plain_flops)} flip-flops without scan")
    if graph.unknown_cells:
        print(f"scan chains: cells without a kit model, taken as loads only: {', '.join(sorted(graph.unknown_cells))}")
    ports = set(netlist.module.port_bits())
    missing = [f"scan_{side}[{chain}]" for chain in range(options.chains) for side in ("in", "out")
               if f"scan_{side}[{chain}]" not in ports]
    if missing:
        print(f"scan chains: the netlist lacks {len(missing)} scan ports, such as {missing[0]}")
        print("FAIL scan chains: missing scan ports")
        return 1

    # Trace each chain
    lengths = []
    polarities = []
    chained = set()
    for chain in range(options.chains):
        flops, inversions, problem = trace(graph, chain)
        expected_clock = "reg_clk" if chain in register_chains else "clk"
        clocks = defaultdict(int)
        for flop in flops:
            clocks[graph.clock_source(flop) or "no clock port"] += 1
        strangers = {clock: count for clock, count in clocks.items() if clock != expected_clock}
        first = flops[0].name if flops else "-"
        last = flops[-1].name if flops else "-"
        print(f"chain {chain:2d}: {len(flops):6d} flip-flops, {inversions} inversions, "
              f"{'inverted' if inversions % 2 else 'true'} at scan_out, first {first}, last {last}")
        if problem:
            problems.append(f"chain {chain} {problem}")
        if strangers:
            listed = ", ".join(f"{count} on {clock}" for clock, count in sorted(strangers.items()))
            problems.append(f"chain {chain} should be on {expected_clock} only, but has {listed}")
        if not flops:
            problems.append(f"chain {chain} holds no flip-flop")
        for flop in flops:
            if flop.name in chained:
                problems.append(f"chain {chain} shares {flop.name} with another chain")
            chained.add(flop.name)
        lengths.append(len(flops))
        polarities.append(inversions % 2)

    # Every flip-flop must sit on a chain, but for the spares, which must sit on none
    spares = {instance.name for instance in scan_flops if instance.name.startswith("spare_")}
    left_out = [instance.name for instance in scan_flops + plain_flops
                if instance.name not in chained and instance.name not in spares]
    if left_out:
        problems.append(f"{len(left_out)} flip-flops are on no chain, such as {', '.join(left_out[:3])}")
    chained_spares = sorted(spares & chained)
    if chained_spares:
        problems.append(f"{len(chained_spares)} spare flip-flops are on a chain, such as {chained_spares[0]}")
    print(f"scan chains: {len(spares)} spare flip-flops, none on a chain" if not chained_spares else
          f"scan chains: {len(chained_spares)} of {len(spares)} spare flip-flops on a chain")
    core = [lengths[chain] for chain in range(options.chains) if chain not in register_chains]
    if core:
        print(f"scan chains: core chains hold {min(core)} to {max(core)} flip-flops, register chains "
              f"{', '.join(str(lengths[chain]) for chain in sorted(register_chains))}")

    for problem in problems:
        print(f"scan chains: {problem}")
    if problems:
        print(f"FAIL scan chains: {len(problems)} faults in {options.chains} chains")
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(options.plusargs)), exist_ok=True)
    with open(options.plusargs, "w") as handle:
        handle.write(f"+chains={options.chains}\n")
        for chain in range(options.chains):
            handle.write(f"+length{chain}={lengths[chain]}\n+invert{chain}={polarities[chain]}\n")
    print(f"scan chains: {sum(lengths)} flip-flops on {options.chains} chains, lengths {min(lengths)} to "
          f"{max(lengths)}, written to {options.plusargs}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
