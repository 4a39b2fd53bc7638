#!/usr/bin/env python3
# Verdict of a testbench run

import argparse
import os
import re
import sys


def arguments():
    parser = argparse.ArgumentParser(description="Judge a simulation log by its exit status and its RESULT line")
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, required=True, help="exit status of the simulator")
    parser.add_argument("--name", required=True, help="name of the check in the verdict line")
    return parser.parse_args()


def main():
    options = arguments()
    if not os.path.isfile(options.log):
        print(f"FAIL {options.name}: no log {options.log}")
        return 1
    with open(options.log, errors="replace") as handle:
        lines = handle.read().splitlines()

    # Show the testbench's own lines and every error
    for line in lines:
        if re.search(r"_tb: |error|fatal", line, re.I):
            print(f"  {line.strip()}")

    results = [line for line in lines if re.search(r"_tb: RESULT ", line)]
    if not results:
        print(f"FAIL {options.name}: the run ended without a RESULT line (exit status {options.status}), "
              f"see {options.log}")
        return 1
    fields = dict(re.findall(r"(\w+)=(\S+)", results[-1].split("RESULT", 1)[1]))
    figure = " ".join(f"{key}={value}" for key, value in fields.items())
    failed = fields.get("failed")
    if failed is None or not failed.isdigit():
        print(f"FAIL {options.name}: the RESULT line has no count of failures: {results[-1].strip()}")
        return 1
    if options.status != 0 or int(failed) != 0:
        print(f"FAIL {options.name}: {figure} (exit status {options.status})")
        return 1
    print(f"PASS {options.name}: {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
