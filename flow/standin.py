#!/usr/bin/env python3
# ==============================================================================
# standin.py  Stand-in LEF and Liberty of the channel block
# ==============================================================================

import argparse
import os
import re
import sys

# ------------------------------------------------------------------------------
# Block outline and grid (um)
# ------------------------------------------------------------------------------

WIDTH = 1080.0
HEIGHT = 860.0
PIN_LAYER = "Metal4"
PIN_WIDTH = 0.30
PIN_DEPTH = 1.00
PIN_SPAN = 960.0
TRACK = 0.48
STRAP_WIDTH = 2.20
STRAP_PITCH = 50.40
STRAP_OFFSET = {"VDD": 14.0, "VSS": 39.2}
OBSTRUCTED = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")

LANES = 4
WORD_BITS = 25

# Ports west to east along the south edge: name, direction, width, role
PORTS = [
    ("scan_in", "input", 2, "scan"),
    ("scan_en", "input", 1, "enable"),
    ("core_rst_n", "input", 1, "reset"),
    ("in_word", "input", LANES * WORD_BITS, "data"),
    ("in_strobe", "input", LANES, "data"),
    ("in_present", "input", LANES, "data"),
    ("reg_sel", "input", 1, "data"),
    ("reg_write", "input", 1, "data"),
    ("reg_addr", "input", 16, "data"),
    ("reg_wdata", "input", 32, "data"),
    ("core_clk", "input", 1, "clock"),
    ("reg_ack", "output", 1, "data"),
    ("reg_rdata", "output", 32, "data"),
    ("irq", "output", 1, "data"),
    ("tap_strobe", "output", 1, "data"),
    ("tap_i", "output", 12, "data"),
    ("tap_q", "output", 12, "data"),
    ("tap_code", "output", 25, "data"),
    ("ta_phase", "output", 24, "data"),
    ("ta_chip", "output", 1, "data"),
    ("ta_lock", "output", 1, "data"),
    ("scan_out", "output", 2, "scan"),
]

# Timing at the clock pin per corner (ns): the channel's own tree insertion,
# register clock-to-output past it, and setup and hold at a pin register.
CORNERS = {
    "slow": {"volts": 1.08, "insertion": 1.20, "clock_to_out": 0.60, "setup": 0.35, "hold": 0.05, "pin_cap": 0.004},
    "typ":  {"volts": 1.20, "insertion": 0.75, "clock_to_out": 0.36, "setup": 0.20, "hold": 0.03, "pin_cap": 0.004},
    "fast": {"volts": 1.32, "insertion": 0.50, "clock_to_out": 0.24, "setup": 0.12, "hold": 0.02, "pin_cap": 0.004},
}


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

def write_lef(path):
    pins = [(bit, direction) for name, direction, width, _ in PORTS for bit in bits(name, width)]
    pitch = round(int(PIN_SPAN / (len(pins) - 1) / TRACK) * TRACK, 3)
    first = round(round((WIDTH - pitch * (len(pins) - 1)) / 2 / TRACK) * TRACK, 3)

    lines = ["VERSION 5.8 ;", "BUSBITCHARS \"[]\" ;", "DIVIDERCHAR \"/\" ;", "",
             "MACRO puku_channel",
             "  CLASS BLOCK ;",
             "  ORIGIN 0 0 ;",
             f"  SIZE {WIDTH:.3f} BY {HEIGHT:.3f} ;",
             "  SYMMETRY X Y ;"]
    for index, (name, direction) in enumerate(pins):
        x = first + index * pitch
        use = "CLOCK" if name == "core_clk" else "SIGNAL"
        lines += [f"  PIN {name}",
                  f"    DIRECTION {direction.upper()} ;",
                  f"    USE {use} ;",
                  "    PORT",
                  f"      LAYER {PIN_LAYER} ;",
                  f"        RECT {x - PIN_WIDTH / 2:.3f} 0.000 {x + PIN_WIDTH / 2:.3f} {PIN_DEPTH:.3f} ;",
                  "    END",
                  f"  END {name}"]

    straps = {}
    for net, offset in STRAP_OFFSET.items():
        straps[net] = []
        y = offset
        while y + STRAP_WIDTH < HEIGHT:
            straps[net].append(y)
            y += STRAP_PITCH
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER Metal5 ;"]
        lines += [f"        RECT 0.000 {y:.3f} {WIDTH:.3f} {y + STRAP_WIDTH:.3f} ;" for y in straps[net]]
        lines += ["    END", f"  END {net}"]

    # Metal5 is obstructed between the straps, the pin layer above the pin row.
    lines.append("  OBS")
    for layer in OBSTRUCTED:
        lines.append(f"    LAYER {layer} ;")
        if layer == "Metal5":
            edges = sorted(y for ys in straps.values() for y in ys)
            low = 0.0
            for y in edges:
                lines.append(f"      RECT 0.000 {low:.3f} {WIDTH:.3f} {y - 0.5:.3f} ;")
                low = y + STRAP_WIDTH + 0.5
            lines.append(f"      RECT 0.000 {low:.3f} {WIDTH:.3f} {HEIGHT:.3f} ;")
        elif layer == PIN_LAYER:
            lines.append(f"      RECT 0.000 {PIN_DEPTH + 0.5:.3f} {WIDTH:.3f} {HEIGHT:.3f} ;")
        else:
            lines.append(f"      RECT 0.000 0.000 {WIDTH:.3f} {HEIGHT:.3f} ;")
    lines += ["  END", "END puku_channel", "", "END LIBRARY", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return len(pins), pitch


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

def scalar(kind, value):
    return f'{kind} (scalar) {{ values ("{value:.3f}"); }}'


def pin_body(name, direction, role, timing):
    lines = [f"      direction : {direction};"]
    if direction == "input":
        lines.append(f"      capacitance : {timing['pin_cap']:.4f};")
    if role == "clock":
        lines.append("      clock : true;")
        for kind in ("max_clock_tree_path", "min_clock_tree_path"):
            lines += ["      timing () {", f"        timing_type : {kind};", "        timing_sense : positive_unate;",
                      f"        {scalar('cell_rise', timing['insertion'])}",
                      f"        {scalar('cell_fall', timing['insertion'])}", "      }"]
        return lines
    if direction == "input":
        checks = (("recovery_rising", "removal_rising") if role == "reset" else ("setup_rising", "hold_rising"))
        for kind, value in zip(checks, (timing["setup"] - timing["insertion"], timing["hold"] + timing["insertion"])):
            lines += ["      timing () {", "        related_pin : \"core_clk\";", f"        timing_type : {kind};",
                      f"        {scalar('rise_constraint', value)}", f"        {scalar('fall_constraint', value)}",
                      "      }"]
        return lines
    delay = timing["insertion"] + timing["clock_to_out"]
    lines += [f"      max_capacitance : 0.200;",
              "      timing () {", "        related_pin : \"core_clk\";", "        timing_type : rising_edge;",
              f"        {scalar('cell_rise', delay)}", f"        {scalar('cell_fall', delay)}",
              f"        {scalar('rise_transition', 0.15)}", f"        {scalar('fall_transition', 0.15)}", "      }"]
    return lines


def write_liberty(path, corner):
    timing = CORNERS[corner]
    lines = [f"library (puku_channel_{corner}) {{",
             "  delay_model : table_lookup;",
             "  time_unit : \"1ns\";",
             "  voltage_unit : \"1V\";",
             "  current_unit : \"1uA\";",
             "  capacitive_load_unit (1, pf);",
             "  leakage_power_unit : \"1nW\";",
             "  pulling_resistance_unit : \"1kohm\";",
             "  bus_naming_style : \"%s[%d]\";",
             "  input_threshold_pct_rise : 50;", "  input_threshold_pct_fall : 50;",
             "  output_threshold_pct_rise : 50;", "  output_threshold_pct_fall : 50;",
             "  slew_lower_threshold_pct_rise : 30;", "  slew_upper_threshold_pct_rise : 70;",
             "  slew_lower_threshold_pct_fall : 30;", "  slew_upper_threshold_pct_fall : 70;",
             "  default_max_transition : 1.0;"]
    for width in sorted({w for _, _, w, _ in PORTS if w > 1}):
        lines += [f"  type (bus_{width}) {{", "    base_type : array;", "    data_type : bit;",
                  f"    bit_width : {width};", f"    bit_from : {width - 1};", "    bit_to : 0;",
                  "    downto : true;", "  }"]
    lines += ["  cell (puku_channel) {", f"    area : {WIDTH * HEIGHT:.1f};", "    dont_touch : true;", "    interface_timing : true;",
              "    pg_pin (VDD) { voltage_name : VDD; pg_type : primary_power; }",
              "    pg_pin (VSS) { voltage_name : VSS; pg_type : primary_ground; }"]
    for name, direction, width, role in PORTS:
        if width == 1:
            lines.append(f"    pin ({name}) {{")
            lines += pin_body(name, direction, role, timing)
            lines.append("    }")
        else:
            lines += [f"    bus ({name}) {{", f"      bus_type : bus_{width};"]
            lines += pin_body(name, direction, role, timing)
            lines.append("    }")
    lines += ["  }", "}", ""]
    lines.insert(1, f"  voltage_map (VDD, {timing['volts']:.2f});\n  voltage_map (VSS, 0.0);")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# ------------------------------------------------------------------------------
# Outline of a published channel, resized
# ------------------------------------------------------------------------------

def resized_lef(source, path, width, height):
    """The published abstract at another outline.

    The pin row keeps its order and its distance from the corners, and is
    squeezed along the edge onto the Metal2 tracks. Straps and obstructions
    are drawn anew, as write_lef draws them."""
    text = open(source).read()
    old_width, old_height = (float(v) for v in re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups())
    pins = []
    for name, body in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1\s", text, re.S):
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        rect = re.search(r"LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)
        direction = re.search(r"DIRECTION\s+(\S+)", body).group(1)
        use = re.search(r"USE\s+(\S+)", body).group(1)
        x0, y0, x1, y1 = (float(v) for v in rect.groups()[1:])
        pins.append(((x0 + x1) / 2, name, direction, use, rect.group(1), x1 - x0, y1 - y0))
    pins.sort()
    first, last = pins[0][0], pins[-1][0]
    margin = first
    scale = (width - 2 * margin) / (last - first)

    lines = ["VERSION 5.8 ;", "BUSBITCHARS \"[]\" ;", "DIVIDERCHAR \"/\" ;", "",
             "MACRO puku_channel",
             "  CLASS BLOCK ;",
             "  ORIGIN 0 0 ;",
             f"  SIZE {width:.3f} BY {height:.3f} ;",
             "  SYMMETRY X ;"]
    used = set()
    for x, name, direction, use, layer, pin_width, depth in pins:
        track = round((margin + (x - first) * scale) / TRACK)
        while track in used:
            track += 1
        used.add(track)
        centre = track * TRACK
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT",
                  f"      LAYER {layer} ;",
                  f"        RECT {centre - pin_width / 2:.3f} 0.000 {centre + pin_width / 2:.3f} {depth:.3f} ;",
                  "    END", f"  END {name}"]

    straps = {}
    for net, offset in STRAP_OFFSET.items():
        straps[net] = []
        y = offset
        while y + STRAP_WIDTH < height:
            straps[net].append(y)
            y += STRAP_PITCH
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER Metal5 ;"]
        lines += [f"        RECT 0.000 {y:.3f} {width:.3f} {y + STRAP_WIDTH:.3f} ;" for y in straps[net]]
        lines += ["    END", f"  END {net}"]
    lines.append("  OBS")
    for layer in OBSTRUCTED:
        lines.append(f"    LAYER {layer} ;")
        if layer == "Metal5":
            low = 0.0
            for y in sorted(y for ys in straps.values() for y in ys):
                lines.append(f"      RECT 0.000 {low:.3f} {width:.3f} {y - 0.5:.3f} ;")
                low = y + STRAP_WIDTH + 0.5
            lines.append(f"      RECT 0.000 {low:.3f} {width:.3f} {height:.3f} ;")
        elif layer == "Metal1":
            lines.append(f"      RECT 0.000 0.000 {width:.3f} {height:.3f} ;")
        else:
            lines.append(f"      RECT 0.000 {PIN_DEPTH + 0.5:.3f} {width:.3f} {height:.3f} ;")
    lines += ["  END", "END puku_channel", "", "END LIBRARY", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return len(pins), old_width, old_height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--outline", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="outline in um; the default is the planned channel of write_lef")
    parser.add_argument("--from-views", help="published views whose pins and Liberty the stand-in keeps")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    if not args.from_views:
        count, pitch = write_lef(os.path.join(args.out, "puku_channel.lef"))
        for corner in CORNERS:
            write_liberty(os.path.join(args.out, f"puku_channel_{corner}.lib"), corner)
        print(f"stand-in channel {WIDTH:.0f} x {HEIGHT:.0f} um, {count} pins on {PIN_LAYER} at {pitch} um")
        return 0

    # The timing views stay the published channel's, with the new area.
    width, height = args.outline or (WIDTH, HEIGHT)
    count, old_width, old_height = resized_lef(os.path.join(args.from_views, "puku_channel.lef"),
                                               os.path.join(args.out, "puku_channel.lef"), width, height)
    for corner in CORNERS:
        name = f"puku_channel_{corner}.lib"
        text = open(os.path.join(args.from_views, name)).read()
        text = re.sub(r"(cell\s*\(\s*\"?puku_channel\"?\s*\)\s*\{\s*area\s*:\s*)[\d.]+",
                      lambda match: f"{match.group(1)}{width * height:.3f}", text, count=1)
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write(text)
    print(f"stand-in channel {width:.2f} x {height:.2f} um from {old_width:.2f} x {old_height:.2f} um,"
          f" {count} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
