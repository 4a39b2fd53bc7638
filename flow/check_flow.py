#!/usr/bin/env python3
# Flow checks of the routed design

import argparse
import glob
import os
import re
import sys
import tomllib

import check_floorplan

# SDC reads: OpenSTA's warnings for a name that matches nothing, and for a constraint left without objects
MISSED_NAME = re.compile(r"\[WARNING STA-\d+\] (?:port|pin|net|instance|cell|clock|lib cell|library) '.*' not found")
EMPTY_CONSTRAINT = re.compile(r"\[WARNING STA-\d+\] \S+ does nothing")
VIOLATION = re.compile(r"^(\S+) .*\s(-[\d.]+) \(VIOLATED\)")
MANUFACTURING_GRID = 0.001
SPARE_CLOCK = re.compile(r"^spare_\d{2}_[a-z][a-z0-9]*_\d+/CLK$")


class Report:
    def __init__(self):
        self.failures = []

    def expect(self, condition, name, text, detail=""):
        if condition:
            print(f"check_flow: ok    {name}: {text}")
        else:
            print(f"check_flow: FAIL  {name}: {text}" + (f": {detail}" if detail else ""))
            self.failures.append(name)


def read_counts(path):
    """The 'name: count' lines of the route checks report, with the items listed under each."""
    counts = {}
    items = {}
    name = None
    for line in open(path):
        found = re.match(r"(\w+): (-?[\d.]+)$", line.strip())
        if found and not line.startswith(" "):
            name = found.group(1)
            counts[name] = float(found.group(2)) if "." in found.group(2) else int(found.group(2))
            items[name] = []
        elif name and line.startswith("  "):
            items[name].append(line.strip())
    return counts, items


def read_pending(path):
    """Keys of the open items that sign-off's pending list names."""
    if not os.path.exists(path):
        return []
    keys = []
    for line in open(path):
        words = line.split()
        if words and not words[0].startswith("#"):
            keys.append(words[0])
    return keys


def pending_covers(keys, prefix):
    return [key for key in keys if key.startswith(prefix)]


def unread_inputs_allowed(path):
    """The port names that the sign-off configuration allows as unread inputs."""
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    return {name for entry in config.get("allow", []) if entry.get("what") == "unread_input" for name in entry["names"]}


def check_constraints(args, report):
    # Unconstrained endpoints, missing port delays and unclocked registers, from check_setup
    path = os.path.join(args.reports, f"{args.stage}_check_setup.rpt")
    text = open(path).read()
    warnings = [line for line in text.splitlines() if line.startswith("Warning:")]
    unconstrained = re.search(r"There (?:is|are) (\d+) unconstrained endpoints?", text)
    count = int(unconstrained.group(1)) if unconstrained else 0
    names = re.findall(r"^  (\S+)$", text.split("unconstrained endpoint")[-1], re.M) if count else []
    if len(names) != count:
        names = [f"unparsed list of {count}"]

    # The timer lists an input port that drives nothing as an endpoint. Take out only those that sign-off allows as
    # unread inputs, with their reason.
    unread = unread_inputs_allowed(args.signoff_config)
    left = [name for name in names if name not in unread]
    report.expect(not left, "unconstrained", f"every endpoint is constrained ({count - len(left)} allowed unread inputs)",
                  f"{len(left)} are not, such as {', '.join(left[:3])}")
    # Spare flip-flops have their clock tied low until a metal-only ECO uses one, so their clock pins are unclocked.
    others = [line for line in warnings if "unconstrained endpoint" not in line]
    unclocked = re.search(r"^Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.\n((?:  \S+\n)*)", text, re.M)
    if unclocked:
        pins = unclocked.group(2).split()
        if len(pins) == int(unclocked.group(1)) and all(SPARE_CLOCK.match(pin) for pin in pins):
            others = [line for line in others if "unclocked register" not in line]
            print(f"check_flow: note  {len(pins)} unused spare flip-flops have no clock")
    report.expect(not others, "check_setup", "no other warning of check_setup", "; ".join(others[:3]))

    # Names in the constraints that match nothing, wherever the flow read them
    missed = []
    logs = sorted(set(glob.glob(os.path.join(args.setup_logs, "*.log")) + glob.glob(os.path.join(args.logs, "*.log"))))
    for path in logs:
        for line in open(path, errors="replace"):
            if MISSED_NAME.search(line) or EMPTY_CONSTRAINT.search(line):
                missed.append(f"{os.path.basename(path)}: {line.strip()}")
    report.expect(not missed, "sdc", f"no constraint matches nothing in {len(logs)} logs",
                  f"{len(missed)} warnings, such as {missed[0] if missed else ''}")


def check_macros(args, report):
    lef_files = glob.glob(f"{args.flow_home}/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef") + \
        [f"{args.flow_home}/platforms/asap7/lef/{name}.lef" for name in
         ("fakeram_256x128", "fakeram_256x64", "fakeram7_64x256")]
    lefs = check_floorplan.read_lefs(lef_files)
    design = check_floorplan.read_def(args.def_file)
    dbu = design["dbu"]
    die = tuple(value / dbu for value in design["die"])
    settings = check_floorplan.read_settings([*args.config, args.outline])
    core = [float(value) for value in settings["CORE_AREA"].split()]
    macros = {name: component for name, component in design["components"].items()
              if lefs.get(component["master"], {}).get("class", "").startswith("BLOCK")}
    boxes = {name: check_floorplan.macro_box(component, lefs[component["master"]], dbu)
             for name, component in macros.items()}
    problems = []
    for name, component in sorted(macros.items()):
        box = boxes[name]
        if component["orient"] not in ("N", "FN"):
            problems.append(f"{name} turned {component['orient']}")
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            problems.append(f"{name} outside the die")
        off_grid = [value for value in (component["x"], component["y"]) if value % (MANUFACTURING_GRID * dbu)]
        rows = round((box[1] - core[1]) / check_floorplan.PIN_GRID, 3) % 1
        sites = round((box[0] - core[0]) / 0.054, 3) % 1
        if off_grid or rows or sites:
            problems.append(f"{name} off the manufacturing, site or pin grid")
        for other, near in boxes.items():
            if other > name and check_floorplan.overlaps(box, near):
                problems.append(f"{name} overlaps {other}")
    report.expect(len(macros) == 25 and not problems, "macros",
                  f"{len(macros)} macros inside the die, apart, on the grids, R0 or MY", "; ".join(problems[:3]))


def check_routing(args, counts, items, pending, report):
    # Supply pins and nets
    report.expect(counts.get("unconnected_supply_pins", 1) == 0, "supply",
                  "every supply pin is on its net", f"{counts.get('unconnected_supply_pins')} are not, such as "
                  f"{', '.join(items.get('unconnected_supply_pins', [])[:3])}")
    report.expect(counts.get("supply_nets_not_joined", 1) == 0, "grid", "VDD and VSS pass check_power_grid",
                  "; ".join(items.get("supply_nets_not_joined", [])[:2]))

    # Unrouted and open nets
    report.expect(counts.get("unrouted_nets", 1) == 0, "unrouted", "every signal net has wires",
                  f"{counts.get('unrouted_nets')} have none, such as "
                  f"{', '.join(items.get('unrouted_nets', [])[:3])}")
    report.expect(counts.get("wiring_faults", 1) == 0, "opens", "the wiring has no opens",
                  f"{counts.get('wiring_faults')} faults")

    # Router rules, as the router left them and as checked again with the fill in place
    markers = []
    for name in (f"{args.stage}_drc_check.rpt", "5_route_drc.rpt", "6_eco_drc.rpt"):
        path = os.path.join(args.reports, name)
        if os.path.exists(path):
            found = len(re.findall(r"^violation type:", open(path).read(), re.M))
            if found:
                markers.append(f"{found} in {name}")
    covered = pending_covers(pending, f"{args.level}:routing")
    report.expect(not markers or covered, "drc", "no router DRC violation" + (" open" if markers else ""),
                  ", ".join(markers) + " and signoff/pending lists none")

    # Global route overflow before detailed routing, judged on the stage's last global route
    path = os.path.join(args.setup_logs, "5_1_grt.log")
    if os.path.exists(path):
        text = open(path).read()
        starts = [match.start() for match in re.finditer(r"^global_route\b", text, re.M)]
        last = text[starts[-1]:] if starts else text
        overflow = re.findall(r"GRT-9010\] (\d+) gcell edges exceed", last)
        report.expect(not overflow, "overflow", "the global route ends without overflow",
                      f"{overflow[-1] if overflow else 0} gcell edges over capacity")


def check_slack(args, pending, report):
    path = os.path.join(args.reports, f"{args.stage}_slack.rpt")
    setup = []
    hold = []
    side = None
    for line in open(path):
        if line.startswith("max_delay/setup"):
            side = setup
        elif line.startswith("min_delay/hold"):
            side = hold
        found = VIOLATION.match(line)
        if found and side is not None:
            side.append((float(found.group(2)), found.group(1)))
    covered = pending_covers(pending, f"{args.level}:slack")
    for name, found in (("setup", setup), ("hold", hold)):
        worst, end = min(found) if found else (0.0, "")
        if found and args.slack_after_eco:
            print(f"check_flow: note  {name}: {len(set(end for _, end in found))} endpoints, worst {worst:.2f} ps "
                  f"at {end}, left to the ECO and judged on its final views")
            continue
        report.expect(not found or covered, name,
                      f"no negative {name} slack" + (" outside signoff/pending" if covered else ""),
                      f"{len(set(end for _, end in found))} endpoints, worst {worst:.2f} ps at {end}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="the reports of the routed design")
    parser.add_argument("--logs", required=True, help="the logs of the routed design")
    parser.add_argument("--setup-logs", required=True, help="the logs of the stages up to detailed routing")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF")
    parser.add_argument("--stage", default="5_route", help="the stem of the route checks' reports")
    parser.add_argument("--config", required=True, nargs="+",
                        help="the flow settings, and a speed grade's settings file, whose definitions replace them")
    parser.add_argument("--outline", required=True, help="the outline settings")
    parser.add_argument("--pending", default="signoff/pending", help="sign-off's list of open items")
    parser.add_argument("--level", default="bislig_sce", help="the sign-off level, whose rows of --pending count")
    parser.add_argument("--signoff-config", default="signoff/bislig_sce.toml", help="the sign-off configuration, for its allowed unread inputs")
    parser.add_argument("--slack-after-eco", action="store_true",
                        help="report negative slack without failing, for the routed design that the ECO mends")
    args = parser.parse_args()
    args.flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

    print(f"check_flow: reading {args.reports} and {args.def_file}")
    report = Report()
    pending = read_pending(args.pending)
    summary = os.path.join(args.reports, f"{args.stage}_checks.rpt")
    if not os.path.exists(summary):
        report.expect(False, "reports", "the route checks ran", f"no {summary}")
    else:
        counts, items = read_counts(summary)
        check_constraints(args, report)
        check_macros(args, report)
        check_routing(args, counts, items, pending, report)
        check_slack(args, pending, report)

    if report.failures:
        print(f"check_flow: {len(report.failures)} checks failed: {', '.join(report.failures)}")
    else:
        print("check_flow: all checks passed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
