#!/usr/bin/env python3
# Run a check on a bad input and expect it to fail

import argparse
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description="Run a command that must end with a FAIL line and a non-zero status")
    parser.add_argument("--name", required=True)
    parser.add_argument("--expect", default="^FAIL ", help="pattern that the last FAIL line must hold")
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
    verdicts = [line.strip() for line in lines if line.strip().startswith(("PASS ", "FAIL "))]

    # The check itself must have judged and failed, and no generator or tool may have stopped it first
    if run.returncode == 0:
        print(f"FAIL fault {options.name}: the check passed on the bad input")
        return 1
    failed = [line for line in verdicts if line.startswith("FAIL ")]
    if not failed:
        print(f"FAIL fault {options.name}: the run stopped with status {run.returncode} before any verdict")
        return 1
    if not re.search(options.expect, failed[-1]):
        print(f"FAIL fault {options.name}: another step failed first, with: {failed[-1]}")
        return 1
    print(f"PASS fault {options.name}: the check failed as it must, with: {failed[-1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
