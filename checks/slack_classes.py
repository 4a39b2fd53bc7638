#!/usr/bin/env python3
"""Setup slack of the worst path classes at one corner of a sign-off run"""

import argparse
import re
import sys
from pathlib import Path

# Path classes by endpoint and startpoint
CLASSES = [
    ("F1", "lane pipeline stages",
     r"^g_lane\[\d\]\.u_lane\.(product|quad_sum|lane_sum)\[\d+\]\S*/D$",
     r"^g_lane\[\d\]\.u_lane\.(weight_now|feature_local|product|quad_sum)\["),
    ("F2", "stream ports into clock-gate enables",
     r"^(u_loader\.u_beat_gate|u_drain\.u_data_gate)\.u_cell/ENA$", r"^(load_valid|result_ready)$"),
    ("F3", "accumulator write data and bypass",
     r"^(u_acc_\d_\d\.wdata_q|u_accumulator\.g_bypass\.update_sums)\[\d+\]\S*/D$",
     r"^u_accumulator\.(bank_select|g_bypass\.bypass_select)\["),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="sign-off's sta.tsv of one mode and corner")
    parser.add_argument("--shift-ps", type=float, default=0.0,
                        help="added to every slack, e.g. -35 to read a 0.680 ns run at 0.645 ns")
    parser.add_argument("--near-ps", type=float, default=5.0, help="count the ends within this slack")
    args = parser.parse_args()

    table = Path(args.table)
    if not table.is_file():
        sys.exit(f"slack_classes: {table} is missing")
    ends = {}
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1:3] != ["max", "setup"]:
            continue
        if len(fields) != 7:
            sys.exit(f"slack_classes: can't read this line of {table}: {line}")
        slack = float(fields[4]) * 1000 + args.shift_ps
        end, start = fields[5], fields[6]
        if end not in ends or slack < ends[end][0]:
            ends[end] = (slack, start)
    if not ends:
        sys.exit(f"slack_classes: {table} holds no setup slack")

    print(f"slack_classes: {table}, {len(ends)} ends, shift {args.shift_ps:+.1f} ps")
    print(f"{'class':6} {'ends':>6} {'worst (ps)':>11} {'< 0':>6} {'< ' + format(args.near_ps, 'g'):>6}  worst end")
    missing = []
    for name, title, end_pattern, start_pattern in CLASSES:
        members = [(slack, end, start) for end, (slack, start) in ends.items()
                   if re.search(end_pattern, end) and re.search(start_pattern, start)]
        if not members:
            missing.append(name)
            continue
        worst = min(members)
        failing = sum(1 for slack, _, _ in members if slack < 0)
        near = sum(1 for slack, _, _ in members if slack < args.near_ps)
        print(f"{name:6} {len(members):6d} {worst[0]:11.1f} {failing:6d} {near:6d}  {worst[2]} -> {worst[1]}  ({title})")
    overall = min((slack, end, start) for end, (slack, start) in ends.items())
    print(f"{'all':6} {len(ends):6d} {overall[0]:11.1f} {sum(1 for s, _ in ends.values() if s < 0):6d} "
          f"{sum(1 for s, _ in ends.values() if s < args.near_ps):6d}  {overall[2]} -> {overall[1]}")
    if missing:
        sys.exit(f"slack_classes: no end of class {', '.join(missing)} in {table}")


if __name__ == "__main__":
    main()
