#!/usr/bin/env python3
# ==============================================================================
# check.py  Placed layout against the floorplan and scan targets
# ==============================================================================

import argparse
import collections
import fnmatch
import json
import math
import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LEF = os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")
CHANNEL = "puku_channel"

SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SUPPLY_LAYERS = SIGNAL_LAYERS + ("TopMetal1",)
# The top's own cells and SRAMs over its core less the channels and their
# keep-outs, at placement. The band of the stand-in trial of run 15 placed at
# 61.4% and routed with no violation.
UTILIZATION_CEILING = 66.0
UTILIZATION_BELOW_ESTIMATE = 2.0
BRANCH_UNIT = re.compile(r"^g_channel_reset\[\d+\]\.u_branch$")
ASPECT_RANGE = (1.8, 2.2)
WINDOW_MIN = 130.0

# The outline is held to what the channel rows and the band need: four
# channels a row with 20 um between them, the south window at its minimum or
# at one Metal2 track a pin, and the band of the plan. A site and a row of
# rounding are allowed, so that an outline one channel pitch wider fails.
ROW_GAP = 20.16
SOUTH_PINS_PER_TRACK = 0.48
WINDOW_HALO = 20.0
DIE_MARGIN = (5.28, 7.56)
SITE = (0.48, 3.78)
# A core chain carries a whole channel chain (1,726 flops) and a sixteenth of
# the top's core flops (283), so the limit of about 2,000 is read as 2,100.
CHAIN_MAX = 2100
BUFFER_DEPTH = 64
EPSILON = 0.001
ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}


# ------------------------------------------------------------------------------
# LEF and DEF reading
# ------------------------------------------------------------------------------

def read_lef(path, masters):
    name = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            masters[name] = {"size": (0.0, 0.0), "pins": {}, "pin_y": []}
        elif name and words[0] == "SIZE":
            masters[name]["size"] = (float(words[1]), float(words[3]))
        elif name and words[0] == "PIN":
            pin = words[1]
            masters[name]["pins"][pin] = "INPUT"
        elif name and words[0] == "DIRECTION" and pin:
            masters[name]["pins"][pin] = words[1]
        elif name and words[0] == "RECT" and pin and masters[name]["pins"].get(pin) != "INOUT":
            masters[name]["pin_y"].append((float(words[2]) + float(words[4])) / 2)
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return masters


def clean(name):
    return name.replace("\\", "")


def read_def(path):
    layout = {"components": {}, "pins": {}, "nets": {}, "special_layers": collections.Counter()}
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                layout["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                layout["die"] = [float(words[i]) for i in (2, 3, 6, 7)]
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement += words
        if statement[-1] != ";":
            continue
        parse_statement(layout, section, statement)
        statement = []
    return layout


def parse_statement(layout, section, words):
    if words[0] != "-":
        return
    name = clean(words[1])
    if section == "COMPONENTS":
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                layout["components"][name] = {"master": words[2], "x": float(words[i + 2]),
                                              "y": float(words[i + 3]), "orient": words[i + 5]}
                break
        else:
            layout["components"][name] = {"master": words[2], "x": None, "y": None, "orient": None}
    elif section == "PINS":
        pin = {"layer": None, "x": None, "y": None, "special": "SPECIAL" in words}
        for i, word in enumerate(words):
            if word == "LAYER":
                pin["layer"] = words[i + 1]
            elif word in ("PLACED", "FIXED"):
                pin["x"], pin["y"] = float(words[i + 2]), float(words[i + 3])
        layout["pins"][name] = pin
    elif section == "NETS":
        ends = []
        for match in re.finditer(r"\( (\S+) (\S+) \)", " ".join(words)):
            ends.append((clean(match.group(1)), match.group(2)))
        layout["nets"][name] = ends
    elif section == "SPECIALNETS":
        for i, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "SHIELD") and i + 1 < len(words):
                layout["special_layers"][words[i + 1]] += 1


# ------------------------------------------------------------------------------
# Planted faults for the bad case
# ------------------------------------------------------------------------------

def plant(layout, masters, faults):
    dbu = layout["dbu"]
    components = layout["components"]

    def macro_of(unit):
        return next(n for n in sorted(components) if n.startswith(unit + ".") and is_macro(components[n]["master"]))

    for fault in faults:
        kind = fault["kind"]
        if kind == "orient":
            components[macro_of(fault["unit"])]["orient"] = fault["orient"]
        elif kind == "move_pin":
            pin = layout["pins"][fault["pin"]]
            pin["x"], pin["y"] = fault["x"] * dbu, fault["y"] * dbu
        elif kind == "into_keep_out":
            macro = components[macro_of(fault["unit"])]
            width = masters[macro["master"]]["size"][0]
            cell = next(n for n in sorted(components) if components[n]["master"].startswith("sg13g2_inv"))
            components[cell]["x"] = macro["x"] + width * dbu / 2
            components[cell]["y"] = macro["y"] - 5 * dbu
        elif kind == "supply_layer":
            layout["special_layers"][fault["layer"]] += 1
        elif kind == "cut_link":
            flop = sorted(n for n in components if components[n]["master"].startswith("sg13g2_sdf"))[fault["flop"]]
            for ends in layout["nets"].values():
                if (flop, "SCD") in ends:
                    ends.remove((flop, "SCD"))
                    break
        elif kind == "skip_channel":
            channel = f"g_channel[{fault['channel']}].u_channel"
            pin = f"scan_in[{fault['chain']}]"
            inner = net_of_end(layout, (channel, f"scan_out[{fault['chain']}]"))
            for ends in layout["nets"].values():
                if (channel, pin) in ends:
                    ends.remove((channel, pin))
                    ends.extend(e for e in layout["nets"][inner] if e != (channel, f"scan_out[{fault['chain']}]"))
                    break
            layout["nets"][inner] = [(channel, f"scan_out[{fault['chain']}]")]
        elif kind == "move_cell":
            name = next(n for n in sorted(components) if n.startswith(fault["unit"] + "."))
            components[name]["x"], components[name]["y"] = fault["x"] * dbu, fault["y"] * dbu
        elif kind == "wide_outline":
            width = masters[CHANNEL]["size"][0]
            layout["die"][2] += (width + ROW_GAP) * dbu
        elif kind == "ungate_output":
            gate = f"scan_out_gate_{fault['chain']}"
            for ends in layout["nets"].values():
                if (gate, "B") in ends:
                    ends.remove((gate, "B"))
                    break


def net_of_end(layout, end):
    return next(net for net, ends in layout["nets"].items() if end in ends)


def is_macro(master):
    return master.startswith("RM_IHPSG13") or master == CHANNEL


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

class Report:
    def __init__(self, quiet=False):
        self.failures = []
        self.quiet = quiet

    def check(self, ok, label, detail):
        if not self.quiet:
            print(f"{'pass' if ok else 'FAIL'}  {label:<13} {detail}")
        if not ok:
            self.failures.append(label)


def check_outline(report, layout, plan):
    dbu = layout["dbu"]
    die = [v / dbu for v in layout["die"]]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    report.check(ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1], "outline",
                 f"{width:.1f} x {height:.1f} um, {width * height / 1e6:.2f} mm2, {aspect:.2f}:1")
    window = plan["window"]["width"]
    report.check(window >= WINDOW_MIN, "window", f"south pin window {window:.1f} um (at least {WINDOW_MIN:.0f})")


def check_utilization(report, layout, masters, plan):
    dbu = layout["dbu"]
    die = [v / dbu for v in layout["die"]]
    channel_w, channel_h = masters[CHANNEL]["size"]
    rows = math.ceil(channel_h / SITE[1] - 1e-6) * SITE[1]
    per_row = plan["channels"] // 2
    south = next(group["count"] for group in plan["pins"] if group["edge"] == "south")
    window = max(WINDOW_MIN, south * SOUTH_PINS_PER_TRACK + 2 * WINDOW_HALO)
    width = per_row * channel_w + (per_row - 2) * ROW_GAP + window + 2 * DIE_MARGIN[0]
    band = plan["band"][1] - plan["band"][0]
    height = 2 * rows + band + 2 * DIE_MARGIN[1]
    ok = die[2] - die[0] <= width + SITE[0] + EPSILON and die[3] - die[1] <= height + SITE[1] + EPSILON
    report.check(ok, "utilization", f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um against"
                 f" {width:.2f} x {height:.2f} um from the channel rows, the window and a band of {band:.2f} um")

    area = 0.0
    for cell in layout["components"].values():
        master = masters.get(cell["master"])
        if master and cell["master"] != CHANNEL and not cell["master"].startswith("sg13g2_fill"):
            area += master["size"][0] * master["size"][1]
    percent = 100 * area / plan["sizing"]["top_core_um2"]
    least = 100 * plan["sizing"]["placed_utilization"] - UTILIZATION_BELOW_ESTIMATE
    report.check(least <= percent <= UTILIZATION_CEILING, "utilization",
                 f"{percent:.1f}% of the core less the channels (from {least:.1f}% to {UTILIZATION_CEILING:.0f}%)")
    return percent


def macro_boxes(layout, masters):
    boxes = {}
    for name, cell in layout["components"].items():
        if is_macro(cell["master"]):
            width, height = masters[cell["master"]]["size"]
            boxes[name] = (cell["x"] / layout["dbu"], cell["y"] / layout["dbu"], width, height)
    return boxes


def check_macros(report, layout, masters, plan):
    boxes = macro_boxes(layout, masters)
    core = plan["core"]
    centre_y = (core[1] + core[3]) / 2
    for entry in plan["macros"]:
        found = [n for n in boxes if n.startswith(entry["unit"] + ".")
                 and layout["components"][n]["master"] == entry["master"]]
        if len(found) != 1:
            report.check(False, "macro", f"{entry['role']} SRAM of {entry['unit']}: {len(found)} found")
            continue
        name = found[0]
        x, y, width, height = boxes[name]
        orient = ORIENT.get(layout["components"][name]["orient"], "?")
        pin_y = sum(masters[entry["master"]]["pin_y"]) / len(masters[entry["master"]]["pin_y"])
        pins_low = pin_y < height / 2
        pins_face = ("south" if pins_low else "north") if orient == "R0" else ("north" if pins_low else "south")
        inside = core[0] - 1e-3 <= x and x + width <= core[2] + 1e-3 and core[1] - 1e-3 <= y <= core[3] - height + 1e-3
        if entry["role"] == "channel":
            wanted = "south" if y + height / 2 > centre_y else "north"
        else:
            wanted = entry["pins"]
        at_place = abs(x - entry["x"]) < 0.01 and abs(y - entry["y"]) < 0.01
        report.check(pins_face == wanted and inside and at_place, "macro",
                     f"{name} {orient} at ({x:.2f}, {y:.2f}), pins face {pins_face}")
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            overlap = a[0] < b[0] + b[2] and b[0] < a[0] + a[2] and a[1] < b[1] + b[3] and b[1] < a[1] + a[3]
            if overlap:
                report.check(False, "macro", f"{first} overlaps {second}")


def check_keepouts(report, layout, masters, plan):
    halo = plan["halo"]
    boxes = macro_boxes(layout, masters)
    dbu = layout["dbu"]
    offenders = []
    for name, cell in layout["components"].items():
        # The diodes at the channels' input pins stand in the keep-out on
        # purpose, and so do the fill cells that join their NWells.
        if is_macro(cell["master"]) or cell["x"] is None or cell["master"] == "sg13g2_antennanp":
            continue
        if name.startswith("channel_diode_fill_") and cell["master"] == "sg13g2_fill_1":
            continue
        width, height = masters[cell["master"]]["size"]
        x, y = cell["x"] / dbu, cell["y"] / dbu
        for macro, (mx, my, mw, mh) in boxes.items():
            reach = halo - EPSILON
            if x < mx + mw + reach and mx - reach < x + width and y < my + mh + reach and my - reach < y + height:
                offenders.append(f"{name} in the keep-out of {macro}")
                break
    report.check(not offenders, "keep-out",
                 f"{len(offenders)} cells within {halo:.0f} um of a macro" + (f", first {offenders[0]}" if offenders else ""))


def check_fences(report, layout, masters, plan):
    dbu = layout["dbu"]
    for region in plan["regions"]:
        x0, y0, x1, y1 = region["box"]
        members = outside = 0
        for name, cell in layout["components"].items():
            if not name.startswith(region["unit"] + ".") or cell["x"] is None:
                continue
            members += 1
            width, height = masters[cell["master"]]["size"]
            x, y = cell["x"] / dbu, cell["y"] / dbu
            if x < x0 - EPSILON or x + width > x1 + EPSILON or y < y0 - EPSILON or y + height > y1 + EPSILON:
                outside += 1
        report.check(members > 0 and outside == 0, "fences",
                     f"{region['unit']}: {members} cells, {outside} outside {x0:.1f} {y0:.1f} {x1:.1f} {y1:.1f}")


def check_pins(report, layout, plan):
    dbu = layout["dbu"]
    die = [v / dbu for v in layout["die"]]
    signal_pins = {n: p for n, p in layout["pins"].items() if not p["special"]}
    claimed = set()
    for group in plan["pins"]:
        names = [n for n in signal_pins if any(fnmatch.fnmatchcase(n, p.replace("[", "[[]")) for p in group["patterns"])]
        wrong = []
        for name in names:
            pin = signal_pins[name]
            x, y = pin["x"] / dbu, pin["y"] / dbu
            if group["edge"] == "west":
                along, edge_ok = y, x - die[0] < 1.0
            elif group["edge"] == "east":
                along, edge_ok = y, die[2] - x < 1.0
            else:
                along, edge_ok = x, y - die[1] < 1.0
            if not (edge_ok and group["start"] <= along <= group["end"] and pin["layer"] == group["layer"]):
                wrong.append(name)
        claimed.update(names)
        report.check(len(names) == group["count"] and not wrong, "pins",
                     f"{group['group']}: {len(names)} of {group['count']} on the {group['edge']} edge "
                     f"from {group['start']:.1f} to {group['end']:.1f} um" + (f", outside: {' '.join(wrong[:4])}" if wrong else ""))
    stray = sorted(set(signal_pins) - claimed)
    report.check(not stray, "pins", f"{len(stray)} ports in no window" + (f": {' '.join(stray[:6])}" if stray else ""))
    layers = {p["layer"] for p in signal_pins.values()}
    report.check(layers <= set(SIGNAL_LAYERS), "layers", f"signal pins on {' '.join(sorted(layers))}")


def check_layers(report, layout, config):
    low = re.search(r"MIN_ROUTING_LAYER\s*=\s*(\S+)", config)
    high = re.search(r"MAX_ROUTING_LAYER\s*=\s*(\S+)", config)
    routing = [low.group(1) if low else None, high.group(1) if high else None]
    report.check(all(layer in SIGNAL_LAYERS for layer in routing), "layers",
                 f"signal routing from {routing[0]} to {routing[1]}")
    used = set(layout["special_layers"])
    report.check(used <= set(SUPPLY_LAYERS), "layers", f"grid on {' '.join(sorted(used))}")
    supply_pins = {p["layer"] for p in layout["pins"].values() if p["special"]}
    report.check(supply_pins == {"TopMetal1"}, "layers", f"supply pins on {' '.join(sorted(supply_pins))}")


def read_channel_chains(path):
    """Flops in each of the channel's own chains, from its flow's report."""
    lengths = {}
    if path and os.path.exists(path):
        for line in open(path):
            match = re.match(r"chain\s+(\d+)\s.*\s(\d+)\s+flops", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def check_chains(report, layout, masters, plan, channel_lengths):
    nets = layout["nets"]
    components = layout["components"]
    net_of = {}
    for net, ends in nets.items():
        for end in ends:
            net_of[end] = net

    def driver(net):
        for instance, pin in nets.get(net, []):
            if instance == "PIN":
                return ("PIN", pin)
            master = masters.get(components.get(instance, {}).get("master"), {"pins": {}})
            if master["pins"].get(pin) == "OUTPUT":
                return (instance, pin)
        return None

    def clock_root(instance):
        net = net_of.get((instance, "CLK"))
        for _ in range(64):
            source = driver(net) if net else None
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = components[source[0]]["master"]
            if "gcp" in master:
                net = net_of.get((source[0], "CLK"))
            elif master.startswith("sg13g2_buf"):
                net = net_of.get((source[0], "A"))
            else:
                return None
        return None

    scan_flops = {n for n, c in components.items() if c["master"].startswith("sg13g2_sdf")}
    plain = [n for n, c in components.items() if re.match(r"sg13g2_df", c["master"])]
    report.check(not plain, "chains", f"{len(scan_flops)} scan flops, {len(plain)} flops without scan")

    # A link ends on a flop's scan input or on a channel's scan input.
    loads = collections.defaultdict(list)
    for net, ends in nets.items():
        for instance, pin in ends:
            if pin == "SCD" or (pin.startswith("scan_in[") and components.get(instance, {}).get("master") == CHANNEL):
                loads[net].append((instance, pin))

    # Repair may buffer a link deep inside a wide net's tree, so a link is
    # followed through buffers.
    def scan_loads(net):
        found, nets_to_visit = [], [net]
        for _ in range(BUFFER_DEPTH):
            following = []
            for visit in nets_to_visit:
                found += loads.get(visit, [])
                for instance, pin in nets.get(visit, []):
                    if instance != "PIN" and pin == "A" and components[instance]["master"].startswith("sg13g2_buf"):
                        following.append(net_of.get((instance, "X")))
            nets_to_visit = [n for n in following if n]
            if not nets_to_visit:
                break
        return found

    def past_buffers(net, forward):
        for _ in range(BUFFER_DEPTH):
            ends = nets.get(net, [])
            buffers = [i for i, p in ends if i != "PIN" and components[i]["master"].startswith("sg13g2_buf")
                       and p == ("A" if forward else "X")]
            if not buffers:
                return net
            net = net_of.get((buffers[0], "X" if forward else "A"))
        return net

    # A flop's output can feed several repair buffers, and any of them may
    # lead on to the scan output.
    def reaches(net, target):
        nets_to_visit = [net]
        for _ in range(BUFFER_DEPTH):
            if target in nets_to_visit:
                return True
            nets_to_visit = [net_of.get((i, "X")) for visit in nets_to_visit for i, p in nets.get(visit, [])
                             if i != "PIN" and p == "A" and components[i]["master"].startswith("sg13g2_buf")]
            if not nets_to_visit:
                return False
        return False

    # Every net that scan_en reaches through its buffer tree
    enable_nets = set()
    pending = [net_of.get(("PIN", "scan_en"))]
    while pending:
        net = pending.pop()
        if net is None or net in enable_nets:
            continue
        enable_nets.add(net)
        for instance, pin in nets.get(net, []):
            if instance != "PIN" and pin == "A" and components[instance]["master"].startswith("sg13g2_buf"):
                pending.append(net_of.get((instance, "X")))
    domains = plan["core_chains"] * ["core_clk"] + [f"rclk{n}" for n in range(plan["lanes"])] + ["hclk"]
    per_channel = plan["core_chains"] // plan["channels"]
    report.check(len(channel_lengths) == per_channel, "chains",
                 f"{len(channel_lengths)} channel chains of {per_channel} known from the channel's report")
    seen = set()
    used_segments = set()
    for chain, domain in enumerate(domains):
        net = past_buffers(net_of.get(("PIN", f"scan_in[{chain}]")), True)
        out_net = past_buffers(net_of.get(("PIN", f"scan_out[{chain}]")), False)

        # Each chain leaves through an AND gate that scan_en opens, so that the
        # port stays low in functional mode.
        gates = [i for i, p in nets.get(out_net, []) if i != "PIN" and p == "X"
                 and components[i]["master"].startswith("sg13g2_and2")]
        gated = len(gates) == 1 and net_of.get((gates[0], "B")) in enable_nets
        if gated:
            out_net = net_of.get((gates[0], "A"))
        order = []
        segments = []
        while net and not reaches(net, out_net) and len(order) <= len(scan_flops):
            nexts = [end for end in scan_loads(net) if end[0] not in seen and end not in used_segments]
            if len(nexts) != 1:
                break
            instance, pin = nexts[0]
            if pin == "SCD":
                order.append(instance)
                seen.add(instance)
                net = net_of.get((instance, "Q"))
            else:
                segments.append(nexts[0])
                used_segments.add(nexts[0])
                net = net_of.get((instance, pin.replace("scan_in", "scan_out")))
        complete = bool(order) and reaches(net, out_net)
        roots = collections.Counter(clock_root(flop) for flop in order)
        last = order[-1] if order else ""
        first_stage = re.search(r"\.stage1(\[|\$|$)", last) is not None

        # Core chain k passes channel k / 2, its chain k % 2, between top flops.
        if chain < plan["core_chains"]:
            wanted = [(f"g_channel[{chain // per_channel}].u_channel", f"scan_in[{chain % per_channel}]")]
        else:
            wanted = []
        through = segments == wanted
        inner = sum(channel_lengths.get(int(pin[8:-1]), 0) for _, pin in segments)
        length = len(order) + inner
        ok = (complete and gated and through and set(roots) == {domain} and length <= CHAIN_MAX
              and not first_stage)
        report.check(ok, "chains", f"chain {chain}: {len(order)} top flops"
                     + (f" and {inner} in {' '.join(i + ' ' + p for i, p in segments)}" if segments else "")
                     + f" on {', '.join(str(r) for r in roots) or 'none'}"
                     + ("" if complete else ", broken before scan_out") + ("" if gated else ", scan_out not gated by scan_en")
                     + ("" if through else ", not through its channel chain")
                     + (", ends on a first stage" if first_stage else "")
                     + (f", {length} flops in all" if length > CHAIN_MAX else ""))
    report.check(seen == scan_flops, "chains", f"{len(scan_flops - seen)} scan flops on no chain")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def run_checks(layout, masters, plan, config, channel_lengths, quiet=False):
    report = Report(quiet)
    check_outline(report, layout, plan)
    check_utilization(report, layout, masters, plan)
    check_macros(report, layout, masters, plan)
    check_keepouts(report, layout, masters, plan)
    check_fences(report, layout, masters, plan)
    check_pins(report, layout, plan)
    check_layers(report, layout, config)
    check_chains(report, layout, masters, plan, channel_lengths)
    return sorted(set(report.failures))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/flow/placed.def")
    parser.add_argument("--plan", default="build/flow/floorplan/floorplan.json", help="floorplan.json of the run")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--channel-chains", default="build/channel/reports/scan_chains.txt",
                        help="the channel flow's scan chain report")
    parser.add_argument("--faults", help="plant these faults; each must turn its passing check into a failing one")
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    masters = read_lef(CELL_LEF, {})
    for master in {m["master"] for m in plan["macros"]}:
        read_lef(plan["lefs"][master], masters)
    config = open(args.config).read()
    channel_lengths = read_channel_chains(args.channel_chains)

    if not args.faults:
        failed = run_checks(read_def(args.def_file), masters, plan, config, channel_lengths)
        print(f"failed checks: {' '.join(failed)}" if failed else "floorplan and scan targets met")
        return 1 if failed else 0

    # A fault counts as caught only where its check passes on the layout as placed.
    faults = json.load(open(args.faults))
    clean = run_checks(read_def(args.def_file), masters, plan, config, channel_lengths, quiet=True)
    layout = read_def(args.def_file)
    plant(layout, masters, faults)
    planted = run_checks(layout, masters, plan, config, channel_lengths)
    caught = missed = 0
    for fault in faults:
        label = fault["caught_by"]
        ok = label not in clean and label in planted
        print(f"{'caught' if ok else 'MISSED'}  {fault['kind']:<14} by {label}"
              + (", which fails without the fault too" if label in clean else ""))
        caught += ok
        missed += not ok
    print(f"{caught} passed, {missed} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
