#!/usr/bin/env python3
"""Build stages keyed on the content of their inputs"""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

# Settings of flow/config.mk and of a speed grade's file by the first stage that reads them
STAGE_VARIABLES = {
    "floorplan": """DESIGN_NAME DESIGN_NICKNAME PLATFORM FLOW_DIR PROJECT_DIR SDC_FILE NUM_CORES ASAP7_USE_VT CORNER
        CORNERS MACRO_NAMES MACRO_LIBS ADDITIONAL_LEFS ADDITIONAL_LIBS SLOW_LIB_FILES FAST_LIB_FILES OUTLINE_MK
        TARGET_UTILIZATION OUTLINE_ASPECT MIN_ROUTING_LAYER MAX_ROUTING_LAYER POST_FLOORPLAN_TCL MACRO_PLACEMENT_TCL
        MACRO_HALO MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y MACRO_CHANNEL MACRO_CHANNEL_WEIGHT MACRO_CHANNEL_WEIGHT_FREE
        MACRO_STACK_GAP MACRO_WEST_ROWS MACRO_CHANNEL_ACC MACRO_COLUMNS_TCL PDN_TCL POST_PDN_TCL BUMP_PITCH BUMP_OFFSET
        BUMP_PAD MESH_PITCH MESH_WIDTH
        SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN SKIP_REPORT_METRICS GRADE_BUILD GRADE_SIGNOFF GRADE_CONSTRAINTS
        GRADE_OUTLINE GRADE_BUMP_TABLE GRADE_BUMP_SOURCES MACRO_PLACEMENT_BASE_TCL UNIT_REGIONS
        MACRO_BACK_GAP POWER_PRICING""",
    "global": """POST_GLOBAL_PLACE_SKIP_IO_TCL SCAN_CHAINS_CORE SCAN_SYNC_FIRST_STAGE SCAN_OUT_GATE SCAN_CHAIN_FILE
        PRE_IO_PLACEMENT_TCL IO_PLACER_H IO_PLACER_V PLACE_PINS_ARGS GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN
        PLACE_DENSITY PIN_PLAN""",
    "spares": "SPARE_PLAN GRADE_SPARE_PLAN",
    "cts": """MIN_CLK_ROUTING_LAYER PRE_CTS_TCL POST_CTS_TCL LAYOUT_SDC SKIP_CTS_REPAIR_TIMING SCAN_ORDER_TCL
        CLOCK_TRUNK_LEVELS CTS_BUF_LIST CTS_ARGS CLOCK_GATE_VT CTS_LEAF_ARGS""",
    "route": """PRE_GLOBAL_ROUTE_TCL ROUTE_ADJUSTMENT ROUTE_ADJUSTMENT_M4 ROUTE_ADJUSTMENT_M6 ROUTE_HOLD_SLACK_MARGIN
        POST_GLOBAL_ROUTE_TCL REGISTER_SIZE_MARGIN EXTRACTION_EXE EXTRACTION_LEFS EXTRACTION_CUT_OHMS""",
    "finish": "PRE_FINAL_REPORT_TCL POST_FINAL_REPORT_TCL MODE_SDC_FILES",
    "eco": "ECO_SETUP_SLACK_MARGIN ECO_HOLD_SLACK_MARGIN ECO_PORT_CORNERS POWER_RECOVERY_MARGIN",
}

# Layout stages in flow order, with the prefixes of the files that each writes in the base variant
# Global placement hands its database to the spare stage under a name of its own, and the spare stage writes the
# database that the flow's resizing step reads.
LAYOUT_ORDER = ["floorplan", "global", "spares", "place", "cts", "route", "finish", "eco"]
LAYOUT_PREFIXES = {"floorplan": ("1_", "2_"),
                   "global": ("3_1_", "3_2_", "3_3_place_global", "3_3_place_gp.log", "3_3_place_gp.json"),
                   "spares": ("3_3_place_gp.odb", "3_3_spares"), "place": ("3_4_", "3_5_", "3_place"),
                   "cts": ("4_",), "route": ("5_",), "finish": ("6_",), "eco": ()}

DEFINITION = re.compile(r"^(?:export\s+)?([A-Za-z_][A-Za-z_0-9]*)\s*(?::=|\?=|\+=|=)(.*)$")
REFERENCE = re.compile(r"\$\((FLOW_DIR|PROJECT_DIR)\)/?([^\s)$]+)")


def digest_bytes(data):
    return hashlib.sha256(data).hexdigest()


def digest_file(path):
    if not path.is_file():
        sys.exit(f"stages: input {path} is missing")
    return digest_bytes(path.read_bytes())


def read_definitions(config):
    """Each variable's definition text, continuation lines joined"""
    definitions = {}
    lines = config.read_text().splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        while line.endswith("\\") and index + 1 < len(lines):
            index += 1
            line = line[:-1] + " " + lines[index].strip()
        index += 1
        stripped = line.strip()
        if not stripped or stripped.startswith("#") or stripped.startswith("include "):
            continue
        match = DEFINITION.match(stripped)
        if not match:
            sys.exit(f"stages: can't read this line of {config}: {stripped}")
        definitions.setdefault(match.group(1), []).append(" ".join(match.group(2).split()))
    return definitions


def check_claims(definitions, config):
    claimed = {name for names in STAGE_VARIABLES.values() for name in names.split()}
    unclaimed = sorted(set(definitions) - claimed)
    if unclaimed:
        sys.exit(f"stages: no stage reads {', '.join(unclaimed)} from {config}; add each to STAGE_VARIABLES")


def setting_parts(stage, configs, root, extra=()):
    """The stage's settings, and the content of every project file that a setting names"""
    # A later file, such as a speed grade's, replaces the definitions of the files before it
    definitions = {}
    for config in configs:
        own = read_definitions(config)
        check_claims(own, config)
        definitions.update(own)
    unknown = sorted(set(extra) - set(definitions))
    if unknown:
        sys.exit(f"stages: {', '.join(str(config) for config in configs)} define no {', '.join(unknown)}")
    flow_dir = configs[0].parent
    parts = {}
    for name in STAGE_VARIABLES.get(stage, "").split() + list(extra):
        texts = definitions.get(name, [])
        if texts:
            parts[f"setting {name}"] = digest_bytes("\n".join(texts).encode())
        for text in texts:
            for base, relative in REFERENCE.findall(text):
                path = (flow_dir if base == "FLOW_DIR" else root) / relative
                if path.is_file():
                    parts[f"file {path.relative_to(root)}"] = digest_file(path)
    return parts


def stage_parts(args, root):
    parts = {}
    if args.after:
        previous = read_stamp(args.state, args.after)
        if previous is None:
            sys.exit(f"stages: {args.after} has no record in {args.state}; run it before {args.stage}")
        parts[f"stage {args.after}"] = previous["digest"]
    for name in args.input:
        path = Path(name)
        shown = os.path.relpath(path.resolve(), root) if path.resolve().is_relative_to(root) else name
        parts[f"file {shown}"] = digest_file(path)
    for text in args.setting:
        parts[f"setting {text.split('=', 1)[0]}"] = digest_bytes(text.encode())
    if args.config:
        parts.update(setting_parts(args.stage, [Path(config).resolve() for config in args.config], root,
                                   args.config_setting))
    return parts


def read_stamp(state, stage):
    path = Path(state) / f"{stage}.json"
    if not path.is_file():
        return None
    return json.loads(path.read_text())


def layout_files(layout, stages):
    """Files that the given layout stages wrote, in flow order"""
    found = []
    for stage in stages:
        if stage == "eco":
            for kind in ("results", "logs", "reports"):
                folder = layout / kind / "asap7" / "bislig_sce" / "eco"
                if folder.is_dir():
                    found.extend(sorted(path for path in folder.iterdir() if path.is_file()))
            continue
        for kind in ("results", "logs", "reports"):
            folder = layout / kind / "asap7" / "bislig_sce" / "base"
            if folder.is_dir():
                found.extend(sorted(path for path in folder.iterdir()
                                    if path.is_file() and path.name.startswith(LAYOUT_PREFIXES[stage])))
    return found


def prepare_layout(args):
    """Remove what this stage and the later ones wrote, and date the earlier stages' files after every input"""
    layout = Path(args.layout)
    position = LAYOUT_ORDER.index(args.stage)
    later = LAYOUT_ORDER[position:]
    for path in layout_files(layout, later):
        path.unlink()
    start = time.time_ns()
    for offset, path in enumerate(layout_files(layout, LAYOUT_ORDER[:position])):
        stamp = start + offset * 1_000_000
        os.utime(path, ns=(stamp, stamp))


def run(args):
    root = Path.cwd().resolve()
    parts = stage_parts(args, root)
    digest = digest_bytes(json.dumps(parts, sort_keys=True).encode())
    stamp = read_stamp(args.state, args.stage)
    missing = [name for name in args.output if not Path(name).is_file()]

    # Skip a stage whose inputs are unchanged and whose outputs exist
    if stamp and stamp["digest"] == digest and not missing:
        print(f"stages: {args.stage} is up to date ({digest[:12]})", flush=True)
        return 0

    # Say why the stage runs
    if stamp is None:
        print(f"stages: {args.stage} runs, as it has no record", flush=True)
    elif stamp["digest"] != digest:
        old = stamp.get("parts", {})
        changed = sorted(name for name in set(parts) | set(old) if parts.get(name) != old.get(name))
        print(f"stages: {args.stage} runs, as these changed: {', '.join(changed)}", flush=True)
    else:
        print(f"stages: {args.stage} runs, as these are missing: {', '.join(missing)}", flush=True)

    # Run the stage from a clean start, and record its inputs once it has passed
    Path(args.state).mkdir(parents=True, exist_ok=True)
    (Path(args.state) / f"{args.stage}.json").unlink(missing_ok=True)
    if args.layout:
        prepare_layout(args)
    for name in args.output:
        Path(name).unlink(missing_ok=True)
    status = subprocess.call(args.command)
    if status != 0:
        print(f"stages: {args.stage} failed with exit status {status}", flush=True)
        return status
    missing = [name for name in args.output if not Path(name).is_file()]
    if missing:
        print(f"stages: {args.stage} wrote no {', '.join(missing)}", flush=True)
        return 1
    record = {"stage": args.stage, "digest": digest, "parts": parts}
    (Path(args.state) / f"{args.stage}.json").write_text(json.dumps(record, indent=1, sort_keys=True) + "\n")
    print(f"stages: {args.stage} recorded ({digest[:12]})", flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Run a build stage only when the content of its inputs changed")
    parser.add_argument("stage")
    parser.add_argument("--state", required=True, help="folder of the stage records")
    parser.add_argument("--after", help="the stage whose record this one follows")
    parser.add_argument("--input", nargs="*", default=[], help="files that the stage reads")
    parser.add_argument("--setting", action="append", default=[], help="NAME=VALUE given on the command line")
    parser.add_argument("--config", action="append", default=[],
                        help="the flow's settings, read by stage; a second file overrides the first")
    parser.add_argument("--config-setting", action="append", default=[],
                        help="a setting of --config that this stage reads beside its own, e.g. for a hand-off view")
    parser.add_argument("--output", nargs="*", default=[], help="files that the stage must write")
    parser.add_argument("--layout", help="the layout's work folder, for a layout stage")
    argv = sys.argv[1:]
    split = argv.index("--") if "--" in argv else len(argv)
    args = parser.parse_args(argv[:split])
    args.command = argv[split + 1:]
    if not args.command:
        parser.error("give the stage's command after --")
    if args.layout and args.stage not in LAYOUT_ORDER:
        parser.error(f"{args.stage} is no layout stage")
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
