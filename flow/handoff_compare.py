#!/usr/bin/env python3
# Port budgets of the hand-off constraints against sign-off

import argparse
import filecmp
import os
import re
import sys

INTERFACES = [
    ("load", ["load_valid", "load_data"], ["load_ready"], ["func", "scan_shift"]),
    ("result", ["result_ready"], ["result_valid", "result_data", "result_last"], ["func", "scan_shift"]),
    ("register", ["reg_req", "reg_we", "reg_addr", "reg_wdata"], ["reg_ack", "reg_rdata"], ["func", "scan_shift"]),
    ("scan", ["scan_in", "scan_en"], ["scan_out"], ["scan_shift"]),
]
CHECKS = {"max": "setup", "min": "hold"}
PIN_TOLERANCE_PS = 0.5
REST_TOLERANCE_PS = 0.1


def port_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def pick(args):
    """Write the worst setup and hold path of one input and one output of every interface, from sign-off's list."""
    path = os.path.join(args.signoff, "timing", args.mode, args.corner, "sta.tsv")
    if not os.path.isfile(path):
        print(f"handoff_compare: FAIL no sign-off list {path}")
        return 1

    # Refuse a hand-off SPEF other than the one that sign-off timed with
    parasitics = os.path.join(args.signoff, "parasitics", f"{args.corner}.spef")
    try:
        same = filecmp.cmp(args.spef, parasitics, shallow=False)
    except OSError as error:
        print(f"handoff_compare: FAIL {error}")
        return 1
    if not same:
        print(f"handoff_compare: FAIL {args.spef} is not sign-off's {parasitics}")
        return 1

    # Take the worst path of each interface, direction and check
    worst = {}
    references = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "reference":
                references.append(fields[1:3])
                continue
            if fields[0] != "slack" or fields[2] not in ("setup", "hold", "output setup", "output hold"):
                continue
            side, _, is_port, slack, end, start = fields[1:7]
            for name, inputs, outputs, modes in INTERFACES:
                if args.mode not in modes:
                    continue
                if port_name(start) in inputs and is_port == "0":
                    key = (name, "in", CHECKS[side])
                elif port_name(end) in outputs and is_port == "1":
                    key = (name, "out", CHECKS[side])
                else:
                    continue
                slack_ps = float(slack) * 1000.0
                if key not in worst or slack_ps < worst[key][0]:
                    worst[key] = (slack_ps, start, end)

    # Sign-off lists the worst path of each end. Where another path is worse at every end that an interface's inputs
    # reach under hold, as the hold registers' own enable loops of the register port in the compact derivative, no
    # hold path from those inputs is listed. Its budget shares the reference pin with the setup path of the same
    # inputs, which is compared, so such a hold path is reported as not compared; without the setup path it fails.
    missing = []
    uncompared = []
    with open(args.out, "w") as out:
        for name, inputs, outputs, modes in INTERFACES:
            if args.mode not in modes:
                continue
            for direction in ("in", "out"):
                for check in ("setup", "hold"):
                    key = (name, direction, check)
                    if key not in worst:
                        if check == "hold" and (name, direction, "setup") in worst:
                            uncompared.append(" ".join(key))
                            out.write(f"uncompared\t{name}\t{direction}\t{check}\n")
                        else:
                            missing.append(" ".join(key))
                        continue
                    slack_ps, start, end = worst[key]
                    out.write(f"path\t{name}\t{direction}\t{check}\t{start}\t{end}\t{slack_ps:.2f}\n")
        for clock, pin in references:
            out.write(f"reference\t{clock}\t{pin}\n")
    if missing:
        print(f"handoff_compare: FAIL {args.mode} {args.corner}: sign-off lists no path for {', '.join(missing)}")
        return 1
    if not references:
        print(f"handoff_compare: FAIL {args.mode} {args.corner}: sign-off lists no reference pin")
        return 1
    for key in uncompared:
        print(f"handoff_compare: {args.mode} {args.corner}: {key} not compared, since sign-off lists no such path")
    print(f"handoff_compare: {args.mode} {args.corner}: {len(worst)} paths from {path}")
    return 0


def compare(args):
    """Print the table, and fail on a missing result, a reference pin away from sign-off's or an unexplained gap."""
    rows = []
    failures = []
    uncompared = []
    for run in args.runs:
        mode, corner = run.split(".")
        stem = os.path.join(args.work, run)
        status = read_status(f"{stem}.status")
        if status != 0:
            failures.append(f"{mode} {corner}: the timing session failed ({status}), see {stem}.log")
            continue
        try:
            lines = [line.rstrip("\n").split("\t") for line in open(f"{stem}.paths")]
            paths = [fields for fields in lines if fields[0] == "path"]
            uncompared += [f"{mode} {corner} {' '.join(fields[1:4])}" for fields in lines if fields[0] == "uncompared"]
            results = {}
            references = {}
            for line in open(f"{stem}.result"):
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "reference":
                    clock, pin, signoff_pin = fields[1:4]
                    early, late, signoff_early, signoff_late = (float(value) for value in fields[4:8])
                    references[clock] = (early - signoff_early, late - signoff_late)
                    shift = (early + late - signoff_early - signoff_late) / 2
                    same = "the same pin" if pin == signoff_pin else f"sign-off {signoff_pin}"
                    print(f"handoff_compare: {mode} {corner} {clock}: reference {pin}, {same}, "
                          f"{shift:+.2f} ps from it midway, {early - signoff_early:+.2f} early, "
                          f"{late - signoff_late:+.2f} late")
                    if abs(shift) > PIN_TOLERANCE_PS:
                        failures.append(f"{mode} {corner}: the reference pin of {clock} is {shift:+.1f} ps from "
                                        f"sign-off's, which lies at the mean arrival")
                else:
                    results[tuple(fields[:5])] = (fields[5], float(fields[6]))
        except (OSError, ValueError, IndexError) as error:
            failures.append(f"{mode} {corner}: {error}")
            continue
        for fields in paths:
            key = tuple(fields[1:6])
            if key not in results or results[key][0] not in references:
                failures.append(f"{mode} {corner}: no result for {' '.join(key)}")
                continue
            clock, handoff = results[key]
            rows.append((mode, corner, *key, handoff, float(fields[6]), references[clock]))

    # Split each gap into the reference pin and the rest
    # A budget counts from the late arrival of its reference pin under -max and from the early one under -min. A later
    # reference makes an input later and an output's required time later.
    print(f"{'mode':<11}{'corner':<7}{'interface':<10}{'dir':<4}{'check':<6}{'hand-off':>9}{'sign-off':>9}{'diff':>7}"
          f"{'pin':>7}{'rest':>7}  reason; path (slack and parts in ps)")
    for mode, corner, interface, direction, check, start, end, handoff, signoff, shift in rows:
        difference = handoff - signoff
        moved = shift[0] if check == "hold" else shift[1]
        pin = moved * (1 if (direction == "in") == (check == "hold") else -1)
        # A path from an input to an output counts from the same reference pin at both ends, so the pin cancels in a
        # hold check. Such paths start at scan_en, whose set_max_delay fixes the required time, so under setup only
        # the launch moves.
        if direction == "out" and "/" not in start:
            pin = -moved if check == "setup" else 0.0
        rest = difference - pin
        if abs(rest) > REST_TOLERANCE_PS:
            reason = f"NO REASON for {rest:+.2f}"
            failures.append(f"{mode} {corner} {interface} {direction} {check}: no reason for {rest:+.2f} ps")
        elif abs(difference) > REST_TOLERANCE_PS:
            reason = f"reference pin {pin:+.2f}"
        else:
            reason = f"within {REST_TOLERANCE_PS:g} ps"
        print(f"{mode:<11}{corner:<7}{interface:<10}{direction:<4}{check:<6}{handoff:9.2f}{signoff:9.2f}"
              f"{difference:+7.2f}{pin:+7.2f}{rest:+7.2f}  {reason}; {start} -> {end}")

    for failure in failures:
        print(f"handoff_compare: FAIL {failure}")
    if failures or not rows:
        print(f"handoff_compare: FAIL {len(failures)} problems in {len(rows)} paths")
        return 1
    for item in uncompared:
        print(f"handoff_compare: not compared: {item}, since sign-off lists no such path")
    note = f"; {len(uncompared)} not compared, since sign-off lists no such path" if uncompared else ""
    print(f"handoff_compare: {len(rows)} paths agree with sign-off within {REST_TOLERANCE_PS:g} ps once the reference "
          f"pin is counted{note}")
    return 0


def read_status(path):
    try:
        return int(open(path).read().strip())
    except (OSError, ValueError):
        return "no status"


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    picking = commands.add_parser("pick")
    picking.add_argument("--signoff", required=True, help="the sign-off run's results of the block")
    picking.add_argument("--mode", required=True)
    picking.add_argument("--corner", required=True)
    picking.add_argument("--spef", required=True, help="the hand-off SPEF of the corner")
    picking.add_argument("--out", required=True)
    comparing = commands.add_parser("compare")
    comparing.add_argument("--work", required=True, help="folder of the .paths, .result and .status files")
    comparing.add_argument("--runs", nargs="+", required=True, help="MODE.CORNER of each timing session")
    args = parser.parse_args()
    return pick(args) if args.command == "pick" else compare(args)


if __name__ == "__main__":
    sys.exit(main())
