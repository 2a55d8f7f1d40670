#!/usr/bin/env python3
import glob
import os
import re
import subprocess
import sys
import textwrap
import time

CORNERS = ("ss", "ff", "tt")
MODES = ("func", "shift")

VIEWS = {
    "aesc_lane": [
        ("aesc_lane.gds", "a copy of the lane's final.gds",
         "the routed lane. The register files are empty cells, because the kit has no layout for them."),
        ("aesc_lane.lef", "a copy of build/aesc_lane/views/aesc_lane.lef",
         "the abstract that the top was built and signed off on. Pins on M4 on the west edge, supply pins on "
         "M6, M1 to M5 blocked over the whole lane and M6 from 35 um east of the west edge."),
        ("aesc_lane_ss.lib, _ff.lib, _tt.lib", "copies of the lane's timing views in build/aesc_lane/views",
         "the views that the top was built and signed off on, one corner a session from the routed lane and "
         "its extraction, with the clock propagated and no source latency."),
        ("aesc_lane.v", "a copy of the lane's final.v", "the routed lane, with its scan chains."),
        ("aesc_lane.spef", "a copy of the lane's final.spef", "the lane's extraction, one RC corner as the kit has."),
        ("aesc_lane.func.sdc, .shift.sdc", "the lane's constraints by mode, read on final.odb with final.spef "
         "at SS and FF and written with write_sdc",
         "the budgets of the spine interface and the clock latency expected at the lane's clk pin."),
    ],
    "aesc_top": [
        ("aesc_top.gds", "a copy of the top's final.gds, checked with KLayout",
         "the routed top with the lane's GDS merged into its eight placements (four R0, four MY). The register "
         "files are empty cells, because the kit has no layout for them."),
        ("aesc_top.lef", "write_abstract_lef on final.odb",
         "the routed top. Signal pins on M5 on the south edge, supply pins on the M8 and M9 straps, and every "
         "layer from M1 to M9 blocked over the outline except at the supply pins."),
        ("aesc_top_ss.lib, _ff.lib, _tt.lib", "write_timing_model, one corner a session",
         "final.odb with final.spef and the lane's timing views of the same corner, clock propagated, "
         "constraints read without their driving cells."),
        ("aesc_top.v", "a copy of the top's final.v",
         "the routed top. Its eight lanes are instances of aesc_lane, whose netlist is the lane's aesc_lane.v."),
        ("aesc_top.spef", "a copy of the top's final.spef",
         "the top's extraction, in which the lanes are abstracts: it holds no coupling between the top's wires "
         "over the lanes and the lanes' own wires."),
        ("aesc_top.func.sdc, .shift.sdc", "the top's constraints by mode, read on final.odb with final.spef at "
         "SS and FF and written with write_sdc",
         "the port budgets of the specification and the interface note, with the clock ports driven as the "
         "constraints drive them."),
    ],
}

ESTIMATES = {
    "aesc_lane": [
        "Paths through the register files rest on their typical-only models, derated by 10%. They lie inside "
        "the lane and are not in its timing views, but every lane figure that passes through an SRAM is an "
        "estimate.",
        "The clock latency at the lane's clk pin is the constraints' assumed source latency, not the routed "
        "top's. The mean arrival below counts it in.",
    ],
    "aesc_top": [
        "The top was built and extracted on the lane's abstract and timing views. Its wire delays over the "
        "lanes (the long bundles on M7) lack the coupling to the lanes' wires, so the top's timing views and "
        "the figures below are estimates there.",
        "Figures inside the lanes rest on the lane's own views and, through the SRAMs, on typical-only models.",
    ],
}


def fail(message):
    sys.exit(f"handoff notes: {message}")


def lines_of(pattern, logs):
    found = []
    for log in logs:
        with open(log) as file:
            for line in file:
                if re.match(pattern, line):
                    found.append(line.rstrip("\n"))
    return found


def one(pattern, logs, what):
    found = lines_of(pattern, logs)
    if not found:
        fail(f"no line for {what} in {', '.join(logs)}")
    return re.match(pattern, found[-1])


def expected_files(level):
    files = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}.spef"]
    files += [f"{level}_{corner}.lib" for corner in CORNERS]
    files += [f"{level}.{mode}.sdc" for mode in MODES]
    return files


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True)
    except (OSError, subprocess.CalledProcessError):
        fail("cannot read the repository's commit")
    return head.stdout.strip() + (" with local changes" if changed.stdout.strip() else "")


def main():
    if len(sys.argv) != 5:
        fail("usage: notes.py LEVEL VIEWS_FOLDER SOURCE_FOLDER LOG_FOLDER")
    level, folder, source, log_folder = sys.argv[1:]
    if level not in VIEWS:
        fail(f"unknown level {level}")

    # VIEWS
    missing = [name for name in expected_files(level)
               if not os.path.isfile(os.path.join(folder, name)) or os.path.getsize(os.path.join(folder, name)) == 0]
    if missing:
        fail(f"{level}: no view or an empty one: {', '.join(missing)}")
    logs = sorted(glob.glob(os.path.join(log_folder, f"{level}_*.log")))
    if not logs:
        fail(f"no session logs for {level} in {log_folder}")

    # FIGURES
    figures = []
    for mode in MODES:
        one(rf"HANDOFF PASS {level} {mode}$", logs, f"the read-back of the {mode} views")
        for clock in ("clk", "reg_clk") if level == "aesc_top" else ("clk",):
            match = one(rf"handoff {level} {mode} reference {clock} (\S+) mean ss ([\d.]+) ff ([\d.]+)$", logs,
                        f"the {mode} reference of {clock}")
            figures.append(f"{mode}: budgets of {clock} count from {match.group(1)}, mean arrival "
                           f"{match.group(2)} ps at SS and {match.group(3)} ps at FF from the clock's source")
    if level == "aesc_top":
        match = one(r"GDS PASS (.*)$", logs, "the GDS check")
        figures.append(f"GDS check: {match.group(1)}")
        for note in lines_of(r"GDS note: ", logs):
            figures.append(note.replace("GDS note: ", "GDS check: "))
        for corner in CORNERS:
            match = one(rf"handoff aesc_top {corner} model pins (\d+) ports (\d+) arcs (\d+)$", logs,
                        f"the {corner} timing view")
            figures.append(f"{corner} timing view: {match.group(1)} pins, {match.group(3)} timing arcs")
            for port in ("clk", "reg_clk"):
                match = one(rf"handoff aesc_top {corner} port {port} slew rise ([\d.]+) fall ([\d.]+)$", logs,
                            f"the {corner} slew at {port}")
                figures.append(f"{corner}: slew at the {port} port {match.group(1)} ps rising and "
                               f"{match.group(2)} ps falling, driven as the constraints drive it")
        for net in ("VDD", "VSS"):
            match = one(rf"handoff aesc_top abstract {net} M8 straps (\d+)$", logs, f"the {net} M8 pins")
            figures.append(f"abstract: {match.group(1)} M8 straps of {net} added to its M9 pins")
        one(r"handoff aesc_top abstract lane matches (.*)$", logs, "the lane abstract against the top's")

    # NOTES
    database = os.path.join(source, "final.odb")
    if not os.path.isfile(database):
        fail(f"no {database}")
    stamp = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(os.path.getmtime(database)))
    text = [f"{level} hand-off views", ""]
    text += textwrap.wrap(f"Written by make handoff (flow/handoff.mk) with the scripts of commit {commit()}, from "
                          f"{source}, whose final database dates from {stamp}. Times are in ps.", 110)
    text += ["", "Each view and what it rests on:", ""]
    def item(paragraph):
        return textwrap.wrap(paragraph, 110, initial_indent="- ", subsequent_indent="  ")

    for name, made, rests in VIEWS[level]:
        pronoun = "They rest" if ", " in name else "It rests"
        text += item(f"{name}, made from {made}. {pronoun} on {rests}")
    text += ["", "Estimates:", ""]
    for estimate in ESTIMATES[level]:
        text += item(estimate)
    text += ["", "Figures of this run:", ""]
    for figure in figures:
        text += item(figure)
    with open(os.path.join(folder, "NOTES"), "w") as file:
        file.write("\n".join(text) + "\n")
    print(f"handoff {level}: {len(expected_files(level))} views and NOTES in {folder}")


if __name__ == "__main__":
    main()
