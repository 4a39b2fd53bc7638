#!/usr/bin/env python3
# Equivalence job for bislig_sce

import argparse
import os
import re
from pathlib import Path

parser = argparse.ArgumentParser(description="Write a netlist copy without the scan outputs and the eqcheck job for it.")
parser.add_argument("netlist", help="synthesized or routed netlist")
parser.add_argument("folder", help="the job's folder; the inputs go into its subfolder in/")
parser.add_argument("--libs", nargs="+", required=True, help="Liberty files, as synthesis reads them")
parser.add_argument("--remove-port", action="append", default=[], help="output port to take off the copy")
parser.add_argument("--hints", help="stage folder of the synthesis run, inside in/")
parser.add_argument("--threads", type=int, default=6)
parser.add_argument("--wall", type=int, default=3600, help="wall-clock budget in seconds")
args = parser.parse_args()

folder = Path(args.folder)
inputs = folder / "in"
inputs.mkdir(parents=True, exist_ok=True)

# Take the scan outputs off the copy, so that both sides have the same ports
text = Path(args.netlist).read_text()
header = re.search(r"module\s+bislig_sce\s*\((.*?)\);", text, re.S)
if header is None:
    raise SystemExit(f"eqcheck_job: no module bislig_sce in {args.netlist}")
ports = [port.strip() for port in header.group(1).split(",")]
kept = [port for port in ports if port not in args.remove_port]
text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
for port in args.remove_port:
    text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;", rf"\1wire\2 {port};", text, flags=re.M)
    if count != 1:
        raise SystemExit(f"eqcheck_job: output {port} is declared {count} times in {args.netlist}")
(inputs / "netlist.v").write_text(text)
print(f"eqcheck_job: {inputs / 'netlist.v'} without {', '.join(args.remove_port) or 'no port'}")

# Write the job
def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"

lines = [
    "input_paths:",
    "  - ['in/ref.v', 'in/ref.v.boxes']",
    "  - ['in/netlist.v', 'in/ref.v.boxes']",
    "verilog_design1_top: bislig_sce",
    "verilog_design2_top: bislig_sce",
    f"liberty_files: {quoted(os.path.realpath(lib) for lib in args.libs)}",
    "mode: replace",
    "golden_x: free",
    "coarse_cells: true",
    "clock: [clk, reg_clk]",
    "control_rule: off",
    "constants: {scan_en: 0}",
    "report_json: report.json",
    "log_file: eqcheck.log",
    f"threads: {args.threads}",
    f"budget_wall_s: {args.wall}",
]
if args.hints:
    lines.append(f"hints: ['{args.hints}']")
(folder / "job.yaml").write_text("\n".join(lines) + "\n")
print(f"eqcheck_job: {folder / 'job.yaml'}")
