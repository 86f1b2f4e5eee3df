#!/usr/bin/env python3
# ==============================================================================
# views_spef.py  Corner parasitics scaled from the nominal extraction
# ==============================================================================

import argparse
import os
import sys

# Capacitance factor of each corner against the nominal rules. Resistance is
# kept, as in the sign-off command's own corner extraction.
CAPACITANCE = {"slow": 1.12, "typ": 1.00, "fast": 0.88}


class SpefError(Exception):
    pass


def number(value):
    return f"{value:.6g}"


def scale(source, target, corner):
    factor = CAPACITANCE[corner]
    section = None
    nets = 0
    caps = 0
    units = False
    with open(source) as reading, open(target + ".part", "w") as writing:
        for line in reading:
            words = line.split()
            if not words:
                writing.write(line)
                continue
            head = words[0]
            if head == "*SPEF":
                writing.write(line)
                writing.write(f"// {corner} corner: capacitance {factor:.2f} times the nominal extraction\n")
                continue
            if head == "*C_UNIT":
                if words[1:] != ["1", "PF"]:
                    raise SpefError(f"{source}: capacitance unit {' '.join(words[1:])}, expected 1 PF")
                units = True
            elif head == "*D_NET":
                line = f"*D_NET {words[1]} {number(float(words[2]) * factor)}\n"
                nets += 1
            elif head.startswith("*"):
                section = head
            elif section == "*CAP" and len(words) in (3, 4):
                words[-1] = number(float(words[-1]) * factor)
                line = " ".join(words) + "\n"
                caps += 1
            writing.write(line)
    if not units or not nets:
        os.remove(target + ".part")
        raise SpefError(f"{source}: no capacitance unit or no net")
    os.replace(target + ".part", target)
    return nets, caps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--nominal", required=True, help="SPEF of the nominal extraction")
    parser.add_argument("--corner", required=True, choices=sorted(CAPACITANCE))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        nets, caps = scale(args.nominal, args.out, args.corner)
    except (SpefError, OSError, ValueError, IndexError) as error:
        print(f"FAIL  {error}")
        return 1
    print(f"wrote {args.out}: {nets} nets, {caps} capacitances at {CAPACITANCE[args.corner]:.2f} of nominal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
