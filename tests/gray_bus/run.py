#!/usr/bin/env python3
# ==============================================================================
# run.py  Gray pointer bus delay and skew from routed parasitics
# ==============================================================================

import argparse
import collections
import json
import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flat_timing"))
import layout

SCRIPT = os.path.join("tests", "gray_bus", "measure.tcl")
DELAY_LIMIT = 6.0
SKEW_LIMIT = 1.0
BUSES = (("write", "wr"), ("read", "rd"))


# ------------------------------------------------------------------------------
# Judging
# ------------------------------------------------------------------------------

def judge(rows, lanes, bits, corner):
    """Return one line per bus, the set of failure labels and notes."""
    rows, _, unannotated = layout.split_rows(rows)
    sources = collections.defaultdict(list)
    captures = collections.defaultdict(list)
    paths = collections.defaultdict(list)
    for row in rows:
        kind = row[0]
        if kind not in ("source", "capture", "path") or len(row) < 5:
            raise layout.MeasureError(f"unreadable row {row}")
        key = (row[1], int(row[2]), int(row[3]))
        if kind == "source":
            sources[key].append(row[4])
        elif kind == "capture":
            captures[key].append(row[4])
        else:
            if len(row) != 7:
                raise layout.MeasureError(f"unreadable row {row}")
            clock = layout.number(row[4], f"{key} launch clock arrival")
            start = layout.number(row[5], f"{key} path start")
            arrival = layout.number(row[6], f"{key} data arrival")
            paths[key].append((arrival - start, clock + arrival - start))

    lines = []
    bit_lines = []
    failures = set()
    for bus, short in BUSES:
        for lane in range(lanes):
            label = f"{corner}:{short}{lane}"
            problems = []
            delays = []
            arrivals = []
            for bit in range(bits):
                key = (bus, lane, bit)
                for what, found in (("pointer register", sources), ("first stage", captures), ("timed path", paths)):
                    if len(found[key]) != 1:
                        problems.append(f"bit {bit}: {len(found[key])} {what}s")
                if len(paths[key]) == 1:
                    delays.append(paths[key][0][0])
                    arrivals.append(paths[key][0][1])
                    bit_lines.append((f"{short}{lane}", bit, paths[key][0][0], paths[key][0][1]))
            extra = sorted(key[2] for key in set(sources) | set(captures) if key[:2] == (bus, lane) and key[2] >= bits)
            if extra:
                problems.append(f"bits beyond the pointer width: {extra}")

            if problems:
                failures.add(f"{label}:missing")
                lines.append((f"{short}{lane}", len(delays), math.nan, math.nan, "FAIL " + "; ".join(problems)))
                continue
            delay = max(delays)
            skew = max(arrivals) - min(arrivals)
            verdict = []
            if delay > DELAY_LIMIT:
                failures.add(f"{label}:delay")
                verdict.append("delay")
            if skew > SKEW_LIMIT:
                failures.add(f"{label}:skew")
                verdict.append("skew")
            lines.append((f"{short}{lane}", len(delays), delay, skew,
                          "FAIL " + " and ".join(verdict) if verdict else "pass"))

    notes = []
    if unannotated:
        failures.add(f"{corner}:annotation")
        notes.append(f"{len(unannotated)} loaded nets without parasitics, first {unannotated[:3]}")
    return lines, bit_lines, failures, notes


def corner_report(corner, lines, bit_lines, notes):
    text = [f"{corner.capitalize()} corner", "",
            f"{'Bus':<5} {'Bits':>4} {'Delay (ns)':>11} {'Skew (ns)':>10}  Result",
            f"{'':<5} {'':>4} {'<= ' + format(DELAY_LIMIT, '.1f'):>11} {'<= ' + format(SKEW_LIMIT, '.1f'):>10}"]
    for label, count, delay, skew, verdict in lines:
        text.append(f"{label:<5} {count:>4} {delay:>11.3f} {skew:>10.3f}  {verdict}")
    text.extend(notes)
    text.append("")
    text.append(f"{'Bus':<5} {'Bit':>4} {'Delay (ns)':>11} {'Arrival (ns)':>13}")
    for label, bit, delay, arrival in bit_lines:
        text.append(f"{label:<5} {bit:>4} {delay:>11.3f} {arrival:>13.3f}")
    text.append("")
    return text


def figures(corner, lines):
    measured = [line for line in lines if not math.isnan(line[2])]
    if not measured:
        return []
    return [f"FIGURE gray_bus_delay_{corner}_ns {max(line[2] for line in measured):.3f}",
            f"FIGURE gray_bus_skew_{corner}_ns {max(line[3] for line in measured):.3f}"]


def run(args, corners, paths_of, out, lanes, bits):
    """One timer session for each corner, each with that corner's libraries and parasitics."""
    text = []
    tail = []
    failures = set()
    for corner in corners:
        paths = paths_of(corner)
        rows = layout.measure(SCRIPT, args, paths, os.path.join(out, f"gray_bus_{corner}.tsv"), corner)
        lines, bit_lines, found, notes = judge(rows, lanes, bits, corner)
        notes = [f"{key:<16} {value}" for key, value in sorted(paths.items()) if value] + notes
        text += corner_report(corner, lines, bit_lines, notes)
        tail += figures(corner, lines)
        failures |= found
    text += tail
    text.append("GRAY BUS " + ("PASS" if not failures else "FAIL " + " ".join(sorted(failures))))
    open(os.path.join(out, "gray_bus.txt"), "w").write("\n".join(text) + "\n")
    print("\n".join(text))
    return failures


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    layout.add_arguments(parser, "gray_bus")
    parser.add_argument("--corners", default="slow,fast")
    args = parser.parse_args()

    try:
        os.chdir(layout.ROOT)
        lanes = layout.rtl_constant(os.path.join(layout.ROOT, "rtl", "puku_pkg.sv"), "LANES")
        depth = layout.rtl_constant(os.path.join(layout.ROOT, "rtl", "puku_lane_rx.sv"), "DEPTH")
        # A pointer has one bit more than the buffer address.
        bits = depth.bit_length()
        corners = args.corners.split(",")
        for corner in corners:
            if corner not in layout.CORNERS:
                raise layout.MeasureError(f"unknown corner {corner}")
        clean_paths = {corner: layout.inputs(args, corner) for corner in corners}
        failures = run(args, corners, lambda corner: dict(clean_paths[corner]), args.out, lanes, bits)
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
            planted |= run(args, [corner], lambda _: dict(copy), folder, lanes, bits)
        sys.exit(0 if layout.check_faults(faults, failures, planted) else 1)
    except (layout.MeasureError, OSError, ValueError) as error:
        layout.fail("GRAY BUS", str(error))


if __name__ == "__main__":
    main()
