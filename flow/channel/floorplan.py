#!/usr/bin/env python3
# ==============================================================================
# floorplan.py  Outline, history SRAM and pins of the channel
# ==============================================================================

import argparse
import json
import math
import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LIB = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
SRAM_LEF = os.path.join(KIT, "sg13g2_sram", "lef", "{}.lef")

HISTORY = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ------------------------------------------------------------------------------
# Grid and margins (um)
# ------------------------------------------------------------------------------

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
DIE_MARGIN_X = 5.28
DIE_MARGIN_Y = 7.56
HALO = 20.0

# Cells and SRAM over the core after routing. The top's outline goal of
# 9.36 mm2 leaves each channel about 0.89 mm2 of die, which holds the
# channel's routed contents at about 70% and not at the specification's 62%.
DENSITY = 0.70

# Width to height of the core. Four channels, the pin window and the gaps set
# the top's width, and two channels with the 423 um centre band its height, so
# a wider channel costs the top more area but gives the top's own cells more
# room in the band. At 1.20:1 the channel's core of about 0.84 mm2 gives a die
# of 9.12 mm2 (1.98:1) within the 9.36 mm2 goal, with the top's contents at
# 47.2% of their own core, within their 48% ceiling. At 1.13:1 they read 48.5%.
ASPECT = 1.20

# Clock tree, port buffers and repair add this share to the scan netlist's
# area without the synthesis buffers. Repaired against the kit's Liberty, the
# channel grew by 11.9% from its scan netlist (393,408 um2) to routing
# (440,232 um2), which 12% covers.
GROWTH = 0.12

# Global placement aims this far above the placed cells' share of the rows
# outside the SRAM keep-out, which leaves room for the tree and repair.
PLACE_MARGIN = 0.07

SCAN_TWIN = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Every pin is on the south edge, which faces the top's centre band.
# West to east, the sample bus meets the router and the turnaround heads east, with the clock at the centre.
PIN_GROUPS = [
    ("sample", ["in_word[*]", "in_strobe[*]", "in_present[*]"]),
    ("register", ["reg_sel", "reg_write", "reg_addr[*]", "reg_wdata[*]", "reg_ack", "reg_rdata[*]", "irq"]),
    ("clock", ["scan_in[*]", "scan_en", "core_rst_n", "core_clk", "scan_out[*]"]),
    ("tap", ["tap_strobe", "tap_i[*]", "tap_q[*]", "tap_code[*]"]),
    ("turnaround", ["ta_lock", "ta_chip", "ta_phase[*]"]),
]
PIN_LAYER = "Metal2"
PIN_PITCH_MIN = 0.96
PIN_EDGE_MARGIN = 20.0
PIN_GROUP_GAP = 10.0
CLOCK_WINDOW = 30.0

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# Metal5 straps, one VDD and one VSS in each pitch. The SRAM's short VDD! pins
# reach only 38.8 um up from its pin edge, so a VDD strap is laid across them.
STRAP_PITCH = 40.0
STRAP_WIDTH = 2.0
STRAP_OVER_SRAM = 17.0


def snap(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 3)


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 3)


def macro_size(master):
    text = open(SRAM_LEF.format(master)).read()
    match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    return float(match.group(1)), float(match.group(2))


def cell_areas():
    text = open(CELL_LIB).read()
    areas = {}
    for match in re.finditer(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\barea\s*:\s*([\d.]+)", text, re.S):
        areas[match.group(1)] = float(match.group(3))
    return areas


def read_netlist(path, areas):
    text = open(path).read()
    body = text[text.index(";", text.index("module ")):]
    sizes = {"cells": 0, "flops": 0, "clock_gates": 0, "buffers": 0, "macros": [],
             "area": 0.0, "scan_area": 0.0}
    for master, name in re.findall(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\S+)\s*\(", body, re.M):
        if master.startswith("RM_IHPSG13"):
            sizes["macros"].append((master, name))
            continue

        # The flow takes out synthesis buffers before placement builds its own.
        if master.startswith("sg13g2_buf_"):
            sizes["buffers"] += 1
            continue
        sizes["cells"] += 1
        sizes["area"] += areas[master]
        if master in SCAN_TWIN:
            sizes["flops"] += 1
            sizes["scan_area"] += areas[SCAN_TWIN[master]] - areas[master]
        elif "gcp" in master:
            sizes["clock_gates"] += 1
    return sizes


def read_ports(path):
    """Port bits of the netlist's module, in declaration order."""
    text = open(path).read()
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in (n.strip() for n in names.split(",")):
            if width:
                high, low = (int(v) for v in width[1:-1].split(":"))
                ports += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                ports.append(name)
    return ports


def matches(port, patterns):
    """A pattern is a port name, or a bus name followed by [*] for any bit."""
    for pattern in patterns:
        if pattern.endswith("[*]"):
            if re.fullmatch(re.escape(pattern[:-3]) + r"\[\d+\]", port):
                return True
        elif port == pattern:
            return True
    return False


def write_if_changed(path, text):
    """Files that the flow's stages depend on keep their time when unchanged."""
    if os.path.exists(path) and open(path).read() == text:
        return
    with open(path, "w") as handle:
        handle.write(text)


def tcl_list(items):
    return "{" + " ".join(tcl_list(i) if isinstance(i, (list, tuple)) else str(i) for i in items) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="folder for the floorplan data and the derivation table")
    args = parser.parse_args()

    # --------------------------------------------------------------------------
    # Areas
    # --------------------------------------------------------------------------

    sizes = read_netlist(args.netlist, cell_areas())
    macros = [name for master, name in sizes["macros"] if master == HISTORY]
    if len(macros) != 1 or len(sizes["macros"]) != 1:
        raise SystemExit(f"expected one {HISTORY}, found {sizes['macros']}")
    sram_w, sram_h = macro_size(HISTORY)
    sram_area = sram_w * sram_h

    scan_netlist_area = sizes["area"] + sizes["scan_area"]
    growth_area = scan_netlist_area * GROWTH
    cell_area = scan_netlist_area + growth_area
    core_area = (cell_area + sram_area) / DENSITY

    # --------------------------------------------------------------------------
    # Outline
    # --------------------------------------------------------------------------

    core_w = snap(max(math.sqrt(core_area * ASPECT), sram_w + 2 * HALO), SITE_WIDTH)
    core_h = snap(core_area / core_w, ROW_HEIGHT)
    die = [0.0, 0.0, round(core_w + 2 * DIE_MARGIN_X, 3), round(core_h + 2 * DIE_MARGIN_Y, 3)]
    core = [DIE_MARGIN_X, DIE_MARGIN_Y, round(DIE_MARGIN_X + core_w, 3), round(DIE_MARGIN_Y + core_h, 3)]

    # --------------------------------------------------------------------------
    # History SRAM on the north edge, pins facing south
    # --------------------------------------------------------------------------

    sram_x = snap_down(core[0] + (core_w - sram_w) / 2, SITE_WIDTH)
    sram_y = round(core[3] - sram_h, 3)
    sram = {"master": HISTORY, "x": sram_x, "y": sram_y, "orient": "R0", "width": sram_w, "height": sram_h}
    halo_box = [round(max(sram_x - HALO, core[0]), 3), round(max(sram_y - HALO, core[1]), 3),
                round(min(sram_x + sram_w + HALO, core[2]), 3), core[3]]
    free_area = core_w * core_h - (halo_box[2] - halo_box[0]) * (halo_box[3] - halo_box[1])
    free_share = scan_netlist_area / free_area
    place_density = math.ceil((free_share + PLACE_MARGIN) * 100 - 1e-9) / 100

    # --------------------------------------------------------------------------
    # Pin windows along the south edge
    # --------------------------------------------------------------------------

    ports = read_ports(args.netlist)
    counts = {}
    for group, patterns in PIN_GROUPS:
        counts[group] = sum(1 for port in ports if matches(port, patterns))
    grouped = sum(counts.values())
    if grouped != len(ports):
        missing = [port for port in ports if not any(matches(port, patterns) for _, patterns in PIN_GROUPS)]
        raise SystemExit(f"ports in no pin group: {missing[:10]}")

    centre = (die[0] + die[2]) / 2
    west = (die[0] + PIN_EDGE_MARGIN, centre - CLOCK_WINDOW / 2 - PIN_GROUP_GAP)
    east = (centre + CLOCK_WINDOW / 2 + PIN_GROUP_GAP, die[2] - PIN_EDGE_MARGIN)
    windows = {"clock": (centre - CLOCK_WINDOW / 2, centre + CLOCK_WINDOW / 2)}

    # Each side of the clock is shared by pin count between its two groups.
    for (first, second), (low, high) in ((("sample", "register"), west), (("tap", "turnaround"), east)):
        span = high - low - PIN_GROUP_GAP
        split = low + span * counts[first] / (counts[first] + counts[second])
        windows[first] = (low, split)
        windows[second] = (split + PIN_GROUP_GAP, high)

    pins = []
    for group, patterns in PIN_GROUPS:
        start, end = windows[group]
        pitch = snap_down((end - start) / counts[group], SITE_WIDTH)
        if pitch < PIN_PITCH_MIN:
            raise SystemExit(f"pin group {group}: {counts[group]} pins in {end - start:.1f} um")
        pins.append({"group": group, "layer": PIN_LAYER, "start": round(start, 3), "end": round(end, 3),
                     "pitch": pitch, "count": counts[group], "patterns": patterns})

    # --------------------------------------------------------------------------
    # Metal5 strap offset from the core's lower edge
    # --------------------------------------------------------------------------

    strap_offset = round((sram_y + STRAP_OVER_SRAM - core[1]) % STRAP_PITCH, 3)

    plan = {
        "design": "puku_channel", "die": die, "core": core, "halo": HALO, "sram": sram,
        "blockages": [halo_box], "pins": pins, "scan_chains": 2,
        "strap": {"layer": "Metal5", "width": STRAP_WIDTH, "pitch": STRAP_PITCH, "offset": strap_offset},
        "sizing": {
            "cells": sizes["cells"], "flops": sizes["flops"], "clock_gates": sizes["clock_gates"],
            "synthesis_buffers": sizes["buffers"], "synth_area_um2": round(sizes["area"]),
            "scan_area_um2": round(sizes["scan_area"]), "growth": GROWTH, "growth_area_um2": round(growth_area),
            "cell_area_um2": round(cell_area), "sram_area_um2": round(sram_area), "density": DENSITY,
            "core_area_um2": round(core_w * core_h), "aspect": ASPECT,
            "placed_utilization": round((scan_netlist_area + sram_area) / (core_w * core_h), 4),
            "final_utilization": round((cell_area + sram_area) / (core_w * core_h), 4),
            "free_area_um2": round(free_area), "place_density": place_density,
        },
    }

    os.makedirs(args.out, exist_ok=True)
    write_if_changed(os.path.join(args.out, "floorplan.json"), json.dumps(plan, indent=1) + "\n")

    rows = [
        ("core", core),
        ("sram", [HISTORY, sram_x, sram_y, "R0"]),
        ("blockages", [halo_box]),
        ("pins", [[p["group"], p["layer"], p["start"], p["end"], p["pitch"], p["count"], p["patterns"]]
                  for p in pins]),
        ("scan_chains", 2),
    ]
    write_if_changed(os.path.join(args.out, "floorplan.tcl"),
                     "".join(f"set ::floorplan({key}) {tcl_list(value) if isinstance(value, list) else value}\n"
                             for key, value in rows))

    write_if_changed(os.path.join(args.out, "floorplan.mk"),
                     f"export DIE_AREA  = {' '.join(f'{v:.3f}' for v in die)}\n"
                     f"export CORE_AREA = {' '.join(f'{v:.3f}' for v in core)}\n"
                     f"export CHANNEL_STRAP_OFFSET = {strap_offset:.3f}\n"
                     f"export PLACE_DENSITY = {place_density:.2f}\n")

    # --------------------------------------------------------------------------
    # Derivation table
    # --------------------------------------------------------------------------

    lines = [
        f"{'Quantity':<44}{'Value':>16}  Source",
        f"{'Cells without synthesis buffers':<44}{sizes['cells']:>16,}  synthesized netlist",
        f"{'Flip-flops':<44}{sizes['flops']:>16,}  synthesized netlist",
        f"{'Clock gates':<44}{sizes['clock_gates']:>16,}  synthesized netlist",
        f"{'Cell area, synthesized':<44}{sizes['area']:>16,.0f}  um2, slow Liberty",
        f"{'Scan flip-flops, added':<44}{sizes['scan_area']:>16,.0f}  um2, scan twins' areas",
        f"{'Clock tree, port buffers, repair':<44}{growth_area:>16,.0f}  um2, {GROWTH:.1%} of the scan netlist",
        f"{'Cell area, expected after routing':<44}{cell_area:>16,.0f}  um2",
        f"{'History SRAM':<44}{sram_area:>16,.0f}  um2, {sram_w} x {sram_h} um",
        f"{'Core area at {:.0%}'.format(DENSITY):<44}{core_area:>16,.0f}  um2, density of the top's channel slot",
        f"{'Core width':<44}{core_w:>16.2f}  um, from the area at {ASPECT}:1, at least SRAM and halos "
        f"({sram_w + 2 * HALO:.2f} um)",
        f"{'Core height':<44}{core_h:>16.2f}  um, area over width, whole rows of {ROW_HEIGHT} um",
        f"{'Die, width x height':<44}{f'{die[2]:.2f} x {die[3]:.2f}':>16}  um, margins {DIE_MARGIN_X} and {DIE_MARGIN_Y} um",
        f"{'Utilization at placement':<44}{plan['sizing']['placed_utilization']:>16.1%}  scan netlist and SRAM",
        f"{'Utilization expected after routing':<44}{plan['sizing']['final_utilization']:>16.1%}  cells and SRAM",
        f"{'Rows outside the SRAM keep-out':<44}{free_area:>16,.0f}  um2, scan netlist at {free_share:.1%}",
        f"{'Placement density':<44}{place_density:>16.2f}  {PLACE_MARGIN:.0%} above the scan netlist's share",
        f"{'SRAM place, R0':<44}{f'{sram_x:.2f}, {sram_y:.2f}':>16}  um, north edge, pins south",
        f"{'Pins on the south edge':<44}{len(ports):>16}  {PIN_LAYER}",
    ]
    for pin in pins:
        lines.append(f"{'  ' + pin['group']:<44}{pin['count']:>16}  {pin['start']:.1f} to {pin['end']:.1f} um, "
                     f"pitch {pin['pitch']} um")
    lines.append(f"{'Metal5 strap offset':<44}{strap_offset:>16.3f}  um, pitch {STRAP_PITCH} um")
    table = "\n".join(lines) + "\n"
    write_if_changed(os.path.join(args.out, "derivation.txt"), table)
    print(table, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
