#!/usr/bin/env python3
# ==============================================================================
# views_lef.py  TopMetal1 blockage of the abstract cut to the straps
# ==============================================================================

import argparse
import sys

SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"


class LefError(Exception):
    pass


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def complement(outline, holes):
    """Rectangles that cover the outline less the holes, in vertical slabs."""
    x0, y0, x1, y1 = outline
    edges = sorted({x0, x1} | {x for hole in holes for x in (hole[0], hole[2]) if x0 < x < x1})
    slabs = []
    for left, right in zip(edges, edges[1:]):
        spans = sorted((hole[1], hole[3]) for hole in holes if hole[0] <= left and hole[2] >= right)
        free = []
        bottom = y0
        for low, high in spans:
            if min(low, y1) > bottom:
                free.append((bottom, min(low, y1)))
            bottom = max(bottom, high)
        if bottom < y1:
            free.append((bottom, y1))
        # Neighbouring slabs with the same free spans are joined.
        if slabs and slabs[-1][1] == left and slabs[-1][2] == free:
            slabs[-1][1] = right
        else:
            slabs.append([left, right, free])
    return [(left, low, right, high) for left, right, free in slabs for low, high in free]


def number(text):
    return f"{text:.3f}".rstrip("0").rstrip(".")


# ------------------------------------------------------------------------------
# LEF text
# ------------------------------------------------------------------------------

def supply_straps(lines):
    """The PORT rectangles of the supply pins on the supply layer."""
    straps = []
    pin = use = layer = None
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin, use, layer = words[1], None, None
        elif pin and words[:1] == ["USE"]:
            use = words[1].rstrip(";")
        elif pin and words[:1] == ["LAYER"]:
            layer = words[1]
        elif pin and words[:1] == ["RECT"] and use in ("POWER", "GROUND") and layer == SUPPLY_LAYER:
            straps.append(tuple(float(value) for value in words[1:5]))
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
            pin = None
    return straps


def cut_blockage(lines):
    if any(CHIP_LAYER in line.split() for line in lines):
        raise LefError(f"the abstract has a shape on {CHIP_LAYER}")
    size = next((line.split() for line in lines if line.split()[:1] == ["SIZE"]), None)
    if not size:
        raise LefError("the abstract has no SIZE")
    outline = (0.0, 0.0, float(size[1]), float(size[3]))
    straps = supply_straps(lines)
    if not straps:
        raise LefError(f"no supply pin on {SUPPLY_LAYER}")

    start = next((index for index, line in enumerate(lines) if line.strip() == "OBS"), None)
    if start is None:
        raise LefError("the abstract has no OBS")
    output = lines[:start + 1]
    index = start + 1
    replaced = 0
    while lines[index].strip() != "END":
        words = lines[index].split()
        if words[:1] == ["LAYER"] and words[1] == SUPPLY_LAYER:
            index += 1
            while index < len(lines) and lines[index].split()[:1] == ["RECT"]:
                index += 1
            output.append(f"    LAYER {SUPPLY_LAYER} ;")
            for rect in complement(outline, straps):
                output.append("     RECT  " + " ".join(number(value) for value in rect) + " ;")
                replaced += 1
            continue
        output.append(lines[index])
        index += 1
    output.extend(lines[index:])
    if not replaced:
        raise LefError(f"the abstract blocks no {SUPPLY_LAYER}")
    return output, len(straps), replaced


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True, help="abstract as the layout tool wrote it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        lines, straps, rects = cut_blockage(open(args.raw).read().splitlines())
    except (LefError, OSError, ValueError, IndexError) as error:
        print(f"FAIL  {error}")
        return 1
    open(args.out, "w").write("\n".join(lines) + "\n")
    print(f"wrote {args.out}: {SUPPLY_LAYER} blocked by {rects} rectangles around {straps} supply straps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
