#!/usr/bin/env python3
# ==============================================================================
# latency.py  Release latency run on the final netlist
# ==============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import time

from scan_shift import MODELS, run_cases, write_netlist

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
sys.path.insert(0, os.path.join(ROOT, "tests", "ta_latency"))
import netlist as gates

NETLIST = os.path.join("build", "flow", "routed", "puku_rng.v")
CHANNEL_NETLIST = os.path.join("build", "channel", "routed", "puku_channel.v")
CHANNEL_DESIGN = os.path.join("designs", "puku_channel.json")
RUN = "+test=latency"
TIME_LIMIT_S = 900


def fail(message):
    print(f"LATENCY FAIL {message}")
    sys.exit(1)


def bench_constant(path, name):
    match = re.search(r"localparam\s+(?:int|real)\s+" + name + r"\s*=\s*([\d.]+)\s*;", open(path).read())
    if not match:
        fail(f"{name} not found in {path}")
    return float(match.group(1))


def figure(lines, name):
    for line in lines:
        words = line.split()
        if words[:2] == ["FIGURE", name] and len(words) == 3:
            return float(words[2])
    return None


def main():
    parser = argparse.ArgumentParser(description="Release latency over 20 resets on a netlist.")
    parser.add_argument("--netlist", default=NETLIST, help="netlist (.v), database (.odb) or DEF of the top")
    parser.add_argument("--channel-netlist", default=CHANNEL_NETLIST,
                        help="netlist of the channel; empty for a single level")
    parser.add_argument("--channel-rtl", action="store_true",
                        help="simulate the channel from its RTL in place of its netlist")
    parser.add_argument("--delay-register", metavar="REGISTER",
                        help="plant a fault: make this register a two-stage delay in a copy")
    parser.add_argument("--cases", help="run every planted fault of this file and expect each caught")
    parser.add_argument("--out", default="build/measure/latency")
    args = parser.parse_args()

    if args.cases:
        options = ["--netlist", args.netlist, "--channel-netlist", args.channel_netlist]
        return run_cases(args.cases, options + (["--channel-rtl"] if args.channel_rtl else []), args.out)

    design = json.load(open("design.json"))
    bench = design["bench"]
    runs = [index for index, plusargs in enumerate(bench["plusargs"]) if plusargs.split()[0] == RUN]
    if len(runs) != 1:
        fail(f"the bench lists {len(runs)} runs named {RUN}")
    plusargs = bench["plusargs"][runs[0]].split()
    period_ns = design["clocks"][0]["period_ns"]
    rounds = int(bench_constant("tb/puku_tb_pkg.sv", "LATENCY_ROUNDS"))
    spread_limit = bench_constant("tb/puku_tb_regs.sv", "LATENCY_SPREAD_CYCLES")
    latency_limit = bench_constant("tb/puku_tb_regs.sv", "LATENCY_LIMIT_CYCLES")
    # The channel's RTL stands in for its netlist only when asked.
    channel = []
    if args.channel_rtl:
        if not os.path.exists(CHANNEL_DESIGN):
            fail(f"missing {CHANNEL_DESIGN}")
        channel = [name for name in json.load(open(CHANNEL_DESIGN))["files"] if not name.endswith("puku_pkg.sv")]
    elif args.channel_netlist:
        channel = [args.channel_netlist]
    for path in [args.netlist, "rtl/puku_pkg.sv"] + channel + MODELS + bench["files"]:
        if not os.path.exists(path):
            fail(f"missing {path}")
    os.makedirs(args.out, exist_ok=True)
    print(f"design {args.netlist}")
    for name in channel:
        print(f"channel {name}")

    # Netlist
    netlist = write_netlist(args.netlist, args.out)
    if args.delay_register:
        try:
            cells = gates.read_liberty(gates.default_liberty())
            text = gates.add_stages(gates.read_netlist(netlist, cells), args.delay_register, 1)
        except gates.NetlistError as error:
            fail(str(error))
        netlist = os.path.join(args.out, "netlist_fault.v")
        open(netlist, "w").write(text)
        print(f"planted fault: {args.delay_register} is a two-stage delay")

    files = os.path.join(args.out, "files.f")
    with open(files, "w") as out:
        out.write("+define+FUNCTIONAL\n")
        for folder in bench.get("inc") or []:
            out.write(f"+incdir+{os.path.abspath(folder)}\n")
        defines = bench.get("defines") or {}
        if isinstance(defines, list):
            defines = dict(item.split("=", 1) if "=" in item else (item, "1") for item in defines)
        for name, value in defines.items():
            out.write(f"+define+{name}={value}\n")
        for name in ["rtl/puku_pkg.sv", netlist] + channel + MODELS + bench["files"]:
            out.write(os.path.abspath(name) + "\n")

    # Run
    log = os.path.join(args.out, "latency.log")
    command = ["poppy", "sim", "-f", files, "--top", bench["top"], "--timescale", bench["timescale"],
               "-nospecify", "--threads", "2", "--seed", str(runs[0] + 1)] + plusargs + [
               f"+period_ns={period_ns:g}"]
    start = time.time()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=TIME_LIMIT_S)
    except FileNotFoundError:
        fail("the simulator is not installed")
    except subprocess.TimeoutExpired:
        fail(f"no end after {TIME_LIMIT_S} s, see {log}")
    seconds = time.time() - start

    # Verdict
    lines = open(log).read().splitlines()
    for line in lines:
        if line.startswith(("LATENCY round", "ERROR", "RESULT", "BENCH")):
            print(line)
    print(f"simulation {seconds:.0f} s, exit {result.returncode}, log {log}")
    measured = sum(1 for line in lines if line.startswith("LATENCY round"))
    lowest = figure(lines, "latency_min_cycles")
    highest = figure(lines, "latency_max_cycles")
    problems = []
    if result.returncode != 0 or "BENCH PASS" not in lines[-5:] or any("BENCH FAIL" in line for line in lines):
        problems.append("bench")
    if measured != rounds:
        problems.append(f"{measured} of {rounds:.0f} resets measured")
    if lowest is None or highest is None:
        problems.append("no latency figures")
    else:
        print(f"FIGURE latency_min_cycles {lowest:.3f}")
        print(f"FIGURE latency_max_cycles {highest:.3f}")
        print(f"FIGURE latency_spread_cycles {highest - lowest:.3f}")
        if highest - lowest > spread_limit:
            problems.append(f"spread {highest - lowest:.3f} above {spread_limit:g} cycles")
        if highest > latency_limit:
            problems.append(f"latency {highest:.3f} above {latency_limit:g} cycles")
    if problems:
        fail(", ".join(problems))
    print(f"LATENCY PASS {rounds:.0f} resets, {lowest:.3f} to {highest:.3f} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
