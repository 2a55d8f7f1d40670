#!/usr/bin/env python3
import argparse
import calendar
import hashlib
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from clock_table import table  # noqa: E402

LEVELS = ("aesc_top", "aesc_lane")
CORNERS = ("ss", "ff")
MODES = ("func", "shift")
RAILS = ("VDD", "VSS")
SUPPLY_V = 0.7
BUMPS = {"VDD": 86, "VSS": 85}    # the plan of record's bump grid over the top's outline
PERIODS = {"clk": "1.0 ns", "reg_clk": "4.0 ns"}
TOP_CHAINS = 128                  # chains 0 to 127 run through the lanes

NUMBER = r"(-?\d+(?:\.\d+)?)"
WRITTEN = re.compile(r"Written by make handoff \(flow/handoff\.mk\) with the scripts of commit (.+), from (\S+), "
                     r"whose final database dates from (\d{4}-\d\d-\d\d \d\d:\d\d) UTC\. Times are in ps\.$")
NOTE_FIGURES = {
    "reference": re.compile(rf"(func|shift): budgets of (clk|reg_clk) count from (\S+), mean arrival {NUMBER} ps at SS "
                            rf"and {NUMBER} ps at FF from the clock's source$"),
    "slew": re.compile(rf"(ss|ff|tt): slew at the (clk|reg_clk) port {NUMBER} ps rising and {NUMBER} ps falling, "
                       r"driven as the constraints drive it$"),
    "model": re.compile(r"(ss|ff|tt) timing view: (\d+) pins, (\d+) timing arcs$"),
    "gds": re.compile(r"GDS check: (.+)$"),
    "straps": re.compile(r"abstract: (\d+) M8 straps of (VDD|VSS) added to its M9 pins$"),
}
TOP_MEAN = re.compile(rf"arrival (ss|ff) func nominal top flops min {NUMBER} mean {NUMBER} max {NUMBER} count (\d+), "
                      rf"mean lane sink {NUMBER}$")
TARGET = re.compile(rf"(PASS|FAIL) (ss|ff) func (skew|insertion) derated all {NUMBER} limit {NUMBER} "
                    r"\(the specification's \w+ target\)$")
BUDGET_FAIL = re.compile(r"FAIL (ss|ff) (func|shift) (\S+) (\S+) (\S+) -?[\d.]+ budget -?[\d.]+ \((.+)\)$")
VERDICT = re.compile(r"FLAT (PASS|FAIL) (ss|ff) (func|shift)(?: failures (\d+))?$")
CHAIN = re.compile(r"chain (\d+) length (\d+) inversions (\d+) .*status (\S+)$")
DROP = re.compile(rf"{NUMBER} % \(at most {NUMBER}\)")


class Refused(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise Refused(f"missing file {path}")
    with open(path) as file:
        return file.read().splitlines()


def not_older(path, stamp, what):
    """A log written before the final database cannot be of it."""
    if os.path.getmtime(path) < stamp:
        raise Refused(f"{path} is older than the {what} final database named in its NOTES")


def joined(lines):
    # notes.py wraps with textwrap, which may break after a hyphen
    text = ""
    for line in lines:
        line = line.strip()
        text += line if text.endswith("-") or not text else " " + line
    return text


def read_notes(path, level):
    lines = read_lines(path)
    if not lines or lines[0] != f"{level} hand-off views":
        raise Refused(f"{path} does not begin with '{level} hand-off views'")
    paragraph = []
    for line in lines[2:]:
        if not line:
            break
        paragraph.append(line)
    match = WRITTEN.match(joined(paragraph))
    if not match:
        raise Refused(f"unparsed header of {path}: {joined(paragraph)}")
    commit, source, stamp = match.groups()
    database_time = calendar.timegm(time.strptime(stamp, "%Y-%m-%d %H:%M"))

    sections = {}
    current = None
    for number, line in enumerate(lines, 1):
        if re.match(r"[A-Z][^:]*:$", line):
            current = sections.setdefault(line[:-1], [])
        elif current is not None and line.startswith("- "):
            current.append([number, line[2:]])
        elif current is not None and line.startswith("  ") and current:
            current[-1][1] += ("" if current[-1][1].endswith("-") else " ") + line.strip()
        elif current is not None and line:
            raise Refused(f"unparsed line {number} of {path}: {line}")
    if "Figures of this run" not in sections:
        raise Refused(f"{path} has no section 'Figures of this run:'")

    figures = {"commit": commit, "source": source, "stamp": stamp, "time": database_time,
               "reference": {}, "slew": {}}
    for number, item in sections["Figures of this run"]:
        for kind, pattern in NOTE_FIGURES.items():
            match = pattern.match(item)
            if match:
                break
        else:
            raise Refused(f"unparsed figure at line {number} of {path}: {item}")
        if kind == "reference":
            mode, clock, pin, ss, ff = match.groups()
            figures["reference"][(mode, clock)] = (pin, float(ss), float(ff))
        elif kind == "slew":
            corner, clock, rise, fall = match.groups()
            figures["slew"][(corner, clock)] = (float(rise), float(fall))
    clocks = ("clk", "reg_clk") if level == "aesc_top" else ("clk",)
    absent = [f"{mode} reference of {clock}" for mode in MODES for clock in clocks
              if (mode, clock) not in figures["reference"]]
    if level == "aesc_top":
        absent += [f"ss slew at {clock}" for clock in clocks if ("ss", clock) not in figures["slew"]]
    if absent:
        raise Refused(f"{path} has no {', '.join(absent)}")
    return figures


def read_report(path, level, gds):
    if not os.path.isfile(path):
        raise Refused(f"missing file {path}")
    try:
        with open(path) as file:
            report = json.load(file)
        verdict = report["verdict"]
        figures = report["figures"]
        checks = report["checks"]
        inputs = report["inputs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Refused(f"unparsed sign-off report {path}: {error!r}")
    if report.get("top") != level:
        raise Refused(f"{path} is a sign-off report of {report.get('top')}, not {level}")
    with open(gds, "rb") as file:
        digest = hashlib.sha256(file.read()).hexdigest()
    if digest not in inputs.values():
        raise Refused(f"{path} did not sign off the handed-over {gds}: no input of the run has its SHA-256")

    found = {"verdict": verdict, "passed": sum(1 for check in checks.values() if check.get("status") == "pass")}
    for name in ("setup_slack_ns", "hold_slack_ns", "power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            raise Refused(f"{path} has no figure {name}")
        found[name] = figures[name]
    items = {item.get("name"): item for item in checks.get("ir", {}).get("items", [])}
    found["drop"] = {}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            raise Refused(f"{path} has no item drop/{rail} in its ir check")
        match = DROP.match(item.get("text", ""))
        if not match:
            raise Refused(f"unparsed item drop/{rail} of {path}: {item.get('text')}")
        found["drop"][rail] = (float(match.group(1)), float(match.group(2)), item.get("status"))
    return found


def read_flat(path, corner, mode, stamp):
    lines = read_lines(path)
    not_older(path, stamp, "top's")
    found = {"verdict": None, "missed": [], "budget_failures": 0, "targets": {}}
    for number, line in enumerate(lines, 1):
        if line.startswith("FLAT "):
            match = VERDICT.match(line)
            if not match or match.group(2, 3) != (corner, mode):
                raise Refused(f"unparsed verdict line {number} of {path}: {line}")
            found["verdict"] = (match.group(1), int(match.group(4) or 0))
        elif line.startswith(f"arrival {corner} func nominal top flops"):
            match = TOP_MEAN.match(line)
            if not match:
                raise Refused(f"unparsed arrival line {number} of {path}: {line}")
            found["top_mean"] = (float(match.group(3)), int(match.group(5)))
        elif re.match(rf"(PASS|FAIL) {corner} func (skew|insertion) derated all -?[\d.]+ limit ", line):
            match = TARGET.match(line)
            if not match:
                raise Refused(f"unparsed target line {number} of {path}: {line}")
            found["targets"][match.group(3)] = (match.group(1), float(match.group(4)), float(match.group(5)))
        elif re.match(r"FAIL \S+ \S+ \S+ \S+ \S+ -?[\d.]+ budget ", line):
            match = BUDGET_FAIL.match(line)
            if not match:
                raise Refused(f"unparsed budget line {number} of {path}: {line}")
            found["budget_failures"] += 1
            missed = match.group(6)
            if match.group(3) == "partition":
                missed = f"{match.group(5).replace('_', ' ')} of {match.group(4)} at {match.group(6)}"
            if missed not in found["missed"]:
                found["missed"].append(missed)
    if found["verdict"] is None:
        raise Refused(f"{path} has no FLAT PASS or FLAT FAIL line: the run did not finish")
    if mode == "func":
        absent = [] if "top_mean" in found else ["the top's mean arrival"]
        absent += [f"the {name} target" for name in ("skew", "insertion")
                   if name not in found["targets"] and (name == "skew" or corner == "ss")]
        if absent:
            raise Refused(f"{path} has no line for {', '.join(absent)}")
    return found


def read_chains(path, stamp):
    lines = read_lines(path)
    not_older(path, stamp, "top's")
    lengths = {}
    for number, line in enumerate(lines, 1):
        match = CHAIN.match(line)
        if not match:
            raise Refused(f"unparsed chain line {number} of {path}: {line}")
        if match.group(4) != "ok":
            raise Refused(f"chain {match.group(1)} of {path} is {match.group(4)}")
        lengths[int(match.group(1))] = int(match.group(2))
    groups = ([chain for chain in lengths if chain < TOP_CHAINS], [chain for chain in lengths if chain >= TOP_CHAINS])
    if not all(groups):
        raise Refused(f"{path} lacks the lanes' or the top's chains")
    return [(min(group), max(group), min(lengths[c] for c in group), max(lengths[c] for c in group))
            for group in groups]


def ps(value_ns):
    return f"{value_ns * 1000:+.1f} ps"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", default="", help="the build whose hand-off views these are, named in the text")
    parser.add_argument("--handoff", required=True, help="make handoff's folder, with LEVEL/NOTES and the views")
    parser.add_argument("--signoff", required=True, help="the folder of the sign-off runs, with LEVEL/report.json")
    parser.add_argument("--checks", required=True, help="the own checks' folder, with the flat logs and scan/")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    if not arguments.run.strip():
        print("handoff figures: FAIL name the build whose hand-off views these are (--run)")
        return 1
    try:
        notes = {level: read_notes(os.path.join(arguments.handoff, level, "NOTES"), level) for level in LEVELS}
        if notes["aesc_top"]["commit"] != notes["aesc_lane"]["commit"]:
            raise Refused("the two NOTES name different commits: "
                          f"{notes['aesc_top']['commit']} and {notes['aesc_lane']['commit']}")
        reports = {level: read_report(os.path.join(arguments.signoff, level, "report.json"), level,
                                      os.path.join(arguments.handoff, level, f"{level}.gds")) for level in LEVELS}
        top_time = notes["aesc_top"]["time"]
        flat_paths = {(corner, mode): os.path.join(arguments.checks, f"flat_{corner}_{mode}.log")
                      for corner in CORNERS for mode in MODES}
        flat = {key: read_flat(path, *key, top_time) for key, path in flat_paths.items()}
        chains_path = os.path.join(arguments.checks, "scan", "aesc_top", "chains.txt")
        chains = read_chains(chains_path, top_time)
    except Refused as refusal:
        print(f"handoff figures: FAIL {refusal}")
        return 1

    top = notes["aesc_top"]
    sources = [os.path.join(arguments.handoff, level, "NOTES") for level in LEVELS]
    sources += [os.path.join(arguments.signoff, level, "report.json") for level in LEVELS]
    sources += [flat_paths[key] for key in sorted(flat_paths)] + [chains_path]
    lines = [f".. Generated by flow/handoff/figures.py from {', '.join(sources)}; do not edit.", ""]
    lines += [f"Figures of {arguments.run}, whose views ``make handoff`` wrote at commit {top['commit']} from "
              f"databases dated {top['stamp']} UTC ({notes['aesc_lane']['stamp']} UTC for the lane).", ""]

    # SIGN-OFF
    rows = []
    for level in LEVELS:
        report = reports[level]
        rows.append([f"sign-off, ``{level}``", f"SIGNOFF {report['verdict']}, {report['passed']} checks passed, "
                     f"setup {ps(report['setup_slack_ns'])}, hold {ps(report['hold_slack_ns'])}"])
    for corner in CORNERS:
        for mode in MODES:
            found = flat[(corner, mode)]
            verdict, failures = found["verdict"]
            result = f"FLAT {verdict}"
            if failures:
                share = "all" if found["budget_failures"] == failures else f"{found['budget_failures']}"
                result += (f", {failures} failures, {share} on budgets of the plan"
                           + (f" ({', '.join(found['missed'])})" if found["missed"] else ""))
            rows.append([f"flat timing, {corner.upper()} {mode}", result])
    for name, label in (("skew", "skew across both levels"), ("insertion", "insertion, port to any sink")):
        found = [(corner, flat[(corner, "func")]["targets"][name]) for corner in CORNERS
                 if name in flat[(corner, "func")]["targets"]]
        rows.append([f"{label}, derated", ", ".join(f"{value * 1000:.0f} ps at {corner.upper()}"
                                                    for corner, (verdict, value, limit) in found)
                     + f" (target {found[0][1][2] * 1000:.0f} ps, "
                     + ("met)" if all(entry[1][0] == "PASS" for entry in found) else "missed)")])
    for (first, last, shortest, longest), where in zip(chains, ("the lanes", "the top")):
        rows.append([f"scan chains {first} to {last}", f"{shortest} to {longest} flops a chain, in {where}"])
    lines += table(("run or check", "result"), rows)

    # POWER
    power = reports["aesc_top"]["power_mw"]
    current = power / SUPPLY_V
    drops = reports["aesc_top"]["drop"]
    lane_drop = max(reports["aesc_lane"]["drop"].values())
    rows = [
        ["power, typical corner, bench workload", f"{power:.1f} mW (estimate)"],
        ["power of one lane, its own run", f"{reports['aesc_lane']['power_mw']:.2f} mW (estimate)"],
        [f"current in each rail at {SUPPLY_V} V", f"about {current:.0f} mA"],
        ["current per bump, mean (estimate)",
         f"{current / BUMPS['VDD']:.1f} mA VDD, {current / BUMPS['VSS']:.1f} VSS"],
        ["static drop inside the lane, worst rail", f"{lane_drop[0]:.3f}% (limit {lane_drop[1]:g}%)"],
        ["static drop at the top, VDD and VSS",
         f"{drops['VDD'][0]:.2f}% and {drops['VSS'][0]:.2f}% (limit {drops['VDD'][1]:g}%)"],
    ]
    lines += ["", "Power and static drop, from the two sign-off runs:", ""]
    lines += table(("figure", "value"), rows)

    # CLOCK
    rows = []
    for clock in ("clk", "reg_clk"):
        if clock == "clk":
            means = [f"{flat[(corner, 'func')]['top_mean'][0] * 1000:.0f} ps" for corner in CORNERS]
        else:
            means = [f"{mean:.1f} ps" for mean in top["reference"][("func", clock)][1:]]
        rise, fall = top["slew"][("ss", clock)]
        rows.append([f"``{clock}``", PERIODS[clock], *means, f"{rise:.1f} ps rising, {fall:.1f} falling"])
    count = flat[("ss", "func")]["top_mean"][1]
    pin, ss, ff = top["reference"][("func", "clk")]
    lines += ["", f"Clock arrivals from the pin. The ``clk`` means are over the top's {count} registers in flat "
              f"timing, the ``reg_clk`` means those of the hand-off SDC, and the transitions those of the SS timing "
              f"view. The hand-off SDC counts the ``clk`` budgets from ``{pin}``, at {ss:.1f} ps at SS and "
              f"{ff:.1f} ps at FF in the top's own analysis.", ""]
    lines += table(("clock", "period", "mean, SS", "mean, FF", "transition at the pin, SS"), rows)

    with open(arguments.output, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"handoff figures: wrote {arguments.output} from {len(sources)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
