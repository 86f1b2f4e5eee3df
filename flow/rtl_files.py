#!/usr/bin/env python3
# ==============================================================================
# rtl_files.py  RTL file list for synthesis of one level
# ==============================================================================

import argparse
import glob
import json
import os
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
PACKAGE = re.compile(r"^\s*package\s+(\w+)", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s*(?:#\s*\(|\w+\s*(?:\[[^\]]*\]\s*)?\()", re.M)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def design_files(path):
    if os.path.exists(path):
        design = json.load(open(path))
        return design["top"], design["files"]
    files = ["rtl/puku_pkg.sv"] + sorted(f for f in glob.glob("rtl/*.sv") if f != "rtl/puku_pkg.sv")
    return "puku_rng", files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--top", help="level to synthesize; default: the design's top")
    parser.add_argument("--block", action="append", default=[],
                        help="hardened module that the level reads as a cell, not as RTL")
    args = parser.parse_args()

    top, files = design_files(args.design)
    top = args.top or top
    for name in files:
        if not os.path.exists(name):
            sys.exit(f"missing RTL file {name}")

    # Modules reached from the top, stopping at the hardened blocks
    defined = {}
    packages = []
    texts = {}
    for name in files:
        text = COMMENT.sub("", open(name).read())
        texts[name] = text
        for module in MODULE.findall(text):
            defined[module] = name
        if PACKAGE.search(text):
            packages.append(name)
    if top not in defined:
        sys.exit(f"no RTL file defines {top}")
    for block in args.block:
        if block not in defined:
            sys.exit(f"no RTL file defines the hardened block {block}")

    reached = set()
    pending = [top]
    while pending:
        module = pending.pop()
        if module in reached or module in args.block:
            continue
        reached.add(module)
        for used in INSTANCE.findall(texts[defined[module]]):
            if used in defined and used not in reached:
                pending.append(used)

    needed = {defined[module] for module in reached}
    for name in files:
        if name in packages or name in needed:
            print(name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
