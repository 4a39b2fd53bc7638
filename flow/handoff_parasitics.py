#!/usr/bin/env python3
# Sign-off parasitics for integration

import argparse
import hashlib
import json
import os
import shutil
import sys


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_run(signoff, layout):
    """The sign-off run's report, the name under which it read the given DEF, and that DEF's digest"""
    report = json.load(open(os.path.join(signoff, "report.json")))
    digest = file_digest(layout)
    read = {name: value for name, value in report.get("inputs", {}).items() if name.endswith(".def")}
    if list(read.values()) != [digest]:
        seen = ", ".join(f"{name} (sha256 {value[:16]})" for name, value in read.items()) or "no DEF"
        raise ValueError(f"the sign-off run in {signoff} read {seen}, not {layout} (sha256 {digest[:16]})")
    return report, next(iter(read)), digest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="the sign-off run's results of the block")
    parser.add_argument("--corner", required=True, choices=["SS", "TT", "FF"])
    parser.add_argument("--def", dest="layout", required=True, help="the final DEF, which sign-off must have read")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Refuse a run of another layout
    spef = os.path.join(args.signoff, "parasitics", f"{args.corner}.spef")
    try:
        report, layout, digest = signoff_run(args.signoff, args.layout)
        with open(spef) as handle:
            header = [handle.readline().strip() for _ in range(2)]
    except (OSError, ValueError) as error:
        print(f"handoff_parasitics: FAIL {error}")
        return 1
    if not header[0].startswith("*SPEF") or header[1] != '*DESIGN "bislig_sce"':
        print(f"handoff_parasitics: FAIL {spef} begins with {header}, not the SPEF of bislig_sce")
        return 1
    print(f"handoff_parasitics: the sign-off run read {layout} (sha256 {digest[:16]}) and ended in "
          f"{report.get('verdict', 'no verdict')}")

    # Copy the file unchanged, so that it stays the one that sign-off timed with
    partial = f"{args.out}.partial"
    shutil.copyfile(spef, partial)
    os.replace(partial, args.out)
    print(f"handoff_parasitics: {args.corner} copied from {spef} to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
