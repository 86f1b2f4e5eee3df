#!/usr/bin/env python3
# ==============================================================================
# run.py  Clock insertion delay and skew from routed parasitics
# ==============================================================================

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flat_timing"))
import layout

SCRIPT = os.path.join("tests", "clock_tree", "measure.tcl")
CHANNEL = re.compile(r"^(g_channel\[\d+\]\.u_channel)/")

# Insertion and skew limits in ns; hclk has none and is reported.
LIMITS = {
    "core_clk": (3.0, 0.6),
    "rclk0":    (2.7, 0.5),
    "rclk1":    (2.7, 0.5),
    "rclk2":    (2.7, 0.5),
    "rclk3":    (2.7, 0.5),
    "hclk":     None,
}


# ------------------------------------------------------------------------------
# Judging
# ------------------------------------------------------------------------------

def level(pin):
    match = CHANNEL.match(pin)
    return match.group(1) if match else "top"


def judge(rows, paths, corner):
    rows, channels, unannotated = layout.split_rows(rows)
    clocks = []
    sinks = collections.defaultdict(list)
    registers = []
    for row in rows:
        if row[0] == "clock" and len(row) == 2:
            clocks.append(row[1])
        elif row[0] == "sink" and len(row) == 5:
            sinks[row[1]].append((row[3], layout.number(row[4], f"arrival at {row[3]}")))
        elif row[0] == "register" and len(row) == 2:
            registers.append(row[1])
        else:
            raise layout.MeasureError(f"unreadable row {row}")

    lines = []
    failures = set()
    notes = []
    for clock in list(LIMITS) + [name for name in clocks if name not in LIMITS]:
        limit = LIMITS.get(clock)
        pins = sinks.get(clock, [])
        if clock not in clocks or not pins:
            failures.add(f"{corner}:{clock}:missing")
            lines.append((clock, len(pins), 0, None, None, limit, "FAIL no clock or no sinks"))
            continue
        early = min(pins, key=lambda pin: pin[1])
        late = max(pins, key=lambda pin: pin[1])
        insertion = late[1]
        skew = late[1] - early[1]
        macros = sum(1 for pin in pins if pin[0].endswith("/A_CLK"))
        verdict = []
        if limit and insertion > limit[0]:
            failures.add(f"{corner}:{clock}:insertion")
            verdict.append("insertion")
        if limit and skew > limit[1]:
            failures.add(f"{corner}:{clock}:skew")
            verdict.append("skew")
        result = "FAIL " + " and ".join(verdict) if verdict else ("pass" if limit else "reported")
        lines.append((clock, len(pins), macros, insertion, skew, limit, result))
        notes.append(f"{clock}: latest {late[0]} {late[1]:.3f} ns, earliest {early[0]} {early[1]:.3f} ns")

    # Every copy of the channel must show the same number of core_clk sinks.
    places = collections.Counter(level(pin) for pin, _ in sinks.get("core_clk", []))
    copies = {place: count for place, count in places.items() if place != "top"}
    problems = layout.check_channels(channels, paths)
    if problems or set(copies) != set(channels) or len(set(copies.values())) > 1:
        failures.add(f"{corner}:channels")
        notes.extend(problems)
        notes.append("core_clk sinks by channel: " + ", ".join(f"{place} {count}" for place, count in sorted(copies.items())))
    notes.append(f"core_clk sinks: {places.get('top', 0)} at the top, "
                 f"{sum(copies.values())} in {len(copies)} channels")

    counts = collections.Counter(pin for pins in sinks.values() for pin, _ in pins)
    unclocked = [pin for pin in registers if pin not in counts]
    shared = [pin for pin, count in counts.items() if count > 1]
    for place in ("top", "channel"):
        found = [pin for pin in unclocked if (level(pin) == "top") == (place == "top")]
        if found:
            failures.add(f"{corner}:unclocked:{place}")
            notes.append(f"{len(found)} register clock pins at the {place} reached by no clock, first {found[:3]}")
    if shared:
        failures.add(f"{corner}:shared")
        notes.append(f"{len(shared)} register clock pins reached by more than one clock, first {shared[:3]}")
    if unannotated:
        failures.add(f"{corner}:annotation")
        notes.append(f"{len(unannotated)} loaded nets without parasitics, first {unannotated[:3]}")
    if not registers:
        raise layout.MeasureError("no register clock pins listed")
    return lines, failures, notes, spread(sinks.get("core_clk", []))


def spread(pins):
    """Earliest, mean and latest core_clk arrival at each channel copy and at the top's own sinks."""
    arrivals = collections.defaultdict(list)
    for pin, arrival in pins:
        arrivals[level(pin)].append(arrival)
    return [(place, len(values), min(values), sum(values) / len(values), max(values))
            for place, values in sorted(arrivals.items(), key=lambda item: (item[0] == "top", item[0]))]


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def corner_report(corner, lines, notes, places):
    text = [f"{corner.capitalize()} corner", "",
            f"{'Clock':<9} {'Sinks':>6} {'Macros':>6} {'Insertion (ns)':>15} {'Limit':>6} {'Skew (ns)':>10} {'Limit':>6}  Result"]
    for clock, count, macros, insertion, skew, limit, result in lines:
        measured = f"{insertion:>15.3f} {limit[0] if limit else '':>6} {skew:>10.3f} {limit[1] if limit else '':>6}" \
            if insertion is not None else f"{'':>15} {'':>6} {'':>10} {'':>6}"
        text.append(f"{clock:<9} {count:>6} {macros:>6} {measured}  {result}")
    text.append("")
    text.append(f"core_clk arrival at each channel and at the top's own sinks, {corner} corner (ns)")
    text.append(f"{'Sinks of':<24} {'Count':>6} {'Earliest':>9} {'Mean':>9} {'Latest':>9} {'Spread':>9}")
    for place, count, early, mean, late in places:
        text.append(f"{place:<24} {count:>6} {early:>9.3f} {mean:>9.3f} {late:>9.3f} {late - early:>9.3f}")
    channels = [row for row in places if row[0] != "top"]
    if channels:
        means = [row[3] for row in channels]
        text.append(f"{'channel means':<24} {'':>6} {min(means):>9.3f} {sum(means) / len(means):>9.3f} "
                    f"{max(means):>9.3f} {max(means) - min(means):>9.3f}")
    text.append("")
    text.extend(notes)
    text.append("")
    return text


def figures(corner, lines, places):
    text = []
    for clock, _, _, insertion, skew, _, _ in lines:
        if insertion is not None:
            text.append(f"FIGURE clock_insertion_{clock}_{corner}_ns {insertion:.3f}")
            text.append(f"FIGURE clock_skew_{clock}_{corner}_ns {skew:.3f}")
    spreads = [late - early for place, _, early, _, late in places if place != "top"]
    if spreads:
        text.append(f"FIGURE clock_channel_spread_{corner}_ns {max(spreads):.3f}")
    return text


def run(args, corners, paths_of, out):
    """One timer session for each corner, each with that corner's libraries and parasitics."""
    text = []
    tail = []
    failures = set()
    for corner in corners:
        paths = paths_of(corner)
        rows = layout.measure(SCRIPT, args, paths, os.path.join(out, f"clock_sinks_{corner}.tsv"), corner)
        lines, found, notes, places = judge(rows, paths, corner)
        notes = [f"{key:<16} {value}" for key, value in sorted(paths.items()) if value] + notes
        text += corner_report(corner, lines, notes, places)
        tail += figures(corner, lines, places)
        failures |= found
    text += tail
    text.append("CLOCK TREE " + ("PASS" if not failures else "FAIL " + " ".join(sorted(failures))))
    open(os.path.join(out, "clock_tree.txt"), "w").write("\n".join(text) + "\n")
    print("\n".join(text))
    return failures


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    layout.add_arguments(parser, "clock_tree")
    parser.add_argument("--corners", default="slow,fast")
    args = parser.parse_args()

    try:
        os.chdir(layout.ROOT)
        corners = args.corners.split(",")
        for corner in corners:
            if corner not in layout.CORNERS:
                raise layout.MeasureError(f"unknown corner {corner}")
        clean_paths = {corner: layout.inputs(args, corner) for corner in corners}
        failures = run(args, corners, lambda corner: dict(clean_paths[corner]), args.out)
        if not args.faults:
            sys.exit(1 if failures else 0)

        # Faults are planted at each corner that one of them names, in one copy per corner.
        faults = json.load(open(args.faults))
        planted = set()
        for corner in sorted({fault.get("corner", "slow") for fault in faults}):
            folder = os.path.join(args.out, f"planted_{corner}")
            os.makedirs(folder, exist_ok=True)
            mine = [fault for fault in faults if fault.get("corner", "slow") == corner]
            copy = layout.plant(mine, clean_paths.get(corner) or layout.inputs(args, corner), folder)
            planted |= run(args, [corner], lambda _: dict(copy), folder)
        sys.exit(0 if layout.check_faults(faults, failures, planted) else 1)
    except (layout.MeasureError, OSError, ValueError) as error:
        layout.fail("CLOCK TREE", str(error))


if __name__ == "__main__":
    main()
