#!/usr/bin/env python3
import argparse
import os
import re
import sys

CORNERS = ("ss", "ff")
MODES = ("func", "shift")
DERATES = ("nominal", "derated")
LANES = range(8)
TREES = ("clk_top", "clk_top_r0", "clk_top_r1", "clk_top_r2", "clk_top_r3")
TREE_PLACES = {
    "clk_top": "south strip",
    "clk_top_r0": "spine and channel, row 0",
    "clk_top_r1": "spine and channel, row 1",
    "clk_top_r2": "spine and channel, row 2",
    "clk_top_r3": "spine and channel, row 3",
}

NUMBER = r"(-?\d+\.\d+)"
PATTERNS = {
    "lane": re.compile(rf"arrival (\S+) (\S+) (\S+) g_lane\[(\d+)\] pin {NUMBER} flops min {NUMBER} mean {NUMBER} "
                       rf"max {NUMBER} count (\d+) srams min {NUMBER} mean {NUMBER} max {NUMBER} count (\d+) "
                       rf"skew {NUMBER}$"),
    "spread": re.compile(rf"arrival (\S+) (\S+) (\S+) pins spread {NUMBER} count (\d+)$"),
    "top": re.compile(rf"arrival (\S+) (\S+) (\S+) top flops min {NUMBER} mean {NUMBER} max {NUMBER} count (\d+), "
                      rf"mean lane sink {NUMBER}$"),
    "tree": re.compile(rf"arrival (\S+) (\S+) (\S+) top tree (\S+) min {NUMBER} mean {NUMBER} max {NUMBER} "
                       rf"count (\d+)$"),
    "all": re.compile(rf"arrival (\S+) (\S+) (\S+) all min {NUMBER} mean {NUMBER} max {NUMBER} skew {NUMBER} "
                      rf"count (\d+)$"),
    "pair": re.compile(rf"arrival (\S+) (\S+) (\S+) all skew pair late (\S+) early (\S+) common (\S+) "
                       rf"credit {NUMBER}$"),
}
HOLD = re.compile(rf"hold (\S+) (\S+) (in_top|top_to_lane|top_to_lane\[\d+\]) wns {NUMBER} tns {NUMBER} "
                  rf"paths (\d+)$")
HOLD_START = re.compile(r"hold \S+ \S+ (in_top|top_to_lane|top_to_lane\[\d+\]) wns ")

# The plan of record's budgets at SS without derate, and the specification's targets with it, in ps
BUDGETS = (
    ("clock port to each lane pin", "lane_pin", 280, None),
    ("spread between the eight lane pins", "pin_spread", 10, None),
    ("lane pin to lane sinks", "lane_insertion", 220, None),
    ("skew inside a lane", "lane_skew", 30, None),
    ("top sinks against the mean lane sink", "top_alignment", 15, None),
    ("insertion, port to any sink", "insertion", 540, 600),
    ("skew across both levels", "skew", 55, 100),
)


class Refused(Exception):
    pass


def ps(value):
    return round(value * 1000)


def read_log(path, corner, mode):
    if not os.path.isfile(path):
        raise Refused(f"missing log {path}")
    figures = {derate: {"lanes": {}, "trees": {}} for derate in DERATES}
    holds = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            if HOLD_START.match(line):
                match = HOLD.match(line)
                if not match:
                    raise Refused(f"unparsed hold line {number} of {path}: {line}")
                holds[match.group(3)] = (float(match.group(4)), float(match.group(5)), int(match.group(6)))
                continue
            if not line.startswith("arrival"):
                continue
            for kind, pattern in PATTERNS.items():
                match = pattern.match(line)
                if match:
                    break
            else:
                raise Refused(f"unparsed arrival line {number} of {path}: {line}")
            label_corner, label_mode, derate = match.group(1, 2, 3)
            if (label_corner, label_mode) != (corner, mode) or derate not in DERATES:
                raise Refused(f"line {number} of {path} is for {label_corner} {label_mode} {derate}, "
                              f"not {corner} {mode}")
            values = match.groups()[3:]
            entry = figures[derate]
            if kind == "lane":
                k = int(values[0])
                pin, fmin, fmean, fmax, fcount, smin, smean, smax, scount, skew = values[1:]
                entry["lanes"][k] = {
                    "pin": float(pin), "flops": (float(fmin), float(fmean), float(fmax), int(fcount)),
                    "srams": (float(smin), float(smean), float(smax), int(scount)), "skew": float(skew)}
            elif kind == "spread":
                entry["spread"] = float(values[0])
            elif kind == "top":
                entry["top"] = tuple(float(value) for value in values[:3]) + (int(values[3]), float(values[4]))
            elif kind == "pair":
                entry["pair"] = (values[0], values[1], values[2], float(values[3]))
            elif kind == "tree":
                entry["trees"][values[0]] = tuple(float(value) for value in values[1:4]) + (int(values[4]),)
            else:
                entry["all"] = tuple(float(value) for value in values[:4]) + (int(values[4]),)

    for derate in DERATES:
        entry = figures[derate]
        absent = [f"g_lane[{k}]" for k in LANES if k not in entry["lanes"]]
        absent += [name for name in ("spread", "top", "all") if name not in entry]
        if absent:
            raise Refused(f"{path} has no {derate} arrival for {', '.join(absent)}")
        unknown = sorted(set(entry["trees"]) - set(TREES))
        if unknown:
            raise Refused(f"{path} names trees {unknown} besides {list(TREES)}")
    if corner == "ff" and ("top_to_lane" not in holds or "in_top" not in holds):
        raise Refused(f"{path} has no hold figures for top_to_lane and in_top")
    return {"figures": figures, "holds": holds}


def same(first, second):
    """The arrivals of two modes agree to the last digit of the log."""
    def flat(value):
        if isinstance(value, dict):
            return [item for key in sorted(value, key=str) for item in [key] + flat(value[key])]
        if isinstance(value, (tuple, list)):
            return [item for element in value for item in flat(element)]
        return [value]
    return flat(first) == flat(second)


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{widths[i]}}" for i, cell in enumerate(header)).rstrip(), rule]
    lines += ["  ".join(f"{str(cell):<{widths[i]}}" for i, cell in enumerate(row)).rstrip() for row in rows]
    return lines + [rule]


def signed(value):
    return f"{value:+d}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("--run", default="", help="the run whose databases the logs timed, named in the table")
    parser.add_argument("logs", nargs="+")
    arguments = parser.parse_args()

    if not arguments.run.strip():
        print("clock_table: FAIL name the run whose databases the logs timed (--run)")
        return 1
    logs = {}
    for path in arguments.logs:
        match = re.search(r"flat_(ss|ff)_(func|shift)\.log$", path)
        if not match:
            print(f"clock_table: FAIL {path} is not a flat timing log (flat_CORNER_MODE.log)")
            return 1
        logs[match.group(1, 2)] = path
    try:
        for corner in CORNERS:
            for mode in MODES:
                if (corner, mode) not in logs:
                    raise Refused(f"missing log flat_{corner}_{mode}.log")
        data = {key: read_log(path, *key) for key, path in logs.items()}
        for corner in CORNERS:
            if not same(data[(corner, "func")]["figures"], data[(corner, "shift")]["figures"]):
                raise Refused(f"the {corner} arrivals of func and shift differ, though both modes run one tree")
    except Refused as refusal:
        print(f"clock_table: FAIL {refusal}")
        return 1

    def figures(corner, derate="nominal"):
        return data[(corner, "func")]["figures"][derate]

    # The top's trees are printed by flat timing only from the version that names them.
    missing_trees = [logs[(corner, mode)] for corner in CORNERS for mode in MODES
                     if set(data[(corner, mode)]["figures"]["nominal"]["trees"]) != set(TREES)
                     or set(data[(corner, mode)]["figures"]["derated"]["trees"]) != set(TREES)]

    lines = [f".. Generated by flow/checks/clock_table.py from {', '.join(logs[key] for key in sorted(logs))}; "
             "do not edit.", ""]

    # ARRIVALS
    rows = []
    for k in LANES:
        place = f"row {k // 2}, {'MY' if k % 2 == 0 else 'R0'}"
        row = [f"``g_lane[{k}]``", place]
        for corner in CORNERS:
            lane = figures(corner)["lanes"][k]
            sinks = (min(lane["flops"][0], lane["srams"][0]),
                     (lane["flops"][1] * lane["flops"][3] + lane["srams"][1] * lane["srams"][3])
                     / (lane["flops"][3] + lane["srams"][3]),
                     max(lane["flops"][2], lane["srams"][2]))
            row += [ps(lane["pin"]), ps(sinks[0]), ps(sinks[1]), ps(sinks[2])]
        rows.append(row)
    for tree in TREES:
        row = [f"``{tree}``", TREE_PLACES[tree]]
        for corner in CORNERS:
            found = figures(corner)["trees"].get(tree)
            row += ["", ps(found[0]), ps(found[1]), ps(found[2])] if found else ["", "no figure", "", ""]
        rows.append(row)
    row = ["top, all registers", f"{figures('ss')['top'][3]} registers"]
    for corner in CORNERS:
        top = figures(corner)["top"]
        row += ["", ps(top[0]), ps(top[1]), ps(top[2])]
    rows.append(row)
    row = ["both levels", f"{figures('ss')['all'][4]} sinks"]
    for corner in CORNERS:
        both = figures(corner)["all"]
        row += ["", ps(both[0]), ps(both[1]), ps(both[2])]
    rows.append(row)
    lines += [f"Flat timing of {arguments.run}.",
              "Clock arrivals in ps from the ``clk`` port, without derate. Sinks are flop and SRAM clock pins.", ""]
    lines += table(("instance", "place", "SS pin", "SS min", "SS mean", "SS max",
                    "FF pin", "FF min", "FF mean", "FF max"), rows)
    if missing_trees:
        lines += ["", "The logs hold no arrivals of the top's five register trees, so their rows have no figure."]

    # TARGETS
    def figure(name, corner, derate):
        entry = figures(corner, derate)
        lanes = entry["lanes"].values()
        if name == "lane_pin":
            return max(lane["pin"] for lane in lanes)
        if name == "pin_spread":
            return entry["spread"]
        if name == "lane_insertion":
            return max(max(lane["flops"][2], lane["srams"][2]) - lane["pin"] for lane in lanes)
        if name == "lane_skew":
            return max(lane["skew"] for lane in lanes)
        if name == "top_alignment":
            minimum, mean, maximum, count, lane_mean = entry["top"]
            return max(maximum - lane_mean, lane_mean - minimum)
        if name == "insertion":
            return entry["all"][2]
        return entry["all"][3]

    rows = []
    for label, name, budget, limit in BUDGETS:
        rows.append([label] + [ps(figure(name, corner, derate)) for corner in CORNERS for derate in DERATES]
                    + [budget, limit if limit else ""])
    lines += ["", "Figures against the plan's budgets (at SS, without derate) and the specification's targets "
              "(with the 5% derate), in ps. Each is the worst over the eight lanes.", ""]
    lines += table(("figure", "SS", "SS derated", "FF", "FF derated", "budget", "target"), rows)

    # RISKS
    rows = []
    for corner in CORNERS:
        lanes = figures(corner)["lanes"]
        far = (lanes[6]["pin"] + lanes[7]["pin"]) / 2
        near = (lanes[0]["pin"] + lanes[1]["pin"]) / 2
        far_sinks = (lanes[6]["flops"][1] + lanes[7]["flops"][1]) / 2
        near_sinks = (lanes[0]["flops"][1] + lanes[1]["flops"][1]) / 2
        rows.append([f"far pair (row 3) minus near pair (row 0), {corner.upper()}",
                     f"pins {signed(ps(far) - ps(near))}, mean flops {signed(ps(far_sinks) - ps(near_sinks))}"])
    for corner in CORNERS:
        lanes = figures(corner)["lanes"]
        offsets = [ps(lane["srams"][1]) - ps(lane["flops"][1]) for lane in lanes.values()]
        windows = [(ps(lane["srams"][0]) - ps(lane["flops"][0]), ps(lane["srams"][2]) - ps(lane["flops"][2]))
                   for lane in lanes.values()]
        rows.append([f"SRAM clock pins minus flops in each lane, {corner.upper()}",
                     f"means {signed(min(offsets))} to {signed(max(offsets))}, earliest "
                     f"{signed(min(w[0] for w in windows))} to {signed(max(w[0] for w in windows))}, latest "
                     f"{signed(min(w[1] for w in windows))} to {signed(max(w[1] for w in windows))}"])
    for corner in CORNERS:
        lanes = figures(corner)["lanes"]
        differences = [ps(lanes[2 * r]["pin"]) - ps(lanes[2 * r + 1]["pin"]) for r in range(4)]
        rows.append([f"mirrored (MY) lane pin minus its R0 partner, {corner.upper()}",
                     ", ".join(f"row {r} {signed(value)}" for r, value in enumerate(differences))])
    holds = data[("ff", "func")]["holds"]
    for group, label in (("top_to_lane", "spine to lanes"), ("in_top", "inside the top")):
        wns, tns, paths = holds[group]
        rows.append([f"hold at FF with derate, {label}",
                     f"worst {signed(ps(wns))}, total {signed(ps(tns))}, {paths} endpoints below zero"])
    lines += ["", "Figures for the known risks, in ps without derate unless named.", ""]
    lines += table(("risk", "figure"), rows)

    with open(arguments.output, "w") as file:
        file.write("\n".join(lines) + "\n")

    if missing_trees:
        print("clock_table: FAIL no arrivals of the top's register trees in " + ", ".join(missing_trees)
              + ": flat timing must print 'arrival CORNER MODE DERATE top tree NET min A mean B max C count N'"
              f" for each of {', '.join(TREES)}; the table is written with those rows empty")
        return 1
    print(f"clock_table: wrote {arguments.output} from {len(logs)} logs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
