#!/usr/bin/env python3
import os
import re
import sys
from collections import OrderedDict


def fail(message):
    sys.exit(f"pin_table: {message}")


def parse(text):
    macro = re.search(r"^MACRO (\S+)\s*$", text, re.M)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not macro or not size:
        fail("no MACRO with a SIZE")
    pins = OrderedDict()
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        name, body = match.groups()
        direction = re.search(r"DIRECTION (\S+) ;", body)
        use = re.search(r"USE (\S+) ;", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) != 6 or words[5] != ";":
                    fail(f"pin {name}: unreadable line '{line.strip()}'")
                shapes.append((layer, *map(float, words[1:5])))
        if not direction or not shapes:
            fail(f"pin {name} has no direction or no shape")
        pins[name] = (direction.group(1).lower(), use.group(1) if use else "SIGNAL", shapes)
    declared = len(re.findall(r"^  PIN ", text, re.M))
    if declared != len(pins) or not pins:
        fail(f"read {len(pins)} of {declared} pins")
    return macro.group(1), float(size.group(1)), float(size.group(2)), pins


def edge_of(shape, width, height):
    layer, x1, y1, x2, y2 = shape
    sides = []
    if abs(x1) < 1e-6:
        sides.append(("west", (y1 + y2) / 2))
    if abs(x2 - width) < 1e-6:
        sides.append(("east", (y1 + y2) / 2))
    if abs(y1) < 1e-6:
        sides.append(("south", (x1 + x2) / 2))
    if abs(y2 - height) < 1e-6:
        sides.append(("north", (x1 + x2) / 2))
    if len(sides) != 1:
        return None
    return sides[0]


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{widths[i]}}" for i, cell in enumerate(header)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):<{widths[i]}}" for i, cell in enumerate(row)).rstrip())
    lines.append(rule)
    return lines


def signal_rows(pins, width, height):
    buses = OrderedDict()
    for name, (direction, use, shapes) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        if len(shapes) != 1:
            fail(f"pin {name} has {len(shapes)} shapes, the table takes one")
        found = edge_of(shapes[0], width, height)
        if found is None:
            fail(f"pin {name} does not lie on exactly one edge of the outline")
        edge, place = found
        layer, x1, y1, x2, y2 = shapes[0]
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, []).append((bit, direction, edge, layer, place, (round(x2 - x1, 3), round(y2 - y1, 3))))

    rows = []
    listed = 0
    for base, bits in buses.items():
        bits.sort(key=lambda entry: -1 if entry[0] is None else entry[0])
        kinds = {(direction, edge, layer, shape) for _, direction, edge, layer, _, shape in bits}
        if len(kinds) != 1:
            fail(f"the bits of {base} differ in direction, edge, layer or size")
        direction, edge, layer, (across, along) = kinds.pop()
        for run in runs(bits):
            places = [entry[4] for entry in run]
            if run[0][0] is None:
                label, where, pitch = base, f"{places[0]:.3f}", ""
            else:
                label = f"{base}[{run[-1][0]}:{run[0][0]}]" if len(run) > 1 else f"{base}[{run[0][0]}]"
                where = f"{places[0]:.3f} to {places[-1]:.3f}" if len(run) > 1 else f"{places[0]:.3f}"
                steps = {round(b - a, 3) for a, b in zip(places, places[1:])}
                pitch = "" if not steps else (f"{min(steps):.3f}" if len(steps) == 1 else
                                              f"{min(steps):.3f} to {max(steps):.3f}")
            rows.append(((edge, places[0]), (f"``{label}``", direction, edge, layer, f"{across:.3f} x {along:.3f}",
                                             where, pitch)))
            listed += len(run)
    if listed != sum(len(bits) for bits in buses.values()):
        fail(f"the table lists {listed} signal pins of {sum(len(bits) for bits in buses.values())}")
    return [row for _, row in sorted(rows)]


# A bus whose bits lie in separate groups along the edge gets one row a group. A group ends where the next
# bit goes back along the edge or lies more than 2 um on.
def runs(bits):
    groups = [[bits[0]]]
    for entry in bits[1:]:
        step = entry[4] - groups[-1][-1][4]
        if step <= 0 or step > 2.0:
            groups.append([entry])
        else:
            groups[-1].append(entry)
    return groups


def supply_rows(pins):
    rows = []
    for name, (direction, use, shapes) in pins.items():
        if use not in ("POWER", "GROUND"):
            continue
        for layer in sorted({shape[0] for shape in shapes}):
            straps = [shape[1:] for shape in shapes if shape[0] == layer]
            vertical = {(y2 - y1) > (x2 - x1) for x1, y1, x2, y2 in straps}
            if len(vertical) != 1:
                fail(f"{name} on {layer} has straps in both directions")
            vertical = vertical.pop()
            centres = sorted((x1 + x2) / 2 if vertical else (y1 + y2) / 2 for x1, y1, x2, y2 in straps)
            sizes = {round(x2 - x1 if vertical else y2 - y1, 3) for x1, y1, x2, y2 in straps}
            steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
            spans = {(round(y1, 3), round(y2, 3)) if vertical else (round(x1, 3), round(x2, 3))
                     for x1, y1, x2, y2 in straps}
            axis = "x" if vertical else "y"
            rows.append((
                name, layer, len(straps), "vertical" if vertical else "horizontal",
                "/".join(f"{size:.3f}" for size in sorted(sizes)),
                f"{axis} = {centres[0]:.3f} to {centres[-1]:.3f}",
                "/".join(f"{step:.3f}" for step in sorted(steps)) if steps else "",
                "; ".join(f"{a:.3f} to {b:.3f}" for a, b in sorted(spans)),
            ))
    if not rows:
        fail("no supply pins")
    return rows


def main():
    if len(sys.argv) != 3:
        fail("usage: pin_table.py ABSTRACT.lef OUTPUT.rst")
    source, output = sys.argv[1:]
    try:
        with open(source) as file:
            text = file.read()
    except OSError as error:
        fail(f"cannot read {source}: {error.strerror}")
    macro, width, height, pins = parse(text)
    lines = [
        f".. Generated by flow/handoff/pin_table.py from the hand-off abstract {os.path.basename(source)}; "
        "do not edit.",
        "",
        f"The abstract of ``{macro}`` is {width:.3f} x {height:.3f} um. Locations are pin centres along the edge,",
        "in um from the southwest corner of the unturned block.",
        "",
    ]
    lines += table(("port", "dir", "edge", "layer", "size (um)", "location (um)", "pitch (um)"),
                   signal_rows(pins, width, height))
    lines += ["", "Supply pins:", ""]
    lines += table(("net", "layer", "straps", "direction", "width (um)", "centres (um)", "pitch (um)",
                    "extent (um)"), supply_rows(pins))
    with open(output, "w") as file:
        file.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
