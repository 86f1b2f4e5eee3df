#!/usr/bin/env python3
# ==============================================================================
# ci_steps.py  Run the integration steps and count the results
# ==============================================================================

import os
import subprocess
import sys
import time

LOG_DIR = "build/ci"


def finish(name, status, start):
    minutes = (time.time() - start) / 60.0
    if status == 0:
        print(f"---- PASS {name} ({minutes:.1f} min)", flush=True)
        return True
    print(f"---- FAIL {name} (exit {status}, {minutes:.1f} min)", flush=True)
    return False


def main(steps):
    passed = 0
    failed = 0
    background = []
    os.makedirs(LOG_DIR, exist_ok=True)

    # A command that starts with & runs beside the later steps, into its own
    # log, which is printed when it ends.
    for step in steps:
        name, command = step.split("=", 1)
        start = time.time()
        if command.startswith("&"):
            command = command[1:]
            log = os.path.join(LOG_DIR, f"step{len(background)}.log")
            print(f"---- {name}, beside the next steps: {command} > {log}", flush=True)
            process = subprocess.Popen(command, shell=True, stdout=open(log, "w"), stderr=subprocess.STDOUT)
            background.append((name, process, log, start))
            continue
        print(f"---- {name}: {command}", flush=True)
        result = subprocess.run(command, shell=True)
        if finish(name, result.returncode, start):
            passed += 1
        else:
            failed += 1

    for name, process, log, start in background:
        status = process.wait()
        print(f"---- {name}: output of {log}", flush=True)
        sys.stdout.write(open(log).read())
        if finish(name, status, start):
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
