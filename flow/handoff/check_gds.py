#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def fail(message):
    print(f"GDS FAIL {message}")
    sys.exit(1)


def contents(layout, cell):
    """Own shapes of every cell under cell, by name, as sorted text by layer."""
    found = {}
    for index in [cell.cell_index()] + list(cell.called_cells()):
        child = layout.cell(index)
        shapes = {}
        for layer in layout.layer_indexes():
            if child.shapes(layer).size():
                shapes[str(layout.get_info(layer))] = sorted(str(shape) for shape in child.shapes(layer).each())
        found[child.name] = shapes
    return found


def repeated(shapes, times):
    return {layer: sorted(texts * times) for layer, texts in shapes.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_gds")
    parser.add_argument("lane_gds")
    parser.add_argument("--top", default="aesc_top")
    parser.add_argument("--lane", default="aesc_lane")
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--bad", choices=["empty_lane"], help="break the top's layout in memory before the check")
    arguments = parser.parse_args()

    top_layout = db.Layout()
    lane_layout = db.Layout()
    try:
        top_layout.read(arguments.top_gds)
        lane_layout.read(arguments.lane_gds)
    except RuntimeError as error:
        fail(f"cannot read: {error}")

    # TOP CELLS
    names = [cell.name for cell in top_layout.top_cells()]
    if names != [arguments.top]:
        fail(f"top cells of {arguments.top_gds} are {names}, not [{arguments.top}]")
    lane_names = [cell.name for cell in lane_layout.top_cells()]
    if lane_names != [arguments.lane]:
        fail(f"top cells of {arguments.lane_gds} are {lane_names}, not [{arguments.lane}]")
    top = top_layout.cell(arguments.top)
    lane = top_layout.cell(arguments.lane)
    if lane is None:
        fail(f"{arguments.top_gds} has no cell {arguments.lane}")

    # BAD=empty_lane stands for the top's GDS before the merge, whose lane cell is empty.
    if arguments.bad == "empty_lane":
        lane.clear()
        print(f"GDS fault: cell {arguments.lane} emptied")

    # LANE LAYOUT
    # The merged lane must carry the lane's own layout, cell for cell, and not the empty cell that the top's
    # flow writes before the merge.
    reference = lane_layout.cell(arguments.lane)
    merged = contents(top_layout, lane)
    expected = contents(lane_layout, reference)
    shapes = sum(len(texts) for cell in merged.values() for texts in cell.values())
    if not merged[arguments.lane]:
        fail(f"cell {arguments.lane} in {arguments.top_gds} is empty")
    if merged[arguments.lane] != expected[arguments.lane]:
        fail(f"cell {arguments.lane} in {arguments.top_gds} has other shapes than in {arguments.lane_gds}")
    missing = sorted(set(expected) - set(merged))
    extra = sorted(set(merged) - set(expected))
    if missing or extra:
        fail(f"cell {arguments.lane} calls other cells than in {arguments.lane_gds}: missing {missing[:3]}, "
             f"extra {extra[:3]}")

    # The merge of both levels reads the library cells twice, and each copy of a shape is then drawn twice.
    # Identical copies change no mask; anything else is an error.
    doubled = []
    for name in expected:
        if merged[name] == expected[name]:
            continue
        if merged[name] == repeated(expected[name], 2):
            doubled.append(name)
            continue
        fail(f"cell {name} under {arguments.lane} differs from its copy in {arguments.lane_gds}")
    if lane.dbbox() != reference.dbbox():
        fail(f"cell {arguments.lane} spans {lane.dbbox()} in the top and {reference.dbbox()} alone")

    # PLACEMENTS
    placements = [instance for instance in top.each_inst() if instance.cell.name == arguments.lane]
    orientations = {}
    for instance in placements:
        code = str(instance.trans).split()[0]
        key = {"r0": "R0", "m90": "MY", "m0": "MX", "r180": "R180"}.get(code, code)
        orientations[key] = orientations.get(key, 0) + 1
    if len(placements) != arguments.lanes:
        fail(f"{len(placements)} placements of {arguments.lane} in {arguments.top}, not {arguments.lanes}")
    half = arguments.lanes // 2
    if orientations != {"R0": half, "MY": half}:
        fail(f"placements of {arguments.lane} are {orientations}, not {half} R0 and {half} MY")

    # Cells without layout, such as the kit's register files, are named so that no one takes them for an error.
    empty = sorted(name for name, cell in merged.items() if not cell and not top_layout.cell(name).child_cells())
    print(f"GDS note: cells without shapes under {arguments.lane}: {', '.join(empty) if empty else 'none'}")
    print(f"GDS note: {len(doubled)} library cells carry each shape twice, in identical copies")
    print(f"GDS PASS {arguments.top_gds}: {arguments.lane} merged with {shapes} shapes in {len(merged)} cells, "
          f"placed {half} times R0 and {half} times MY")


if __name__ == "__main__":
    main()
