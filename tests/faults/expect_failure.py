#!/usr/bin/env python3
# Run a check on a bad input and expect it to fail

import argparse
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description="Run a command that must fail with a non-zero status and print an expected line")
    parser.add_argument("--name", required=True)
    parser.add_argument("--expect", default="^FAIL ", help="pattern that a line of the failing check must hold")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    options = parser.parse_args()
    command = options.command[1:] if options.command[:1] == ["--"] else options.command
    if not command:
        print(f"FAIL fault {options.name}: no command")
        return 1

    print(f"fault {options.name}: running {' '.join(command)}", flush=True)
    run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    lines = run.stdout.splitlines()
    for line in lines:
        print(f"  {line}")

    # The check itself must have judged and failed, and no generator or tool may have stopped it first
    if run.returncode == 0:
        print(f"FAIL fault {options.name}: the check passed on the bad input")
        return 1
    caught = [line.strip() for line in lines if re.search(options.expect, line.strip())]
    if not caught:
        print(f"FAIL fault {options.name}: the run stopped with status {run.returncode} without a line that matches "
              f"{options.expect!r}")
        return 1
    print(f"PASS fault {options.name}: the check failed as it must, with: {caught[-1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
