#!/usr/bin/env python3
# ==============================================================================
# check.py  Hand-off views read back and compared with the layout
# ==============================================================================

import argparse
import concurrent.futures
import fnmatch
import json
import os
import re
import shutil
import subprocess
import sys

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
CELL_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib")
SRAM_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram")
TECH_LEF = os.path.join(PLATFORM, "lef", "sg13g2_tech.lef")
CONSTRAINTS = os.path.join(ROOT, "constraints")

# Cell library and SRAM library of each corner, as the flow timed them
CORNERS = {
    "slow": ("sg13g2_stdcell_slow_1p08V_125C", "slow_1p08V_125C"),
    "typ":  ("sg13g2_stdcell_typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C", "fast_1p32V_m55C"),
}
MODES = ("func", "shift")
LEVELS = ("puku_rng", "puku_channel")

# Capacitance of each corner's parasitics against the typical ones. The
# resistance is the same at every corner.
CAPACITANCE = {"slow": 1.12, "typ": 1.00, "fast": 0.88}

# Hardened blocks that the top links by their Liberty views, and where they
# stand. The check of delivered views points it at their own copies.
BLOCKS = {"puku_channel": os.path.join(ROOT, "build", "channel", "views")}

SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
DEVICE_LAYERS = ("Activ", "GatPoly")
ANTENNA_CELL = "sg13g2_antennanp"
EDGE_REACH = 1.0
EPSILON = 0.001

# A port figure of the model may differ from the layout's by this much. Table
# interpolation and the model's single path per arc each account for a few ps.
TOLERANCE_NS = 0.020

# Compared port groups, the same in both modes: name and port patterns. The
# scan chains are grouped by the clock of their end flops (chains 0 to 15
# core_clk, 16 to 19 the lane clocks, 20 hclk). Functional mode holds the scan
# outputs low, so only the inputs of a chain are compared there.
CORE_CHAINS = tuple(f"{port}[[]{digits}[]]" for port in ("scan_in", "scan_out")
                    for digits in ("[0-9]", "1[0-5]"))
LANE_CHAINS = tuple(f"{port}[[]1[6-9][]]" for port in ("scan_in", "scan_out"))
GROUPS = (
    ("turnaround",  ("ta_*",)),
    ("ahb",         ("ahb_*", "irq")),
    ("lane",        ("lane*",)),
    ("scan_core",   CORE_CHAINS),
    ("scan_lane",   LANE_CHAINS),
    ("scan_fabric", ("scan_in[[]20[]]", "scan_out[[]20[]]")),
)
PORT_GROUPS = {"func": GROUPS, "shift": GROUPS}
SAMPLES = {
    "func":  (("ta_phase[0]", "late"), ("ta_phase[95]", "early"), ("ahb_haddr[2]", "setup"),
              ("ahb_hwrite", "hold"), ("lane0_i[0]", "setup"), ("lane3_mark", "hold")),
    "shift": (("ta_phase[0]", "late"), ("lane0_i[0]", "setup"), ("scan_in[0]", "setup"),
              ("scan_in[20]", "hold"), ("scan_out[0]", "late"), ("scan_out[16]", "early")),
}
SESSION_SECONDS = 1800


class CheckError(Exception):
    pass


class Report:
    def __init__(self, quiet=False):
        self.failures = set()
        self.details = {}
        self.quiet = quiet

    def check(self, ok, label, detail):
        if not self.quiet:
            print(f"{'pass' if ok else 'FAIL'}  {label:<22} {detail}", flush=True)
        if not ok:
            self.failures.add(label)
            self.details.setdefault(label, detail)


def liberty_name(mode, corner):
    """Release 1.0 named the func models by corner alone, and they keep that name."""
    return f"puku_rng_{corner}.lib" if mode == "func" else f"puku_rng_{mode}_{corner}.lib"


def views_paths(views):
    paths = {}
    for level in LEVELS:
        prefix = "" if level == "puku_rng" else "channel:"
        paths[prefix + "gds"] = os.path.join(views, "gds", f"{level}.gds")
        paths[prefix + "lef"] = os.path.join(views, "lef", f"{level}.lef")
        paths[prefix + "netlist"] = os.path.join(views, "verilog", f"{level}.v")
        paths[prefix + "pg"] = os.path.join(views, "verilog", f"{level}.pg.v")
        for corner in CORNERS:
            paths[f"{prefix}spef:{corner}"] = os.path.join(views, "spef", f"{level}_{corner}.spef")
        for mode in MODES:
            paths[f"{prefix}sdc:{mode}"] = os.path.join(views, "sdc", f"{level}_{mode}.sdc")
    for mode in MODES:
        for corner in CORNERS:
            paths[f"lib:{mode}:{corner}"] = os.path.join(views, "lib", liberty_name(mode, corner))
    for corner in CORNERS:
        paths[f"channel:lib:{corner}"] = os.path.join(views, "lib", f"puku_channel_{corner}.lib")
    missing = [path for path in paths.values() if not os.path.isfile(path)]
    if missing:
        raise CheckError(f"missing views: {' '.join(missing)}")
    return paths


# ------------------------------------------------------------------------------
# Tool sessions
# ------------------------------------------------------------------------------

# A timer that takes OpenROAD's commands can run every session in place of
# the two open tools.
TIMER = None


def session(tool, script, environment, log):
    command = {"openroad": ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", script],
               "sta": ["sta", "-no_splash", "-exit", script]}[tool]
    if TIMER:
        command = TIMER.split() + ["-exit", "-no_init", "-no_splash", "-threads", "1", script]
    with open(log, "w") as stream:
        result = subprocess.run(command, env=dict(os.environ, **environment), stdout=stream,
                                stderr=subprocess.STDOUT, timeout=SESSION_SECONDS)
    if result.returncode != 0:
        raise CheckError(f"{tool} {os.path.basename(script)} failed with exit code {result.returncode}, see {log}")
    text = open(log).read()
    if re.search(r"^Error", text, re.M):
        raise CheckError(f"{tool} {os.path.basename(script)} reported an error, see {log}")
    return text


def run_all(jobs, threads):
    """Run the sessions side by side; every one must end well."""
    with concurrent.futures.ThreadPoolExecutor(max_workers=threads) as pool:
        futures = {name: pool.submit(session, *job) for name, job in jobs.items()}
        return {name: future.result() for name, future in futures.items()}


def read_table(path):
    if not os.path.isfile(path):
        raise CheckError(f"session wrote no table {path}")
    rows = [line.rstrip("\n").split("\t") for line in open(path)]
    if not rows or rows[-1] != ["end"]:
        raise CheckError(f"table {path} is cut short")
    return rows[:-1]


def corner_libraries(corner, masters):
    """Cell library first, then each SRAM's and each hardened block's view of the corner."""
    cells, macros = CORNERS[corner]
    libraries = [os.path.join(CELL_DIR, f"{cells}.lib")]
    for master in sorted(masters):
        if master in BLOCKS:
            libraries.append(os.path.join(BLOCKS[master], f"{master}_{corner}.lib"))
        else:
            libraries.append(os.path.join(SRAM_DIR, "lib", f"{master}_{macros}.lib"))
    return libraries


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def union_area(rects, clip):
    """Area of the union of rectangles within the clip box, by vertical slabs."""
    x0, y0, x1, y1 = clip
    edges = sorted({x0, x1} | {x for r in rects for x in (r[0], r[2]) if x0 < x < x1})
    area = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((max(r[1], y0), min(r[3], y1)) for r in rects if r[0] <= left and r[2] >= right)
        covered = 0.0
        top = y0
        for low, high in spans:
            if high > max(low, top):
                covered += high - max(low, top)
                top = high
        area += covered * (right - left)
    return area


def overlap_area(first, second):
    total = 0.0
    for a in first:
        for b in second:
            width = min(a[2], b[2]) - max(a[0], b[0])
            height = min(a[3], b[3]) - max(a[1], b[1])
            if width > EPSILON and height > EPSILON:
                total += width * height
    return total


# ------------------------------------------------------------------------------
# LEF abstract
# ------------------------------------------------------------------------------

def read_abstract(lef, out, cell="puku_rng"):
    table = os.path.join(out, "lef.tsv")
    session("openroad", os.path.join(HERE, "lef.tcl"),
            {"TECH_LEF": TECH_LEF, "BLOCK_LEF": os.path.abspath(lef), "CHECK_TABLE": table, "CHECK_CELL": cell},
            os.path.join(out, "lef.log"))
    view = {"size": None, "pins": {}, "obstructions": []}
    for row in read_table(table):
        if row[0] == "missing":
            raise CheckError(f"{lef} has no macro {row[1]}")
        if row[0] == "size":
            view["size"] = (float(row[1]), float(row[2]))
            view["class"] = row[3]
        elif row[0] == "pin":
            pin = view["pins"].setdefault(row[1], {"direction": row[2], "use": row[3], "shapes": []})
            pin["shapes"].append((row[4], tuple(float(value) for value in row[5:9])))
        elif row[0] == "obstruction":
            view["obstructions"].append((row[1], tuple(float(value) for value in row[2:6])))
        else:
            raise CheckError(f"unreadable row {row} in {table}")
    if view["size"] is None:
        raise CheckError(f"{lef} gives no size")
    return view


def pin_edge(shapes, width, height):
    edges = set()
    for _, (x0, y0, x1, y1) in shapes:
        if x0 < EDGE_REACH:
            edges.add("west")
        if x1 > width - EDGE_REACH:
            edges.add("east")
        if y0 < EDGE_REACH:
            edges.add("south")
        if y1 > height - EDGE_REACH:
            edges.add("north")
    return edges


def expected_use(name, clocks):
    if name in clocks:
        return "CLOCK"
    return {"VDD": "POWER", "VSS": "GROUND"}.get(name, "SIGNAL")


def check_abstract(report, view, plan, clocks):
    width, height = view["size"]
    die = plan["die"]
    report.check(abs(width - (die[2] - die[0])) < EPSILON and abs(height - (die[3] - die[1])) < EPSILON,
                 "lef:outline", f"SIZE {width:.2f} x {height:.2f} um, {view['class']}, floorplan die "
                 f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")

    signals = {name: pin for name, pin in view["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in view["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    expected = sum(group["count"] for group in plan["pins"])
    report.check(len(signals) == expected, "lef:pins", f"{len(signals)} signal pins, {expected} in the pin plan")

    claimed = set()
    for group in plan["pins"]:
        names = [name for name in signals
                 if any(fnmatch.fnmatchcase(name, p.replace("[", "[[]")) for p in group["patterns"])]
        claimed.update(names)
        wrong = []
        for name in names:
            shapes = signals[name]["shapes"]
            layers = {layer for layer, _ in shapes}
            x = sum((r[0] + r[2]) / 2 for _, r in shapes) / len(shapes)
            y = sum((r[1] + r[3]) / 2 for _, r in shapes) / len(shapes)
            along = y if group["edge"] in ("west", "east") else x
            if pin_edge(shapes, width, height) != {group["edge"]} or layers != {group["layer"]} \
                    or not group["start"] - EPSILON <= along <= group["end"] + EPSILON:
                wrong.append(name)
        report.check(len(names) == group["count"] and not wrong, "lef:pins",
                     f"{group['group']}: {len(names)} of {group['count']} pins, wanted on the {group['edge']} edge on "
                     f"{group['layer']}" + (f", misplaced: {' '.join(sorted(wrong)[:4])}" if wrong else ""))
    stray = sorted(set(signals) - claimed)
    report.check(not stray, "lef:pins", f"{len(stray)} pins outside the pin plan" + (f": {' '.join(stray[:4])}" if stray else ""))

    # Clock pins are the sources of the constraints' clocks, in either mode.
    wrong = sorted(f"{name} {pin['use']}" for name, pin in view["pins"].items()
                   if pin["use"] != expected_use(name, clocks))
    absent = sorted(set(clocks) - set(view["pins"]))
    marked = sorted(name for name, pin in view["pins"].items() if pin["use"] == "CLOCK")
    report.check(not wrong and not absent, "lef:use",
                 f"USE CLOCK on {' '.join(marked) if marked else 'no pin'}, clocks of the constraints "
                 f"{' '.join(sorted(clocks))}" + (f"; wrong: {' '.join(wrong[:4])}" if wrong else "")
                 + (f"; not in the LEF: {' '.join(absent)}" if absent else ""))

    straps = {}
    for name, pin in supplies.items():
        straps[name] = [rect for layer, rect in pin["shapes"] if layer == SUPPLY_LAYER]
        others = {layer for layer, _ in pin["shapes"]} - {SUPPLY_LAYER}
        report.check(straps[name] and not others and pin["direction"] == "INOUT", "lef:supply",
                     f"{name} ({pin['use']}): {len(straps[name])} {SUPPLY_LAYER} straps"
                     + (f", also on {' '.join(sorted(others))}" if others else ""))
    report.check(set(supplies) == {"VDD", "VSS"} and supplies["VDD"]["use"] == "POWER"
                 and supplies["VSS"]["use"] == "GROUND", "lef:supply", f"supply pins {' '.join(sorted(supplies))}")

    chip_shapes = [rect for pin in view["pins"].values() for layer, rect in pin["shapes"] if layer == CHIP_LAYER] + \
        [rect for layer, rect in view["obstructions"] if layer == CHIP_LAYER]
    report.check(not chip_shapes, "lef:topmetal2", f"{len(chip_shapes)} shapes on {CHIP_LAYER}")

    outline = (0.0, 0.0, width, height)
    for layer in SIGNAL_LAYERS:
        rects = [rect for name, rect in view["obstructions"] if name == layer]
        covered = union_area(rects, outline) / (width * height)
        report.check(covered > 1 - 1e-6, "lef:obstructions", f"{layer}: {100 * covered:.2f}% of the outline blocked")
    blocked = [rect for name, rect in view["obstructions"] if name == SUPPLY_LAYER]
    strap_rects = [rect for rects in straps.values() for rect in rects]
    covered = union_area(blocked + strap_rects, outline) / (width * height)
    over = overlap_area(blocked, strap_rects)
    report.check(covered > 1 - 1e-6 and over < EPSILON, "lef:obstructions",
                 f"{SUPPLY_LAYER}: {100 * covered:.2f}% blocked or strap, {over:.3f} um2 of blockage on the straps")
    return set(signals)


# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

def layer_numbers(names):
    text = open(os.path.join(PLATFORM, "sg13g2.lyp")).read()
    numbers = {}
    for name in names:
        match = re.search(r"<name>" + name + r"\.drawing</name>\s*<source>(\d+)/0</source>", text)
        if not match:
            raise CheckError(f"{name} is not in the flow's layer properties")
        numbers[name] = int(match.group(1))
    return numbers


def shape_count(layout, cell, number):
    total = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == number:
            iterator = cell.begin_shapes_rec(index)
            while not iterator.at_end():
                total += 1
                iterator.next()
    return total


def instance_counts(cell, memo):
    """Instances of every cell below this one, through every level."""
    if cell.cell_index() in memo:
        return memo[cell.cell_index()]
    counts = {}
    for instance in cell.each_inst():
        copies = instance.size()
        counts[instance.cell.name] = counts.get(instance.cell.name, 0) + copies
        for name, number in instance_counts(instance.cell, memo).items():
            counts[name] = counts.get(name, 0) + copies * number
    memo[cell.cell_index()] = counts
    return counts


def drawing(layout, cell):
    """Shapes and instances of one cell, comparable between layouts."""
    items = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        items.extend((f"{info.layer}/{info.datatype}", str(shape)) for shape in cell.shapes(index).each())
    items.extend((f"instance {instance.cell.name} x{instance.size()}", str(instance.cplx_trans))
                 for instance in cell.each_inst())
    return sorted(items)


def is_sram(master):
    """An SRAM macro of the kit, as opposed to a cell inside one."""
    return os.path.isfile(os.path.join(SRAM_DIR, "gds", f"{master}.gds"))


def library_layouts(masters):
    """The cell library's GDS and each placed SRAM's, as the kit ships them."""
    files = [os.path.join(PLATFORM, "gds", "sg13g2_stdcell.gds")] + \
        [os.path.join(SRAM_DIR, "gds", f"{master}.gds") for master in sorted(masters)]
    layouts = []
    for path in files:
        library = db.Layout()
        library.read(path)
        layouts.append((os.path.basename(path), library))
    return layouts


def same_flat_drawing(layout, cell, library, reference):
    """Shapes and labels of two cells through their whole hierarchy, layer by layer."""
    for index in library.layer_indexes():
        info = library.get_info(index)
        found = layout.find_layer(info.layer, info.datatype)
        wanted = db.Region(reference.begin_shapes_rec(index))
        drawn = db.Region(cell.begin_shapes_rec(found)) if found is not None else db.Region()
        if not (wanted ^ drawn).is_empty():
            return False
        wanted_labels = sorted(str(text) for text in db.Texts(reference.begin_shapes_rec(index)).each())
        drawn_labels = sorted(str(text) for text in db.Texts(cell.begin_shapes_rec(found)).each()) \
            if found is not None else []
        if wanted_labels != drawn_labels:
            return False
    return True


def check_libraries(report, label, layout, libraries):
    """Every library cell is drawn exactly as its library draws it.

    A standard cell is compared by name. An SRAM is compared as its top cell
    through the whole hierarchy, because the kit's SRAM files give some inner
    cells one name and different drawings, which the merge renames."""
    differing = []
    compared = 0
    for source, library in libraries:
        if source == "sg13g2_stdcell.gds":
            pairs = [(layout.cell(reference.name), reference) for reference in library.each_cell()]
            same = lambda cell, reference: drawing(layout, cell) == drawing(library, reference)
        else:
            pairs = [(layout.cell(reference.name), reference) for reference in library.top_cells()]
            same = lambda cell, reference: same_flat_drawing(layout, cell, library, reference)
        for cell, reference in pairs:
            if cell is None:
                continue
            compared += 1
            if not same(cell, reference):
                differing.append(f"{reference.name} ({source})")
    report.check(compared > 0 and not differing, label,
                 f"{compared} library cells compared, {len(differing)} drawn otherwise than in their library"
                 + (f": {', '.join(differing[:3])}" if differing else ""))


def check_gds(report, layout, size, plan, channel_layout, channel_size):
    tops = [cell.name for cell in layout.top_cells()]
    report.check(tops == ["puku_rng"], "gds:top", f"top cells {' '.join(tops)}")
    top = layout.cell("puku_rng")
    if top is None:
        return
    box = top.dbbox()
    width, height = size
    report.check(abs(box.left) < EPSILON and abs(box.bottom) < EPSILON and abs(box.right - width) < EPSILON
                 and abs(box.top - height) < EPSILON, "gds:bbox",
                 f"box {box.left:.2f} {box.bottom:.2f} {box.right:.2f} {box.top:.2f} um, LEF outline 0 0 {width:.2f} {height:.2f}")

    # Channels and the engines' SRAMs as the floorplan places them, and the
    # history SRAM inside each channel
    channel_top = channel_layout.cell("puku_channel")
    inside = instance_counts(channel_top, {}) if channel_top else {}
    wanted = {}
    for macro in plan["macros"]:
        wanted[macro["master"]] = wanted.get(macro["master"], 0) + 1
    for master, count in inside.items():
        if is_sram(master):
            wanted[master] = wanted.get(master, 0) + wanted.get("puku_channel", 0) * count
    placed = instance_counts(top, {})
    layers = layer_numbers(DEVICE_LAYERS + (CHIP_LAYER,))
    for master, count in sorted(wanted.items()):
        cell = layout.cell(master)
        counts = {layer: shape_count(layout, cell, layers[layer]) for layer in DEVICE_LAYERS} if cell else {}
        report.check(cell is not None and placed.get(master) == count and all(counts.values()), "gds:macros",
                     f"{master}: {placed.get(master, 0)} of {count} placed, "
                     + ", ".join(f"{value} {layer} shapes" for layer, value in counts.items()))
    srams = [master for master in wanted if is_sram(master)]
    libraries = library_layouts(srams)

    # No cell is unresolved or empty, but those that the kit's SRAM layouts
    # leave empty themselves
    allowed = {cell.name for source, library in libraries for cell in library.each_cell() if cell.bbox().empty()}
    for name, checked in (("puku_rng", layout), ("puku_channel", channel_layout)):
        ghosts = sorted(cell.name for cell in checked.each_cell() if cell.is_ghost_cell())
        empty = sorted(cell.name for cell in checked.each_cell() if cell.bbox().empty() and cell.name not in allowed)
        report.check(not ghosts and not empty, "gds:empty",
                     f"{name}: {checked.cells()} cells, {len(ghosts)} unresolved, {len(empty)} empty"
                     + (f": {' '.join((ghosts + empty)[:4])}" if ghosts or empty else ""))

    # The channel inside the top is the delivered channel
    tops = [cell.name for cell in channel_layout.top_cells()]
    report.check(tops == ["puku_channel"], "gds:channel", f"channel GDS top cells {' '.join(tops)}")
    if channel_top is not None:
        box = channel_top.dbbox()
        report.check(abs(box.left) < EPSILON and abs(box.bottom) < EPSILON and abs(box.right - channel_size[0]) < EPSILON
                     and abs(box.top - channel_size[1]) < EPSILON, "gds:channel",
                     f"channel box {box.left:.2f} {box.bottom:.2f} {box.right:.2f} {box.top:.2f} um, "
                     f"LEF outline 0 0 {channel_size[0]:.2f} {channel_size[1]:.2f}")
        placed_channel = layout.cell("puku_channel")
        same = placed_channel is not None and drawing(layout, placed_channel) == drawing(channel_layout, channel_top)
        report.check(same, "gds:channel", f"the top's puku_channel cell is {'' if same else 'not '}"
                     "drawn as the delivered channel GDS")

    # The merge joins cells of one name from every GDS that it reads
    check_libraries(report, "gds:libraries", layout, libraries)
    check_libraries(report, "gds:libraries", channel_layout, library_layouts(
        [master for master in inside if is_sram(master)]))

    for name, checked, cell in (("puku_rng", layout, top), ("puku_channel", channel_layout, channel_top)):
        chip = shape_count(checked, cell, layers[CHIP_LAYER]) if cell else 0
        report.check(chip == 0, "gds:topmetal2", f"{name}: {chip} shapes on {CHIP_LAYER} (GDS layer {layers[CHIP_LAYER]})")


# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\S+) *\(")


def read_netlist(path):
    ports = []
    instances = {}
    current = None
    in_header = False
    for line in open(path):
        if line.startswith("module "):
            in_header = True
        if in_header:
            ports.extend(word.strip("(),; \n") for word in re.sub(r"^module\s+\w+", "", line).split(","))
            if ");" in line:
                in_header = False
            continue
        match = INSTANCE.match(line)
        if match:
            current = match.group(2).strip()
            instances[current] = [match.group(1), set()]
        if current:
            instances[current][1].update(re.findall(r"\((VDD|VSS)\)", line))
            if line.rstrip().endswith(");"):
                current = None
    return [port for port in ports if port], instances


def check_netlists(report, name, plain_path, pg_path):
    plain_ports, plain = read_netlist(plain_path)
    pg_ports, pg = read_netlist(pg_path)
    report.check(set(pg_ports) - set(plain_ports) == {"VDD", "VSS"}, "netlist:supply",
                 f"{name}: {len(plain_ports)} ports without supplies, {len(pg_ports)} with")
    same = set(plain) == set(pg) and all(plain[cell][0] == pg[cell][0] for cell in plain)
    report.check(same and plain, "netlist:cells", f"{name}: {len(plain)} cells without supplies, {len(pg)} with")
    unpowered = [cell for cell, (_, nets) in pg.items() if nets != {"VDD", "VSS"}]
    report.check(not unpowered, "netlist:supply", f"{name}: {len(unpowered)} cells not tied to both VDD and VSS"
                 + (f": {' '.join(unpowered[:3])}" if unpowered else ""))
    return {master for master, _ in plain.values() if master.startswith("RM_IHPSG13_")}


# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

def spef_totals(path):
    """Nets, total capacitance and total resistance of a SPEF file."""
    nets = 0
    capacitance = 0.0
    resistance = 0.0
    section = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT") and line.split()[1:] != ["1", "PF"]:
                raise CheckError(f"{path}: capacitance unit {line.split()[1:]}, expected 1 PF")
            if line.startswith("*D_NET"):
                nets += 1
                capacitance += float(line.split()[2])
                section = None
            elif line.startswith("*RES"):
                section = "*RES"
            elif line.startswith("*"):
                section = None
            elif section == "*RES":
                words = line.split()
                if len(words) == 4:
                    resistance += float(words[3])
    return nets, capacitance, resistance


def check_spef(report, paths, level, prefix):
    """Each corner holds the nets of the typical one, with its capacitance
    scaled by the corner's factor and the resistance unchanged."""
    label = f"spef:corners:{level}"
    totals = {}
    for corner in CORNERS:
        path = paths[f"{prefix}spef:{corner}"]
        if not os.path.isfile(path):
            report.check(False, label, f"no {corner} parasitics {path}")
            return
        totals[corner] = spef_totals(path)
    nets, capacitance, resistance = totals["typ"]
    for corner in CORNERS:
        count, total, ohms = totals[corner]
        factor = total / capacitance if capacitance else 0.0
        ok = count == nets and nets > 0 and abs(factor - CAPACITANCE[corner]) < 0.001 \
            and abs(ohms - resistance) <= 1e-6 * resistance
        report.check(ok, label, f"{corner:<4} {count} nets, {total:.3f} pF ({factor:.4f} of typical, "
                     f"{CAPACITANCE[corner]:.2f} wanted), {ohms / 1e6:.4f} Mohm")


# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

def masked(text):
    """write_sdc text with the reference pins and comments left out."""
    text = re.sub(r"-reference_pin\s+(\[get_pins \{[^}]*\}\]|\[get_pins [^\]]*\]|\S+)", "-reference_pin PIN", text)
    return [line for line in text.splitlines() if line.strip() and not line.startswith("#")]


def warnings(text):
    return sorted({re.sub(r"\S+\.sdc( line \d+)?", "FILE", line) for line in text.splitlines()
                   if re.match(r"^(Warning|Error)", line)})


def check_sdc(report, mode, written, logs):
    original, delivered = (masked(open(path).read()) for path in written)
    differing = [line for line in set(original) ^ set(delivered)]
    report.check(original == delivered, f"sdc:{mode}",
                 f"{len(delivered)} constraints as read, {len(differing)} differ from the project's own"
                 + (f": {differing[0][:90]}" if differing else ""))
    extra = sorted(set(warnings(logs[1])) - set(warnings(logs[0])))
    report.check(not extra, f"sdc:{mode}", f"{len(extra)} messages beyond the project's own"
                 + (f": {extra[0][:90]}" if extra else ""))


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

GROUP = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')


def block_end(text, start):
    """Index just after the brace that closes the group opened at or after start."""
    depth = 0
    index = text.index("{", start)
    while True:
        opening = text.find("{", index)
        closing = text.find("}", index)
        if closing < 0:
            raise CheckError("unbalanced braces in Liberty")
        if 0 <= opening < closing:
            depth += 1
            index = opening + 1
        else:
            depth -= 1
            index = closing + 1
            if depth == 0:
                return index


def liberty_ports(text, name="puku_rng"):
    """Ports of one cell: name, direction and bus range."""
    types = {}
    for match in re.finditer(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', text):
        body = match.group(2)
        types[match.group(1)] = (int(re.search(r"bit_from\s*:\s*(\d+)", body).group(1)),
                                 int(re.search(r"bit_to\s*:\s*(\d+)", body).group(1)))
    cell = re.search(r'cell\s*\(\s*"?' + name + r'"?\s*\)\s*\{', text)
    if not cell:
        raise CheckError(f"the Liberty has no cell {name}")
    end = block_end(text, cell.start())
    index = cell.end()
    ports = []
    pins = set()
    while True:
        match = GROUP.search(text, index, end)
        if not match:
            break
        close = block_end(text, match.start())
        kind, name = match.group(1), match.group(2)
        if kind in ("pin", "bus"):
            direction = re.search(r"direction\s*:\s*(\w+)", text[match.end():close]).group(1)
            ports.append((name, direction, types.get(name) if kind == "bus" else None))
            if kind == "pin":
                pins.add(name)
            else:
                pins.update(re.findall(r'pin\s*\(\s*"?([^")]+)"?\s*\)', text[match.end():close]))
        index = close
    return ports, pins


def write_wrapper(ports, path, cell="puku_rng"):
    lines = ["module views_top (" + ", ".join(name for name, _, _ in ports) + ");"]
    for name, direction, span in ports:
        lines.append(f"  {direction}{f' [{span[0]}:{span[1]}]' if span else ''} {name};")
    lines.append(f"  {cell} u_block (" + ", ".join(f".{name}({name})" for name, _, _ in ports) + ");")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


def surroundings(sdc, path):
    """The derates, port drivers and loads of the delivered constraints."""
    kept = [line.strip() for line in open(sdc)
            if re.match(r"^\s*(set_timing_derate|set_driving_cell|set_load)\b", line)]
    if not any(line.startswith("set_timing_derate -early") for line in kept) \
            or not any(line.startswith("set_timing_derate -late") for line in kept) \
            or not any(line.startswith("set_driving_cell") for line in kept) \
            or not any(line.startswith("set_load") for line in kept):
        raise CheckError(f"{sdc} lacks a derate, driving cell or load line")
    open(path, "w").write("\n".join(kept) + "\n")


def plant_arc(text, pin, timing_type, offset):
    """Liberty text with offset added to every table of one pin's arcs of one type."""
    match = re.search(r'pin\s*\(\s*"' + re.escape(pin) + r'"\s*\)\s*\{', text)
    if not match:
        raise CheckError(f"no pin {pin} in the Liberty")
    end = block_end(text, match.start())
    pieces = []
    index = match.end()
    changed = 0
    for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", text[match.end():end]):
        start = match.end() + timing.start()
        stop = block_end(text, start)
        body = text[start:stop]
        if re.search(r"timing_type\s*:\s*" + timing_type + r"\s*;", body):
            def shift(values):
                changed_numbers = re.sub(r"-?\d+\.?\d*(?:e-?\d+)?",
                                         lambda number: f"{float(number.group(0)) + offset:g}", values.group(1))
                return f'values("{changed_numbers}'
            body = re.sub(r'values\("([^)]*?)(?=\"\s*\))', shift, body)
            changed += 1
        pieces.append(text[index:start])
        pieces.append(body)
        index = stop
    if not changed:
        raise CheckError(f"pin {pin} has no {timing_type} arc")
    return text[:match.end()] + "".join(pieces) + text[index:]


def library_name(text):
    match = re.search(r'^\s*library\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)
    return match.group(1) if match else None


def model_figures(mode, corner, model, out, ports_file, surroundings_file):
    text = open(model).read()
    ports, pins = liberty_ports(text)
    wrapper = os.path.join(out, f"views_top_{mode}_{corner}.v")
    write_wrapper(ports, wrapper)
    table = os.path.join(out, f"model_{mode}_{corner}.tsv")
    environment = {"CHECK_CELL_LIBERTY": corner_libraries(corner, [])[0], "CHECK_MODEL": os.path.abspath(model),
                   "CHECK_WRAPPER": wrapper, "CHECK_PORTS": ports_file, "CHECK_SURROUNDINGS": surroundings_file,
                   "CHECK_TABLE": table}
    session("sta", os.path.join(HERE, "model.tcl"), environment, os.path.join(out, f"model_{mode}_{corner}.log"))
    return read_table(table), pins, library_name(text)


def figures(rows):
    found = {}
    for port, kind, clock, value in rows:
        found[(port, kind)] = (clock, None if value == "none" else float(value))
    return found


# Setup and latest output figures come from the late paths, hold and earliest
# output figures from the early ones, and each side is judged on its own.
SIDES = {"max": ("setup", "late"), "min": ("hold", "early")}


def group_labels(mode, corner):
    return [f"liberty:{mode}:{corner}:{group}:{side}" for group, _ in PORT_GROUPS[mode] for side in SIDES]


def compare(report, mode, corner, reference, model):
    lines = []
    for group, patterns in PORT_GROUPS[mode]:
        for side, kinds in SIDES.items():
            keys = [key for key in reference if key[1] in kinds
                    and any(fnmatch.fnmatchcase(key[0], pattern) for pattern in patterns)]
            worst = 0.0
            worst_key = None
            problems = []
            compared = 0
            for key in keys:
                clock, expected = reference[key]
                got = model.get(key, (None, None))[1]
                if expected is None and got is None:
                    continue
                if expected is None or got is None:
                    problems.append(f"{key[0]} {key[1]} only in the {'model' if expected is None else 'layout'}")
                    continue
                compared += 1
                if abs(got - expected) >= abs(worst):
                    worst = got - expected
                    worst_key = key
            ok = compared > 0 and not problems and abs(worst) <= TOLERANCE_NS
            report.check(ok, f"liberty:{mode}:{corner}:{group}:{side}",
                         f"{compared} figures, worst model - layout {1000 * worst:+.1f} ps"
                         + (f" ({worst_key[0]} {worst_key[1]})" if worst_key else "")
                         + f", within {1000 * TOLERANCE_NS:.0f} ps" + (f"; {problems[0]}" if problems else ""))
    for port, kind in SAMPLES[mode]:
        clock, expected = reference.get((port, kind), (None, None))
        got = model.get((port, kind), (None, None))[1]
        if expected is not None and got is not None:
            lines.append(f"      {mode:<5} {corner:<5} {port:<13} {kind:<6} {clock:<9} layout {expected:7.3f} ns  "
                         f"model {got:7.3f} ns  {1000 * (got - expected):+6.1f} ps")
    if not report.quiet:
        print("\n".join(lines))


# ------------------------------------------------------------------------------
# Whole check
# ------------------------------------------------------------------------------

def start_sessions(paths, out, threads, masters):
    """Every timer session of the check, side by side: the layout's port timing in
    each mode at each corner, and each mode's constraints as read."""
    jobs = {}
    for mode in MODES:
        # The timer's get_ports takes glob patterns, so each group's ports are
        # given by their name stems and sorted by direction in the session.
        stems = " ".join(sorted({pattern.split("[")[0] + "*" for _, patterns in PORT_GROUPS[mode]
                                 for pattern in patterns}))
        inputs = outputs = stems
        for corner in CORNERS:
            name = f"reference_{mode}_{corner}"
            jobs[name] = ("sta", os.path.join(HERE, "reference.tcl"), {"CHECK_TOP": "puku_rng",
                "CHECK_LIBERTY": " ".join(corner_libraries(corner, masters)),
                "CHECK_NETLIST": os.path.abspath(paths["netlist"]),
                "CHECK_SPEF": os.path.abspath(paths[f"spef:{corner}"]),
                "CHECK_SDC": os.path.join(CONSTRAINTS, f"puku_rng_{mode}.sdc"),
                "CHECK_INPUTS": inputs, "CHECK_OUTPUTS": outputs,
                "CHECK_ANNOTATION": os.path.join(out, f"annotation_{mode}_{corner}.txt"),
                "CHECK_TABLE": os.path.join(out, f"{name}.tsv")}, os.path.join(out, f"{name}.log"))
        for origin, sdc in (("project", os.path.join(CONSTRAINTS, f"puku_rng_{mode}.sdc")), ("view", paths[f"sdc:{mode}"])):
            jobs[f"sdc_{mode}_{origin}"] = ("sta", os.path.join(HERE, "sdc.tcl"), {"CHECK_TOP": "puku_rng",
                "CHECK_LIBERTY": " ".join(corner_libraries("slow", masters)),
                "CHECK_NETLIST": os.path.abspath(paths["netlist"]), "CHECK_SDC": os.path.abspath(sdc),
                "CHECK_WRITTEN": os.path.join(out, f"sdc_{mode}_{origin}.sdc")}, os.path.join(out, f"sdc_{mode}_{origin}.log"))
    return run_all(jobs, threads)


def constraint_clocks(out):
    """Ports on which the project's constraints create a clock, in every mode."""
    clocks = {}
    for mode in MODES:
        text = open(os.path.join(out, f"sdc_{mode}_project.sdc")).read()
        clocks[mode] = {port for ports in re.findall(r"^create_clock\b.*\[get_ports \{?([^}\]]*)\}?\]", text, re.M)
                        for port in ports.split()}
        if not clocks[mode]:
            raise CheckError(f"the {mode} constraints create no clock on a port")
    return set().union(*clocks.values())


def check_timing(report, paths, out, logs):
    for mode in MODES:
        check_sdc(report, mode, [os.path.join(out, f"sdc_{mode}_{origin}.sdc") for origin in ("project", "view")],
                  [logs[f"sdc_{mode}_{origin}"] for origin in ("project", "view")])

    # The netlist and parasitics are the same in both modes, so the func sessions
    # judge the annotation.
    for corner in CORNERS:
        annotation = open(os.path.join(out, f"annotation_func_{corner}.txt")).read()
        counts = [int(number) for number in re.findall(r"Found (\d+) ", annotation)]
        unannotated = re.findall(r"^\s+(\S+)$", annotation, re.M)
        report.check(len(counts) == 2 and not any(counts) and not unannotated, f"spef:annotation:{corner}",
                     f"{sum(counts)} drivers without parasitics or with part of them"
                     + (f": {' '.join(unannotated[:3])}" if unannotated else ""))

    references = {}
    surroundings_files = {}
    for mode in MODES:
        surroundings_files[mode] = os.path.join(out, f"surroundings_{mode}.sdc")
        surroundings(paths[f"sdc:{mode}"], surroundings_files[mode])
        for corner in CORNERS:
            rows = read_table(os.path.join(out, f"reference_{mode}_{corner}.tsv"))
            references[(mode, corner)] = figures(rows)
            ports_file = os.path.join(out, f"ports_{mode}_{corner}.tsv")
            open(ports_file, "w").write("".join(f"{port}\t{kind}\t{clock}\n" for port, kind, clock, _ in rows))
    return references, surroundings_files


def check_models(report, paths, out, references, surroundings_files, lef_pins, models=None, ports_dir=None):
    for mode, corner in models or [(mode, corner) for mode in MODES for corner in CORNERS]:
        model = paths[f"lib:{mode}:{corner}"]
        labels = [f"liberty:{mode}:{corner}:{label}" for label in ("library", "pins")] + group_labels(mode, corner)
        if not os.path.isfile(model):
            for label in labels:
                report.check(False, label, f"no model {model}")
            continue
        rows, pins, library = model_figures(mode, corner, model, out,
                                            os.path.join(ports_dir or out, f"ports_{mode}_{corner}.tsv"),
                                            surroundings_files[mode])
        wanted = os.path.splitext(liberty_name(mode, corner))[0]
        report.check(library == wanted, labels[0], f"library {library}, expected {wanted}")
        report.check(pins == lef_pins, labels[1], f"{len(pins)} pins, {len(lef_pins)} in the LEF"
                     + (f", differing: {' '.join(sorted(pins ^ lef_pins)[:4])}" if pins != lef_pins else ""))
        compare(report, mode, corner, references[(mode, corner)], figures(rows))


def check_routed(report, paths, sources):
    """The delivered netlists and typical parasitics against the final stages'
    own, which sign-off and the measurements read."""
    for level, prefix in (("puku_rng", ""), ("puku_channel", "channel:")):
        source = sources[level]
        # The final stage leaves the antenna diodes out of its netlist, and the
        # delivered netlists keep them for the chip's LVS.
        _, delivered = read_netlist(paths[prefix + "netlist"])
        _, routed = read_netlist(os.path.join(source, f"{level}.v"))
        extra = {}
        for name, (master, _) in delivered.items():
            if name not in routed:
                extra[master] = extra.get(master, 0) + 1
        differing = [name for name, (master, _) in routed.items()
                     if name not in delivered or delivered[name][0] != master]
        same = not differing and set(extra) <= {ANTENNA_CELL}
        report.check(same, "netlist:routed", f"{level}: {len(delivered)} cells, {len(routed)} in the final stage's "
                     f"netlist, {extra.get(ANTENNA_CELL, 0)} antenna diodes besides, "
                     f"{len(differing) + sum(count for master, count in extra.items() if master != ANTENNA_CELL)} "
                     "cells differing")

        # The final stage extracts from its database and the views from the
        # DEF. Their capacitance must agree; their resistance networks are split
        # differently, so the total resistance is shown and not judged.
        nets, capacitance, resistance = spef_totals(paths[f"{prefix}spef:typ"])
        routed_nets, routed_capacitance, routed_resistance = spef_totals(os.path.join(source, f"{level}.spef"))
        ratio = capacitance / routed_capacitance if routed_capacitance else 0.0
        report.check(nets == routed_nets and abs(ratio - 1) < 0.01, "spef:routed",
                     f"{level}: typical {nets} nets, {capacitance:.3f} pF, {resistance / 1e6:.3f} Mohm; final stage "
                     f"{routed_nets} nets, {routed_capacitance:.3f} pF, {routed_resistance / 1e6:.3f} Mohm")


def run_checks(paths, plan, out, threads, sources):
    report = Report()
    _, instances = read_netlist(paths["netlist"])
    masters = {master for master, _ in instances.values() if master.startswith("RM_IHPSG13_") or master in BLOCKS}
    logs = start_sessions(paths, out, threads, masters)
    clocks = constraint_clocks(out)

    view = read_abstract(paths["lef"], out)
    lef_pins = check_abstract(report, view, plan, clocks)
    channel_view = read_abstract(paths["channel:lef"], out, "puku_channel")

    layout = db.Layout()
    layout.read(paths["gds"])
    channel_layout = db.Layout()
    channel_layout.read(paths["channel:gds"])
    check_gds(report, layout, view["size"], plan, channel_layout, channel_view["size"])

    check_netlists(report, "puku_rng", paths["netlist"], paths["pg"])
    check_netlists(report, "puku_channel", paths["channel:netlist"], paths["channel:pg"])
    check_spef(report, paths, "puku_rng", "")
    check_spef(report, paths, "puku_channel", "channel:")
    check_routed(report, paths, sources)
    references, surroundings_files = check_timing(report, paths, out, logs)
    check_models(report, paths, out, references, surroundings_files, lef_pins)
    return report, {"out": out, "view": view, "channel_view": channel_view, "references": references,
                    "clocks": clocks, "surroundings": surroundings_files, "lef_pins": lef_pins}


# ------------------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------------------

def plant(fault, paths, plan, out, clean):
    """Run the check that a fault concerns on a faulted copy; return its failures."""
    report = Report(quiet=True)
    kind = fault["kind"]
    # Planted runs keep their tables and logs apart from the clean run's.
    out = os.path.join(out, "planted")
    os.makedirs(out, exist_ok=True)
    if kind in ("lef_shape", "lef_move_pin", "lef_layer", "lef_use"):
        lines = open(paths["lef"]).read().splitlines()
        if kind == "lef_shape":
            at = lines.index("  OBS")
            lines[at + 1:at + 1] = [f"    LAYER {fault['layer']} ;", "     RECT  " + " ".join(str(v) for v in fault["rect"]) + " ;"]
        else:
            start = lines.index(f"  PIN {fault['pin']}")
            word, text = {"lef_move_pin": ("RECT", "        RECT  " + " ".join(str(v) for v in fault.get("rect", []))),
                          "lef_layer": ("LAYER", f"        LAYER {fault.get('layer')}"),
                          "lef_use": ("USE", f"    USE {fault.get('use')}")}[kind]
            for index in range(start, len(lines)):
                if lines[index].split()[:1] == [word]:
                    lines[index] = text + " ;"
                    break
        planted = os.path.join(out, "planted.lef")
        open(planted, "w").write("\n".join(lines) + "\n")
        check_abstract(report, read_abstract(planted, out), plan, clean["clocks"])
    elif kind in ("gds_empty_cell", "gds_shape"):
        layouts = {}
        for level, key in (("puku_rng", "gds"), ("puku_channel", "channel:gds")):
            layouts[level] = db.Layout()
            layouts[level].read(paths[key])
        layout = layouts[fault.get("level", "puku_rng")]
        cell = layout.cell(fault["cell"])
        if cell is None:
            raise CheckError(f"no cell {fault['cell']} in the GDS")
        if kind == "gds_empty_cell":
            cell.clear()
        else:
            layer = layout.layer(fault["layer"], fault.get("datatype", 0))
            cell.shapes(layer).insert(db.DBox(*fault["rect"]))
        check_gds(report, layouts["puku_rng"], clean["view"]["size"], plan, layouts["puku_channel"],
                  clean["channel_view"]["size"])
    elif kind == "spef_missing":
        key = f"{fault.get('prefix', '')}spef:{fault['corner']}"
        check_spef(report, dict(paths, **{key: os.path.join(out, "absent.spef")}), fault["level"], fault.get("prefix", ""))
    elif kind == "spef_copy":
        key = f"{fault.get('prefix', '')}spef:{fault['corner']}"
        source = paths[f"{fault.get('prefix', '')}spef:{fault['from_corner']}"]
        check_spef(report, dict(paths, **{key: source}), fault["level"], fault.get("prefix", ""))
    elif kind in ("liberty_arc", "liberty_missing", "liberty_swap"):
        mode, corner = fault["mode"], fault["corner"]
        key = f"lib:{mode}:{corner}"
        planted = os.path.join(out, f"planted_{mode}_{corner}.lib")
        if kind == "liberty_arc":
            open(planted, "w").write(plant_arc(open(paths[key]).read(), fault["pin"], fault["timing_type"],
                                               fault["offset_ns"]))
        elif kind == "liberty_swap":
            shutil.copyfile(paths[f"lib:{fault['from_mode']}:{fault['from_corner']}"], planted)
        elif os.path.exists(planted):
            os.remove(planted)
        faulted = dict(paths, **{key: planted})
        check_models(report, faulted, out, clean["references"], clean["surroundings"], clean["lef_pins"],
                     [(mode, corner)], clean["out"])
    else:
        raise CheckError(f"unknown fault kind {kind}")
    return report


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default=os.path.join(ROOT, "build", "views"))
    parser.add_argument("--plan", default=os.path.join(ROOT, "build", "flow", "floorplan", "floorplan.json"),
                        help="floorplan.json of the run")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "views", "check"))
    parser.add_argument("--source", default=os.path.join(ROOT, "build", "flow", "routed"),
                        help="the top's final stage output that the views were made from")
    parser.add_argument("--channel-source", default=os.path.join(ROOT, "build", "channel", "routed"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timer", help="timer that takes OpenROAD's commands, in place of the open tools")
    parser.add_argument("--faults", help="plant these faults in copies; each must be caught")
    args = parser.parse_args()
    global TIMER
    TIMER = args.timer or None
    BLOCKS["puku_channel"] = os.path.abspath(os.path.join(args.views, "lib"))
    sources = {"puku_rng": args.source, "puku_channel": args.channel_source}

    try:
        if os.path.isdir(args.out):
            shutil.rmtree(args.out)
        os.makedirs(args.out)
        paths = views_paths(args.views)
        plan = json.load(open(args.plan))
        report, clean = run_checks(paths, plan, args.out, args.threads, sources)
        if not args.faults:
            failed = sorted(report.failures)
            print(f"failed checks: {' '.join(failed)}" if failed else "VIEWS PASS")
            return 1 if failed else 0

        # A fault counts as caught only where its check passes on the views as built.
        faults = json.load(open(args.faults))
        caught = 0
        for fault in faults:
            planted = plant(fault, paths, plan, args.out, clean)
            label = fault["caught_by"]
            ok = label not in report.failures and label in planted.failures
            caught += ok
            print(f"{'caught' if ok else 'MISSED'}  {fault['kind']:<15} by {label}"
                  + (", which fails without the fault too" if label in report.failures else "")
                  + (f": {planted.details[label]}" if label in planted.details else ""))
        print(f"faults caught: {caught} of {len(faults)}")
        return 0 if caught == len(faults) else 1
    except (CheckError, OSError, ValueError, KeyError, subprocess.TimeoutExpired) as error:
        print(f"FAIL  {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
