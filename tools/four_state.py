#!/usr/bin/env python3
# ==============================================================================
# four_state.py  Four-state reset check of the RTL or a netlist
# ==============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import time

from scan_shift import MODELS, run_cases, write_netlist

RESETS = ["none", "core_rst_n", "lrst0_n", "lrst1_n", "lrst2_n", "lrst3_n", "hresetn"]
TIME_LIMIT_S = 600


def fail(message):
    print(f"FOUR STATE FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset.")
    parser.add_argument("--netlist", help="netlist (.v), database (.odb) or DEF of the top in place of the RTL")
    parser.add_argument("--channel-netlist", help="netlist of the channel, with --netlist")
    parser.add_argument("--skip-reset", choices=RESETS, default="none",
                        help="plant a fault: never assert this reset")
    parser.add_argument("--run-us", type=float, default=20.0,
                        help="traffic after the host accesses, in microseconds")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cases", help="run every planted fault of this file and expect each caught")
    parser.add_argument("--out", default="build/measure/four_state")
    args = parser.parse_args()

    if args.cases:
        options = ["--run-us", str(args.run_us), "--seed", str(args.seed)]
        if args.netlist:
            options += ["--netlist", args.netlist]
        if args.channel_netlist:
            options += ["--channel-netlist", args.channel_netlist]
        return run_cases(args.cases, options, args.out)

    design = json.load(open("design.json"))
    for path in design["files"] + MODELS:
        if not os.path.exists(path):
            fail(f"missing {path}")
    os.makedirs(args.out, exist_ok=True)

    # Sources
    if args.netlist:
        if not os.path.exists(args.netlist):
            fail(f"missing {args.netlist}")
        sources = ["rtl/puku_pkg.sv", write_netlist(args.netlist, args.out)]
        print(f"design {args.netlist}")
        if args.channel_netlist:
            if not os.path.exists(args.channel_netlist):
                fail(f"missing {args.channel_netlist}")
            sources.append(args.channel_netlist)
            print(f"channel {args.channel_netlist}")
    else:
        sources = design["files"]
        print("design RTL")
    files = os.path.join(args.out, "files.f")
    with open(files, "w") as out:
        out.write("+define+FUNCTIONAL\n")
        for name in sources + MODELS + ["tests/four_state/four_state_tb.sv"]:
            out.write(os.path.abspath(name) + "\n")

    # Run
    name = "skip_" + args.skip_reset if args.skip_reset != "none" else "resets"
    log = os.path.join(args.out, name + ".log")
    command = ["poppy", "sim", "-f", files, "--top", "four_state_tb", "--timescale", "1ns/1ps",
               "-nospecify", "--threads", "2", "--seed", str(args.seed),
               f"+skip_reset={args.skip_reset}", f"+run_us={args.run_us}"]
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
        if re.match(r"(FOUR STATE|X |AHB .* no response|ERROR)", line):
            print(line)
    print(f"simulation {seconds:.0f} s, exit {result.returncode}, log {log}")
    if result.returncode != 0 or not any(line.startswith("FOUR STATE PASS") for line in lines):
        fail(f"see {log}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
