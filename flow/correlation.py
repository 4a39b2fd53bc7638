#!/usr/bin/env python3
"""Flow slack against sign-off slack, mode by mode"""

import argparse
import math
import statistics
import sys
from pathlib import Path

# Check, sign-off's side and corner, and the flow's corner
CHECKS = [
    ("setup", "max", "SS", "slow"),
    ("setup", "max", "FF", "fast"),
    ("hold", "min", "FF", "fast"),
    ("hold", "min", "SS", "slow"),
]


def read_signoff(timing, mode, corner, side):
    """Each end's slack in ps from sign-off's table of one mode and corner"""
    path = Path(timing) / mode / corner / "sta.tsv"
    if not path.is_file():
        sys.exit(f"correlation: {path} is missing")
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != side:
            continue
        if len(fields) < 7:
            sys.exit(f"correlation: can't read line {number} of {path}")
        pin = fields[5]
        slack = float(fields[4]) * 1000
        slacks[pin] = min(slack, slacks.get(pin, math.inf))
    if not slacks:
        sys.exit(f"correlation: {path} holds no {side} slack")
    return slacks


def worst(slacks, count):
    return sorted(slacks, key=lambda pin: (slacks[pin], pin))[:count]


def write_ends(args):
    chosen = []
    for _, side, corner, _ in CHECKS:
        slacks = read_signoff(args.signoff, args.mode, corner, side)
        chosen.extend(pin for pin in worst(slacks, args.count) if pin not in chosen)
        print(f"correlation: {args.mode} {corner} {side}: {len(slacks)} ends, {args.count} worst taken", flush=True)
    Path(args.ends).parent.mkdir(parents=True, exist_ok=True)
    Path(args.ends).write_text("".join(f"{pin}\n" for pin in chosen))
    print(f"correlation: {len(chosen)} ends of {args.mode} written to {args.ends}", flush=True)
    return 0


def read_flow(path):
    """Setup and hold slack in ps of each end that the flow timed"""
    path = Path(path)
    if not path.is_file():
        sys.exit(f"correlation: {path} is missing")
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            slacks[fields[0]] = {"setup": float(fields[1]), "hold": float(fields[2])}
        except (IndexError, ValueError):
            sys.exit(f"correlation: can't read line {number} of {path}: {line}")
    return slacks


def compare_set(args, mode, check, side, corner, flow, label, lines, summary):
    """Compare one set of sign-off's worst ends with one reading of the flow, and return the differences"""
    signoff = read_signoff(args.signoff, mode, corner, side)
    ends = worst(signoff, args.count)
    name = f"{check} {mode} {corner}{label}"
    lines.append("")
    lines.append(f"{name}: {'end':<60} {'sign-off':>9} {'flow':>9} {'diff':>7}")
    differences = []
    for pin in ends:
        if pin not in flow:
            sys.exit(f"correlation: the flow's table for {name} has no {pin}")
        flow_slack = flow[pin][check]
        if not math.isfinite(flow_slack) or abs(flow_slack) > 1e6:
            sys.exit(f"correlation: the flow times no {check} path to {pin} for {name}")
        difference = flow_slack - signoff[pin]
        differences.append(difference)
        lines.append(f"{name}: {pin:<60} {signoff[pin]:9.2f} {flow_slack:9.2f} {difference:+7.2f}")
    optimistic = max(differences)
    summary.append(f"{name}: {len(ends)} ends, difference mean {statistics.mean(differences):+.2f} ps, deviation "
                   f"{statistics.pstdev(differences):.2f} ps, from {min(differences):+.2f} to {optimistic:+.2f} ps; "
                   f"worst sign-off {signoff[ends[0]]:.2f} ps, flow {flow[ends[0]][check]:.2f} ps; flow most "
                   f"optimistic by {optimistic:+.2f} ps at {ends[differences.index(optimistic)]}")
    return optimistic


def compare_mode(args, mode, lines, summary):
    """Compare one mode's sets end by end, and return the most that each reading of the flow reads a hold end better"""
    own = {corner: read_flow(Path(args.flow) / f"{mode}_{corner}.tsv") for corner in ("slow", "fast")}
    layout = {corner: read_flow(Path(args.flow) / f"layout_{corner}.tsv") for corner in ("slow", "fast")}
    hold = {"own": -math.inf, "layout": -math.inf}
    for check, side, corner, flow_corner in CHECKS:
        optimistic = compare_set(args, mode, check, side, corner, own[flow_corner], "", lines, summary)
        if check == "hold":
            hold["own"] = max(hold["own"], optimistic)
            optimistic = compare_set(args, mode, check, side, corner, layout[flow_corner], " (layout's constraints)",
                                     lines, summary)
            hold["layout"] = max(hold["layout"], optimistic)
    return hold


def compare(args):
    lines = [f"# Written by flow/correlation.py from {args.signoff} and {args.flow}",
             "# slack in ps; difference is flow minus sign-off, so a positive one reads the end better than sign-off"]
    summary = []
    hold = {mode: compare_mode(args, mode, lines, summary) for mode in args.modes}
    lines.append("")
    lines.extend(f"summary: {line}" for line in summary)
    text = "\n".join(lines) + "\n"
    if args.output:
        Path(args.output).parent.mkdir(parents=True, exist_ok=True)
        Path(args.output).write_text(text)
        print(f"correlation: table written to {args.output}", flush=True)
    print("\n".join(summary if args.quiet else lines[2:]))

    # Hold the ECO's hold margin to each mode, as the mode's own constraints and as the layout's read its hold ends
    if args.hold_margin is None:
        return 0
    short = []
    for mode, readings in hold.items():
        optimistic = max(readings.values())
        verdict = "covers" if args.hold_margin >= optimistic else "falls short of"
        line = (f"{mode}: the ECO's hold margin of {args.hold_margin:.2f} ps {verdict} the {optimistic:+.2f} ps by "
                f"which the flow reads a worst hold end better than sign-off (the mode's own constraints "
                f"{readings['own']:+.2f} ps, the layout's {readings['layout']:+.2f} ps)")
        if args.hold_margin < optimistic:
            short.append(mode)
            print(f"correlation: FAIL {line}")
        else:
            print(f"correlation: ok    {line}")
    if short:
        print(f"correlation: the hold margin falls short in {len(short)} of {len(hold)} modes: {', '.join(short)}")
        return 1
    print(f"correlation: the hold margin covers all {len(hold)} modes")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    ends = commands.add_parser("ends", help="list sign-off's worst ends of one mode for the flow to time")
    ends.add_argument("--signoff", required=True, help="timing folder of a sign-off run")
    ends.add_argument("--mode", required=True, help="sign-off mode, such as func")
    ends.add_argument("--count", type=int, default=100)
    ends.add_argument("--ends", required=True, help="file of end pins to write")
    table = commands.add_parser("compare", help="compare the flow's slack with sign-off's, end by end")
    table.add_argument("--signoff", required=True, help="timing folder of a sign-off run")
    table.add_argument("--flow", required=True,
                       help="folder of the flow's tables, MODE_CORNER.tsv of each mode and layout_CORNER.tsv")
    table.add_argument("--modes", nargs="+", required=True, help="sign-off modes to compare")
    table.add_argument("--count", type=int, default=100)
    table.add_argument("--output", help="file for the whole table")
    table.add_argument("--quiet", action="store_true", help="print the summary only")
    table.add_argument("--hold-margin", type=float, help="ECO hold margin in ps to hold to the correlation")
    args = parser.parse_args()
    return write_ends(args) if args.command == "ends" else compare(args)


if __name__ == "__main__":
    sys.exit(main())
