# ==============================================================================
# layout.py  Flat timer sessions on both levels and planted faults
# ==============================================================================

import glob
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
TOP = os.path.join("build", "flow", "routed", "puku_rng")
CHANNEL = os.path.join("build", "channel", "routed", "puku_channel")
SDC = {mode: os.path.join("constraints", f"puku_rng_{mode}.sdc") for mode in ("func", "shift")}

# Cell and SRAM library of each corner
CORNERS = {
    "slow": ("sg13g2_stdcell_slow_1p08V_125C", "slow_1p08V_125C"),
    "typ":  ("sg13g2_stdcell_typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C", "fast_1p32V_m55C"),
}


class MeasureError(Exception):
    pass


def add_arguments(parser, out, corner="slow"):
    parser.add_argument("--top-netlist", default=TOP + ".v", help="routed netlist of the top")
    parser.add_argument("--top-spef", default=TOP + ".spef", help="routed parasitics of the top")
    parser.add_argument("--channel-netlist", default=CHANNEL + ".v",
                        help="routed netlist of the channel; empty for a single level")
    parser.add_argument("--channel-spef", default=CHANNEL + ".spef", help="routed parasitics of the channel")
    parser.add_argument("--top-parasitics", help="sign-off folder of the top with parasitics/CORNER.spef")
    parser.add_argument("--channel-parasitics", help="sign-off folder of the channel with parasitics/CORNER.spef")
    parser.add_argument("--sdc", default=SDC["func"], help="constraints of the top")
    parser.add_argument("--corner", default=corner, choices=sorted(CORNERS))
    parser.add_argument("--out", default=os.path.join("build", "measure", out))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timer", default=os.environ.get("MEASURE_TIMER", "openroad"),
                        help="timer that takes OpenROAD's commands")
    parser.add_argument("--faults", help="plant these faults in copies; each must be caught")


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def corner_spef(routed, folder, corner):
    """Sign-off's extraction of the corner where a folder is given, else the flow's own
    extraction of that corner beside the routed SPEF, else the routed SPEF."""
    if not folder:
        beside = f"{os.path.splitext(routed)[0]}_{corner}.spef"
        return beside if os.path.isfile(beside) else routed
    found = glob.glob(os.path.join(folder, "parasitics", CORNERS[corner][1].split("_")[0] + "_*.spef"))
    if len(found) != 1:
        raise MeasureError(f"{folder}/parasitics holds {len(found)} SPEF files of the {corner} corner")
    return found[0]


def inputs(args, corner=None):
    corner = corner or args.corner
    paths = {
        "top_netlist": args.top_netlist,
        "top_spef": corner_spef(args.top_spef, args.top_parasitics, corner),
        "channel_netlist": args.channel_netlist or "",
        "channel_spef": corner_spef(args.channel_spef, args.channel_parasitics, corner) if args.channel_netlist else "",
        "sdc": args.sdc,
    }
    for path in paths.values():
        if path and not os.path.isfile(path):
            raise MeasureError(f"missing input {path}")
    return paths


EXCEPTION = re.compile(r"^\s*(set_multicycle_path|set_false_path|set_max_delay|set_min_delay)\b")
ASSIGNMENT = re.compile(r"^\s*set\s+(\w+)\s+\[get_cells\b")
SOURCED = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\]\s+(\S+)\]")


def channel_exceptions(mode, target):
    """The exceptions that the channel's constraints set on its own cells, in a
    file that the timer sources once inside each copy. Those that name ports
    are the top's to set, and are left out."""
    lines = []
    pending = [os.path.join("constraints", f"puku_channel_{mode}.sdc")]
    while pending:
        path = pending.pop(0)
        if not os.path.isfile(path):
            raise MeasureError(f"missing input {path}")
        for line in open(path):
            sourced = SOURCED.match(line)
            if sourced:
                pending.append(os.path.join(os.path.dirname(path), sourced.group(1)))
            elif ASSIGNMENT.match(line) or (EXCEPTION.match(line) and "get_ports" not in line):
                lines.append(line.strip())
    used = {match.group(1) for line in lines if EXCEPTION.match(line) for match in re.finditer(r"\$(\w+)", line)}
    kept = [line for line in lines if EXCEPTION.match(line) or ASSIGNMENT.match(line).group(1) in used]
    open(target, "w").write("\n".join(kept) + "\n")
    return kept


def rtl_constant(path, name):
    match = re.search(r"localparam\s+int\s+" + name + r"\s*=\s*(\d+)\s*;", open(path).read())
    if not match:
        raise MeasureError(f"{name} not found in {path}")
    return int(match.group(1))


# ------------------------------------------------------------------------------
# Timer session
# ------------------------------------------------------------------------------

def measure(script, args, paths, table, corner=None, environment=None):
    """Run one timer session at one corner and return the rows of its table."""
    corner = corner or args.corner
    os.makedirs(os.path.dirname(table), exist_ok=True)
    stem = os.path.splitext(table)[0]
    cells, srams = CORNERS[corner]
    if paths["channel_netlist"]:
        mode = "shift" if paths["sdc"].endswith("_shift.sdc") else "func"
        paths = dict(paths, channel_exceptions=stem + "_channel.sdc")
        channel_exceptions(mode, paths["channel_exceptions"])
    session = dict(os.environ, **(environment or {}),
                   CELL_CORNER=cells,
                   SRAM_CORNER=srams,
                   TOP_NETLIST=os.path.abspath(paths["top_netlist"]),
                   TOP_SPEF=os.path.abspath(paths["top_spef"]),
                   CHANNEL_NETLIST=os.path.abspath(paths["channel_netlist"]) if paths["channel_netlist"] else "",
                   CHANNEL_SPEF=os.path.abspath(paths["channel_spef"]) if paths["channel_spef"] else "",
                   LAYOUT_SDC=os.path.abspath(paths["sdc"]),
                   CHANNEL_EXCEPTIONS=os.path.abspath(paths.get("channel_exceptions", "")) if paths.get("channel_exceptions") else "",
                   SDC_AS_READ=os.path.abspath(stem + ".sdc"),
                   MEASURE_TABLE=os.path.abspath(table))
    if os.path.exists(table):
        os.remove(table)

    log = stem + ".log"
    command = args.timer.split() + ["-exit", "-no_init", "-no_splash", "-threads", str(args.threads),
                                    os.path.join(ROOT, script)]
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, env=session, stdout=stream, stderr=subprocess.STDOUT)
    except FileNotFoundError:
        raise MeasureError(f"no timer {command[0]}")
    if result.returncode != 0:
        raise MeasureError(f"timer session failed with exit code {result.returncode}, see {log}")
    if not os.path.isfile(table):
        raise MeasureError(f"timer session wrote no table, see {log}")
    rows = [line.rstrip("\n").split("\t") for line in open(table)]
    if not rows or rows[-1] != ["end"]:
        raise MeasureError(f"table {table} is cut short, see {log}")
    return rows[:-1]


def split_rows(rows):
    """Take the channel and annotation rows off a table; a loaded net without parasitics fails."""
    problems = []
    channels = []
    kept = []
    for row in rows:
        if row[0] in ("unannotated", "partial") and len(row) == 3:
            if row[0] == "partial" or int(row[2]) > 0:
                problems.append(f"{row[1]} ({row[0]})")
        elif row[0] == "channel" and len(row) == 2:
            channels.append(row[1])
        else:
            kept.append(row)
    return kept, channels, problems


def check_channels(channels, paths, expected=8):
    """A flat run must link every copy of the channel."""
    if not paths["channel_netlist"]:
        return []
    if len(channels) != expected:
        return [f"{len(channels)} copies of the channel linked, {expected} expected"]
    return []


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise MeasureError(f"{where}: '{text}' is not a number")


def sdc_settings(path):
    """Derates and uncertainties of the constraints as the timer read them."""
    text = open(path).read()
    derates = {}
    for line in text.splitlines():
        if line.startswith("set_timing_derate"):
            words = line.split()
            value = float(words[-1]) if re.fullmatch(r"[\d.]+", words[-1]) else None
            for side in ("-early", "-late"):
                if side in words:
                    for kind in ("-cell_delay", "-net_delay"):
                        if kind in words or not any(k in words for k in ("-cell_delay", "-net_delay")):
                            derates[(side[1:], kind[1:])] = value
    uncertainty = re.findall(r"^set_clock_uncertainty\s+(-setup|-hold)?\s*([\d.]+)\s+(.*)$", text, re.M)
    return derates, uncertainty


def check_derates(path):
    derates, _ = sdc_settings(path)
    wanted = {("early", "cell_delay"): 0.95, ("early", "net_delay"): 0.95,
              ("late", "cell_delay"): 1.05, ("late", "net_delay"): 1.05}
    wrong = [f"{side} {kind} {derates.get((side, kind))}" for (side, kind), value in wanted.items()
             if derates.get((side, kind)) is None or abs(derates[(side, kind)] - value) > 1e-6]
    return wrong


# ------------------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\(", re.M)


def clean(name):
    return name.replace("\\", "").strip()


def instance_matches(name, cell):
    """A cell is given without the suffix that synthesis adds ($_DFF_PP0_ and the like)."""
    name = clean(name)
    return name == cell or (name.startswith(cell) and name[len(cell)] in "$_")


def find_instance(text, cell):
    found = [match for match in INSTANCE.finditer(text) if instance_matches(match.group(2), cell)]
    if len(found) != 1:
        raise MeasureError(f"fault cell {cell} matches {len(found)} instances")
    match = found[0]
    end = text.index(");", match.end())
    return match, end


def plant_netlist(source, target, faults):
    """Copy a netlist with cells renamed ("rename") or pins taken off their nets ("unhook")."""
    text = open(source).read()
    for fault in faults:
        match, end = find_instance(text, fault["cell"])
        if fault["kind"] == "rename":
            start, stop = match.span(2)
            name = clean(match.group(2))
            text = text[:start] + f"\\planted_{name} " + text[stop:]
        else:
            body = text[match.end():end]
            changed = re.sub(r"\.%s\s*\(\s*[^()]*?\s*\)" % fault["pin"], f".{fault['pin']}()", body, count=1)
            if changed == body:
                raise MeasureError(f"fault cell {fault['cell']} has no pin {fault['pin']}")
            text = text[:match.end()] + changed + text[end:]
    open(target, "w").write(text)


def plant_spef(source, target, faults):
    """Copy a SPEF with extra ground capacitance on the net at a cell's pin ("load")."""
    pins = {}
    done = []
    name_map = False
    net = None
    with open(source) as stream, open(target, "w") as output:
        for line in stream:
            if net is not None:
                net.append(line)
                if line.startswith("*END"):
                    output.writelines(load_net(net, pins, done))
                    net = None
                continue
            if line.startswith("*D_NET"):
                net = [line]
                continue
            words = line.split()
            if words[:1] == ["*NAME_MAP"]:
                name_map = True
            elif name_map and len(words) == 2 and words[0].startswith("*"):
                for fault in faults:
                    if instance_matches(words[1], fault["cell"]):
                        pins[f"{words[0]}:{fault['pin']}"] = fault
            output.write(line)
    for fault in faults:
        if done.count(fault["cell"]) != 1:
            raise MeasureError(f"fault pin {fault['cell']}/{fault['pin']} is on {done.count(fault['cell'])} nets of the SPEF")


def load_net(lines, pins, done):
    fault = None
    for line in lines:
        words = line.split()
        if words[:1] == ["*I"] and words[1] in pins:
            fault = pins[words[1]]
    if fault is None:
        return lines
    done.append(fault["cell"])
    extra = fault["pf"]
    header = lines[0].split()
    lines[0] = f"{header[0]} {header[1]} {float(header[2]) + extra:g}\n"
    section = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] and words[0].startswith("*") and not words[0][1:2].isdigit():
            section = words[0]
        elif section == "*CAP" and len(words) == 3:
            lines[index] = f"{words[0]} {words[1]} {float(words[2]) + extra:g}\n"
            break
    return lines


def plant(faults, paths, out):
    """Write the faulted copies and return the paths of the planted layout."""
    planted = dict(paths)
    for level in ("top", "channel"):
        mine = [fault for fault in faults if fault.get("level", "top") == level]
        edits = [fault for fault in mine if fault["kind"] in ("rename", "unhook")]
        loads = [fault for fault in mine if fault["kind"] == "load"]
        if edits:
            planted[f"{level}_netlist"] = os.path.join(out, f"planted_{level}.v")
            plant_netlist(paths[f"{level}_netlist"], planted[f"{level}_netlist"], edits)
        if loads:
            planted[f"{level}_spef"] = os.path.join(out, f"planted_{level}.spef")
            plant_spef(paths[f"{level}_spef"], planted[f"{level}_spef"], loads)
    return planted


def check_faults(faults, clean_failures, planted_failures):
    caught = 0
    for fault in faults:
        label = fault["caught_by"]
        ok = label not in clean_failures and label in planted_failures
        caught += ok
        note = ", which fails without the fault too" if label in clean_failures else ""
        print(f"{'caught' if ok else 'MISSED'}  {fault['kind']:<7} {fault.get('level', 'top'):<7} "
              f"{fault['cell']} by {label}{note}")
    print(f"faults caught: {caught} of {len(faults)}")
    return caught == len(faults)


def fail(title, message):
    print(f"{title} FAIL {message}")
    sys.exit(2)
