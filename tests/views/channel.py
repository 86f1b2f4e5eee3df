#!/usr/bin/env python3
# ==============================================================================
# channel.py  Channel views compared with the channel's layout
# ==============================================================================

import argparse
import fnmatch
import json
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check
from check import CheckError, Report

CELL = "puku_channel"
MODES = ("func", "shift")
CORNERS = tuple(check.CORNERS)

# Compared port groups, each in both modes. scan_en is left free in the views
# and held by case analysis in either mode, so it has no layout figure. Neither
# the layout nor the model gives a setup or hold figure at core_rst_n, whose
# paths end in recovery and removal checks.
GROUPS = (
    ("sample",       ("in_*",),                                            "input"),
    ("register_in",  ("reg_sel", "reg_write", "reg_addr*", "reg_wdata*"),  "input"),
    ("scan_in",      ("scan_in*",),                                        "input"),
    ("register_out", ("reg_ack", "reg_rdata*", "irq"),                     "output"),
    ("tap",          ("tap_*",),                                           "output"),
    ("turnaround",   ("ta_*",),                                            "output"),
    ("scan_out",     ("scan_out*",),                                       "output"),
)
SAMPLES = (("in_word[0]", "setup"), ("reg_addr[3]", "hold"), ("scan_in[0]", "setup"),
           ("ta_phase[0]", "late"), ("tap_i[0]", "early"), ("scan_out[1]", "late"))

SIGNAL_PIN_LAYER = "Metal2"

# A larger figure is the more pessimistic one, but for the earliest output.
PESSIMISTIC = {"setup": max, "hold": max, "late": max, "early": min}


def view_paths(args):
    """The channel's views and the layout they are compared with. Delivered
    views (a folder with lef/, lib/, spef/ and sdc/) bring their own netlist,
    parasitics of each corner and constraint copies."""
    delivered = os.path.isdir(os.path.join(args.views, "lib"))
    models = os.path.join(args.views, "lib") if delivered else args.views
    paths = {
        "lef": os.path.join(args.views, "lef", f"{CELL}.lef") if delivered else os.path.join(args.views, f"{CELL}.lef"),
        "netlist": os.path.join(args.views, "verilog", f"{CELL}.v") if delivered
        else os.path.join(args.routed, f"{CELL}.v"),
        "def": os.path.join(args.routed, f"{CELL}.def"),
    }
    for corner in CORNERS:
        paths[f"lib:{corner}"] = os.path.join(models, f"{CELL}_{corner}.lib")
        # The flow's own extraction of each corner, where it writes one, since
        # its final SPEF keeps the platform's via resistance.
        corner_spef = os.path.join(args.routed, f"{CELL}_{corner}.spef")
        paths[f"spef:{corner}"] = os.path.join(args.views, "spef", f"{CELL}_{corner}.spef") if delivered \
            else corner_spef if os.path.isfile(corner_spef) else os.path.join(args.routed, f"{CELL}.spef")
    for mode in MODES:
        paths[f"sdc:{mode}"] = os.path.join("constraints", f"{CELL}_{mode}.sdc")
        if delivered:
            paths[f"copy:{mode}"] = os.path.join(args.views, "sdc", f"{CELL}_{mode}.sdc")
    missing = [path for key, path in paths.items() if not key.startswith("lib:") and not os.path.isfile(path)]
    if missing:
        raise CheckError(f"missing inputs: {' '.join(missing)}")
    return paths


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for pattern in patterns)


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

def start_sessions(paths, out, threads, masters):
    """The layout's port figures in each mode at each corner, and each mode's
    constraints as the timer reads them."""
    inputs = " ".join(pattern for _, patterns, direction in GROUPS if direction == "input" for pattern in patterns)
    outputs = " ".join(pattern for _, patterns, direction in GROUPS if direction == "output" for pattern in patterns)
    jobs = {}
    for mode in MODES:
        for corner in CORNERS:
            name = f"reference_{mode}_{corner}"
            jobs[name] = ("sta", os.path.join(check.HERE, "reference.tcl"), {
                "CHECK_TOP": CELL,
                "CHECK_LIBERTY": " ".join(check.corner_libraries(corner, masters)),
                "CHECK_NETLIST": os.path.abspath(paths["netlist"]),
                "CHECK_SPEF": os.path.abspath(paths[f"spef:{corner}"]),
                "CHECK_SDC": os.path.abspath(paths[f"sdc:{mode}"]),
                "CHECK_INPUTS": inputs, "CHECK_OUTPUTS": outputs,
                "CHECK_ANNOTATION": os.path.join(out, f"annotation_{mode}_{corner}.txt"),
                "CHECK_TABLE": os.path.join(out, f"{name}.tsv")}, os.path.join(out, f"{name}.log"))
        for key, name in ((f"sdc:{mode}", f"sdc_{mode}"), (f"copy:{mode}", f"sdc_{mode}_copy")):
            if key not in paths:
                continue
            jobs[name] = ("sta", os.path.join(check.HERE, "sdc.tcl"), {
                "CHECK_TOP": CELL,
                "CHECK_LIBERTY": " ".join(check.corner_libraries("slow", masters)),
                "CHECK_NETLIST": os.path.abspath(paths["netlist"]), "CHECK_SDC": os.path.abspath(paths[key]),
                "CHECK_WRITTEN": os.path.join(out, f"{name}.sdc")}, os.path.join(out, f"{name}.log"))
    return check.run_all(jobs, threads)


def layout_figures(report, out):
    references = {}
    for corner in CORNERS:
        annotation = open(os.path.join(out, f"annotation_func_{corner}.txt")).read()
        counts = [int(number) for number in re.findall(r"Found (\d+) ", annotation)]
        unannotated = re.findall(r"^\s+(\S+)$", annotation, re.M)
        report.check(len(counts) == 2 and not any(counts) and not unannotated, f"spef:annotation:{corner}",
                     f"{sum(counts)} drivers without parasitics or with part of them"
                     + (f": {' '.join(unannotated[:3])}" if unannotated else ""))
        for mode in MODES:
            rows = check.read_table(os.path.join(out, f"reference_{mode}_{corner}.tsv"))
            references[(mode, corner)] = check.figures(rows)

    # The model is timed once for both modes, so its port table holds every
    # port and clock that either mode times.
    ports = {}
    for (mode, corner), found in references.items():
        for (port, kind), (clock, value) in found.items():
            if value is not None and clock != "none":
                ports[(port, kind)] = clock
    return references, ports


def merged_surroundings(out, path):
    """Derates, drivers and loads of the functional constraints as read, which
    both modes share."""
    check.surroundings(os.path.join(out, "sdc_func.sdc"), path)
    shift = os.path.join(out, "surroundings_shift.sdc")
    check.surroundings(os.path.join(out, "sdc_shift.sdc"), shift)
    if open(path).read() != open(shift).read():
        raise CheckError("the two modes' constraints differ in derates, drivers or loads")


# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

def die_size(def_file):
    dbu = None
    for line in open(def_file):
        words = line.split()
        if words[:1] == ["UNITS"]:
            dbu = float(words[3])
        elif words[:1] == ["DIEAREA"] and dbu:
            x0, y0, x1, y1 = (float(words[index]) / dbu for index in (2, 3, 6, 7))
            return x1 - x0, y1 - y0
        elif words[:1] == ["COMPONENTS"]:
            break
    raise CheckError(f"{def_file} has no UNITS or DIEAREA")


def netlist_ports(path):
    text = open(path).read()
    header = re.search(r"module\s+%s\s*\((.*?)\);" % CELL, text, re.S)
    if not header:
        raise CheckError(f"{path} has no module {CELL}")
    ports = set()
    for direction, high, low, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
        if high:
            ports.update(f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1))
        else:
            ports.add(name)
    return ports


def check_abstract(report, view, size, ports):
    width, height = view["size"]
    report.check(abs(width - size[0]) < check.EPSILON and abs(height - size[1]) < check.EPSILON, "lef:outline",
                 f"SIZE {width:.2f} x {height:.2f} um, {view['class']}, routed die {size[0]:.2f} x {size[1]:.2f} um")

    signals = {name: pin for name, pin in view["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in view["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    report.check(set(signals) == ports, "lef:pins",
                 f"{len(signals)} signal pins, {len(ports)} ports in the netlist"
                 + (f", differing: {' '.join(sorted(set(signals) ^ ports)[:4])}" if set(signals) != ports else ""))

    # Every signal pin faces the centre band, which is one edge of the outline.
    edges = {}
    for name, pin in signals.items():
        for edge in check.pin_edge(pin["shapes"], width, height) or {"inside"}:
            edges.setdefault(edge, []).append(name)
    report.check(len(edges) == 1 and "inside" not in edges, "lef:pins",
                 "pins on " + ", ".join(f"{edge} ({len(names)})" for edge, names in sorted(edges.items())))

    # The top reaches every signal pin on one layer
    layers = {}
    for name, pin in signals.items():
        for layer, _ in pin["shapes"]:
            layers.setdefault(layer, set()).add(name)
    report.check(set(layers) == {SIGNAL_PIN_LAYER}, "lef:pins",
                 "signal pins on " + ", ".join(f"{layer} ({len(names)})" for layer, names in sorted(layers.items()))
                 + f", wanted on {SIGNAL_PIN_LAYER}")

    report.check(set(supplies) == {"VDD", "VSS"}, "lef:supply", f"supply pins {' '.join(sorted(supplies))}")
    for name, pin in supplies.items():
        layers = {layer for layer, _ in pin["shapes"]}
        report.check(layers == {"Metal5"}, "lef:supply", f"{name} ({pin['use']}): {len(pin['shapes'])} shapes "
                     f"on {' '.join(sorted(layers))}")

    above = [rect for pin in view["pins"].values() for layer, rect in pin["shapes"]
             if layer in (check.SUPPLY_LAYER, check.CHIP_LAYER)] + \
        [rect for layer, rect in view["obstructions"] if layer in (check.SUPPLY_LAYER, check.CHIP_LAYER)]
    report.check(not above, "lef:top_layers", f"{len(above)} shapes on {check.SUPPLY_LAYER} or {check.CHIP_LAYER}")

    outline = (0.0, 0.0, width, height)
    for layer in check.SIGNAL_LAYERS:
        rects = [rect for name, rect in view["obstructions"] if name == layer]
        rects += [rect for pin in view["pins"].values() for name, rect in pin["shapes"] if name == layer]
        covered = check.union_area(rects, outline) / (width * height)
        report.check(covered > 0.99, "lef:obstructions",
                     f"{layer}: {100 * covered:.2f}% of the outline blocked or pin")
    return set(signals)


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

def model_figures(corner, model, out, ports, surroundings_file):
    text = open(model).read()
    liberty_ports, pins = check.liberty_ports(text, CELL)
    wrapper = os.path.join(out, f"views_top_{corner}.v")
    check.write_wrapper(liberty_ports, wrapper, CELL)
    ports_file = os.path.join(out, f"ports_{corner}.tsv")
    open(ports_file, "w").write("".join(f"{port}\t{kind}\t{clock}\n" for (port, kind), clock in sorted(ports.items())))
    table = os.path.join(out, f"model_{corner}.tsv")
    environment = {"CHECK_CELL_LIBERTY": check.corner_libraries(corner, [])[0], "CHECK_MODEL": os.path.abspath(model),
                   "CHECK_WRAPPER": wrapper, "CHECK_PORTS": ports_file, "CHECK_SURROUNDINGS": surroundings_file,
                   "CHECK_TABLE": table}
    check.session("sta", os.path.join(check.HERE, "model.tcl"), environment, os.path.join(out, f"model_{corner}.log"))
    return check.read_table(table), pins, check.library_name(text)


def compare(report, corner, references, model, quiet):
    """The model must be no more optimistic than the layout in either mode, and
    within the tolerance of the mode that binds."""
    tolerance = check.TOLERANCE_NS
    lines = []
    for group, patterns, _ in GROUPS:
        for side, kinds in check.SIDES.items():
            keys = sorted({key for mode in MODES for key in references[(mode, corner)]
                           if matches(key[0], patterns) and key[1] in kinds}
                          | {key for key in model if matches(key[0], patterns) and key[1] in kinds})
            worst = 0.0
            worst_key = None
            problems = []
            optimistic = {mode: [] for mode in MODES}
            compared = 0
            for key in keys:
                port, kind = key
                layout = {mode: references[(mode, corner)].get(key, (None, None))[1] for mode in MODES}
                measured = [value for value in layout.values() if value is not None]
                got = model.get(key, (None, None))[1]
                if not measured and got is None:
                    continue
                if got is None:
                    problems.append(f"{port} {kind} only in the layout")
                    continue
                if not measured:
                    problems.append(f"{port} {kind} only in the model")
                    continue
                compared += 1
                binding = PESSIMISTIC[kind](measured)
                if abs(got - binding) >= abs(worst):
                    worst = got - binding
                    worst_key = key
                for mode, value in layout.items():
                    if value is None:
                        continue
                    short = value - got if PESSIMISTIC[kind] is max else got - value
                    if short > tolerance:
                        optimistic[mode].append(f"{port} {kind} {1000 * short:.1f} ps")
            ok = compared > 0 and not problems and abs(worst) <= tolerance
            report.check(ok, f"liberty:{corner}:{group}:{side}",
                         f"{compared} figures, worst model - binding mode {1000 * worst:+.1f} ps"
                         + (f" ({worst_key[0]} {worst_key[1]})" if worst_key else "")
                         + f", within {1000 * tolerance:.0f} ps" + (f"; {problems[0]}" if problems else ""))
            for mode in MODES:
                report.check(not optimistic[mode], f"liberty:{corner}:{mode}:{group}:{side}",
                             f"{len(optimistic[mode])} figures more optimistic than the layout in {mode}"
                             + (f", first {optimistic[mode][0]}" if optimistic[mode] else ""))
    for port, kind in SAMPLES:
        got = model.get((port, kind), (None, None))[1]
        values = [references[(mode, corner)].get((port, kind), (None, None))[1] for mode in MODES]
        if got is not None:
            shown = "  ".join(f"{mode} {value:7.3f} ns" if value is not None else f"{mode}       -   "
                              for mode, value in zip(MODES, values))
            lines.append(f"      {corner:<5} {port:<13} {kind:<6} {shown}  model {got:7.3f} ns")
    if not quiet:
        print("\n".join(lines))


def check_models(report, paths, out, references, ports, surroundings_file, lef_pins, corners=CORNERS):
    for corner in corners:
        model = paths[f"lib:{corner}"]
        if not os.path.isfile(model):
            report.check(False, f"liberty:{corner}:library", f"no model {model}")
            for group, _, _ in GROUPS:
                for side in check.SIDES:
                    report.check(False, f"liberty:{corner}:{group}:{side}", f"no model {model}")
            continue
        rows, pins, library = model_figures(corner, model, out, ports, surroundings_file)
        wanted = f"{CELL}_{corner}"
        report.check(library == wanted, f"liberty:{corner}:library", f"library {library}, expected {wanted}")
        report.check(pins == lef_pins, f"liberty:{corner}:pins", f"{len(pins)} pins, {len(lef_pins)} in the LEF"
                     + (f", differing: {' '.join(sorted(pins ^ lef_pins)[:4])}" if pins != lef_pins else ""))
        compare(report, corner, references, check.figures(rows), report.quiet)


# ------------------------------------------------------------------------------
# Whole check and planted faults
# ------------------------------------------------------------------------------

def run_checks(paths, out, threads):
    report = Report()
    _, instances = check.read_netlist(paths["netlist"])
    masters = {master for master, _ in instances.values() if master.startswith("RM_IHPSG13_")}
    logs = start_sessions(paths, out, threads, masters)
    references, ports = layout_figures(report, out)

    # Delivered constraint copies read as the project's own constraints do
    for mode in MODES:
        if f"copy:{mode}" in paths:
            check.check_sdc(report, mode, [os.path.join(out, f"sdc_{mode}{origin}.sdc") for origin in ("", "_copy")],
                            [logs[f"sdc_{mode}{origin}"] for origin in ("", "_copy")])
    surroundings_file = os.path.join(out, "surroundings.sdc")
    merged_surroundings(out, surroundings_file)

    view = check.read_abstract(paths["lef"], out, CELL)
    lef_pins = check_abstract(report, view, die_size(paths["def"]), netlist_ports(paths["netlist"]))
    check_models(report, paths, out, references, ports, surroundings_file, lef_pins)
    return report, {"references": references, "ports": ports, "surroundings": surroundings_file,
                    "lef_pins": lef_pins, "view": view}


def plant(fault, paths, out, clean):
    report = Report(quiet=True)
    out = os.path.join(out, "planted")
    os.makedirs(out, exist_ok=True)
    kind = fault["kind"]
    if kind in ("lef_shape", "lef_move_pin", "lef_layer"):
        lines = open(paths["lef"]).read().splitlines()
        if kind == "lef_shape":
            at = next(index for index, line in enumerate(lines) if line.strip() == "OBS")
            lines[at + 1:at + 1] = [f"    LAYER {fault['layer']} ;",
                                    "     RECT  " + " ".join(str(v) for v in fault["rect"]) + " ;"]
        else:
            start = next(index for index, line in enumerate(lines) if line.split()[:2] == ["PIN", fault["pin"]])
            word, text = ("RECT", "        RECT  " + " ".join(str(v) for v in fault.get("rect", []))) \
                if kind == "lef_move_pin" else ("LAYER", f"        LAYER {fault.get('layer')}")
            for index in range(start, len(lines)):
                if lines[index].split()[:1] == [word]:
                    lines[index] = text + " ;"
                    break
        planted = os.path.join(out, "planted.lef")
        open(planted, "w").write("\n".join(lines) + "\n")
        check_abstract(report, check.read_abstract(planted, out, CELL), die_size(paths["def"]),
                       netlist_ports(paths["netlist"]))
    elif kind in ("liberty_arc", "liberty_missing", "liberty_swap"):
        corner = fault["corner"]
        key = f"lib:{corner}"
        planted = os.path.join(out, f"planted_{corner}.lib")
        if kind == "liberty_arc":
            open(planted, "w").write(check.plant_arc(open(paths[key]).read(), fault["pin"], fault["timing_type"],
                                                     fault["offset_ns"]))
        elif kind == "liberty_swap":
            # The swapped view keeps its own figures under the name that is wanted.
            text = open(paths[f"lib:{fault['from_corner']}"]).read()
            text = re.sub(r"^(\s*library\s*\(\s*\"?)[^\")\s]+", r"\g<1>" + f"{CELL}_{corner}", text, count=1, flags=re.M)
            open(planted, "w").write(text)
        elif os.path.exists(planted):
            os.remove(planted)
        faulted = dict(paths, **{key: planted})
        check_models(report, faulted, out, clean["references"], clean["ports"], clean["surroundings"],
                     clean["lef_pins"], [corner])
    else:
        raise CheckError(f"unknown fault kind {kind}")
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default=os.path.join("build", "channel", "views"))
    parser.add_argument("--routed", default=os.path.join("build", "channel", "routed"))
    parser.add_argument("--out", default=os.path.join("build", "measure", "views"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timer", help="timer that takes OpenROAD's commands, in place of the open tools")
    parser.add_argument("--faults", help="plant these faults in copies; each must be caught")
    args = parser.parse_args()
    check.TIMER = args.timer or None

    try:
        os.chdir(check.ROOT)
        if os.path.isdir(args.out):
            shutil.rmtree(args.out)
        os.makedirs(args.out)
        paths = view_paths(args)
        report, clean = run_checks(paths, args.out, args.threads)
        failed = sorted(report.failures)
        if not args.faults:
            print(f"failed checks: {' '.join(failed)}" if failed else "VIEWS PASS")
            return 1 if failed else 0

        faults = json.load(open(args.faults))
        caught = 0
        for fault in faults:
            planted = plant(fault, paths, args.out, clean)
            label = fault["caught_by"]
            ok = label not in report.failures and label in planted.failures
            caught += ok
            print(f"{'caught' if ok else 'MISSED'}  {fault['kind']:<15} by {label}"
                  + (", which fails without the fault too" if label in report.failures else "")
                  + (f": {planted.details[label]}" if label in planted.details else ""))
        print(f"faults caught: {caught} of {len(faults)}")
        return 0 if caught == len(faults) else 1
    except (CheckError, OSError, ValueError, KeyError, StopIteration, subprocess.TimeoutExpired) as error:
        print(f"FAIL  {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
