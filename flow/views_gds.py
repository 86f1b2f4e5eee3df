#!/usr/bin/env python3
# ==============================================================================
# views_gds.py  Merged GDS of one level, contents checked
# ==============================================================================

import argparse
import glob
import os
import re
import shutil
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
SRAM_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram")

# A cell drawn in full has transistors, which an abstract or an empty stub lacks.
DEVICE_LAYERS = ("Activ", "GatPoly")
EPSILON = 0.0005


def layer_numbers(names):
    """GDS layer numbers of drawing layers, from the flow's layer properties."""
    text = open(os.path.join(PLATFORM, "sg13g2.lyp")).read()
    numbers = {}
    for name in names:
        match = re.search(r"<name>" + name + r"\.drawing</name>\s*<source>(\d+)/0</source>", text)
        if not match:
            raise ValueError(f"{name} is not in the flow's layer properties")
        numbers[name] = int(match.group(1))
    return numbers


def sram_sizes():
    sizes = {}
    for path in glob.glob(os.path.join(SRAM_DIR, "lef", "*.lef")):
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def kit_empty_cells(masters):
    """Cells that the kit's own SRAM layouts hold without any shape."""
    empty = set()
    for master in masters:
        layout = db.Layout()
        layout.read(os.path.join(SRAM_DIR, "gds", f"{master}.gds"))
        empty.update(cell.name for cell in layout.each_cell() if cell.bbox().empty())
    return empty


def def_contents(path):
    """Die size and the count of each placed master of a DEF."""
    counts = {}
    size = None
    dbu = None
    in_components = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = float(words[3])
            elif words[0] == "DIEAREA":
                x0, y0, x1, y1 = (float(words[index]) / dbu for index in (2, 3, 6, 7))
                size = (x1 - x0, y1 - y0)
            elif words[0] == "COMPONENTS":
                in_components = True
            elif in_components and words[0] == "-":
                counts[words[2]] = counts.get(words[2], 0) + 1
            elif in_components and words[:2] == ["END", "COMPONENTS"]:
                break
    if size is None or not counts:
        raise ValueError(f"{path} has no DIEAREA or no COMPONENTS")
    return size, counts


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

def shape_count(layout, cell, layer_number):
    total = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == layer_number:
            iterator = cell.begin_shapes_rec(index)
            while not iterator.at_end():
                total += 1
                iterator.next()
    return total


def instance_counts(layout, cell, memo):
    """Instances of every cell below this one, through every level."""
    if cell.cell_index() in memo:
        return memo[cell.cell_index()]
    counts = {}
    for instance in cell.each_inst():
        child = instance.cell
        copies = instance.size()
        counts[child.name] = counts.get(child.name, 0) + copies
        for name, number in instance_counts(layout, child, memo).items():
            counts[name] = counts.get(name, 0) + copies * number
    memo[cell.cell_index()] = counts
    return counts


def check(layout, top_name, level_def, blocks):
    problems = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        return [f"top cells {tops}, expected {top_name} alone"]
    top = layout.cell(top_name)

    # Expected contents: the level's own placement, with each block's inside it
    die, wanted = def_contents(level_def)
    block_sizes = {}
    for name, block_def in blocks.items():
        block_sizes[name], inside = def_contents(block_def)
        for master, count in inside.items():
            wanted[master] = wanted.get(master, 0) + wanted.get(name, 0) * count

    box = top.dbbox()
    ok = abs(box.left) < EPSILON and abs(box.bottom) < EPSILON and \
        abs(box.right - die[0]) < EPSILON and abs(box.top - die[1]) < EPSILON
    print(f"{'pass' if ok else 'FAIL'}  {top_name}: box {box}, die 0 0 {die[0]:.3f} {die[1]:.3f}")
    if not ok:
        problems.append(f"{top_name} box differs from the die")

    placed = instance_counts(layout, top, {})
    missing = sorted(master for master in wanted if layout.cell(master) is None)
    if missing:
        problems.append(f"{len(missing)} placed masters have no cell: {' '.join(missing[:4])}")

    # SRAMs and hardened blocks must be drawn in full and counted as placed
    sizes = dict(sram_sizes(), **block_sizes)
    layers = layer_numbers(DEVICE_LAYERS)
    for name in sorted(master for master in wanted if master in sizes):
        cell = layout.cell(name)
        if cell is None:
            continue
        cell_box = cell.dbbox()
        width, height = sizes[name]
        counts = {layer: shape_count(layout, cell, number) for layer, number in layers.items()}
        covers = cell_box.left <= EPSILON and cell_box.bottom <= EPSILON and \
            cell_box.right >= width - EPSILON and cell_box.top >= height - EPSILON
        ok = covers and all(counts.values()) and placed.get(name, 0) == wanted[name]
        print(f"{'pass' if ok else 'FAIL'}  {name}: {placed.get(name, 0)} of {wanted[name]} placed, box {cell_box}, "
              + ", ".join(f"{count} {layer} shapes" for layer, count in counts.items()))
        if not ok:
            problems.append(f"{name} is empty, smaller than its view or placed {placed.get(name, 0)} times")

    # Every cell holds shapes, but those that the kit's SRAM layouts leave empty
    srams = [name for name in wanted if name in sram_sizes()]
    allowed = kit_empty_cells(srams)
    ghosts = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
    empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty() and cell.name not in allowed)
    print(f"{'pass' if not ghosts and not empty else 'FAIL'}  {layout.cells()} cells, {len(ghosts)} unresolved, "
          f"{len(empty)} empty beyond the {len(allowed)} that the kit's SRAM layouts leave empty")
    if ghosts or empty:
        problems.append(f"unresolved or empty cells: {' '.join((ghosts + empty)[:4])}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="merged GDS of the flow")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="level_def", required=True, help="routed DEF of the same level")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=DEF",
                        help="routed DEF of a hardened block that the level places")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        blocks = dict(item.split("=", 1) for item in args.block)
        layout = db.Layout()
        layout.read(args.gds)
        problems = check(layout, args.top, args.level_def, blocks)
    except (OSError, RuntimeError, ValueError) as error:
        problems = [str(error)]
    for problem in problems:
        print(f"FAIL  {problem}")
    if problems:
        return 1
    shutil.copyfile(args.gds, args.out)
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
