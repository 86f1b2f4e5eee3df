#!/usr/bin/env python3
# ==============================================================================
# views_gds.py  Merged GDS of the block, SRAM content checked
# ==============================================================================

import argparse
import glob
import os
import re
import shutil
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
SRAM_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

# An SRAM drawn in full has transistors, which an abstract or an empty stub lacks.
DEVICE_LAYERS = ("Activ", "GatPoly")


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


def lef_sizes():
    sizes = {}
    for path in glob.glob(os.path.join(SRAM_LEF, "*.lef")):
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def shape_count(layout, cell, layer_number):
    total = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == layer_number:
            iterator = cell.begin_shapes_rec(index)
            while not iterator.at_end():
                total += 1
                iterator.next()
    return total


def check(path, top_name):
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    problems = []
    if tops != [top_name]:
        problems.append(f"top cells {tops}, expected {top_name} alone")
        return problems
    top = layout.cell(top_name)

    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + instance.size()
    sizes = lef_sizes()
    srams = sorted(name for name in placed if name in sizes)
    if not srams:
        problems.append("no SRAM cell is placed in the top cell")
    layers = layer_numbers(DEVICE_LAYERS)
    for name in srams:
        cell = layout.cell(name)
        box = cell.dbbox()
        width, height = sizes[name]
        counts = {layer: shape_count(layout, cell, number) for layer, number in layers.items()}
        covers = box.left <= 0.0005 and box.bottom <= 0.0005 and box.right >= width - 0.0005 and box.top >= height - 0.0005
        verdict = "pass" if covers and all(counts.values()) else "FAIL"
        print(f"{verdict}  {name}: {placed[name]} placed, box {box}, "
              + ", ".join(f"{count} {layer} shapes" for layer, count in counts.items()))
        if verdict != "pass":
            problems.append(f"{name} is empty or smaller than its LEF view")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="merged GDS of the flow")
    parser.add_argument("--top", default="puku_rng")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        problems = check(args.gds, args.top)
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
