#!/usr/bin/env python3
# ==============================================================================
# views_lef.py  Channel abstract with its pins cut out of the blockage
# ==============================================================================

import argparse
import sys

# Metal2 holds the signal pins and Metal5 the supply straps. Every other layer
# up to Metal5 stays blocked over the whole outline, so the top routes no
# signal over a channel.
PIN_LAYERS = ("Metal2", "Metal5")
BLOCKED_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")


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


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


# ------------------------------------------------------------------------------
# LEF text
# ------------------------------------------------------------------------------

def pin_shapes(lines):
    """PORT rectangles of every pin, by layer."""
    shapes = {layer: [] for layer in PIN_LAYERS}
    pin = layer = None
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin, layer = words[1], None
        elif pin and words[:1] == ["LAYER"]:
            layer = words[1]
        elif pin and words[:1] == ["RECT"] and layer in shapes:
            shapes[layer].append(tuple(float(value) for value in words[1:5]))
        elif pin and words[:1] == ["END"] and words[1:2] == [pin]:
            pin = None
    return shapes


def cut_blockage(lines):
    size = next((line.split() for line in lines if line.split()[:1] == ["SIZE"]), None)
    if not size:
        raise LefError("the abstract has no SIZE")
    outline = (0.0, 0.0, float(size[1]), float(size[3]))
    shapes = pin_shapes(lines)
    for layer in PIN_LAYERS:
        if not shapes[layer]:
            raise LefError(f"no pin on {layer}")

    start = next((index for index, line in enumerate(lines) if line.strip() == "OBS"), None)
    if start is None:
        raise LefError("the abstract has no OBS")
    end = next(index for index in range(start, len(lines)) if lines[index].strip() == "END")
    found = {line.split()[1] for line in lines[start:end] if line.split()[:1] == ["LAYER"]}
    if set(BLOCKED_LAYERS) - found:
        raise LefError(f"the abstract does not block {sorted(set(BLOCKED_LAYERS) - found)}")
    if found - set(BLOCKED_LAYERS):
        raise LefError(f"the abstract has shapes on {sorted(found - set(BLOCKED_LAYERS))}")

    # The south row of channels is placed mirrored about the x axis.
    output = []
    for line in lines[:start + 1]:
        if line.split()[:1] == ["SYMMETRY"]:
            continue
        output.append(line)
        if line.split()[:1] == ["SIZE"]:
            output.append("  SYMMETRY X ;")
    counts = {}
    for layer in BLOCKED_LAYERS:
        output.append(f"    LAYER {layer} ;")
        rects = complement(outline, shapes[layer]) if layer in PIN_LAYERS else [outline]
        for rect in rects:
            output.append("     RECT  " + " ".join(number(value) for value in rect) + " ;")
        counts[layer] = len(rects)
    output.extend(lines[end:])
    return output, {layer: len(shapes[layer]) for layer in PIN_LAYERS}, counts


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True, help="abstract as the layout tool wrote it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        lines, pins, rects = cut_blockage(open(args.raw).read().splitlines())
    except (LefError, OSError, ValueError, IndexError, StopIteration) as error:
        print(f"FAIL  {error}")
        return 1
    open(args.out, "w").write("\n".join(lines) + "\n")
    for layer in PIN_LAYERS:
        print(f"{layer}: {pins[layer]} pin shapes cut out of {rects[layer]} blockage rectangles")
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
