#!/usr/bin/env python3
# ==============================================================================
# annotation.py  Routed nets that extraction reads in pieces
# ==============================================================================

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")


def partial_nets(def_file, out, threads, lefs, libs):
    """Extract the DEF in the layout tool and return the partly annotated drivers."""
    os.makedirs(out, exist_ok=True)
    log = os.path.join(out, "annotation.log")
    environment = dict(os.environ,
                       TECH_LEF=os.path.join(PLATFORM, "lef", "sg13g2_tech.lef"),
                       RC_RULES=os.path.join(PLATFORM, "rcx_patterns.rules"),
                       LAYOUT_DEF=os.path.abspath(def_file),
                       BLOCK_LEFS=" ".join(os.path.abspath(path) for path in lefs),
                       BLOCK_LIBS=" ".join(os.path.abspath(path) for path in libs))
    command = ["/usr/local/bin/laypnr", "-threads", str(threads), "-exit",
               os.path.join(ROOT, "tools", "annotation.tcl")]
    with open(log, "w") as stream:
        result = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        for line in open(log):
            if "RCX-0570" in line:
                print(line.split("] ", 1)[-1].rstrip())
        raise SystemExit(f"ANNOTATION FAIL: layout tool exit {result.returncode}, see {log}")

    text = open(log).read()
    match = re.search(r"Found (\d+) partially unannotated drivers\.(.*)", text, re.S)
    if not match:
        raise SystemExit(f"ANNOTATION FAIL: no annotation report in {log}")
    names = [line.strip() for line in match.group(2).splitlines() if line.startswith(" ")]
    return int(match.group(1)), names


def cut_wire(source, target, net):
    """Copy a DEF with the first wire segment of one net taken out."""
    lines = open(source).readlines()
    nets = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), len(lines))
    start = next((i for i in range(nets, len(lines)) if lines[i].startswith(f"    - {net} ")), None)
    if start is None:
        raise SystemExit(f"ANNOTATION FAIL: net {net} not in {source}")
    for i in range(start + 1, len(lines)):
        if re.match(r"\s+NEW Metal\d \( \d+ \d+ \) \( [\d*]+ [\d*]+ \)\s*$", lines[i]):
            del lines[i]
            break
    else:
        raise SystemExit(f"ANNOTATION FAIL: no wire segment to cut on {net}")
    with open(target, "w") as out:
        out.writelines(lines)


def run_cases(args):
    cases = [case for case in json.load(open(args.cases)) if case["level"] == args.level]
    if not cases:
        raise SystemExit(f"ANNOTATION FAIL: no case of level {args.level} in {args.cases}")
    missed = 0
    for case in [{"name": "clean", "cut": None, "caught_by": None}] + cases:
        command = [sys.executable, os.path.abspath(__file__), "--def", args.def_file,
                   "--out", os.path.join(args.out, case["name"]), "--threads", str(args.threads)]
        command += [word for path in args.block_lef for word in ("--block-lef", path)]
        command += [word for path in args.block_lib for word in ("--block-lib", path)]
        if case["cut"]:
            command += ["--cut", case["cut"]]
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if case["cut"]:
            ok = result.returncode != 0 and re.search(case["caught_by"], result.stdout)
        else:
            ok = result.returncode == 0
        shown = [line for line in result.stdout.splitlines() if "FIGURE" in line or "ANNOTATION" in line
                 or "is open" in line]
        print(f"CASE {case['name']}: {'as expected' if ok else 'NOT as expected'} ({'; '.join(shown)})")
        missed += not ok
    print(f"{len(cases) + 1 - missed} passed, {missed} failed")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--block-lef", action="append", default=[], help="abstract of a hardened block (repeat)")
    parser.add_argument("--block-lib", action="append", default=[], help="Liberty view of a hardened block (repeat)")
    parser.add_argument("--cut", help="plant a fault: take a wire segment off this net in a copy")
    parser.add_argument("--cases", help="cut each net of this file's cases of the level in a copy; each must be caught")
    parser.add_argument("--level", default="top", help="level of the DEF, which picks its cases")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "measure", "annotation"))
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    if args.cases:
        return run_cases(args)

    def_file = args.def_file
    if args.cut:
        def_file = os.path.join(args.out, "cut.def")
        os.makedirs(args.out, exist_ok=True)
        cut_wire(args.def_file, def_file, args.cut)

    for path in [def_file] + args.block_lef + args.block_lib:
        if not os.path.isfile(path):
            raise SystemExit(f"ANNOTATION FAIL: missing {path}")
    count, names = partial_nets(def_file, args.out, args.threads, args.block_lef, args.block_lib)
    print(f"FIGURE partial_nets {count}")
    for name in names[:10]:
        print(f"partial {name}")
    print("ANNOTATION PASS" if count == 0 else "ANNOTATION FAIL")
    return 0 if count == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
