#!/usr/bin/env python3
# Clock tree verdict over the corners

import argparse
import os
import re
import sys


def arguments():
    parser = argparse.ArgumentParser(description="Join the clock tree results of every corner into one verdict")
    parser.add_argument("--corners", required=True, help="corner names, separated by spaces")
    parser.add_argument("--results", required=True, help="folder of the CORNER.txt results")
    parser.add_argument("--latency-limit-ps", type=float, required=True)
    parser.add_argument("--skew-limit-ps", type=float, required=True)
    return parser.parse_args()


def main():
    options = arguments()
    corners = options.corners.split()
    if not corners:
        print("FAIL clock tree: no corner named")
        return 1

    # Read each corner's result, and take a missing or unreadable one as a failure
    faults = []
    figures = {}
    print(f"{'corner':8s} {'sinks':>7s} {'flops':>7s} {'SRAMs':>6s} {'max ps':>8s} {'min ps':>8s} {'mean ps':>8s} "
          f"{'skew ps':>8s} {'flop skew':>10s} {'SRAM offset ps':>16s}  verdict")
    blank = f"{'-':>7s} {'-':>7s} {'-':>6s} {'-':>8s} {'-':>8s} {'-':>8s} {'-':>8s} {'-':>10s} {'-':>16s}"
    for corner in corners:
        path = os.path.join(options.results, f"{corner}.txt")
        if not os.path.isfile(path):
            faults.append(f"{corner}: no result")
            print(f"{corner:8s} {blank}  no result")
            continue
        with open(path) as handle:
            text = handle.read()
        reason = re.search(r"^reason=(.*)$", text, re.M)
        fields = dict(re.findall(r"(\w+)=(\S+)", text.split("\nreason=", 1)[0]))
        if fields.get("verdict") != "PASS" and "max_ps" not in fields:
            faults.append(f"{corner}: {reason.group(1) if reason else 'failed'}")
            print(f"{corner:8s} {blank}  FAIL")
            continue
        try:
            values = {key: float(fields[key]) for key in ("max_ps", "min_ps", "mean_ps", "skew_ps", "flop_skew_ps")}
            counts = {key: int(fields[key]) for key in ("sinks", "flops", "srams")}
            if counts["srams"]:
                offsets = f"{float(fields['sram_offset_min_ps']):+.1f} to {float(fields['sram_offset_max_ps']):+.1f}"
            else:
                offsets = "none"
        except (KeyError, ValueError):
            faults.append(f"{corner}: result unreadable")
            print(f"{corner:8s} {blank}  unreadable")
            continue
        if counts["sinks"] == 0 or counts["sinks"] != counts["flops"] + counts["srams"]:
            faults.append(f"{corner}: {counts['sinks']} sinks for {counts['flops']} flip-flops and {counts['srams']} SRAMs")
            print(f"{corner:8s} {blank}  sink count wrong")
            continue
        figures[corner] = values
        verdict = "PASS"
        if values["max_ps"] > options.latency_limit_ps:
            faults.append(f"{corner}: insertion delay {values['max_ps']:.1f} ps")
            verdict = "FAIL"
        if values["skew_ps"] > options.skew_limit_ps:
            faults.append(f"{corner}: skew {values['skew_ps']:.1f} ps")
            verdict = "FAIL"
        if verdict == "PASS" and fields.get("verdict") != "PASS":
            faults.append(f"{corner}: {reason.group(1) if reason else 'failed within the limits'}")
            verdict = "FAIL"
        print(f"{corner:8s} {counts['sinks']:7d} {counts['flops']:7d} {counts['srams']:6d} {values['max_ps']:8.1f} "
              f"{values['min_ps']:8.1f} {values['mean_ps']:8.1f} {values['skew_ps']:8.1f} "
              f"{values['flop_skew_ps']:10.1f} {offsets:>16s}  {verdict}")

    limits = f"limits {options.latency_limit_ps:g} ps and {options.skew_limit_ps:g} ps"
    if faults:
        print(f"FAIL clock tree: {', '.join(faults)}, {limits}")
        return 1
    worst_latency = max(figures, key=lambda corner: figures[corner]["max_ps"])
    worst_skew = max(figures, key=lambda corner: figures[corner]["skew_ps"])
    print(f"PASS clock tree: insertion delay {figures[worst_latency]['max_ps']:.1f} ps at {worst_latency}, "
          f"skew {figures[worst_skew]['skew_ps']:.1f} ps at {worst_skew} over every sink of clk, {limits}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
