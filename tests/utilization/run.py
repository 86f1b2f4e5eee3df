#!/usr/bin/env python3
# ==============================================================================
# run.py  Cell and macro area over the core of the routed layout
# ==============================================================================

import argparse
import collections
import json
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist",
         "RM_IHPSG13_1P_256x48_c2_bm_bist"]
LEFS = [os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")] + [
    os.path.join(KIT, "sg13g2_sram", "lef", f"{name}.lef") for name in SRAMS]
TOP_DEF = os.path.join("build", "flow", "routed", "puku_rng.def")
CHANNEL_DEF = os.path.join("build", "channel", "routed", "puku_channel.def")
BLOCK = "puku_channel"
COPIES = 8

# The specification's 62% is the density of the outline, and the outline is
# built of whole rows and sites, so the flat figure is held to 62% less that
# rounding (Floorplan and clocking, section 9.12).
UTILIZATION_TARGET = 62.0
ROUNDING_POINTS = 0.47
FLAT_FLOOR = UTILIZATION_TARGET - ROUNDING_POINTS

# Ceilings of each level's own figure (Floorplan and clocking, section 9.12)
CHANNEL_CEILING = 70.0  # density of the channel slot at which its placement and global route are judged
TOP_CEILING = 48.0      # top contents outside the channel slots at the outline goal, band of 423.36 um from the router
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
    layout = {"dbu": None, "die": None, "rows": [], "components": [], "blocks": [], "clock_pins": set()}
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
                if statement[2] == BLOCK and placed is not None:
                    place = (statement[placed + 2], statement[placed + 3], statement[placed + 5])
                    layout["blocks"].append((statement[1], statement[2], source, True, place))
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

def measure(layout, masters):
    areas = collections.Counter()
    counts = collections.Counter()
    unknown = collections.Counter()
    unplaced = []
    driving = collections.defaultdict(set)
    for name, pin in layout["clock_pins"]:
        driving[name].add(pin)

    for name, master_name, source, placed in layout["components"]:
        if master_name == BLOCK:
            areas["channel"] += 0.0
            counts["channel"] += 1
            continue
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


def die_size(layout):
    x0, y0, x1, y1 = (value / layout["dbu"] for value in layout["die"])
    return x1 - x0, y1 - y0


def channel_outlines(layout, size):
    """Outlines of the channel copies in the top, from their placement and orientation."""
    outlines = []
    dbu = layout["dbu"]
    for name, master, _, _, place in layout["blocks"]:
        x, y, orientation = float(place[0]) / dbu, float(place[1]) / dbu, place[2]
        width, height = size if orientation in ("N", "S", "FN", "FS") else size[::-1]
        outlines.append((name, (x, y, x + width, y + height)))
    return outlines


def overlap(box, clip):
    width = min(box[2], clip[2]) - max(box[0], clip[0])
    height = min(box[3], clip[3]) - max(box[1], clip[1])
    return max(width, 0.0) * max(height, 0.0)


# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

def level_rows(label, core, areas, counts):
    cells = areas["logic"] + areas["clock tree"] + areas["repair"]
    return [
        (f"{label}: standard cells, all", counts["logic"] + counts["clock tree"] + counts["repair"], cells),
        (f"{label}: clock tree buffers", counts["clock tree"], areas["clock tree"]),
        (f"{label}: repair buffers and delay cells", counts["repair"], areas["repair"]),
        (f"{label}: SRAM macros", counts["macro"], areas["macro"]),
        (f"{label}: fill cells, not counted", counts["fill"], areas["fill"]),
    ], cells + areas["macro"]


def measure_levels(top_def, channel_def, masters, sites):
    channel = read_def(channel_def)
    channel_core = core_box(channel, sites)
    channel_areas, channel_counts = measure(channel, masters)
    if channel_counts["channel"]:
        raise MeasureError(f"{channel_def} holds a copy of {BLOCK}")
    size = die_size(channel)
    area = lambda box: (box[2] - box[0]) * (box[3] - box[1])
    channel_rows, channel_used = level_rows("channel", channel_core, channel_areas, channel_counts)
    channel_figure = (channel_used, area(channel_core), ("<=", CHANNEL_CEILING))
    if not top_def:
        return {"figures": {"channel": channel_figure}, "rows": channel_rows, "channel_core": channel_core,
                "top_core": None, "outlines": [], "size": size}

    top = read_def(top_def)
    top_core = core_box(top, sites)
    top_areas, top_counts = measure(top, masters)
    outlines = channel_outlines(top, size)
    if len(outlines) != COPIES:
        raise MeasureError(f"{top_def} places {len(outlines)} copies of {BLOCK}, {COPIES} expected")

    covered = sum(overlap(box, top_core) for _, box in outlines)
    own_core = area(top_core) - covered
    top_rows, top_used = level_rows("top", top_core, top_areas, top_counts)
    flat_used = top_used + COPIES * channel_used

    figures = {
        "channel": channel_figure,
        "top": (top_used, own_core, ("<=", TOP_CEILING)),
        "flat": (flat_used, area(top_core), (">=", FLAT_FLOOR)),
    }
    return {"figures": figures, "rows": channel_rows + top_rows, "channel_core": channel_core,
            "top_core": top_core, "outlines": outlines, "size": size}


def percent(figure):
    used, core_area, _ = figure
    return 100 * used / core_area


def report(path, sources, result):
    text = [f"{name:<12} {value}" for name, value in sources]
    core = result["channel_core"]
    text.append(f"channel core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, outline "
                f"{result['size'][0]:.2f} x {result['size'][1]:.2f} um")
    core = result["top_core"]
    if core:
        text.append(f"top core     {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, "
                    f"{len(result['outlines'])} channel outlines")
    text.append("")
    text.append(f"{'Group':<44} {'Cells':>8} {'Area (um2)':>13}")
    for label, count, area in result["rows"]:
        text.append(f"{label:<44} {count:>8} {area:>13.1f}")
    text.append("")
    text.append(f"{'Level':<8} {'Used (um2)':>13} {'Core (um2)':>13} {'Utilization':>12} {'Limit':>9}  Result")
    failures = set()
    descriptions = {
        "channel": "channel cells and SRAM over the channel core, at most its routing ceiling",
        "top": "top cells and SRAMs over the top core less the channel outlines, at most its routing ceiling",
        "flat": f"all cells and SRAMs, each channel by its contents, over the top core, at least "
                f"{UTILIZATION_TARGET:.0f}% less {ROUNDING_POINTS:.2f} points of outline rounding",
    }
    for level, figure in result["figures"].items():
        if figure[1] <= 0:
            raise MeasureError(f"the {level} core has no area")
        value = percent(figure)
        sense, limit = figure[2]
        passed = value <= limit if sense == "<=" else value >= limit
        if not passed:
            failures.add(level)
        text.append(f"{level:<8} {figure[0]:>13.1f} {figure[1]:>13.1f} {value:>11.2f}% "
                    f"{sense + ' ' + format(limit, '.2f') + '%':>9}  {'pass' if passed else 'FAIL'}")
    text.extend(f"{level:<8} {description}" for level, description in descriptions.items()
                if level in result["figures"])
    text.append("")
    for level, figure in result["figures"].items():
        text.append(f"FIGURE utilization_{level}_pct {percent(figure):.2f}")
    text.append("UTILIZATION " + ("PASS" if not failures else "FAIL " + " ".join(sorted(failures))))
    open(path, "w").write("\n".join(text) + "\n")
    print("\n".join(text))
    return failures


# ------------------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------------------

def copy_def(source, target, added=(), rows=(), die=None):
    """Copy a DEF with components and rows added and the die's east edge moved."""
    with open(target, "w") as output:
        for line in open(source):
            words = line.split()
            if words[:1] == ["COMPONENTS"] and len(words) >= 2:
                line = f"COMPONENTS {int(words[1]) + len(added)} ;\n"
            elif words[:2] == ["END", "COMPONENTS"]:
                output.writelines(added)
            elif words[:1] == ["DIEAREA"] and die is not None:
                line = f"DIEAREA ( {words[2]} {words[3]} ) ( {die} {words[7]} ) ;\n"
            elif words[:1] == ["ROW"] and rows:
                output.writelines(rows)
                rows = ()
            output.write(line)


def overfill(source, target, fault, masters, sites, level):
    """Add cells to a copy of one level's DEF until the fault's figure is reached:
    the channel's own utilization, or the flat one for the top."""
    layout = read_def(source)
    core = core_box(layout, sites)
    width, height = masters[fault["master"]]["size"]
    if level == "channel":
        areas, _ = measure(layout, masters)
        used = areas["logic"] + areas["clock tree"] + areas["repair"] + areas["macro"]
        wanted = fault["percent"] / 100 * (core[2] - core[0]) * (core[3] - core[1])
    else:
        used, core_area, _ = fault["figures"]["flat"]
        wanted = fault["percent"] / 100 * core_area
    count = max(0, int((wanted - used) / (width * height)) + 1)
    x, y = int(core[0] * layout["dbu"]), int(core[1] * layout["dbu"])
    added = [f"    - planted_fill_{index} {fault['master']} + PLACED ( {x} {y} ) N ;\n" for index in range(count)]
    copy_def(source, target, added=added)
    print(f"planted: {count} cells {fault['master']} added to the {level}")


def widen(source, target, fault, sites):
    """Copy the top's DEF with its die and core wider by whole channel pitches at the east edge."""
    layout = read_def(source)
    dbu = layout["dbu"]
    columns = sorted({int(place[0]) for _, _, _, _, place in layout["blocks"]})
    steps = [right - left for left, right in zip(columns, columns[1:]) if right > left]
    if not steps:
        raise MeasureError(f"{source} has no two channels side by side to give the pitch")
    pitch = min(steps) * fault["pitches"]
    core = core_box(layout, sites)
    right = int(round(core[2] * dbu))
    rows = {}
    for row in layout["rows"]:
        rows.setdefault(int(row[4]), (row[2], row[5]))
    site_width = int(round(sites[next(iter(rows.values()))[0]][0] * dbu))
    if pitch % site_width:
        raise MeasureError(f"channel pitch {pitch / dbu} um is not a whole number of sites")
    added = [f"ROW ROW_planted_{index} {site} {right} {y} {orientation} DO {pitch // site_width} BY 1 "
             f"STEP {site_width} 0 ;\n" for index, (y, (site, orientation)) in enumerate(sorted(rows.items()))]
    copy_def(source, target, rows=added, die=int(layout["die"][2]) + pitch)
    print(f"planted: die and core {pitch / dbu:.2f} um wider, {len(added)} rows added")
    return pitch / dbu


def plant(fault, args, masters, sites, folder, clean):
    """Write the planted copy of one fault and return the DEFs to measure and the flat figure expected."""
    top_def, channel_def = args.top_def, args.channel_def
    expected = None
    if fault["kind"] == "overfill_channel":
        channel_def = os.path.join(folder, "planted_channel.def")
        overfill(args.channel_def, channel_def, fault, masters, sites, "channel")
    elif fault["kind"] == "overfill_top":
        top_def = os.path.join(folder, "planted_top.def")
        overfill(args.top_def, top_def, dict(fault, figures=clean["figures"]), masters, sites, "top")
    elif fault["kind"] == "widen_outline":
        top_def = os.path.join(folder, "planted_top.def")
        added = widen(args.top_def, top_def, fault, sites)
        used, core_area, _ = clean["figures"]["flat"]
        core = clean["top_core"]
        expected = 100 * used / (core_area + added * (core[3] - core[1]))
    else:
        raise MeasureError(f"unknown fault kind {fault['kind']}")
    return top_def, channel_def, expected


def check_faults(faults, args, masters, sites, clean, clean_failures):
    """A fault is caught when its level fails on the planted copy, and not without the fault, and
    every level that it names as passing passes there. An outline fault may meet a layout that
    fails the floor already, so it is caught instead when the flat figure moves exactly as far as
    the added area takes it."""
    caught = 0
    for index, fault in enumerate(faults):
        folder = os.path.join(args.out, f"planted_{index}")
        os.makedirs(folder, exist_ok=True)
        top_def, channel_def, expected = plant(fault, args, masters, sites, folder, clean)
        result = measure_levels(top_def, channel_def, masters, sites)
        found = report(os.path.join(folder, "utilization.txt"), [("top DEF", top_def), ("channel DEF", channel_def)],
                       result)
        label = fault["caught_by"]
        problems = [] if label in found else [f"{label} passes"]
        problems += [f"{level} fails" for level in fault.get("passes", []) if level in found]
        if expected is not None and abs(percent(result["figures"]["flat"]) - expected) > 0.01:
            problems.append(f"flat reads {percent(result['figures']['flat']):.2f}%, {expected:.2f}% expected")
        if expected is None and label in clean_failures:
            problems.append("fails without the fault too")
        note = ", which fails without the fault too" if label in clean_failures and not problems else ""
        caught += not problems
        print(f"{'caught' if not problems else 'MISSED'}  {fault['name']} by {label}{note}"
              + (f" ({'; '.join(problems)})" if problems else ""))
    print(f"faults caught: {caught} of {len(faults)}")
    return caught == len(faults)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", default=TOP_DEF, help="routed DEF of the top")
    parser.add_argument("--channel-def", default=CHANNEL_DEF, help="routed DEF of the channel")
    parser.add_argument("--lef", action="append", help="cell and macro LEF (repeat); the kit's by default")
    parser.add_argument("--out", default=os.path.join("build", "measure", "utilization"))
    parser.add_argument("--faults", help="plant these faults in copies; each must be caught")
    args = parser.parse_args()

    try:
        os.chdir(ROOT)
        masters, sites = read_lefs(args.lef or LEFS)
        os.makedirs(args.out, exist_ok=True)
        sources = [("top DEF", args.top_def), ("channel DEF", args.channel_def)][0 if args.top_def else 1:]
        result = measure_levels(args.top_def, args.channel_def, masters, sites)
        failures = report(os.path.join(args.out, "utilization.txt"), sources, result)
        if not args.faults:
            sys.exit(1 if failures else 0)
        if not args.top_def:
            raise MeasureError("planted faults need the top's DEF")
        faults = json.load(open(args.faults))
        sys.exit(0 if check_faults(faults, args, masters, sites, result, failures) else 1)
    except (MeasureError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"UTILIZATION FAIL {error}")
        sys.exit(2)


if __name__ == "__main__":
    main()
