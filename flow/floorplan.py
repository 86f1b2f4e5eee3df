#!/usr/bin/env python3
# ==============================================================================
# floorplan.py  Outline, macro places, pin windows and regions
# ==============================================================================

import argparse
import json
import math
import os
import re
import sys

from unit_cells import attribute, read_netlist

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LIB = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
SRAM_LEF = os.path.join(KIT, "sg13g2_sram", "lef", "{}.lef")

HISTORY = "RM_IHPSG13_1P_512x64_c2_bm_bist"
REPLICA = "RM_IHPSG13_1P_256x32_c2_bm_bist"
BINS = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# ------------------------------------------------------------------------------
# Grid and margins (um)
# ------------------------------------------------------------------------------

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
DIE_MARGIN_X = 5.28
DIE_MARGIN_Y = 7.56
HALO = 20.0
UTILIZATION = 0.62
ASPECT = 2.0

# Clock tree, port buffers and repair add this share to the scan netlist's
# area without the synthesis buffers. Run 05 measured 11.1% (2,117,158 to
# 2,351,279 um2) and run 07 11.35% (2,123,934 to 2,365,045 um2).
GROWTH = 0.115

# South pins stand two Metal2 tracks apart, the edge pins four Metal3 tracks.
SOUTH_PITCH = 0.96
SIDE_PITCH = 1.68
WINDOW_MIN = 130.0

# Each lane receiver is fenced into its quarter of the west band, so that its
# clock tree and Gray pointers stay short. The fence is as deep as the lane's
# cells need at the core's utilization, with the same growth. Synthesis names
# only the registers after their unit, so the gates that feed them are given
# to the unit by the cells that they drive.
LANE_UNIT = "g_lane[{}].u_lane_rx"

SCAN_TWIN = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}


# West to east in the window, buses from bit 0
SOUTH_PATTERNS = [
    "scan_in[*]", "scan_out[*]", "scan_en", "test_mode", "core_rst_n", "core_clk", "hclk", "hresetn",
    "ahb_hsel", "ahb_hwrite", "ahb_hready", "ahb_htrans[*]", "ahb_hsize[*]", "ahb_haddr[*]", "ahb_hwdata[*]",
    "ahb_hreadyout", "ahb_hresp", "irq", "ahb_hrdata[*]",
]


def snap(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 3)


def package_value(text, name):
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
    if not match:
        raise SystemExit(f"{name} not found in the package")
    return int(match.group(1))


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


def netlist_area(path, areas, members=None):
    text = open(path).read()
    body = text[text.index(";", text.index("module ")):]
    cells = flops = 0
    area = scan_area = 0.0
    for master, name in re.findall(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\(", body, re.M):
        if members is not None and name not in members:
            continue

        # The flow takes out synthesis buffers before placement builds its own.
        if master.startswith("sg13g2_buf_"):
            continue
        cells += 1
        area += areas[master]
        if master in SCAN_TWIN:
            flops += 1
            scan_area += areas[SCAN_TWIN[master]] - areas[master]
    return cells, flops, area, scan_area


def tcl_list(items):
    return "{" + " ".join(tcl_list(i) if isinstance(i, (list, tuple)) else str(i) for i in items) + "}"


def tcl_data(plan):
    rows = [
        ("core", plan["core"]),
        ("halo", plan["halo"]),
        ("core_chains", plan["core_chains"]),
        ("lanes", plan["lanes"]),
        ("macros", [[m["role"], m["unit"], m["master"], m["x"], m["y"], m["orient"]] for m in plan["macros"]]),
        ("blockages", plan["blockages"]),
        ("pins", [[p["group"], p["edge"], p["layer"], p["start"], p["end"], p["pitch"], p["count"], p["patterns"]]
                  for p in plan["pins"]]),
        ("regions", [[r["name"], r["unit"], r["box"]] for r in plan["regions"]]),
    ]
    rows += [(f"gates,{r['name']}", r["gates"]) for r in plan["regions"]]
    lines = [f"set ::floorplan({key}) {value if not isinstance(value, list) else tcl_list(value)}" for key, value in rows]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--package", default="rtl/puku_pkg.sv")
    parser.add_argument("--out", required=True, help="folder for floorplan.json and floorplan.mk")
    args = parser.parse_args()

    package = open(args.package).read()
    channels = package_value(package, "CHANNELS")
    lanes = package_value(package, "LANES")
    engines = package_value(package, "ENGINES")
    core_chains = package_value(package, "CORE_CHAINS")
    scan_chains = core_chains + lanes + 1

    history_w, history_h = macro_size(HISTORY)
    replica_w, replica_h = macro_size(REPLICA)
    bins_w, bins_h = macro_size(BINS)
    macro_area = channels * history_w * history_h + engines * (replica_w * replica_h + bins_w * bins_h)

    # --------------------------------------------------------------------------
    # Cell area from the netlist
    # --------------------------------------------------------------------------

    cells, flops, synth_area, scan_area = netlist_area(args.netlist, cell_areas())
    cell_area = (synth_area + scan_area) * (1 + GROWTH)

    netlist_cells, loads = read_netlist(args.netlist)
    owners = attribute(netlist_cells, loads)
    lane_members = []
    for lane in range(lanes):
        unit = LANE_UNIT.format(lane)
        lane_members.append({name for (_, name, _), (owner, _) in zip(netlist_cells, owners) if owner == unit})
    _, _, lane_synth_area, lane_scan_area = netlist_area(args.netlist, cell_areas(), lane_members[0])
    lane_area = (lane_synth_area + lane_scan_area) * (1 + GROWTH)
    core_area = (cell_area + macro_area) / UTILIZATION

    # --------------------------------------------------------------------------
    # Width from the SRAM row and the south window
    # --------------------------------------------------------------------------

    south_pins = 2 * scan_chains + 6 + 3 + 2 + 3 + 16 + 32 + 3 + 32
    pin_span = max(WINDOW_MIN, south_pins * SOUTH_PITCH)
    window = snap(pin_span + 2 * HALO, SITE_WIDTH)

    # The window stands on the centreline. Each half of a row holds its SRAMs
    # spread evenly, the one nearest the window flush with it, and at least one
    # keep-out apart.
    per_row = (channels + 1) // 2
    half_count = (per_row + 1) // 2
    row_width = window + 2 * half_count * (history_w + HALO)

    # A core that needs more area than the row gives keeps 2:1 by wider gaps.
    width = max(row_width, math.sqrt(ASPECT * core_area))
    core_w = snap(width, SITE_WIDTH)
    core_h = snap(core_area / core_w, ROW_HEIGHT)
    band_min = 2 * (history_h + HALO) + max(replica_h, bins_h) + 4 * HALO
    if core_h < band_min:
        core_h = snap(band_min, ROW_HEIGHT)

    x0 = DIE_MARGIN_X
    y0 = DIE_MARGIN_Y
    die = [0.0, 0.0, round(core_w + 2 * DIE_MARGIN_X, 3), round(core_h + 2 * DIE_MARGIN_Y, 3)]
    core = [x0, y0, round(x0 + core_w, 3), round(y0 + core_h, 3)]

    # --------------------------------------------------------------------------
    # History SRAMs, north row R0 and south row MX, pins facing the core
    # --------------------------------------------------------------------------

    centre_x = round(x0 + core_w / 2, 3)
    window_left = snap(centre_x - window / 2, SITE_WIDTH)
    window_right = round(window_left + window, 3)
    def half_row(count, west):
        half_width = window_left - core[0] if west else core[2] - window_right
        spacing = (half_width - count * history_w) / count
        places = []
        for i in range(count):
            if west:
                places.append(window_left - history_w - i * (history_w + spacing))
            else:
                places.append(window_right + i * (history_w + spacing))
        return sorted(round(round(x / SITE_WIDTH) * SITE_WIDTH, 3) for x in places)

    def row(count):
        west = (count + 1) // 2
        return half_row(west, True) + half_row(count - west, False)

    rows = {"north": row(per_row), "south": row(channels - per_row)}
    gap = round((window_left - core[0] - half_count * history_w) / half_count, 3)

    macros = []
    north_y = round(core[3] - history_h, 3)
    south_y = core[1]
    for channel in range(channels):
        north = channel < per_row
        column = channel if north else channel - per_row
        macros.append({
            "role": "history", "unit": f"g_channel[{channel}]", "master": HISTORY,
            "x": rows["north" if north else "south"][column], "y": north_y if north else south_y,
            "orient": "R0" if north else "MX", "pins": "south" if north else "north",
            "width": history_w, "height": history_h,
        })

    # The lane fences fill the west end of the band between the SRAM rows.
    band_low = south_y + history_h + HALO
    band_high = north_y - HALO
    lane_height = (band_high - band_low) / lanes
    lane_depth = snap(lane_area / (UTILIZATION * lane_height), SITE_WIDTH)

    # --------------------------------------------------------------------------
    # Engine SRAMs in the centre band, one stacked pair in each half
    # --------------------------------------------------------------------------

    # The SRAMs block Metal1 to Metal4, so side by side a pair shut 1,033 um of
    # the band to north-south routes, and the channels' buses to the engines
    # overflowed in the gaps left. Stacked, a pair is 596 um wide. It stands in
    # the middle of its half of the band east of the lane fences, the bins
    # below with their pins facing south and the replica above facing north.
    centre_y = (core[1] + core[3]) / 2
    stack_height = bins_h + 2 * HALO + replica_h
    bins_y = snap(centre_y - stack_height / 2, ROW_HEIGHT / 2)
    replica_y = snap(bins_y + bins_h + 2 * HALO, ROW_HEIGHT / 2)
    clearance = window / 2 + HALO
    halves = [(core[0] + lane_depth, centre_x - clearance),
              (centre_x + clearance, core[2])]
    for engine in range(engines):
        west, east = halves[engine % 2]
        bins_x = snap((west + east) / 2 - bins_w / 2, SITE_WIDTH)
        macros.append({
            "role": "replica", "unit": f"g_acq[{engine}]", "master": REPLICA,
            "x": snap(bins_x + (bins_w - replica_w) / 2, SITE_WIDTH), "y": replica_y, "orient": "MX",
            "pins": "north", "width": replica_w, "height": replica_h,
        })
        macros.append({
            "role": "bins", "unit": f"g_acq[{engine}]", "master": BINS,
            "x": bins_x, "y": bins_y, "orient": "R0", "pins": "south",
            "width": bins_w, "height": bins_h,
        })

    # --------------------------------------------------------------------------
    # Pin windows, listed north to south on the sides and west to east below
    # --------------------------------------------------------------------------

    pins = []

    for lane in range(lanes):
        top = band_high - lane * lane_height
        patterns = [f"rclk{lane}", f"lrst{lane}_n", f"lane{lane}_mark", f"lane{lane}_i[*]", f"lane{lane}_q[*]"]
        pins.append({"group": f"lane{lane}", "edge": "west", "layer": "Metal3", "pitch": SIDE_PITCH,
                     "start": round(top - lane_height, 3), "end": round(top, 3),
                     "count": 3 + 2 * 12, "patterns": patterns})

    half = (band_high - band_low) / 2
    for channel in range(channels):
        north = channel < per_row
        count = per_row if north else channels - per_row
        slot = channel if north else channel - per_row
        height = half / count
        top = (band_high if north else band_low + half) - slot * height
        patterns = [f"ta_lock[{channel}]", f"ta_chip[{channel}]"]
        patterns += [f"ta_phase[{24 * channel + b}]" for b in range(23, -1, -1)]
        pins.append({"group": f"ta{channel}", "edge": "east", "layer": "Metal3", "pitch": SIDE_PITCH,
                     "start": round(top - height, 3), "end": round(top, 3),
                     "count": len(patterns), "patterns": patterns})

    pins.append({"group": "south", "edge": "south", "layer": "Metal2", "pitch": SOUTH_PITCH,
                 "start": round(window_left + HALO, 3), "end": round(window_right - HALO, 3),
                 "count": south_pins, "patterns": SOUTH_PATTERNS})

    # --------------------------------------------------------------------------
    # Keep-outs: a halo round every macro and the gaps inside each row
    # --------------------------------------------------------------------------

    blockages = []
    for macro in macros:
        box = [macro["x"] - HALO, macro["y"] - HALO, macro["x"] + macro["width"] + HALO, macro["y"] + macro["height"] + HALO]
        blockages.append([round(max(box[0], core[0]), 3), round(max(box[1], core[1]), 3),
                          round(min(box[2], core[2]), 3), round(min(box[3], core[3]), 3)])
    for y, places in ((north_y, rows["north"]), (south_y, rows["south"])):
        for left, right in zip(places, places[1:]):
            if left + history_w < window_left + 1 and right > window_right - 1:
                continue
            blockages.append([round(left + history_w, 3), round(y, 3), right, round(y + history_h, 3)])

    # --------------------------------------------------------------------------
    # Lane fences at the west pins, lane 0 northmost
    # --------------------------------------------------------------------------

    regions = []
    for lane in range(lanes):
        top = band_high - lane * lane_height
        regions.append({"name": f"lane{lane}", "unit": LANE_UNIT.format(lane),
                        "box": [core[0], round(top - lane_height, 3), round(core[0] + lane_depth, 3), round(top, 3)],
                        "gates": sorted(name for name in lane_members[lane] if name.startswith("_"))})

    placed_cell_area = synth_area + scan_area
    plan = {
        "channels": channels, "lanes": lanes, "engines": engines,
        "core_chains": core_chains, "scan_chains": scan_chains,
        "die": die, "core": core, "halo": HALO,
        "window": {"left": round(window_left, 3), "right": round(window_right, 3), "width": round(window_right - window_left, 3),
                   "pins_from": round(window_left + HALO, 3), "pins_to": round(window_right - HALO, 3)},
        "centre_x": centre_x,
        "band": [round(band_low, 3), round(band_high, 3)],
        "macros": macros, "blockages": blockages, "pins": pins, "regions": regions,
        "sizing": {
            "cells": cells, "flops": flops, "synth_area_um2": round(synth_area), "scan_area_um2": round(scan_area),
            "growth": GROWTH, "cell_area_um2": round(cell_area), "macro_area_um2": round(macro_area),
            "utilization": UTILIZATION,
            "placed_utilization": round((placed_cell_area + macro_area) / (core_w * core_h), 3),
            "core_area_um2": round(core_w * core_h), "row_width_um": round(row_width, 3),
            "row_gap_um": gap,
            "lane_area_um2": round(lane_area), "lane_depth_um": lane_depth,
            "aspect": round(die[2] / die[3], 3),
        },
    }

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "floorplan.json"), "w") as handle:
        json.dump(plan, handle, indent=1)
    with open(os.path.join(args.out, "floorplan.tcl"), "w") as handle:
        handle.write(tcl_data(plan))
    with open(os.path.join(args.out, "floorplan.mk"), "w") as handle:
        handle.write(f"export DIE_AREA  = {' '.join(f'{v:.3f}' for v in die)}\n")
        handle.write(f"export CORE_AREA = {' '.join(f'{v:.3f}' for v in core)}\n")

    sizing = plan["sizing"]
    print(f"outline {die[2]:.1f} x {die[3]:.1f} um ({die[2] * die[3] / 1e6:.2f} mm2, {sizing['aspect']}:1), "
          f"core {core_w:.1f} x {core_h:.1f} um")
    print(f"cells {cells}, flops {flops}, synthesized {synth_area / 1e6:.3f} mm2, scan {scan_area / 1e6:.3f} mm2, "
          f"macros {macro_area / 1e6:.3f} mm2")
    print(f"south window {plan['window']['width']:.1f} um for {south_pins} pins, "
          f"utilization at placement {sizing['placed_utilization'] * 100:.1f}%")
    print(f"lane fences {lane_depth:.2f} x {lane_height:.1f} um for {lane_area:.0f} um2 of lane cells each")
    return 0


if __name__ == "__main__":
    sys.exit(main())
