#!/usr/bin/env python3
# ==============================================================================
# run.py  Cell and macro area over the core of the routed layout
# ==============================================================================

import argparse
import collections
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist",
         "RM_IHPSG13_1P_256x48_c2_bm_bist"]
LEFS = [os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")] + [
    os.path.join(KIT, "sg13g2_sram", "lef", f"{name}.lef") for name in SRAMS]
DEF = os.path.join(ROOT, "build", "flow", "routed", "puku_rng.def")
UTILIZATION_TARGET = 62.0
EXCLUDED = ("CORE SPACER", "CORE WELLTAP")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class MeasureError(Exception):
    pass


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        if not os.path.isfile(path):
            raise MeasureError(f"missing LEF {path}")
        macro = None
        site = None
        pin = None
        properties = False
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS" or properties:
                properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                continue
            if words[0] == "MACRO":
                macro = masters[words[1]] = {"class": "", "size": None, "inputs": 0, "outputs": set()}
            elif words[0] == "SITE" and macro is None:
                site = words[1]
            elif words[0] == "END" and len(words) > 1:
                if macro is not None and words[1] == pin:
                    pin = None
                elif site and words[1] == site:
                    site = None
                elif macro is not None and words[1] in masters and masters[words[1]] is macro:
                    macro = None
            elif words[0] == "CLASS" and macro is not None and pin is None:
                macro["class"] = " ".join(words[1:])
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if macro is not None:
                    macro["size"] = size
                elif site:
                    sites[site] = size
            elif words[0] == "PIN" and macro is not None:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                if words[1] == "INPUT":
                    macro["inputs"] += 1
                elif words[1] == "OUTPUT":
                    macro["outputs"].add(pin)
    for name, macro in masters.items():
        if macro["size"] is None:
            raise MeasureError(f"LEF macro {name} has no size")
    return masters, sites


def is_buffer(macro):
    """Buffers, inverters and delay cells: one input and one output."""
    return macro["class"] == "CORE" and macro["inputs"] == 1 and len(macro["outputs"]) == 1


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def read_def(path):
    if not os.path.isfile(path):
        raise MeasureError(f"missing DEF {path}")
    layout = {"dbu": None, "die": None, "rows": [], "components": [], "clock_pins": set()}
    section = None
    statement = []
    pins = []
    clock = False
    routed = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                layout["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                layout["die"] = [float(words[index]) for index in (2, 3, 6, 7)]
            elif words[0] == "ROW":
                layout["rows"].append(words)
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            continue
        if words[:2] == ["END", section]:
            section = None
            continue

        if section == "COMPONENTS":
            statement += words
            if statement[-1] != ";":
                continue
            if statement[0] == "-":
                placed = next((index for index, word in enumerate(statement)
                               if word in ("PLACED", "FIXED", "COVER")), None)
                source = statement[statement.index("SOURCE") + 1] if "SOURCE" in statement else "NETLIST"
                layout["components"].append((statement[1], statement[2], source, placed is not None))
            statement = []
        else:
            # Only the connections and the USE of a net are read, not its wires.
            if words[0] == "-":
                pins = []
                clock = False
                routed = False
            if "USE CLOCK" in line:
                clock = True
            if not routed:
                before = line
                for keyword in ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD"):
                    before = before.split(keyword)[0]
                routed = before != line
                pins += CONNECTION.findall(before)
            if words[-1] == ";" and clock:
                layout["clock_pins"].update(pins)
    if layout["dbu"] is None or not layout["rows"]:
        raise MeasureError(f"{path} has no UNITS or no ROW")
    return layout


def core_box(layout, sites):
    dbu = layout["dbu"]
    boxes = []
    for row in layout["rows"]:
        site = row[2]
        if site not in sites:
            raise MeasureError(f"row {row[1]} uses site {site}, which no LEF defines")
        width, height = sites[site]
        x, y = float(row[3]) / dbu, float(row[4]) / dbu
        count_x = int(row[7]) if len(row) > 7 and row[6] == "DO" else 1
        step_x = float(row[11]) / dbu if len(row) > 11 and row[10] == "STEP" else width
        boxes.append((x, y, x + (count_x - 1) * step_x + width, y + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


# ------------------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------------------

def measure(layout, masters, sites):
    areas = collections.Counter()
    counts = collections.Counter()
    unknown = collections.Counter()
    unplaced = []
    driving = collections.defaultdict(set)
    for name, pin in layout["clock_pins"]:
        driving[name].add(pin)

    for name, master_name, source, placed in layout["components"]:
        master = masters.get(master_name)
        if master is None:
            unknown[master_name] += 1
            continue
        if not placed:
            unplaced.append(name)
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            kind = "macro"
        elif master["class"] in EXCLUDED:
            kind = "fill"
        elif source == "TIMING" and is_buffer(master):
            kind = "clock tree" if driving[name] & master["outputs"] else "repair"
        else:
            kind = "logic"
        areas[kind] += area
        counts[kind] += 1
    if unknown:
        raise MeasureError("masters without a LEF: " + ", ".join(
            f"{name} ({count})" for name, count in sorted(unknown.items())))
    if unplaced:
        raise MeasureError(f"{len(unplaced)} components are not placed, first {unplaced[:3]}")
    return areas, counts


def report(path, def_file, core, areas, counts):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = areas["logic"] + areas["clock tree"] + areas["repair"]
    rows = [
        ("Standard cells, all",                        counts["logic"] + counts["clock tree"] + counts["repair"], cells),
        ("Clock tree buffers",                         counts["clock tree"], areas["clock tree"]),
        ("Repair buffers and delay cells",             counts["repair"], areas["repair"]),
        ("Standard cells without tree and repair",     counts["logic"], areas["logic"]),
        ("Macros",                                     counts["macro"], areas["macro"]),
        ("Fill cells, not counted",                    counts["fill"], areas["fill"]),
    ]
    text = [f"layout {def_file}",
            f"core {core[0]:.2f} {core[1]:.2f} {core[2]:.2f} {core[3]:.2f} um, "
            f"{core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {core_area / 1e6:.4f} mm2",
            "",
            f"{'Group':<42} {'Cells':>8} {'Area (um2)':>13} {'Of core':>8}"]
    for label, count, area in rows:
        text.append(f"{label:<42} {count:>8} {area:>13.1f} {100 * area / core_area:>7.2f}%")
    used = cells + areas["macro"]
    text.append("")
    text.append(f"FIGURE core_area_um2 {core_area:.1f}")
    text.append(f"FIGURE cell_area_um2 {cells:.1f}")
    text.append(f"FIGURE cell_area_no_tree_repair_um2 {areas['logic']:.1f}")
    text.append(f"FIGURE clock_tree_area_um2 {areas['clock tree']:.1f}")
    text.append(f"FIGURE repair_area_um2 {areas['repair']:.1f}")
    text.append(f"FIGURE macro_area_um2 {areas['macro']:.1f}")
    text.append(f"FIGURE utilization_pct {100 * used / core_area:.2f}")
    text.append(f"FIGURE utilization_no_tree_repair_pct {100 * (areas['logic'] + areas['macro']) / core_area:.2f}")
    verdict = "PASS" if 100 * used / core_area <= UTILIZATION_TARGET else \
        f"FAIL {100 * used / core_area:.2f}% above {UTILIZATION_TARGET:.0f}%"
    text.append(f"UTILIZATION {verdict}")
    open(path, "w").write("\n".join(text) + "\n")
    print("\n".join(text))
    return verdict == "PASS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default=DEF, help="routed DEF")
    parser.add_argument("--lef", action="append", help="cell and macro LEF (repeat); the kit's by default")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "measure", "utilization"))
    args = parser.parse_args()

    try:
        masters, sites = read_lefs(args.lef or LEFS)
        layout = read_def(args.def_file)
        core = core_box(layout, sites)
        areas, counts = measure(layout, masters, sites)
        os.makedirs(args.out, exist_ok=True)
        passed = report(os.path.join(args.out, "utilization.txt"), args.def_file, core, areas, counts)
    except (MeasureError, OSError, ValueError, IndexError) as error:
        print(f"UTILIZATION FAIL {error}")
        sys.exit(2)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
