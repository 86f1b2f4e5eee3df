#!/usr/bin/env python3
# ==============================================================================
# floorplan.py  Outline, channel rows, band, pins and fences of the top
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

CHANNEL = "puku_channel"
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
ROW_GAP = 20.0

# Clock tree, port buffers and repair add this share to the scan netlist's
# area without the synthesis buffers (release 1.1, runs 05 and 07).
GROWTH = 0.115
UTILIZATION = 0.62

# South pins are spread over the window between the channels' keep-outs, each
# on a Metal2 track, and the edge pins stand four Metal3 tracks apart. The
# floorplan check holds the south pins to Metal2.
SOUTH_TRACK = 0.48
SIDE_PITCH = 1.68
WINDOW_MIN = 130.0

# Crossing nets may take at most 70% of the band's adjusted horizontal tracks.
# The counts are the router's, from the guides of a trial global route on
# the outline of run 15 (flow/crossings.tcl), at the centreline and at the
# engine pair that more nets pass. A pair blocks Metal1 to Metal4 over its
# SRAMs' height, and the straps on Metal5 take 2.42 um of every 20 um there.
# The adjustments are those of global routing.
CROSSING_SHARE = 0.70
ROUTER_CROSSINGS = {"centreline": 782, "engine pair": 866}
HORIZONTAL = {"Metal3": (0.42, 0.40), "Metal5": (0.42, 0.15)}
STRAP_LOSS = 2.42 / 20.0

LANE_UNIT = "g_lane[{}].u_lane_rx"
CHANNEL_UNIT = "g_channel[{}].u_channel"
BRANCH_UNIT = "g_channel_reset[{}].u_branch"
ENGINE_BRANCH = "g_engine_reset[{}].u_branch"
WEST_BRANCH = "u_west_reset"
BUS_BRANCH = "u_bus_reset"
EAST_BRANCH = "u_east_reset"
SYNC_UNIT = "u_core_reset"
BRANCH_BOX = 30.0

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


def snap_near(value, grid):
    return round(round(value / grid) * grid, 3)


def package_value(text, name):
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
    if not match:
        raise SystemExit(f"{name} not found in the package")
    return int(match.group(1))


def read_lef(path, master):
    """Size and signal pin centres of one macro of a LEF file."""
    text = open(path).read()
    body = re.search(rf"MACRO\s+{master}\b(.*?)\bEND\s+{master}\b", text, re.S)
    if not body:
        raise SystemExit(f"{path} holds no macro {master}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body.group(1))
    pins = {}
    for name, pin in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1\b", body.group(1), re.S):
        if re.search(r"USE\s+(POWER|GROUND)", pin):
            continue
        rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin)
        if rect:
            x0, y0, x1, y1 = (float(v) for v in rect.groups())
            pins[name] = ((x0 + x1) / 2, (y0 + y1) / 2)
    return float(size.group(1)), float(size.group(2)), pins


def cell_areas():
    text = open(CELL_LIB).read()
    areas = {}
    for match in re.finditer(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\barea\s*:\s*([\d.]+)", text, re.S):
        areas[match.group(1)] = float(match.group(3))
    return areas


def netlist_area(cells, areas, members=None):
    count = flops = 0
    area = scan_area = 0.0
    for master, name, _ in cells:
        if members is not None and name not in members:
            continue

        # The flow takes out synthesis buffers before placement builds its own.
        if not master.startswith("sg13g2_") or master.startswith("sg13g2_buf_"):
            continue
        count += 1
        area += areas[master]
        if master in SCAN_TWIN:
            flops += 1
            scan_area += areas[SCAN_TWIN[master]] - areas[master]
    return count, flops, area, scan_area


def tcl_list(items):
    return "{" + " ".join(tcl_list(i) if isinstance(i, (list, tuple)) else str(i) for i in items) + "}"


def tcl_data(plan):
    rows = [
        ("core", plan["core"]),
        ("centre_x", plan["centre_x"]),
        ("halo", plan["halo"]),
        ("band", plan["band"]),
        ("core_chains", plan["core_chains"]),
        ("lanes", plan["lanes"]),
        ("channels", plan["channels"]),
        ("macros", [[m["role"], m["unit"], m["master"], m["x"], m["y"], m["orient"]] for m in plan["macros"]]),
        ("blockages", plan["blockages"]),
        ("pins", [[p["group"], p["edge"], p["layer"], p["start"], p["end"], p["pitch"], p["count"], p["patterns"]]
                  for p in plan["pins"]]),
        ("regions", [[r["name"], r["unit"], r["box"]] for r in plan["regions"]]),
    ]
    rows += [(f"gates,{r['name']}", r["gates"]) for r in plan["regions"]]
    lines = [f"set ::floorplan({key}) {value if not isinstance(value, list) else tcl_list(value)}" for key, value in rows]
    return "\n".join(lines) + "\n"


# ------------------------------------------------------------------------------
# Horizontal tracks of the band
# ------------------------------------------------------------------------------

def band_tracks(height, blocked):
    """Adjusted horizontal tracks of a band height, of which blocked um lie over SRAMs."""
    open_tracks = sum((1 - adjust) / pitch for pitch, adjust in HORIZONTAL.values())
    pitch, adjust = HORIZONTAL["Metal5"]
    over_sram = (1 - adjust) * (1 - STRAP_LOSS) / pitch
    return (height - blocked) * open_tracks + blocked * over_sram


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--channel-lef", required=True)
    parser.add_argument("--package", default="rtl/puku_pkg.sv")
    parser.add_argument("--out", required=True, help="folder for floorplan.json, floorplan.tcl and floorplan.mk")
    args = parser.parse_args()

    package = open(args.package).read()
    channels = package_value(package, "CHANNELS")
    lanes = package_value(package, "LANES")
    engines = package_value(package, "ENGINES")
    core_chains = package_value(package, "CORE_CHAINS")
    scan_chains = core_chains + lanes + 1

    channel_w, channel_h, channel_pins = read_lef(args.channel_lef, CHANNEL)
    replica_w, replica_h, _ = read_lef(SRAM_LEF.format(REPLICA), REPLICA)
    bins_w, bins_h, _ = read_lef(SRAM_LEF.format(BINS), BINS)
    sram_area = engines * (replica_w * replica_h + bins_w * bins_h)

    # --------------------------------------------------------------------------
    # Top cell area from the netlist, without the channels
    # --------------------------------------------------------------------------

    cells, loads = read_netlist(args.netlist)
    areas = cell_areas()
    count, flops, synth_area, scan_area = netlist_area(cells, areas)
    cell_area = (synth_area + scan_area) * (1 + GROWTH)
    owners = attribute(cells, loads)

    lane_members = []
    for lane in range(lanes):
        unit = LANE_UNIT.format(lane)
        lane_members.append({name for (_, name, _), (owner, _) in zip(cells, owners) if owner == unit})
    _, _, lane_synth_area, lane_scan_area = netlist_area(cells, areas, lane_members[0])
    lane_area = (lane_synth_area + lane_scan_area) * (1 + GROWTH)

    # --------------------------------------------------------------------------
    # Width from the channel rows and the south window
    # --------------------------------------------------------------------------

    per_row = channels // 2
    south_pins = 2 * scan_chains + 6 + 3 + 2 + 3 + 16 + 32 + 3 + 32
    window = snap(max(WINDOW_MIN, south_pins * SOUTH_TRACK + 2 * HALO), SITE_WIDTH)
    south_pitch = round((window - 2 * HALO) / south_pins, 4)
    row_gap = snap(ROW_GAP, SITE_WIDTH)
    half = per_row // 2
    core_w = round(per_row * channel_w + (per_row - 2) * row_gap + window, 3)
    x0 = DIE_MARGIN_X
    columns = [round(x0 + c * (channel_w + row_gap), 3) for c in range(half)]
    window_left = round(columns[-1] + channel_w, 3)
    window_right = round(window_left + window, 3)
    columns += [round(window_right + c * (channel_w + row_gap), 3) for c in range(per_row - half)]
    centre_x = round((window_left + window_right) / 2, 3)

    # --------------------------------------------------------------------------
    # Band height: engine pair, east pins and crossing nets
    # --------------------------------------------------------------------------

    # Each pair stands side by side, both SRAMs with their pins facing south,
    # so that it blocks Metal1 to Metal4 over one SRAM's height. Stacked, it
    # blocked 237.6 um, and at the router's count of 866 nets the band would
    # have needed 474 um.
    pair_height = max(bins_h, replica_h) + 2 * HALO
    pair_width = bins_w + 2 * HALO + replica_w
    band_for_pair = pair_height + 2 * HALO
    east_pins = channels * (channel_pin_count(channel_pins, "ta_"))
    band_for_pins = east_pins * SIDE_PITCH + 2 * HALO

    band_for_cut = {}
    for cut, nets in ROUTER_CROSSINGS.items():
        blocked = 0.0 if cut == "centreline" else max(bins_h, replica_h)
        height = blocked
        while CROSSING_SHARE * band_tracks(height, blocked) < nets:
            height += ROW_HEIGHT
        band_for_cut[cut] = (height, blocked)
    worst_cut = max(band_for_cut, key=lambda cut: band_for_cut[cut][0])
    band_for_nets = band_for_cut[worst_cut][0]
    band = snap(max(band_for_pair, band_for_pins, band_for_nets), 2 * ROW_HEIGHT)

    core_x1 = round(x0 + core_w, 3)
    clearance = window / 2 + HALO

    # Each engine's pair stands in the middle of its half of the band, east of
    # the lane fences and clear of the centreline.
    def lane_fence(band):
        height = (band - 2 * HALO) / lanes
        return height, snap(lane_area / (UTILIZATION * height), SITE_WIDTH)

    def pair_places(band):
        _, depth = lane_fence(band)
        halves = [(x0 + depth, centre_x - clearance), (centre_x + clearance, core_x1)]
        return [snap((west + east) / 2 - pair_width / 2, SITE_WIDTH) for west, east in halves[:engines]]

    # A row takes each channel's whole height, so that the band's edges, where
    # the channels' pins are, lie on the rows.
    channel_rows = snap(channel_h, ROW_HEIGHT)
    core_h = round(2 * channel_rows + band, 3)
    y0 = DIE_MARGIN_Y
    die = [0.0, 0.0, round(core_w + 2 * DIE_MARGIN_X, 3), round(core_h + 2 * DIE_MARGIN_Y, 3)]
    core = [x0, y0, core_x1, round(y0 + core_h, 3)]
    band_low = round(y0 + channel_rows, 3)
    band_high = round(band_low + band, 3)

    # --------------------------------------------------------------------------
    # Channels, north row R0 and south row MX, pins facing the band
    # --------------------------------------------------------------------------

    macros = []
    for channel in range(channels):
        north = channel < per_row
        macros.append({
            "role": "channel", "unit": f"g_channel[{channel}]", "master": CHANNEL,
            "x": columns[channel % per_row], "y": band_high if north else round(band_low - channel_h, 3),
            "orient": "R0" if north else "MX", "pins": "south" if north else "north",
            "width": channel_w, "height": channel_h,
        })

    # --------------------------------------------------------------------------
    # Lane fences at the west end of the band, lane 0 northmost
    # --------------------------------------------------------------------------

    fence_low = band_low + HALO
    fence_high = band_high - HALO
    lane_height, lane_depth = lane_fence(band)

    # --------------------------------------------------------------------------
    # Engine pairs, side by side in the band, clear of the centreline
    # --------------------------------------------------------------------------

    band_centre = (band_low + band_high) / 2
    bins_y = snap(band_centre - bins_h / 2, ROW_HEIGHT / 2)
    replica_y = snap(band_centre - replica_h / 2, ROW_HEIGHT / 2)
    for engine, bins_x in enumerate(pair_places(band)):
        macros.append({
            "role": "replica", "unit": f"g_acq[{engine}]", "master": REPLICA,
            "x": snap(bins_x + bins_w + 2 * HALO, SITE_WIDTH), "y": replica_y, "orient": "R0",
            "pins": "south", "width": replica_w, "height": replica_h,
        })
        macros.append({
            "role": "bins", "unit": f"g_acq[{engine}]", "master": BINS,
            "x": bins_x, "y": bins_y, "orient": "R0", "pins": "south",
            "width": bins_w, "height": bins_h,
        })

    # --------------------------------------------------------------------------
    # Pin windows, north to south on the sides and west to east below
    # --------------------------------------------------------------------------

    pins = []
    for lane in range(lanes):
        top = fence_high - lane * lane_height
        patterns = [f"rclk{lane}", f"lrst{lane}_n", f"lane{lane}_mark", f"lane{lane}_i[*]", f"lane{lane}_q[*]"]
        pins.append({"group": f"lane{lane}", "edge": "west", "layer": "Metal3", "pitch": SIDE_PITCH,
                     "start": round(top - lane_height, 3), "end": round(top, 3),
                     "count": 3 + 2 * 12, "patterns": patterns})

    half_band = (fence_high - fence_low) / 2
    ta_bits = channel_pin_count(channel_pins, "ta_phase")
    for channel in range(channels):
        north = channel < per_row
        slot = channel % per_row
        height = half_band / per_row
        top = (fence_high if north else fence_low + half_band) - slot * height
        patterns = [f"ta_lock[{channel}]", f"ta_chip[{channel}]"]
        patterns += [f"ta_phase[{ta_bits * channel + b}]" for b in range(ta_bits - 1, -1, -1)]
        pins.append({"group": f"ta{channel}", "edge": "east", "layer": "Metal3", "pitch": SIDE_PITCH,
                     "start": round(top - height, 3), "end": round(top, 3),
                     "count": len(patterns), "patterns": patterns})

    pins.append({"group": "south", "edge": "south", "layer": "Metal2", "pitch": south_pitch,
                 "start": round(window_left + HALO, 3), "end": round(window_right - HALO, 3),
                 "count": south_pins, "patterns": SOUTH_PATTERNS})

    # --------------------------------------------------------------------------
    # Keep-outs: a halo round every macro and the gaps inside each row
    # --------------------------------------------------------------------------

    # The second row in front of a channel's pin edge holds the fixed diodes
    # at its input pins, so the keep-out is laid in four pieces round it. The
    # diode script blocks the gaps between the diodes. The first row stays
    # empty, because a cell there would pull its Metal1 rail onto the
    # channel's edge.
    blockages = []
    row = ROW_HEIGHT
    for macro in macros:
        x0_, y0_ = macro["x"], macro["y"]
        x1_, y1_ = x0_ + macro["width"], y0_ + macro["height"]
        boxes = [[x0_ - HALO, y0_ - HALO, x1_ + HALO, y1_ + HALO]]
        if macro["role"] == "channel" and macro["pins"] == "south":
            boxes = [[x0_ - HALO, y0_ - HALO, x1_ + HALO, y0_ - 2 * row],
                     [x0_, y0_ - row, x1_, y0_],
                     [x0_ - HALO, y0_ - 2 * row, x0_, y1_ + HALO],
                     [x1_, y0_ - 2 * row, x1_ + HALO, y1_ + HALO]]
        elif macro["role"] == "channel":
            boxes = [[x0_ - HALO, y1_ + 2 * row, x1_ + HALO, y1_ + HALO],
                     [x0_, y1_, x1_, y1_ + row],
                     [x0_ - HALO, y0_ - HALO, x0_, y1_ + 2 * row],
                     [x1_, y0_ - HALO, x1_ + HALO, y1_ + 2 * row]]
        for box in boxes:
            blockages.append([round(max(box[0], core[0]), 3), round(max(box[1], core[1]), 3),
                              round(min(box[2], core[2]), 3), round(min(box[3], core[3]), 3)])
    for y in (y0, band_high):
        for left, right in zip(columns, columns[1:]):
            if right - left - channel_w < window - 1:
                blockages.append([round(left + channel_w, 3), round(y, 3), right, round(y + channel_rows, 3)])

    # --------------------------------------------------------------------------
    # Fences: lane receivers, reset synchronizer and reset branches
    # --------------------------------------------------------------------------

    regions = []
    for lane in range(lanes):
        top = fence_high - lane * lane_height
        regions.append({"name": f"lane{lane}", "unit": LANE_UNIT.format(lane),
                        "box": [core[0], round(top - lane_height, 3), round(core[0] + lane_depth, 3), round(top, 3)],
                        "gates": sorted(name for name in lane_members[lane] if name.startswith("_"))})

    # Each branch register stands in the band in front of its channel's reset
    # pin, so that the released reset runs one short wire into the channel,
    # or just east of the lane fences where these lie in front of the pin.
    def reset_box(name, unit, x, y):
        x = snap_near(x, SITE_WIDTH)
        y = snap_near(y, ROW_HEIGHT)
        regions.append({"name": name, "unit": unit,
                        "box": [x, y, round(x + BRANCH_BOX, 3), round(y + BRANCH_BOX, 3)], "gates": []})

    reset_x = channel_pins["core_rst_n"][0]
    for channel in range(channels):
        north = channel < per_row
        reset_box(f"reset{channel}", BRANCH_UNIT.format(channel),
                  max(columns[channel % per_row] + reset_x - BRANCH_BOX / 2, x0 + lane_depth),
                  fence_high - BRANCH_BOX if north else fence_low)

    # The synchronizer stands at the top of the south window, so its output
    # reaches every branch in the band as a star. The other branches stand at
    # their loads: the engines on the side of their pair that faces the
    # centreline, the lane read sides with deskew and router just east of the
    # lane fences, the bridge and register bus beside the synchronizer, and
    # the turnaround registers at the east edge.
    middle_y = band_centre - BRANCH_BOX / 2
    reset_box("reset_sync", SYNC_UNIT, centre_x - BRANCH_BOX - 2.0, band_low - BRANCH_BOX)
    reset_box("reset_bus", BUS_BRANCH, centre_x + 2.0, band_low - BRANCH_BOX)
    reset_box("reset_west", WEST_BRANCH, x0 + lane_depth, middle_y)
    reset_box("reset_east", EAST_BRANCH, core_x1 - 2 * HALO - BRANCH_BOX, middle_y)
    for engine, bins_x in enumerate(pair_places(band)):
        if bins_x + pair_width / 2 < centre_x:
            x = bins_x + pair_width + HALO
        else:
            x = bins_x - HALO - BRANCH_BOX
        reset_box(f"reset_engine{engine}", ENGINE_BRANCH.format(engine), x, middle_y)

    # --------------------------------------------------------------------------
    # Plan and derivation
    # --------------------------------------------------------------------------

    channel_area = channels * (channel_w + 2 * HALO) * (channel_h + 2 * HALO)
    top_core = core_w * core_h - channel_area
    placed_cell_area = synth_area + scan_area
    plan = {
        "channels": channels, "lanes": lanes, "engines": engines,
        "core_chains": core_chains, "scan_chains": scan_chains,
        "die": die, "core": core, "halo": HALO, "centre_x": centre_x,
        "lefs": {CHANNEL: os.path.abspath(args.channel_lef), REPLICA: SRAM_LEF.format(REPLICA),
                 BINS: SRAM_LEF.format(BINS)},
        "window": {"left": window_left, "right": window_right, "width": round(window_right - window_left, 3),
                   "pins_from": round(window_left + HALO, 3), "pins_to": round(window_right - HALO, 3)},
        "band": [band_low, band_high],
        "macros": macros, "blockages": blockages, "pins": pins, "regions": regions,
        "sizing": {
            "cells": count, "flops": flops, "synth_area_um2": round(synth_area), "scan_area_um2": round(scan_area),
            "growth": GROWTH, "cell_area_um2": round(cell_area), "sram_area_um2": round(sram_area),
            "top_core_um2": round(top_core),
            "placed_utilization": round((placed_cell_area + sram_area) / top_core, 3),
            "routed_utilization": round((cell_area + sram_area) / top_core, 3),
            "band_um": band, "band_for_pair_um": round(band_for_pair, 1), "band_for_pins_um": round(band_for_pins, 1),
            "band_for_nets_um": round(band_for_nets, 1), "crossing_cut": worst_cut,
            "crossing_nets": ROUTER_CROSSINGS,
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

    table = [
        ("Channel outline (LEF)", f"{channel_w:.2f} x {channel_h:.2f} um"),
        ("Pair side by side, keep-outs", f"{bins_w:.2f} + 2 x {HALO:.0f} + {replica_w:.2f} = {pair_width:.1f} um"
                                         f" by {max(bins_h, replica_h):.2f} + 2 x {HALO:.0f} = {pair_height:.1f} um"),
        ("Band for the pair", f"{pair_height:.1f} + 2 x {HALO:.0f} = {band_for_pair:.1f} um"),
        ("East pins", f"{east_pins} x {SIDE_PITCH} + 2 x {HALO:.0f} = {band_for_pins:.1f} um"),
    ]
    for cut, nets in ROUTER_CROSSINGS.items():
        height, blocked = band_for_cut[cut]
        table.append((f"Router's crossing nets, {cut}",
                      f"{nets} at {CROSSING_SHARE:.0%} of the tracks, {blocked:.2f} um blocked = {height:.1f} um"))
    table += [
        ("Band", f"{band:.2f} um; " + ", ".join(
            f"{cut} {ROUTER_CROSSINGS[cut]} of {band_tracks(band, blocked):.0f} tracks"
            f" ({ROUTER_CROSSINGS[cut] / band_tracks(band, blocked):.0%})"
            for cut, (_, blocked) in band_for_cut.items())),
        ("South window", f"max({WINDOW_MIN:.0f}, {south_pins} pins x {SOUTH_TRACK} + 2 x {HALO:.0f})"
                         f" = {window:.2f} um, pins {south_pitch:.3f} um apart"),
        ("Core", f"{per_row} x {channel_w:.2f} + {per_row - 2} x {row_gap:.2f} + {window:.2f} = {core_w:.2f} um"
                 f" by 2 x {channel_rows:.2f} + {band:.2f} = {core_h:.2f} um"),
        ("Die", f"{die[2]:.2f} x {die[3]:.2f} um ({die[2] * die[3] / 1e6:.2f} mm2, {die[2] / die[3]:.2f}:1)"),
        ("Top cells (no buffers), flops", f"{count}, {flops}"),
        ("Top cell area with scan, growth", f"{placed_cell_area / 1e6:.3f} mm2, {cell_area / 1e6:.3f} mm2"),
        ("Top core less channels and halos", f"{top_core / 1e6:.3f} mm2, utilization {plan['sizing']['placed_utilization']:.1%}"
                                             f" placed, {plan['sizing']['routed_utilization']:.1%} with growth"),
        ("Lane fences", f"{lane_depth:.2f} x {lane_height:.1f} um for {lane_area:.0f} um2 each"),
    ]
    width = max(len(label) for label, _ in table)
    print(f"{'Quantity':<{width}}  Value")
    print(f"{'-' * width}  {'-' * 60}")
    for label, value in table:
        print(f"{label:<{width}}  {value}")
    return 0


def channel_pin_count(pins, prefix):
    return sum(1 for name in pins if name.startswith(prefix))


if __name__ == "__main__":
    sys.exit(main())
