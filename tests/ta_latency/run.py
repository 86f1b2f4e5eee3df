#!/usr/bin/env python3
# ==============================================================================
# run.py  Register stages from the channel NCO to the east pins
# ==============================================================================

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as gates

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
NETLIST = os.path.join("build", "flow", "routed", "puku_rng.v")
CHANNEL_NETLIST = os.path.join("build", "channel", "routed", "puku_channel.v")
STAGE_LIMIT = 5
STAGES = 3
PHASE_BITS = 24
GROUPS = ("ta_phase", "ta_chip", "ta_lock")

# Start registers of the paths, below g_channel[n].u_channel
SOURCES = {
    "u_nco.carr_phase":      "carrier NCO phase",
    "u_nco.ta_accum":        "downlink accumulator",
    "u_code_gen.range_chip": "range chip",
    "u_nco.lock_applied_q":  "applied lock",
}
CHANNEL = re.compile(r"^g_channel\[(\d+)\]\.u_channel\.(.*?)(\[\d+\])?$")


# ------------------------------------------------------------------------------
# Register graph
# ------------------------------------------------------------------------------

class Graph:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.cones = 0

    def driver(self, net):
        seen = set()
        while net in self.netlist.aliases and net not in seen:
            seen.add(net)
            net = self.netlist.aliases[net]
        return net, self.netlist.drivers.get(net, [])

    def registers_behind(self, nets):
        """Registers whose outputs reach these nets through logic alone."""
        self.cones += 1
        found = set()
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            net, drivers = self.driver(net)
            for instance, _ in drivers:
                master = self.netlist.instances[instance][0]
                cell = self.cells[master]
                if cell.clock_gate:
                    continue
                if cell.sequential:
                    found.add(instance)
                    continue
                for pin in cell.inputs:
                    stack.extend(self.netlist.instances[instance][1].get(pin, []))
        return found

    def data_nets(self, instance):
        master, pins, _ = self.netlist.instances[instance]
        return [net for pin in self.cells[master].data for net in pins.get(pin, [])]


def source_of(instance):
    match = CHANNEL.match(gates.register_name(instance))
    if match and match.group(2) in SOURCES:
        return int(match.group(1)), SOURCES[match.group(2)]
    return None


def port_bits(netlist, channels):
    bits = {}
    for group in GROUPS:
        width = PHASE_BITS if group == "ta_phase" else 1
        for channel in range(channels):
            for bit in range(width):
                name = f"{group}[{channel * width + bit}]"
                if name not in netlist.outputs:
                    raise gates.NetlistError(f"output {name} is missing")
                bits[name] = (channel, group)
    extra = [name for name in netlist.outputs
             if name.split("[")[0] in GROUPS and name not in bits]
    if extra:
        raise gates.NetlistError(f"outputs beyond CHANNELS: {extra[:4]}")
    return bits


def loop_registers(predecessors):
    """Registers on a feedback loop of two or more registers (Tarjan, iterative)."""
    index = {}
    low = {}
    stack = []
    on_stack = set()
    loops = set()
    counter = 0
    for root in predecessors:
        if root in index:
            continue
        work = [(root, iter(sorted(predecessors[root])))]
        index[root] = low[root] = counter
        counter += 1
        stack.append(root)
        on_stack.add(root)
        while work:
            node, edges = work[-1]
            advanced = False
            for successor in edges:
                if successor not in predecessors:
                    continue
                if successor not in index:
                    index[successor] = low[successor] = counter
                    counter += 1
                    stack.append(successor)
                    on_stack.add(successor)
                    work.append((successor, iter(sorted(predecessors[successor]))))
                    advanced = True
                    break
                if successor in on_stack:
                    low[node] = min(low[node], index[successor])
            if advanced:
                continue
            work.pop()
            if work:
                low[work[-1][0]] = min(low[work[-1][0]], low[node])
            if low[node] == index[node]:
                component = []
                while True:
                    member = stack.pop()
                    on_stack.discard(member)
                    component.append(member)
                    if member == node:
                        break
                if len(component) > 1:
                    loops.update(component)
    return loops


def count_stages(graph, bits):
    """Fewest and most registers on the paths from a source register to each pin."""

    # Every register in the fan-in of the pins
    drivers = {bit: graph.registers_behind([bit]) for bit in bits}
    predecessors = {}
    queue = collections.deque(sorted(set().union(*drivers.values())))
    while queue:
        register = queue.popleft()
        if register in predecessors:
            continue
        predecessors[register] = graph.registers_behind(graph.data_nets(register))
        queue.extend(predecessors[register] - set(predecessors))

    # Registers on a loop hold tracking or control state, so a path through
    # one has no fixed length and is not a pipeline path. A register's hold
    # path to itself is not a loop.
    loops = loop_registers(predecessors)

    # Registers that reach a pin with no source in between
    reaching = set()
    queue = collections.deque(set().union(*drivers.values()))
    while queue:
        register = queue.popleft()
        if register in reaching:
            continue
        reaching.add(register)
        if not source_of(register):
            queue.extend(predecessors[register] - reaching)

    # Forward from the sources through pipeline registers
    successors = collections.defaultdict(set)
    for register, found in predecessors.items():
        for predecessor in found:
            successors[predecessor].add(register)
    sources = {register for register in reaching if source_of(register)}
    between = set()
    queue = collections.deque(sources)
    while queue:
        register = queue.popleft()
        for successor in successors[register]:
            if successor in reaching and successor not in between and successor not in loops \
                    and not source_of(successor):
                between.add(successor)
                queue.append(successor)

    order = []
    waiting = {register: len((predecessors[register] & between) - {register}) for register in between}
    ready = collections.deque(register for register, count in waiting.items() if count == 0)
    while ready:
        register = ready.popleft()
        order.append(register)
        for successor in successors[register]:
            if successor in between and successor != register:
                waiting[successor] -= 1
                if waiting[successor] == 0:
                    ready.append(successor)
    if len(order) != len(between):
        raise gates.NetlistError("the pipeline registers do not sort, a loop was missed")

    stages = {register: (1, 1, {source_of(register)}) for register in sources}
    for register in order:
        spans = [stages[item] for item in predecessors[register] if item in stages and item != register]
        stages[register] = (min(span[0] for span in spans) + 1, max(span[1] for span in spans) + 1,
                            set().union(*(span[2] for span in spans)))

    result = {}
    for bit, found in drivers.items():
        spans = [stages[item] for item in found if item in stages]
        if spans:
            result[bit] = (min(span[0] for span in spans), max(span[1] for span in spans),
                           set().union(*(span[2] for span in spans)))
        else:
            result[bit] = None
    summary = {"cone": len(predecessors), "loop": len(loops), "pipeline": len(between),
               "sources": len(sources), "kinds": {source_of(register)[1] for register in sources}}
    return result, summary


# ------------------------------------------------------------------------------
# Judging
# ------------------------------------------------------------------------------

def judge(result, bits, channels):
    failures = set()
    notes = []
    rows = []
    per_group = collections.defaultdict(dict)
    for channel in range(channels):
        for group in GROUPS:
            names = [name for name, owner in bits.items() if owner == (channel, group)]
            spans = [result[name] for name in names if result[name]]
            unreached = [name for name in names if not result[name]]
            origins = set().union(*(span[2] for span in spans)) if spans else set()
            if unreached:
                failures.add(f"{group}:unreached")
                notes.append(f"channel {channel} {group}: {len(unreached)} bits reached from no source, "
                             f"first {unreached[:3]}")
            crossed = sorted({origin for origin in origins if origin[0] != channel})
            if crossed:
                failures.add(f"{group}:crossing")
                notes.append(f"channel {channel} {group}: reached from channel {crossed[0][0]} ({crossed[0][1]})")
            if not spans:
                rows.append((channel, group, len(names), None, None, "", "FAIL"))
                continue
            low = min(span[0] for span in spans)
            high = max(span[1] for span in spans)
            per_group[group][channel] = (low, high)
            verdict = []
            if high > STAGE_LIMIT:
                failures.add(f"{group}:limit")
                verdict.append("limit")
            if (low, high) != (STAGES, STAGES):
                failures.add(f"{group}:count")
                verdict.append("count")
            if low != high:
                failures.add(f"{group}:spread")
                verdict.append("spread")
            sources = ", ".join(sorted({origin[1] for origin in origins}))
            rows.append((channel, group, len(names), low, high, sources,
                         "FAIL " + " and ".join(verdict) if verdict else "pass"))

    for group in GROUPS:
        counts = set(per_group[group].values())
        if len(counts) > 1:
            failures.add(f"{group}:unequal")
            notes.append(f"{group}: channels differ, " + ", ".join(
                f"{channel} {low}..{high}" for channel, (low, high) in sorted(per_group[group].items())))
    return rows, per_group, failures, notes


def report(rows, per_group, failures, notes, counts, path):
    text = [f"{'Channel':>7}  {'Port':<9} {'Bits':>4} {'Fewest':>6} {'Most':>5}  {'From':<42} Result",
            f"{'':>7}  {'':<9} {'':>4} {'= ' + str(STAGES):>6} {'= ' + str(STAGES):>5}"]
    for channel, group, count, low, high, sources, verdict in rows:
        low = "-" if low is None else low
        high = "-" if high is None else high
        text.append(f"{channel:>7}  {group:<9} {count:>4} {low:>6} {high:>5}  {sources:<42} {verdict}")
    text.extend(notes)
    text.extend(counts)
    for group in GROUPS:
        if per_group[group]:
            text.append(f"FIGURE {group}_stages_min {min(low for low, _ in per_group[group].values())}")
            text.append(f"FIGURE {group}_stages_max {max(high for _, high in per_group[group].values())}")
    text.append("TA LATENCY " + ("PASS" if not failures else "FAIL " + " ".join(sorted(failures))))
    open(path, "w").write("\n".join(text) + "\n")
    print("\n".join(text))


def measure(text, cells, channels, out):
    os.makedirs(out, exist_ok=True)
    netlist = gates.Netlist(text, cells)
    bits = port_bits(netlist, channels)
    graph = Graph(netlist, cells)
    result, summary = count_stages(graph, bits)
    rows, per_group, failures, notes = judge(result, bits, channels)
    counts = [f"{summary['cone']} registers in the fan-in of the pins, {summary['loop']} of them on loops; "
               f"{summary['sources']} source and {summary['pipeline']} pipeline registers counted"]
    used = {origin[1] for span in result.values() if span for origin in span[2]}
    for kind in SOURCES.values():
        if kind not in used:
            where = "in the fan-in only through loop registers" if kind in summary["kinds"] else "not in the fan-in"
            counts.append(f"{kind}: no pipeline path to the pins, {where}")
    report(rows, per_group, failures, notes, counts, os.path.join(out, "ta_latency.txt"))
    return failures, netlist


# ------------------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------------------

def plant(netlist, fault):
    if fault["kind"] == "add_stages":
        return gates.add_stages(netlist, fault["register"], fault.get("stages", 1))
    if fault["kind"] == "remove_stage":
        return gates.remove_stage(netlist, fault["register"])
    raise gates.NetlistError(f"unknown fault kind {fault['kind']}")


def check_faults(faults, clean, netlist, cells, channels, out):
    caught = 0
    for index, fault in enumerate(faults):
        folder = os.path.join(out, f"planted_{index}")
        os.makedirs(folder, exist_ok=True)
        text = plant(netlist, fault)
        open(os.path.join(folder, "planted.v"), "w").write(text)
        print(f"planted: {fault['kind']} {fault['register']}")
        planted, _ = measure(text, cells, channels, folder)
        label = fault["caught_by"]
        ok = label not in clean and label in planted
        caught += ok
        note = ", which fails without the fault too" if label in clean else ""
        print(f"{'caught' if ok else 'MISSED'}  {fault['kind']:<12} {fault['register']} by {label}{note}")
    print(f"faults caught: {caught} of {len(faults)}")
    return caught == len(faults)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def fail(message):
    print(f"TA LATENCY FAIL {message}")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=NETLIST, help="routed netlist of the top")
    parser.add_argument("--channel-netlist", default=CHANNEL_NETLIST,
                        help="routed netlist of the channel; empty for a flat netlist")
    parser.add_argument("--liberty", action="append", help="Liberty for pin directions (repeat)")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "measure", "ta_latency"))
    parser.add_argument("--faults", help="plant these faults in copies; each must be caught")
    args = parser.parse_args()

    try:
        os.chdir(ROOT)
        package = open(os.path.join(ROOT, "rtl", "puku_pkg.sv")).read()
        match = re.search(r"localparam\s+int\s+CHANNELS\s*=\s*(\d+)\s*;", package)
        if not match:
            fail("CHANNELS not found in puku_pkg")
        channels = int(match.group(1))
        cells = gates.read_liberty(args.liberty or gates.default_liberty())
        if not os.path.isfile(args.netlist):
            fail(f"missing netlist {args.netlist}")
        text = open(args.netlist).read()
        print(f"netlist {args.netlist}, {channels} channels")
        if args.channel_netlist:
            if not os.path.isfile(args.channel_netlist):
                fail(f"missing netlist {args.channel_netlist}")
            text, copies = gates.flatten(text, open(args.channel_netlist).read())
            print(f"channel netlist {args.channel_netlist}, {len(copies)} copies made flat")
            if len(copies) != channels:
                fail(f"{len(copies)} copies of the channel in the top, {channels} expected")
        failures, netlist = measure(text, cells, channels, args.out)
        if not args.faults:
            sys.exit(1 if failures else 0)
        faults = json.load(open(args.faults))
        sys.exit(0 if check_faults(faults, failures, netlist, cells, channels, args.out) else 1)
    except (gates.NetlistError, OSError, ValueError, KeyError) as error:
        fail(str(error))


if __name__ == "__main__":
    main()
