"""Flat gate netlists, their cell functions from Liberty, and logic simulation."""
import glob
import gzip
import os
import re

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")


def register_key(name):
    """Instance name without the cell type that Yosys appends to a register's name."""
    return re.sub(r"\$_[A-Z0-9]+(_[A-Z0-9]+)*_$", "", name)


def plain(name):
    """Name without Verilog escapes, so that Yosys and odb spellings compare equal."""
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "").strip()


# LIBERTY

class Master:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}     # pin: function text, or None when the output is state or unknown
        self.sequential = False
        self.buses = {}       # bus name: direction, for macros

    def is_output(self, pin):
        if pin in self.outputs:
            return True
        return self.buses.get(pin.split("[")[0]) == "output"

    def logic(self):
        return not self.sequential and self.outputs and all(self.outputs.values())


def read_liberty(paths):
    masters = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            cell = None
            pin = None
            bus = None
            direction = None
            for line in text:
                line = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = masters.setdefault(match.group(1), Master(match.group(1)))
                    pin = None
                    continue
                if cell is None:
                    continue
                if re.match(r"(ff|latch|statetable|clock_gating_integrated_cell)\b", line.split("(")[0].split(":")[0].strip()):
                    cell.sequential = True
                    continue
                match = re.match(r"pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    direction = None
                    continue
                match = re.match(r"bus\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = None
                    bus = match.group(1)
                    continue
                if pin is None and re.match(r"direction\s*:", line) and bus:
                    cell.buses[bus] = re.match(r"direction\s*:\s*\"?(\w+)", line).group(1)
                    bus = None
                    continue
                if pin is None:
                    continue
                match = re.match(r"direction\s*:\s*\"?(\w+)\"?", line)
                if match:
                    direction = match.group(1)
                    if direction == "input" and pin not in cell.inputs:
                        cell.inputs.append(pin)
                    elif direction == "output":
                        cell.outputs.setdefault(pin, None)
                    continue
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
                if match and direction == "output":
                    cell.outputs[pin] = match.group(1)
    return masters


def platform_masters(extra=()):
    paths = []
    for family in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
        for flavour in ("LVT", "RVT", "SLVT"):
            found = glob.glob(os.path.join(PLATFORM, "lib", "NLDM", f"asap7sc7p5t_{family}_{flavour}_TT_nldm_*.lib*"))
            if not found:
                raise RuntimeError(f"no {family} {flavour} Liberty under {PLATFORM}")
            paths += found
    paths += list(extra)
    masters = read_liberty(paths)
    for master in masters.values():
        # Bus pins of macros are read per bit from the netlist, so macros count as state.
        if any(function is None for function in master.outputs.values()) or not master.outputs:
            master.sequential = True
        if master.name.startswith("fakeram"):
            master.sequential = True
    return masters


def python_function(text, inputs):
    """Liberty function text as a Python expression over bit-parallel integers."""
    expression = text.replace("!", " ~ ").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    expression = re.sub(r"\b1\b", "MASK", expression)
    expression = re.sub(r"\b0\b", "ZERO", expression)
    # Juxtaposed terms mean AND in Liberty.
    tokens = re.findall(r"[A-Za-z_]\w*|[()~&|^]", expression)
    joined = []
    for token in tokens:
        if joined and (re.match(r"\w", token) or token in "(~") and (re.match(r"\w", joined[-1]) or joined[-1] == ")"):
            joined.append("&")
        joined.append(token)
    names = set(inputs) | {"MASK", "ZERO"}
    unknown = [token for token in joined if re.match(r"\w", token) and token not in names]
    if unknown:
        raise RuntimeError(f"unknown names {unknown} in function {text}")
    return " ".join(joined)


# VERILOG

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdo][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{};,.:=]")


class Netlist:
    def __init__(self):
        self.inputs = []      # port bits
        self.outputs = []
        self.cells = {}       # name: (master, {pin: net})
        self.aliases = {}     # net: net it equals (assign)

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 16:
            net = self.aliases[net]
            seen += 1
        return net


def read_verilog(path, top=None):
    with open(path) as text:
        source = text.read()
    source = re.sub(r"\(\*.*?\*\)", " ", source, flags=re.S)
    source = re.sub(r"//[^\n]*", " ", source)
    source = re.sub(r"/\*.*?\*/", " ", source, flags=re.S)
    tokens = TOKEN.findall(source)
    netlist = Netlist()
    widths = {}
    position = 0

    def expression():
        nonlocal position
        token = tokens[position]
        position += 1
        if re.match(r"\d+'", token):
            bits = token.split("'")[1]
            value = int(bits[1:], {"b": 2, "h": 16, "d": 10, "o": 8}[bits[0]])
            return ["1'b1" if value & 1 else "1'b0"]
        if token == "{":
            parts = []
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                parts += expression()
            position += 1
            return parts
        name = plain(token)
        if position < len(tokens) and tokens[position] == "[":
            index = tokens[position + 1]
            if tokens[position + 2] == ":":
                high, low = int(index), int(tokens[position + 3])
                position += 5
                return [f"{name}[{bit}]" for bit in range(high, low - 1, -1)]
            position += 3
            return [f"{name}[{index}]"]
        if name in widths:
            high, low = widths[name]
            return [f"{name}[{bit}]" for bit in range(high, low - 1, -1)]
        return [name]

    inside = False
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            name = plain(tokens[position + 1])
            inside = top is None or name == top
            while tokens[position] != ";":
                position += 1
            position += 1
            continue
        if token == "endmodule":
            if inside:
                break
            position += 1
            continue
        if not inside:
            position += 1
            continue
        if token in ("input", "output", "wire", "inout"):
            position += 1
            width = None
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = plain(tokens[position])
                    if width:
                        widths[name] = width
                    bits = [f"{name}[{bit}]" for bit in range(width[0], width[1] - 1, -1)] if width else [name]
                    if token == "input":
                        netlist.inputs += bits
                    elif token == "output":
                        netlist.outputs += bits
                position += 1
            position += 1
            continue
        if token == "assign":
            position += 1
            left = expression()
            position += 1
            right = expression()
            for target, source_net in zip(left, right):
                netlist.aliases[target] = source_net
            position += 1
            continue
        # cell instance: MASTER NAME ( .PIN(net), ... );
        master = token
        name = plain(tokens[position + 1])
        position += 2
        if tokens[position] == "#":
            raise RuntimeError(f"parameterised instance {name} in {path}")
        position += 1
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ".":
                pin = tokens[position + 1]
                position += 3
                if tokens[position] == ")":
                    position += 1
                    continue
                nets = expression()
                position += 1
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for bit, net in zip(range(len(nets) - 1, -1, -1), nets):
                        pins[f"{pin}[{bit}]"] = net
            else:
                position += 1
        position += 2
        netlist.cells[name] = (master, pins)
    for name, (master, pins) in netlist.cells.items():
        for pin in pins:
            pins[pin] = netlist.resolve(pins[pin])
    return netlist


# LOGIC VIEW
# Registers, clock gates and macros cut the logic. Their outputs are leaves named after the
# instance and pin, their inputs are endpoints named the same way, and ports are both.

class Logic:
    def __init__(self, netlist, masters):
        self.netlist = netlist
        self.masters = masters
        self.gates = {}       # output net: (cell, master, output pin, [(pin, net)])
        self.leaves = {}      # net: leaf name
        self.endpoints = {}   # endpoint name: net
        self.loads = {}       # net: [(cell, pin)]
        for port in netlist.inputs:
            self.leaves[port] = port
        for port in netlist.outputs:
            self.endpoints[port] = netlist.resolve(port)
        for name, (master_name, pins) in netlist.cells.items():
            master = masters.get(master_name)
            if master is None:
                if pins:
                    raise RuntimeError(f"{name}: no Liberty for {master_name}")
                continue
            for pin, net in pins.items():
                if master.is_output(pin):
                    if master.logic():
                        inputs = [(input_pin, pins.get(input_pin)) for input_pin in master.inputs]
                        self.gates[net] = (name, master, pin, inputs)
                    else:
                        self.leaves[net] = f"{register_key(name)}/{pin}"
                else:
                    self.loads.setdefault(net, []).append((name, pin))
                    if not master.logic():
                        self.endpoints[f"{register_key(name)}/{pin}"] = net

    def driver_kind(self, net):
        if net in ("1'b0", "1'b1"):
            return "constant"
        if net in self.leaves:
            return "leaf"
        if net in self.gates:
            return "gate"
        return "undriven"

    def fanin(self, net):
        gate = self.gates.get(net)
        return [] if gate is None else [input_net for _, input_net in gate[3]]

    def cone(self, nets, stop=lambda net: False):
        """Gates' output nets in the cone of nets, in topological order."""
        order = []
        seen = set()
        stack = [(net, False) for net in nets]
        while stack:
            net, expanded = stack.pop()
            if expanded:
                order.append(net)
                continue
            if net in seen or net not in self.gates or stop(net):
                continue
            seen.add(net)
            stack.append((net, True))
            stack += [(input_net, False) for input_net in self.fanin(net) if input_net not in seen]
        return order


def truth_rows(master, pin):
    """Cover of an output as BLIF rows (minterms of the ON-set)."""
    function = python_function(master.outputs[pin], master.inputs)
    count = len(master.inputs)
    rows = []
    for minterm in range(1 << count):
        values = {name: (1 if minterm >> index & 1 else 0) for index, name in enumerate(master.inputs)}
        values["MASK"] = 1
        values["ZERO"] = 0
        if eval(function, {}, values) & 1:
            rows.append("".join(str(minterm >> index & 1) for index in range(count)))
    return rows


def write_blif(path, views, outputs_of):
    """One BLIF model holding several logic views over shared leaves.

    views is a list of (prefix, Logic, fixed), where fixed maps a leaf to "C0", "C1" or
    (other leaf, inverted); outputs_of(prefix, logic) gives the nets made outputs.
    Returns the leaf names and the outputs as (name, prefix, net).
    """
    leaves = set()
    for _, logic, _ in views:
        leaves.update(logic.leaves.values())
    leaf_names = {leaf: f"L{index}" for index, leaf in enumerate(sorted(leaves))}
    undriven = set()
    inverters = set()
    covers = {}

    def replacement(value):
        if isinstance(value, str):
            return value
        leaf, inverted = value
        if not inverted:
            return leaf_names[leaf]
        inverters.add(leaf_names[leaf])
        return f"not:{leaf_names[leaf]}"

    outputs = []
    body = []
    for prefix, logic, fixed in views:
        def signal(net):
            if net == "1'b0":
                return "C0"
            if net == "1'b1":
                return "C1"
            if net in logic.leaves:
                leaf = logic.leaves[net]
                return replacement(fixed[leaf]) if leaf in fixed else leaf_names[leaf]
            if net in logic.gates:
                return f"{prefix}:{net}"
            undriven.add(f"{prefix}:undriven:{net}")
            return f"{prefix}:undriven:{net}"
        for net, (_, master, pin, inputs) in logic.gates.items():
            key = (master.name, pin)
            if key not in covers:
                covers[key] = truth_rows(master, pin)
            names = " ".join(signal(input_net) for _, input_net in inputs)
            body.append(f".names {names} {prefix}:{net}\n")
            if not master.inputs:
                body.append("1\n" if covers[key] else "")
            else:
                body += [f"{row} 1\n" for row in covers[key]]
        for net in outputs_of(prefix, logic):
            outputs.append((f"O{len(outputs)}", signal(net), prefix, net))
    with open(path, "w") as blif:
        blif.write(".model patch\n")
        blif.write(".inputs " + " ".join([leaf_names[leaf] for leaf in sorted(leaves)] + sorted(undriven)) + "\n")
        blif.write(".outputs " + " ".join(name for name, _, _, _ in outputs) + "\n")
        blif.write(".names C0\n.names C1\n1\n")
        blif.writelines(f".names {name} not:{name}\n0 1\n" for name in sorted(inverters))
        blif.writelines(body)
        for name, source, _, _ in outputs:
            blif.write(f".names {source} {name}\n1 1\n")
        blif.write(".end\n")
    return leaf_names, [(name, prefix, net) for name, _, prefix, net in outputs]


def read_classes(path):
    """Signal of each output of a BLIF that ABC wrote, as (node, inverted)."""
    definitions = {}
    with open(path) as blif:
        lines = blif.read().replace("\\\n", " ").splitlines()
    current = None
    for line in lines:
        parts = line.split()
        if not parts:
            continue
        if parts[0] == ".names":
            current = parts[1:]
            definitions[current[-1]] = (current[:-1], [])
        elif parts[0].startswith("."):
            current = None
        elif current is not None:
            definitions[current[-1]][1].append(parts)

    def canonical(name, depth=0):
        definition = definitions.get(name)
        if definition is None or depth > 64:
            return name, False
        inputs, rows = definition
        if not inputs:
            return ("1" if rows else "0"), False
        if len(inputs) == 1 and len(rows) == 1 and rows[0][1] == "1":
            node, inverted = canonical(inputs[0], depth + 1)
            return node, inverted ^ (rows[0][0] == "0")
        return name, False
    return {name: canonical(name) for name in definitions}


def simulate(logic, values, mask):
    """Bit-parallel values of every net, from leaf values given by leaf name."""
    nets = {"1'b0": 0, "1'b1": mask}
    for net, leaf in logic.leaves.items():
        nets[net] = values[leaf]
    functions = {}
    for net in logic.cone(list(logic.gates)):
        _, master, pin, inputs = logic.gates[net]
        key = (master.name, pin)
        if key not in functions:
            functions[key] = compile(python_function(master.outputs[pin], master.inputs), key[0], "eval")
        scope = {name: nets.get(input_net, 0) for name, input_net in inputs}
        scope["MASK"] = mask
        scope["ZERO"] = 0
        nets[net] = eval(functions[key], {}, scope) & mask
    return nets
