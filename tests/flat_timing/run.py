#!/usr/bin/env python3
# ==============================================================================
# run.py  Flat setup and hold across both levels
# ==============================================================================

import argparse
import collections
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout

SCRIPT = os.path.join("tests", "flat_timing", "timing.tcl")
MODES = ("func", "shift")
PATH_COUNT = 10


# ------------------------------------------------------------------------------
# Judging
# ------------------------------------------------------------------------------

def judge(mode, corner, rows, paths, sdc_read):
    rows, found, unannotated = layout.split_rows(rows)
    summary = {}
    worst = collections.defaultdict(list)
    boundary = collections.defaultdict(list)
    for row in rows:
        if row[0] == "summary" and len(row) == 5:
            summary[row[1]] = (layout.number(row[2], f"{row[1]} slack"), layout.number(row[3], f"{row[1]} total"),
                               int(row[4]))
        elif row[0] in ("worst", "boundary") and len(row) == 8:
            path = (layout.number(row[3], f"slack to {row[6]}"), row[4], row[5], row[6], row[7])
            if row[0] == "worst":
                worst[row[1]].append(path)
            else:
                boundary[(row[1], row[2])].append(path)
        else:
            raise layout.MeasureError(f"unreadable row {row}")

    failures = set()
    notes = []
    label = f"{mode}:{corner}"
    for side in ("setup", "hold"):
        if side not in summary:
            raise layout.MeasureError(f"{label}: no {side} summary")
        if summary[side][0] < 0:
            failures.add(f"{label}:{side}")
    problems = layout.check_channels(found, paths)
    if problems:
        failures.add("channels")
        notes.extend(problems)
    # The worst path through each copy's pins, one for each side
    crossing_paths = {side: [min(boundary[(side, channel)]) for channel in found if boundary[(side, channel)]]
                      for side in ("setup", "hold")}
    missing = [f"{side} {channel}" for side in ("setup", "hold") for channel in found if not boundary[(side, channel)]]
    if missing:
        failures.add(f"{label}:boundary")
        notes.append(f"{label}: no path through the pins of {', '.join(missing)}")
    for side in ("setup", "hold"):
        for channel in found:
            if boundary[(side, channel)] and min(boundary[(side, channel)])[0] < 0:
                failures.add(f"{label}:{side}:{channel}")
    boundary = crossing_paths
    if unannotated:
        failures.add("annotation")
        notes.append(f"{label}: {len(unannotated)} loaded nets without parasitics, first {unannotated[:3]}")
    wrong = layout.check_derates(sdc_read)
    if wrong:
        failures.add("derate")
        notes.append(f"{label}: derates not 5% early and late: {', '.join(wrong)}")
    return {"summary": summary, "worst": worst, "boundary": boundary, "channels": found}, failures, notes


def crossing(path):
    return path[2] != path[4]


def report(results, failures, notes, sources, out):
    text = ["Flat timing of the assembled layout", ""]
    text.extend(f"{name:<22} {path}" for name, path in sources)
    text.append("")
    text.append(f"{'Mode':<6} {'Corner':<6} {'WNS (ns)':>9} {'TNS (ns)':>10} {'Failing':>8} "
                f"{'Hold (ns)':>10} {'Hold TNS':>9} {'Failing':>8}  Result")
    for (mode, corner), result in sorted(results.items()):
        setup, hold = result["summary"]["setup"], result["summary"]["hold"]
        mine = sorted(label for label in failures if label.startswith(f"{mode}:{corner}:"))
        text.append(f"{mode:<6} {corner:<6} {setup[0]:>9.3f} {setup[1]:>10.3f} {setup[2]:>8} "
                    f"{hold[0]:>10.3f} {hold[1]:>9.3f} {hold[2]:>8}  {'FAIL ' + ' '.join(mine) if mine else 'pass'}")

    for (mode, corner), result in sorted(results.items()):
        for side in ("setup", "hold"):
            text.append("")
            text.append(f"Worst {side} paths, {mode}, {corner}")
            text.append(f"  {'Slack (ns)':>10}  {'From':<24} {'To':<24} Endpoint")
            for slack, start, start_level, end, end_level in sorted(result["worst"][side])[:PATH_COUNT]:
                text.append(f"  {slack:>10.3f}  {start_level:<24} {end_level:<24} {end}")
            text.append(f"Worst {side} path through each channel's pins, {mode}, {corner}")
            for slack, start, start_level, end, end_level in sorted(result["boundary"][side]):
                kind = "crosses" if start_level != end_level else "inside"
                text.append(f"  {slack:>10.3f}  {start_level:<24} {end_level:<24} {kind:<8} {start} -> {end}")

    text.append("")
    text.extend(notes)
    for (mode, corner), result in sorted(results.items()):
        text.append(f"FIGURE flat_setup_{mode}_{corner}_ns {result['summary']['setup'][0]:.3f}")
        text.append(f"FIGURE flat_tns_{mode}_{corner}_ns {result['summary']['setup'][1]:.3f}")
        text.append(f"FIGURE flat_hold_{mode}_{corner}_ns {result['summary']['hold'][0]:.3f}")
        crossing_paths = [path for side in ("setup", "hold") for path in result["boundary"][side] if crossing(path)]
        if crossing_paths:
            text.append(f"FIGURE flat_boundary_{mode}_{corner}_ns {min(path[0] for path in crossing_paths):.3f}")
    text.append("FLAT TIMING " + ("PASS" if not failures else "FAIL " + " ".join(sorted(failures))))
    open(os.path.join(out, "flat_timing.txt"), "w").write("\n".join(text) + "\n")
    print("\n".join(text))


def run(args, runs, paths_of, out):
    results = {}
    failures = set()
    notes = []
    sources = []
    for mode, corner in runs:
        paths = paths_of(corner)
        paths["sdc"] = layout.SDC[mode]
        if not os.path.isfile(paths["sdc"]):
            raise layout.MeasureError(f"missing input {paths['sdc']}")
        for key, value in sorted(paths.items()):
            name = f"{key} ({corner})" if key.endswith("spef") else f"{key} ({mode})" if key == "sdc" else key
            if value and (name, value) not in sources:
                sources.append((name, value))
        table = os.path.join(out, f"{mode}_{corner}.tsv")
        rows = layout.measure(SCRIPT, args, paths, table, corner, {"PATH_COUNT": str(PATH_COUNT)})
        results[(mode, corner)], found, found_notes = judge(mode, corner, rows, paths,
                                                            os.path.splitext(table)[0] + ".sdc")
        failures |= found
        notes.extend(found_notes)
        if not any(line.startswith(f"{mode} constraints:") for line in notes):
            derates, uncertainty = layout.sdc_settings(os.path.splitext(table)[0] + ".sdc")
            notes.append(f"{mode} constraints: derate early {derates.get(('early', 'cell_delay'))} late "
                         f"{derates.get(('late', 'cell_delay'))}; uncertainty " + ", ".join(
                             f"{clock} {side[1:] if side else 'both'} {value}" for side, value, clock in uncertainty))
    report(results, failures, notes, sorted(sources), out)
    return failures


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    layout.add_arguments(parser, "flat_timing")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default="slow,fast")
    args = parser.parse_args()

    try:
        os.chdir(layout.ROOT)
        runs = [(mode, corner) for mode in args.modes.split(",") for corner in args.corners.split(",")]
        for mode, corner in runs:
            if mode not in layout.SDC or corner not in layout.CORNERS:
                raise layout.MeasureError(f"unknown mode or corner {mode} {corner}")
        clean_paths = {corner: layout.inputs(args, corner) for corner in {corner for _, corner in runs}}
        failures = run(args, runs, lambda corner: dict(clean_paths[corner]), args.out)
        if not args.faults:
            sys.exit(1 if failures else 0)

        # Each fault is timed in the one mode and corner that its case names.
        faults = json.load(open(args.faults))
        caught = 0
        for index, fault in enumerate(faults):
            folder = os.path.join(args.out, f"planted_{index}")
            os.makedirs(folder, exist_ok=True)
            corner = fault["corner"]
            planted = layout.plant([fault], layout.inputs(args, corner), folder)
            found = run(args, [(fault["mode"], corner)], lambda _: dict(planted), folder)
            label = fault["caught_by"]
            ok = label not in failures and label in found
            caught += ok
            print(f"{'caught' if ok else 'MISSED'}  {fault['kind']} {fault.get('level', 'top')} {fault['cell']} "
                  f"by {label}" + (", which fails without the fault too" if label in failures else ""))
        print(f"faults caught: {caught} of {len(faults)}")
        sys.exit(0 if caught == len(faults) else 1)
    except (layout.MeasureError, OSError, ValueError, KeyError) as error:
        layout.fail("FLAT TIMING", str(error))


if __name__ == "__main__":
    main()
