#!/usr/bin/env python3
# ==============================================================================
# bench.py  Top-level testbench runs in the four-state simulator
# ==============================================================================

import json
import os
import subprocess
import sys
import time

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SRAM_MODELS = [
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
CELL_MODELS = [
    f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v",
    f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
]


def main():
    design = json.load(open("design.json"))
    bench = design["bench"]
    build = os.path.join("build", "bench", "poppy")
    os.makedirs(build, exist_ok=True)

    # File list
    files = os.path.join(build, "files.f")
    with open(files, "w") as out:
        out.write("+define+FUNCTIONAL\n")
        for folder in design.get("inc", []) + bench.get("inc", []):
            out.write("+incdir+" + folder + "\n")
        for name in design["files"] + SRAM_MODELS + CELL_MODELS + bench["files"]:
            out.write(name + "\n")

    # Runs
    passed = 0
    failed = 0
    for seed, plusargs in enumerate(bench["plusargs"], start=1):
        name = plusargs.replace("+", "").replace(" ", ",")
        log = os.path.join(build, name.replace("=", "_") + ".log")
        command = ["poppy", "sim", "-f", files, "--top", bench["top"], "--seed", str(seed),
                   "-nospecify", "--threads", "2"] + plusargs.split() + ["+period_ns=8"]
        start = time.time()
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
        lines = [line.strip() for line in open(log) if line.strip()]
        verdict = "BENCH PASS" in lines[-5:] and not any("BENCH FAIL" in line for line in lines)
        if result.returncode == 0 and verdict:
            passed += 1
            print(f"PASS {name} ({time.time() - start:.0f} s)")
        else:
            failed += 1
            print(f"FAIL {name} (exit {result.returncode}, {time.time() - start:.0f} s), see {log}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
