#!/usr/bin/env python3
# ==============================================================================
# equiv.py  Equivalence of the flow's last netlist with the RTL
# ==============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.realpath(os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref"))
SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist",
         "RM_IHPSG13_1P_256x48_c2_bm_bist"]
LIBERTY = [f"{KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"] + [
    f"{KIT}/sg13g2_sram/lib/{name}_slow_1p08V_125C.lib" for name in SRAMS]
LEFS = [f"{KIT}/sg13g2_stdcell/lef/sg13g2_tech.lef",
        f"{KIT}/sg13g2_stdcell/lef/sg13g2_stdcell.lef"] + [
    f"{KIT}/sg13g2_sram/lef/{name}.lef" for name in SRAMS]

SCAN_OUTPUTS = ["scan_out"]
SCAN_ENABLE = "scan_en"
BLOCK = "puku_channel"

# Each level: design file, clocks, constraints for the hints, and the views of a
# hardened block that its synthesis reads
LEVELS = {
    "top": {
        "design": "design.json",
        "clocks": ["core_clk", "rclk0", "rclk1", "rclk2", "rclk3", "hclk"],
        "sdc": "constraints/puku_rng_func.sdc",
        "routed": "build/flow/routed/puku_rng.v",
        "flow_build": "build/flow",
        "block_libs": ["build/channel/views/puku_channel_slow.lib"],
        "block_lefs": ["build/channel/views/puku_channel.lef"],
        "boxes": [BLOCK],
    },
    "channel": {
        "design": "designs/puku_channel.json",
        "clocks": ["core_clk"],
        "sdc": "constraints/puku_channel_func.sdc",
        "routed": "build/channel/routed/puku_channel.v",
        "flow_build": "build/channel",
        "block_libs": [],
        "block_lefs": [],
        "boxes": [],
    },
}

# Flow order; the last stage that is current is taken
STAGES = ["2_floorplan.odb", "3_place.odb", "4_cts.odb", "5_route.odb", "6_final.odb"]

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
AND_GATE = re.compile(r"^sg13g2_and2_(\d+)$")
REGISTER = re.compile(r"^sg13g2_(s?df|dl|slgcp)")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK"}


def fail(message):
    print(f"EQUIVALENCE FAIL {message}")
    sys.exit(1)


def run(command, log, cwd=None):
    """Run a command into its log and return exit code, seconds and peak GB."""
    start = time.time()
    try:
        with open(log, "w") as output:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd)
            _, status, usage = os.wait4(process.pid, 0)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    process.returncode = os.waitstatus_to_exitcode(status)
    return process.returncode, time.time() - start, usage.ru_maxrss / 1024 / 1024


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def latest_stage(flow_build, top):
    results = os.path.join(flow_build, "orfs", "results", "ihp-sg13g2", top, "base")
    netlist = os.path.join(results, "1_2_yosys.v")
    if not os.path.exists(netlist):
        fail(f"no synthesized netlist in {results}")

    # A stage older than the one before it is left from an earlier run.
    chosen, stamp = None, os.path.getmtime(netlist)
    for stage in STAGES:
        path = os.path.join(results, stage)
        if not os.path.exists(path) or os.path.getmtime(path) < stamp:
            break
        chosen, stamp = path, os.path.getmtime(path)
    if chosen is None:
        fail(f"no stage database in {results} is newer than its netlist")

    database = os.path.join(results, "1_synth.odb")
    if os.path.exists(database) and os.path.getmtime(database) < os.path.getmtime(netlist):
        print(f"note: {database} is older than 1_2_yosys.v, so the layout may hold an earlier netlist")
    return chosen


def write_netlist(design, work):
    netlist = os.path.join(work, "netlist.v")
    if design.endswith(".v"):
        shutil.copyfile(design, netlist)
        return netlist
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as tcl:
        if design.endswith(".def"):
            for lef in LEFS:
                tcl.write(f"read_lef {lef}\n")
            tcl.write(f"read_def {os.path.realpath(design)}\n")
        else:
            tcl.write(f"read_db {os.path.realpath(design)}\n")
        tcl.write(f"write_verilog {netlist}\n")
    log = os.path.join(work, "write_netlist.log")
    code, _, _ = run(["laypnr", "-exit", script], log)
    if code != 0 or not os.path.exists(netlist):
        fail(f"no netlist written from {design}, see {log}")
    return netlist


def remove_outputs(text, names):
    """Take ports off the module header and keep their nets as wires."""
    end = text.index(");")
    header = text[:end]
    for name in names:
        trimmed = re.sub(rf"\b{name}\s*,\s*", "", header, count=1)
        if trimmed == header:
            trimmed = re.sub(rf",\s*{name}\b", "", header, count=1)
        if trimmed == header:
            fail(f"the netlist has no port {name}")
        header = trimmed
    text = header + text[end:]
    for name in names:
        text = re.sub(rf"^(\s*)output(\s+(?:\[\d+:\d+\]\s+)?{name}\s*;)", r"\1wire\2",
                      text, count=1, flags=re.M)
    return text


def tie_block_scan_inputs(text):
    """Tie the scan inputs of every hardened block low, as the RTL does."""
    count = 0

    def tie(match):
        nonlocal count
        count += 1
        return re.sub(r"\.scan_in\s*\(\s*(\{[^{}]*\}|[^()]*?)\s*\)", ".scan_in(2'b00)", match.group(0))

    text = re.sub(r"^\s*%s\s+(\\\S+|\w+)\s*\(.*?\);" % BLOCK, tie, text, flags=re.S | re.M)
    return text, count


# ------------------------------------------------------------------------------
# Planted fault
# ------------------------------------------------------------------------------

def plant_fault(text, wanted):
    """Swap one AND gate for an OR gate, nearest a compared pin first."""
    instances = []
    drives = {}
    readers = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), match.group(2).lstrip("\\")
        pins = dict(PIN.findall(match.group(3)))
        instances.append((name, cell, pins, match.span(1)))
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drives[name] = net
            else:
                readers.setdefault(net, []).append((name, cell, pin))

    def compared_pin(net, depth):
        for name, cell, pin in readers.get(net, []):
            if cell.startswith("RM_"):
                return f"{name}/{pin}"
            if depth < 3 and not REGISTER.match(cell) and name in drives:
                found = compared_pin(drives[name], depth + 1)
                if found:
                    return found
        return None

    # A gate in front of a macro pin shows at once, one in front of a flop
    # only after the checker has traced the flop's fan-out.
    candidates = []
    for name, cell, pins, span in instances:
        if not AND_GATE.match(cell) or (wanted and name != wanted):
            continue
        target = compared_pin(pins.get("X"), 0)
        if target:
            candidates.append((0, name, cell, target, span))
            continue
        flops = [reader for reader, kind, pin in readers.get(pins.get("X"), [])
                 if REGISTER.match(kind) and pin == "D"]
        if flops:
            candidates.append((1, name, cell, f"{flops[0]}/D", span))
    if not candidates:
        fail(f"no AND gate {wanted or ''} on a path to a flop or macro")

    _, name, cell, target, (start, end) = sorted(candidates)[0]
    swapped = cell.replace("and2", "or2")
    print(f"planted fault: {name} ({cell}) is now {swapped}, it feeds {target}")
    return text[:start] + swapped + text[end:]


# ------------------------------------------------------------------------------
# Reference and hints
# ------------------------------------------------------------------------------

def synthesize_stages(files, sdc, work, threads, top, level):
    """Rerun the flow's own synthesis script with its inner stages kept."""
    folder = os.path.join(work, "synth")
    os.makedirs(folder, exist_ok=True)
    file_list = os.path.join(folder, "files.txt")
    with open(file_list, "w") as out:
        out.write("\n".join(files) + "\n")
    stages = os.path.join(work, "in", "stages")
    wrapper = os.path.join(folder, "synth_stages.tcl")
    with open(wrapper, "w") as tcl:
        tcl.write("rename synthesize flow_synthesize\n")
        tcl.write(f"proc synthesize {{args}} {{ flow_synthesize {{*}}$args -stages {stages} }}\n")
        libs = " ".join(os.path.abspath(path) for path in level["block_libs"])
        lefs = " ".join(os.path.abspath(path) for path in level["block_lefs"])
        tcl.write(f"set argv [list {folder} {file_list} {sdc} {threads} {top} {{{libs}}} {{{lefs}}}]\n")
        tcl.write(f"source {os.path.join(ROOT, 'tools', 'synth.tcl')}\n")
    log = os.path.join(folder, "synth.log")
    code, seconds, memory = run(["gatesyn", wrapper], log, cwd=ROOT)
    netlist = os.path.join(folder, f"{top}.v")
    if code != 0 or not os.path.isdir(stages):
        fail(f"synthesis for the hints ended with exit {code}, see {log}")
    print(f"hints: synthesis {seconds:.0f} s, {memory:.2f} GB peak")
    return netlist


def write_reference(top, files, work, threads, boxes):
    reference = os.path.join(work, "in", "ref.v")
    findings = os.path.join(work, "ref.findings")
    command = ["gatesyn", "ref", "--top", top, "-o", reference, "--findings", findings,
               "--threads", str(threads)]
    for lib in LIBERTY:
        command += ["--lib", lib]
    for name in SCAN_OUTPUTS:
        command += ["--remove-port", name]
    for name in boxes:
        command += ["--blackbox", name]
    log = os.path.join(work, "ref.log")
    code, _, _ = run(command + files, log, cwd=ROOT)
    if code != 0 or not os.path.exists(reference):
        fail(f"no reference written, see {log}")
    kinds = [line.split()[0] for line in open(findings) if line.strip()]
    if "stop" in kinds:
        fail(f"the reference stopped, see {findings}")
    for kind in ("x", "z", "undriven", "latch", "full_case", "parallel_case"):
        if kind in kinds:
            print(f"note: the reference holds {kinds.count(kind)} finding(s) of kind {kind}")
    return reference


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

def write_job(work, top, threads, budget, clocks):
    boxes = "in/ref.v.boxes"
    lines = [
        "input_paths:",
        f"  - {quoted(['in/ref.v', boxes])}",
        f"  - {quoted(['in/net.v', boxes])}",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(LIBERTY)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        "control_rule: off" if len(clocks) > 1 else "control_rule: on",
        f"constants: {{{SCAN_ENABLE}: 0}}",
        "hints: ['in/stages']",
        f"threads: {threads}",
        f"budget_wall_s: {budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    job = os.path.join(work, "job.yaml")
    with open(job, "w") as out:
        out.write("\n".join(lines) + "\n")
    return job


def run_cases(args):
    """Check a faulted copy for each case of the level; each must be shown not equal."""
    cases = [case for case in json.load(open(args.cases)) if case["level"] == args.level]
    if not cases:
        fail(f"no case of level {args.level} in {args.cases}")
    missed = 0
    for case in cases:
        command = [sys.executable, os.path.abspath(__file__), "--level", args.level,
                   "--plant-fault", case.get("instance", ""), "--out", os.path.join(args.out or "build/equiv", case["name"]),
                   "--threads", str(args.threads), "--budget", str(args.budget)]
        if args.netlist:
            command += ["--netlist", args.netlist]
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        caught = result.returncode != 0 and re.search(case["caught_by"], result.stdout)
        planted = [line for line in result.stdout.splitlines() if line.startswith(("planted", "verdict"))]
        print(f"CASE {case['name']}: {'caught' if caught else 'MISSED'} ({'; '.join(planted) or 'no verdict'})")
        missed += not caught
    print(f"{len(cases) - missed} passed, {missed} failed")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description="Prove a level's last netlist equal to its RTL.")
    parser.add_argument("--level", choices=sorted(LEVELS), default="top")
    parser.add_argument("--netlist", help="netlist (.v), database (.odb) or DEF to check; the routed one by default")
    parser.add_argument("--flow-build", help="flow build folder whose latest stage is checked")
    parser.add_argument("--sdc")
    parser.add_argument("--design", help="design file that names the RTL")
    parser.add_argument("--plant-fault", nargs="?", const="", metavar="INSTANCE",
                        help="swap an AND gate on a data path for an OR gate in the copy checked")
    parser.add_argument("--out")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1800, help="wall-clock budget in seconds")
    parser.add_argument("--cases", help="run the planted faults of this level in this file and expect each caught")
    args = parser.parse_args()
    level = LEVELS[args.level]

    if args.cases:
        return run_cases(args)

    # Paths given are taken from the caller's folder, defaults from the checkout
    for name, default in (("netlist", None), ("flow_build", None), ("design", level["design"]),
                          ("sdc", level["sdc"]), ("out", f"build/equiv/{args.level}")):
        value = getattr(args, name)
        setattr(args, name, os.path.abspath(value) if value else default)
    os.chdir(ROOT)
    if not os.path.exists(args.design):
        fail(f"missing {args.design}")
    design = json.load(open(args.design))
    top, files = design["top"], design["files"]
    for path in files + [args.sdc] + LIBERTY + level["block_libs"] + level["block_lefs"]:
        if not os.path.exists(path):
            fail(f"missing {path}")

    # The checker refuses paths through links and inputs in its own folder.
    work = os.path.realpath(args.out)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(work, "in"))

    # Netlist under check
    if args.netlist:
        source = args.netlist
    elif args.flow_build:
        source = latest_stage(args.flow_build, top)
    else:
        source = level["routed"]
    if not os.path.exists(source):
        fail(f"missing {source}")
    print(f"level {args.level}, netlist {source}")
    text = open(write_netlist(source, work)).read()
    text = remove_outputs(text, SCAN_OUTPUTS)
    if level["boxes"]:
        # The top stitches its chains through the channels' scan inputs after
        # synthesis. The channel reads them only in shift, so they are tied low
        # as in the RTL and the box pins are compared in functional mode.
        text, count = tie_block_scan_inputs(text)
        print(f"{count} copies of {BLOCK} are black boxes, their scan inputs tied low")
        if count == 0:
            fail(f"the netlist holds no {BLOCK}")
    if args.plant_fault is not None:
        text = plant_fault(text, args.plant_fault)
    with open(os.path.join(work, "in", "net.v"), "w") as out:
        out.write(text)

    # Reference and hints
    # Synthesis of the top reads the channel as a cell, so its RTL stays out of
    # the hints and stays in the reference, where it is a black box.
    hint_files = files
    if level["boxes"]:
        listing = subprocess.run([sys.executable, "flow/rtl_files.py"] + [f"--block={name}" for name in level["boxes"]],
                                 stdout=subprocess.PIPE, text=True)
        hint_files = listing.stdout.split()
        if listing.returncode != 0 or not hint_files:
            fail("no file list for the top without its blocks")
    hinted = synthesize_stages(hint_files, args.sdc, work, args.threads, top, level)
    flow_netlist = os.path.join(os.path.dirname(os.path.dirname(level["routed"])), "synth", f"{top}.v")
    if os.path.exists(flow_netlist) and open(flow_netlist).read() != open(hinted).read():
        print(f"note: the hints come from a synthesis that differs from {flow_netlist}")
    write_reference(top, files, work, args.threads, level["boxes"])

    # Proof
    job = write_job(work, top, args.threads, args.budget, level["clocks"])
    log = os.path.join(work, "eqcheck.out")
    code, seconds, memory = run(["eqcheck", "--config", job], log, cwd=work)
    verdict = [line.split("Verdict: ", 1)[1].strip() for line in open(log) if "Verdict: " in line]
    summary = verdict[-1] if verdict else f"no verdict, exit {code}"
    figures = f"{seconds:.0f} s, {memory:.2f} GB peak, log {log}"
    print(f"verdict: {summary}")
    if code != 0:
        for line in open(log):
            if "Found difference for" in line or "suspect:" in line:
                print(line.split("] ", 3)[-1].rstrip())
        fail(f"{args.level} {os.path.basename(source)}, exit {code} ({figures})")
    print(f"EQUIVALENCE PASS {args.level} {os.path.basename(source)} ({figures})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
