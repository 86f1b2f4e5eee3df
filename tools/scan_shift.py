#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py  Scan shift simulation of the stitched netlist
# ==============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
sys.path.insert(0, os.path.join(ROOT, "tests", "ta_latency"))
import netlist as gates

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist",
         "RM_IHPSG13_1P_256x48_c2_bm_bist"]
MODELS = [f"{KIT}/sg13g2_sram/verilog/{name}.v" for name in SRAMS] + [
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v",
    f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
]
LEFS = [f"{KIT}/sg13g2_stdcell/lef/sg13g2_tech.lef",
        f"{KIT}/sg13g2_stdcell/lef/sg13g2_stdcell.lef"] + [
    f"{KIT}/sg13g2_sram/lef/{name}.lef" for name in SRAMS]

TIME_LIMIT_S = 1200
CHANNEL_CHAINS = 2
CORE_CHAINS = 16
MODE_PORTS = {"scan_en", "test_mode"}
INSIDE = re.compile(r"^g_channel\[\d+\]\.u_channel\.")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def fail(message):
    print(f"SCAN SHIFT FAIL {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def write_netlist(design, out):
    netlist = os.path.join(out, "netlist.v")
    if design.endswith(".v"):
        with open(design) as source, open(netlist, "w") as target:
            target.write(source.read())
        return netlist
    script = os.path.join(out, "write_netlist.tcl")
    with open(script, "w") as tcl:
        if design.endswith(".def"):
            for lef in LEFS:
                tcl.write(f"read_lef {lef}\n")
            tcl.write(f"read_def {os.path.abspath(design)}\n")
        else:
            tcl.write(f"read_db {os.path.abspath(design)}\n")
        tcl.write(f"write_verilog {os.path.abspath(netlist)}\n")
    log = os.path.join(out, "write_netlist.log")
    try:
        with open(log, "w") as output:
            result = subprocess.run(["laypnr", "-exit", script], stdout=output,
                                    stderr=subprocess.STDOUT)
    except FileNotFoundError:
        fail("the layout tool is not installed")
    if result.returncode != 0 or not os.path.exists(netlist):
        fail(f"netlist not written from {design}, see {log}")
    return netlist


def read_instances(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        name = match.group(2).lstrip("\\")
        pins = {pin: net for pin, net in PIN.findall(match.group(3))}
        instances[name] = (match.group(1), pins, match.span())
    return instances


# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

CHANNEL_CHAIN = re.compile(r"^chain\s+(\d+)\s+scan_in\[(\d+)\]\s+->\s+scan_out\[(\d+)\]\s+(\d+)\s+flops")


def read_chains(report):
    """Chains of a report, in the top's table form or the channel's listing form."""
    chains = {}
    listing = None
    with open(report) as lines:
        for line in lines:
            fields = line.replace(",", " ").split()
            match = CHANNEL_CHAIN.match(line)
            if match:
                listing = chains[int(match.group(1))] = {"clock": "core_clk", "length": int(match.group(4)),
                                                         "first": None, "last": None}
            elif listing is not None and len(fields) == 2 and fields[0].isdigit():
                name = fields[1].replace("\\", "")
                listing["first"] = listing["first"] or name
                listing["last"] = name
            elif len(fields) >= 6 and fields[0].isdigit() and fields[4] == "...":
                listing = None
                chains[int(fields[0])] = {
                    "clock": fields[1],
                    "length": int(fields[2]),
                    "first": fields[3].replace("\\", ""),
                    "last": fields[5].replace("\\", ""),
                }
    return chains


def port_width(text, name):
    match = re.search(rf"^\s*output\s+\[(\d+):0\]\s+{name}\s*;", text, re.M)
    return int(match.group(1)) + 1 if match else 0


def reaches_port(netlist, cells, net, ports, depth=0):
    """True when a net is a port of the set or is driven from one through buffers."""
    net, drivers = resolve(netlist, net)
    if net in ports:
        return True
    if depth > 256 or len(drivers) != 1:
        return False
    instance, _ = drivers[0]
    master, pins, _ = netlist.instances[instance]
    cell = cells[master]
    if cell.sequential or len(cell.inputs) != 1:
        return False
    return any(reaches_port(netlist, cells, item, ports, depth + 1)
               for pin in cell.inputs for item in pins.get(pin, []))


def resolve(netlist, net):
    seen = set()
    while net in netlist.aliases and net not in seen:
        seen.add(net)
        net = netlist.aliases[net]
    return net, netlist.drivers.get(net, [])


def trace_chain(netlist, cells, chain):
    """Flops from scan_in[chain] to scan_out[chain], followed backwards through
    each flop's scan input, in the netlist made flat."""
    net = f"scan_out[{chain}]"
    flops = []
    for _ in range(100000):
        net, drivers = resolve(netlist, net)
        if net == f"scan_in[{chain}]":
            return flops[::-1]
        if net in netlist.inputs:
            raise gates.NetlistError(f"chain {chain} starts at {net}")
        if len(drivers) != 1:
            raise gates.NetlistError(f"chain {chain}: net {net} has {len(drivers)} drivers")
        instance, _ = drivers[0]
        master, pins, _ = netlist.instances[instance]
        cell = cells[master]
        if cell.sequential and not cell.clock_gate and not cell.memory:
            if "SCD" not in pins:
                raise gates.NetlistError(f"chain {chain} passes {instance} ({master}), which has no scan input")
            flops.append(instance)
            net = pins["SCD"][0]
            continue
        inputs = [item for pin in sorted(cell.inputs) for item in pins.get(pin, [])]
        candidates = [item for item in inputs if not reaches_port(netlist, cells, item, MODE_PORTS)]
        if cell.sequential or len(candidates) != 1:
            raise gates.NetlistError(f"chain {chain}: cannot follow the scan path through {instance} ({master})")
        net = candidates[0]
    raise gates.NetlistError(f"chain {chain} does not end")


def traced_lengths(text, channel_text, width):
    cells = gates.read_liberty(gates.default_liberty())
    if channel_text:
        text, _ = gates.flatten(text, channel_text)
    netlist = gates.Netlist(text, cells)
    return {chain: trace_chain(netlist, cells, chain) for chain in range(width)}


def check_report(chains, channel_chains, traced):
    """Each chain's length in the reports must be the one that the netlist holds."""
    problems = []
    for chain, entry in sorted(chains.items()):
        length = len(traced[chain])
        allowed = {entry["length"]}
        if channel_chains and chain < CORE_CHAINS:
            allowed.add(entry["length"] + channel_chains[chain % CHANNEL_CHAINS]["length"])
        if length not in allowed:
            problems.append(f"chain {chain}: the reports give {sorted(allowed)}, the netlist holds {length} flops")
        inside = sum(1 for flop in traced[chain] if INSIDE.match(flop))
        if channel_chains and chain < CORE_CHAINS and inside != channel_chains[chain % CHANNEL_CHAINS]["length"]:
            problems.append(f"chain {chain}: {inside} flops in a channel, the channel's chain "
                            f"{chain % CHANNEL_CHAINS} has {channel_chains[chain % CHANNEL_CHAINS]['length']}")
        if channel_chains and traced[chain] and (INSIDE.match(traced[chain][0]) or INSIDE.match(traced[chain][-1])):
            problems.append(f"chain {chain} begins or ends inside a channel")
    return problems


# ------------------------------------------------------------------------------
# Planted fault
# ------------------------------------------------------------------------------

def skip_flop(text, instances, chain, last):
    """Join the last flop's scan input to that of the flop before it."""
    drivers = {}
    for name, (cell, pins, _) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, cell, pins)
    cell, pins, span = instances[last]
    net = pins["SCD"]
    while net in drivers:
        name, cell, driver_pins = drivers[net]
        if cell.startswith("sg13g2_sdf"):
            break
        if "A" not in driver_pins:
            fail(f"chain {chain}: scan path of {last} passes {name} ({cell})")
        net = driver_pins["A"]
    else:
        fail(f"chain {chain}: no flop drives the scan input of {last}")
    skipped = name
    bypass = driver_pins["SCD"]
    start, end = span
    statement = text[start:end]
    statement = re.sub(r"\.SCD\(\s*[^()]*?\s*\)", lambda _: f".SCD({bypass} )", statement)
    print(f"planted fault: chain {chain} skips {skipped}, {last} takes its scan input")
    return text[:start] + statement + text[end:]


# ------------------------------------------------------------------------------
# Fault cases
# ------------------------------------------------------------------------------

def run_cases(cases, options, out):
    """Run the clean design and every case, and compare each verdict."""
    missed = 0
    runs = [{"name": "clean", "expect": "pass"}] + json.load(open(cases))
    for case in runs:
        case_options = []
        for key, value in case.items():
            if key not in ("name", "expect", "caught_by"):
                case_options += ["--" + key.replace("_", "-"), str(value)]
        folder = os.path.join(out, case["name"])
        command = [sys.executable, sys.argv[0]] + options + case_options + ["--out", folder]
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        verdict = "pass" if result.returncode == 0 else "fail"

        # A fault counts as caught only by the check named for it, never by a
        # run that could not start.
        if verdict == "fail" and not re.search(case.get("caught_by", "."), result.stdout):
            verdict = "fail for another reason"
        lines = result.stdout.splitlines()
        failures = [line for line in lines if "FAIL" in line]
        passes = [line for line in lines if "PASS" in line]
        shown = (failures + passes[-1:] + ["no verdict"])[0].strip()
        if verdict == case["expect"]:
            print(f"CASE {case['name']}: {verdict} as expected ({shown})")
        else:
            missed += 1
            print(f"CASE {case['name']}: {verdict}, expected {case['expect']} ({shown})")
    print(f"{len(runs) - missed} passed, {missed} failed")
    return 1 if missed else 0


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain.")
    parser.add_argument("--design", default="build/flow/routed/puku_rng.v",
                        help="netlist (.v), database (.odb) or DEF of the top")
    parser.add_argument("--chains", default="build/flow/reports/scan_chains.txt",
                        help="scan chain report of the top")
    parser.add_argument("--channel-netlist", default="build/channel/routed/puku_channel.v",
                        help="netlist of the channel; empty for a single level")
    parser.add_argument("--channel-chains", default="build/channel/reports/scan_chains.txt",
                        help="scan chain report of the channel")
    parser.add_argument("--skip-flop", type=int, metavar="CHAIN",
                        help="plant a fault: drop one flop from this top chain in a copy of the netlist")
    parser.add_argument("--skip-channel-flop", type=int, metavar="CHAIN",
                        help="plant a fault: drop one flop from this channel chain in a copy of its netlist")
    parser.add_argument("--cases", help="run every planted fault of this file and expect each caught")
    parser.add_argument("--out", default="build/measure/scan_shift")
    args = parser.parse_args()

    if args.cases:
        options = []
        for name in ("design", "chains", "channel_netlist", "channel_chains"):
            options += [f"--{name.replace('_', '-')}", getattr(args, name)]
        return run_cases(args.cases, options, args.out)

    inputs = [args.design, args.chains, "rtl/puku_pkg.sv", *MODELS]
    if args.channel_netlist:
        inputs += [args.channel_netlist, args.channel_chains]
    for path in inputs:
        if not os.path.exists(path):
            fail(f"missing {path}")
    os.makedirs(args.out, exist_ok=True)
    print(f"design {args.design}")
    print(f"chains {args.chains}")
    if args.channel_netlist:
        print(f"channel {args.channel_netlist}")
        print(f"channel chains {args.channel_chains}")

    # Netlists and chains
    netlist = write_netlist(args.design, args.out)
    text = open(netlist).read()
    channel_text = open(args.channel_netlist).read() if args.channel_netlist else ""
    chains = read_chains(args.chains)
    channel_chains = read_chains(args.channel_chains) if args.channel_netlist else {}
    width = port_width(text, "scan_out")
    if not chains:
        fail(f"no chains in {args.chains}")
    if width == 0:
        fail("the netlist has no scan_out port")
    if set(chains) != set(range(width)):
        fail(f"the report lists chains {sorted(chains)}, the netlist has {width} scan outputs")
    if args.channel_netlist and set(channel_chains) != set(range(CHANNEL_CHAINS)):
        fail(f"the channel's report lists chains {sorted(channel_chains)}, {CHANNEL_CHAINS} expected")
    instances = read_instances(text)
    for chain, entry in sorted(chains.items()):
        for end in ("first", "last"):
            if entry[end] not in instances:
                fail(f"chain {chain}: {entry[end]} of the report is not in the netlist")

    # The lengths come from the netlists as built, followed through every
    # channel copy, and must agree with both reports.
    try:
        traced = traced_lengths(text, channel_text, width)
    except gates.NetlistError as error:
        fail(str(error))
    problems = check_report(chains, channel_chains, traced)
    for problem in problems:
        print(problem)
    if problems:
        fail(f"{len(problems)} chains differ from their reports")
    lengths = {chain: len(flops) for chain, flops in traced.items()}

    if args.skip_flop is not None:
        if args.skip_flop not in chains:
            fail(f"no chain {args.skip_flop}")
        text = skip_flop(text, instances, args.skip_flop, chains[args.skip_flop]["last"])
        netlist = os.path.join(args.out, "netlist_fault.v")
        with open(netlist, "w") as target:
            target.write(text)
    channel_netlist = args.channel_netlist
    if args.skip_channel_flop is not None:
        if args.skip_channel_flop not in channel_chains:
            fail(f"no channel chain {args.skip_channel_flop}")
        channel_text = skip_flop(channel_text, read_instances(channel_text), args.skip_channel_flop,
                                 channel_chains[args.skip_channel_flop]["last"])
        channel_netlist = os.path.join(args.out, "channel_fault.v")
        with open(channel_netlist, "w") as target:
            target.write(channel_text)

    # File list
    files = os.path.join(args.out, "files.f")
    with open(files, "w") as out:
        out.write("+define+FUNCTIONAL\n")
        sources = ["rtl/puku_pkg.sv", netlist] + ([channel_netlist] if channel_netlist else [])
        for name in sources + MODELS + ["tests/scan_shift/scan_shift_tb.sv"]:
            out.write(os.path.abspath(name) + "\n")

    # Run
    plusargs = [f"+length{chain}={length}" for chain, length in sorted(lengths.items())]
    log = os.path.join(args.out, "scan_shift.log")
    command = ["poppy", "sim", "-f", files, "--top", "scan_shift_tb", "--timescale", "1ns/1ps",
               "-nospecify", "--threads", "2", "--seed", "1"] + plusargs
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
    passed = {int(line.split()[1]) for line in lines if re.match(r"CHAIN \d+ PASS", line)}
    for line in lines:
        if line.startswith(("CHAIN", "SCAN")):
            print(line)
    print(f"simulation {seconds:.0f} s, exit {result.returncode}, log {log}")
    if result.returncode != 0 or not any(line.startswith("SCAN SHIFT PASS") for line in lines):
        fail(f"{width - len(passed & set(range(width)))} of {width} chains")
    if passed != set(range(width)):
        fail(f"chains {sorted(set(range(width)) - passed)} not shown passing")
    inside = sum(1 for flops in traced.values() for flop in flops if INSIDE.match(flop))
    print(f"FIGURE scan_chains {width}")
    print(f"FIGURE scan_longest_chain {max(lengths.values())}")
    print(f"SCAN SHIFT PASS {width} chains, longest {max(lengths.values())}, "
          f"{inside} of {sum(lengths.values())} flops inside channels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
