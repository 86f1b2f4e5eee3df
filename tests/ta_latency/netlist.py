# ==============================================================================
# netlist.py  Flat netlist reading and planted register edits
# ==============================================================================

import os
import re

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
SRAM_LIBERTY = os.path.join(KIT, "sg13g2_sram", "lib", "{}_slow_1p08V_125C.lib")
SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist",
         "RM_IHPSG13_1P_256x48_c2_bm_bist"]
PLANTED_FLOP = "sg13g2_dfrbpq_1"

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)
GROUP = re.compile(r"^\s*(cell|pin|bus|ff|latch|test_cell|memory)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(direction|next_state|data_in|clock_gating_integrated_cell)\s*:\s*\"?([^\";]*)\"?\s*;")


class NetlistError(Exception):
    pass


def clean(name):
    return name.strip().lstrip("\\").strip()


def register_name(instance):
    """Register of the RTL that an instance holds, without the suffix of synthesis."""
    return instance.split("$")[0]


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.data = None
        self.test_data = None
        self.clock_gate = False
        self.memory = False

    @property
    def sequential(self):
        return self.data is not None or self.clock_gate or self.memory


def read_liberty(paths):
    """Pin directions, and the data pins of every flip-flop and latch cell."""
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError(f"missing Liberty {path}")
        stack = []
        cell = None
        for line in open(path):
            group = GROUP.match(line)
            if group:
                kind, name = group.groups()
                if kind == "cell":
                    cell = cells.setdefault(name, Cell(name))
                elif kind == "memory" and cell is not None:
                    cell.memory = True
                stack.append((kind, name))
            else:
                attribute = ATTRIBUTE.match(line)
                if attribute and cell is not None:
                    key, value = attribute.groups()
                    kinds = [kind for kind, _ in stack]
                    if key == "direction" and kinds[-1] in ("pin", "bus") and "test_cell" not in kinds:
                        target = cell.outputs if value.strip() == "output" else cell.inputs
                        if value.strip() in ("input", "output"):
                            target.add(stack[-1][1])
                    elif key in ("next_state", "data_in"):
                        pins = set(re.findall(r"[A-Za-z_]\w*", value))
                        if "test_cell" in kinds:
                            cell.test_data = pins
                        else:
                            cell.data = pins
                    elif key == "clock_gating_integrated_cell":
                        cell.clock_gate = True
            opened = line.count("{")
            closed = line.count("}")
            if group:
                opened -= 1
            for _ in range(opened - closed):
                stack.append(("group", ""))
            for _ in range(closed - opened):
                if stack:
                    kind, _ = stack.pop()
                    if kind == "cell":
                        cell = None
    for cell in cells.values():
        # The test view of a scan cell names its functional data pin alone.
        if cell.test_data is not None:
            cell.data = cell.test_data
        # A memory macro is one register stage from any input but its clocks.
        if cell.memory:
            cell.data = {pin for pin in cell.inputs if not pin.endswith("CLK")}
    return cells


def default_liberty():
    return [CELL_LIBERTY] + [SRAM_LIBERTY.format(name) for name in SRAMS]


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, text, cells):
        self.text = text
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.inputs = set()
        self.outputs = set()

        body = text.split(");", 1)[1] if ");" in text else text
        for direction, high, low, name in PORT.findall(body):
            name = clean(name)
            bits = [name] if not high else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            (self.inputs if direction == "input" else self.outputs).update(bits)

        unknown = set()
        for match in INSTANCE.finditer(text):
            master = match.group(1)
            name = clean(match.group(2))
            if master not in cells:
                unknown.add(master)
                continue
            pins = {}
            for pin, expression in CONNECTION.findall(match.group(3)):
                if expression.startswith("{"):
                    nets = [clean(net) for net in expression[1:-1].split(",") if net.strip()]
                else:
                    nets = [clean(expression)] if expression.strip() else []
                pins[pin] = nets
            self.instances[name] = (master, pins, match.span())
            cell = cells[master]
            for pin, nets in pins.items():
                for net in nets:
                    if pin in cell.outputs:
                        self.drivers.setdefault(net, []).append((name, pin))
                    elif pin in cell.inputs:
                        self.loads.setdefault(net, []).append((name, pin))
        if unknown:
            raise NetlistError(f"cells without a Liberty view: {' '.join(sorted(unknown))}")
        if not self.instances:
            raise NetlistError("no cell instances found")

        # An assign is a wire, so its right side drives its left side.
        self.aliases = {}
        for target, source in ASSIGN.findall(text):
            self.aliases[clean(target)] = clean(source)


def read_netlist(path, cells):
    if not os.path.isfile(path):
        raise NetlistError(f"missing netlist {path}")
    return Netlist(open(path).read(), cells)


# ------------------------------------------------------------------------------
# Two levels made flat
# ------------------------------------------------------------------------------

BLOCK = "puku_channel"
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)
SLICE = re.compile(r"^(\\\S+|\w+)\s*\[(\d+):(\d+)\]$")
CONSTANT = re.compile(r"^\d*'[bh][01xz]+$")


def widths(text):
    found = {}
    for kind, high, low, name in DECLARATION.findall(text):
        found[clean(name)] = (kind, int(high), int(low)) if high else (kind, None, None)
    return found


def expand(expression, declared):
    """Bits of a connection, most significant first; None for an open or constant bit."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        return [bit for item in expression[1:-1].split(",") for bit in expand(item, declared)]
    if CONSTANT.match(expression):
        return [None] * len(expression.split("'")[1][1:])
    match = SLICE.match(expression)
    if match:
        name, high, low = clean(match.group(1)), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    name = clean(expression)
    kind, high, low = declared.get(name, (None, None, None))
    if high is None:
        return [name]
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def module_text(text, name):
    match = re.search(r"^module\s+%s\s*\(" % name, text, re.M)
    if not match:
        raise NetlistError(f"no module {name}")
    return text[match.start():text.index("endmodule", match.start())]


def flatten(top_text, block_text, separator="."):
    """The top with each copy of the block replaced by the block's cells, their
    names prefixed with the copy's and its inner nets renamed alike."""
    block = module_text(block_text, BLOCK)
    header_end = block.index(");")
    ports = {name: span for name, span in widths(block).items() if span[0] in ("input", "output", "inout")}
    statements = [match for match in STATEMENT.finditer(block[header_end + 2:])
                  if match.group(1) not in ("input", "output", "inout", "wire", "assign", "module")]
    assigns = ASSIGN.findall(block)
    declared = widths(top_text)

    pieces = []
    copies = []
    cursor = 0
    for match in STATEMENT.finditer(top_text):
        if match.group(1) != BLOCK:
            continue
        copy = clean(match.group(2))
        copies.append(copy)
        outside = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(3)):
            kind, high, low = ports.get(pin, (None, None, None))
            if kind is None:
                raise NetlistError(f"{copy} connects {pin}, which {BLOCK} lacks")
            bits = expand(expression, declared)
            names = [pin] if high is None else [f"{pin}[{bit}]" for bit in
                                                 range(high, low - 1, -1) if high >= low]
            if bits and len(bits) != len(names):
                raise NetlistError(f"{copy} pin {pin}: {len(bits)} bits for {len(names)}")
            for name, net in zip(names, bits):
                if net is not None:
                    outside[name] = net

        def rename(net):
            net = clean(net)
            if net in outside:
                return outside[net]
            if CONSTANT.match(net):
                return net
            return f"{copy}{separator}{net}"

        def connection(found):
            pin, expression = found.group(1), found.group(2).strip()
            if not expression:
                return found.group(0)
            bits = expand(expression, {})
            if expression.startswith("{"):
                inner = " , ".join(escaped(rename(bit)) if bit else "1'b0" for bit in bits)
                return f".{pin}({{ {inner} }})"
            return f".{pin}({escaped(rename(expression))})"

        cells = []
        for statement in statements:
            body = re.sub(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^()]*?)\s*\)", connection, statement.group(3))
            cells.append(f" {statement.group(1)} {escaped(copy + separator + clean(statement.group(2)))}({body});")
        for target, source in assigns:
            cells.append(f" assign {escaped(rename(target))} = {escaped(rename(source))};")
        pieces.append(top_text[cursor:match.start()])
        pieces.append("\n".join(cells) + "\n")
        cursor = match.end()
    pieces.append(top_text[cursor:])
    if not copies:
        raise NetlistError(f"the top holds no {BLOCK}")
    return "".join(pieces), copies


# ------------------------------------------------------------------------------
# Planted edits
# ------------------------------------------------------------------------------

def find_register(netlist, register):
    found = [name for name in netlist.instances if register_name(name) == register]
    if len(found) != 1:
        raise NetlistError(f"register {register} matches {len(found)} instances")
    return found[0]


def pin_net(netlist, instance, pin):
    nets = netlist.instances[instance][1].get(pin, [])
    if len(nets) != 1:
        raise NetlistError(f"{instance} pin {pin} has {len(nets)} nets")
    return nets[0]


def escaped(net):
    return net if re.fullmatch(r"[A-Za-z_]\w*", net) else f"\\{net} "


def reconnect(statement, pin, net):
    return re.sub(r"\.%s\s*\(\s*[^()]*?\s*\)" % pin, lambda _: f".{pin}({escaped(net)})", statement)


def add_stages(netlist, register, stages):
    """Drive a register's loads through this many more flip-flops on its clock and reset."""
    name = find_register(netlist, register)
    master, pins, span = netlist.instances[name]
    output = pin_net(netlist, name, "Q")
    clock = pin_net(netlist, name, "CLK")
    reset = pin_net(netlist, name, "RESET_B")

    nets = [f"planted_stage_{stage}" for stage in range(stages)] + [output]
    text = netlist.text
    start, end = span
    statement = reconnect(text[start:end], "Q", nets[0])
    added = [f" wire {net};" for net in nets[:-1]]
    for stage in range(stages):
        added.append(f" {PLANTED_FLOP} planted_stage_{stage}_reg (.D({escaped(nets[stage])}), "
                     f".CLK({escaped(clock)}), .RESET_B({escaped(reset)}), .Q({escaped(nets[stage + 1])}));")
    text = text[:start] + statement + text[end:]
    close = text.rindex("endmodule")
    return text[:close] + "\n".join(added) + "\n" + text[close:]


def remove_stage(netlist, register):
    """Connect a register's loads to its data input, so the stage is skipped."""
    name = find_register(netlist, register)
    output = pin_net(netlist, name, "Q")
    data = pin_net(netlist, name, "D")
    loads = [load for load in netlist.loads.get(output, []) if load[0] != name]
    if not loads:
        raise NetlistError(f"register {register} drives no load")
    edits = {}
    for instance, pin in loads:
        _, pins, span = netlist.instances[instance]
        if len(pins[pin]) != 1:
            raise NetlistError(f"{instance} pin {pin} is part of a bus")
        edits.setdefault(span, []).append(pin)
    text = netlist.text
    for (start, end), pins in sorted(edits.items(), reverse=True):
        statement = text[start:end]
        for pin in pins:
            statement = reconnect(statement, pin, data)
        text = text[:start] + statement + text[end:]
    return text
