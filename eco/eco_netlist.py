import hashlib
import re
import sys

import numpy as np


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}    # output pin -> function text
        self.sequential = False
        self.clock_gate = False


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    pin_depth = 0
    depth = 0
    with open(path) as channel:
        for line in channel:
            text = line.strip()
            match = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text)
            if match:
                group, name = match.groups()
                if group == "cell" and depth == 1:
                    cell = Cell(name)
                    cells[name] = cell
                elif group == "pin" and depth == 2 and cell is not None:
                    pin = name
                    pin_depth = depth + 1
                elif group in ("ff", "latch", "statetable", "ff_bank", "latch_bank") and depth == 2:
                    cell.sequential = True
            elif cell is not None and pin is not None and depth == pin_depth:
                match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                if match:
                    if match.group(1) == "input":
                        cell.inputs.append(pin)
                    elif match.group(1) == "output":
                        cell.outputs.setdefault(pin, None)
                match = re.match(r'function\s*:\s*"([^"]*)"', text)
                if match and pin in cell.outputs:
                    cell.outputs[pin] = match.group(1)
            if cell is not None and depth == 2 and text.startswith("clock_gating_integrated_cell"):
                cell.clock_gate = True
                cell.sequential = True
            depth += text.count("{") - text.count("}")
            if pin is not None and depth < pin_depth:
                pin = None
            if depth <= 1:
                cell = None
    return cells


# Liberty function text to a Python expression over numpy words: inversion binds first, then XOR, AND and OR.
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()&*|+^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_and()]
        while peek() in ("|", "+"):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and():
        terms = [parse_xor()]
        while peek() is not None and peek() not in ("|", "+", ")"):
            if peek() in ("&", "*"):
                take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_xor():
        terms = [parse_unary()]
        while peek() == "^":
            take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_unary():
        if peek() == "!":
            take()
            return "(~" + parse_unary() + ")"
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token == "0":
            value = "ZERO"
        elif token == "1":
            value = "ONES"
        else:
            value = "v_" + token
        while peek() == "'":
            take()
            value = "(~" + value + ")"
        return value

    expression = parse_or()
    if position != len(tokens):
        raise ValueError(f"unread function text {text}")
    return expression


# NETLIST
class Inst:
    __slots__ = ("name", "master", "x", "y", "status", "width", "height", "pins")

    def __init__(self, name, master, x, y, status, width, height):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.status = status
        self.width = width
        self.height = height
        self.pins = {}    # pin -> [direction, net or None]


class Netlist:
    def __init__(self, path):
        self.ports = {}   # port -> (direction, net)
        self.insts = {}
        with open(path) as channel:
            inst = None
            for line in channel:
                fields = line.split()
                if fields[0] == "pin":
                    inst.pins[fields[1]] = [fields[2], None if fields[3] == "-" else fields[3]]
                elif fields[0] == "inst":
                    inst = Inst(fields[1], fields[2], int(fields[3]), int(fields[4]), fields[5], int(fields[6]),
                                int(fields[7]))
                    self.insts[inst.name] = inst
                elif fields[0] == "port":
                    self.ports[fields[1]] = (fields[2], fields[3])
        self.index()

    # Drivers and loads of every net, as (instance, pin); a port is the instance None.
    def index(self):
        self.drivers = {}
        self.loads = {}
        for port, (direction, net) in self.ports.items():
            if direction == "INPUT":
                self.drivers[net] = (None, port)
            else:
                self.loads.setdefault(net, []).append((None, port))
        for inst in self.insts.values():
            for pin, (direction, net) in inst.pins.items():
                if net is None:
                    continue
                if direction == "OUTPUT":
                    self.drivers[net] = (inst.name, pin)
                else:
                    self.loads.setdefault(net, []).append((inst.name, pin))


# CELL KINDS
# comb: a function on every output; flop, gate (integrated clock gate), macro; other: no output (fill, tap, diode)
def kind_of(master, cells):
    cell = cells.get(master)
    if cell is None:
        return "macro" if master.startswith("RM_") else "other"
    if cell.clock_gate:
        return "gate"
    if cell.sequential:
        return "flop"
    if not cell.outputs:
        return "other"
    return "comb"


class Model:
    """A netlist with its cells classified, its start points and endpoints named alike in every netlist."""

    def __init__(self, netlist, cells, words=None):
        self.words = words or WORDS
        self.ones = np.full(self.words, np.iinfo(np.uint64).max, dtype=np.uint64)
        self.zero = np.zeros(self.words, dtype=np.uint64)
        self.netlist = netlist
        self.cells = cells
        self.kind = {name: kind_of(inst.master, cells) for name, inst in netlist.insts.items()}
        self.functions = {}
        for master in {inst.master for inst in netlist.insts.values()}:
            cell = cells.get(master)
            if cell is None or cell.sequential:
                continue
            for pin, text in cell.outputs.items():
                if text is None:
                    continue
                arguments = ", ".join("v_" + name for name in cell.inputs)
                self.functions[(master, pin)] = eval(f"lambda {arguments}: {compile_function(text)}",
                                                     {"ONES": self.ones, "ZERO": self.zero})

    def endpoints(self):
        points = {}
        for name, inst in self.netlist.insts.items():
            kind = self.kind[name]
            if kind == "flop":
                for pin in ("D", "RESET_B", "SET_B"):
                    if pin in inst.pins:
                        points[(pin, name)] = inst.pins[pin][1]
            elif kind == "gate":
                points[("GATE", name)] = inst.pins["GATE"][1]
            elif kind == "macro":
                for pin, (direction, net) in inst.pins.items():
                    if direction == "INPUT" and "CLK" not in pin:
                        points[("MACRO", name + "/" + pin)] = net
        for port, (direction, net) in self.netlist.ports.items():
            if direction == "OUTPUT":
                points[("PORT", port)] = net
        return points

    # The clock source of a flop or gate: the gate or port found through buffers and inverters.
    def clock_source(self, name):
        inst = self.netlist.insts[name]
        net = inst.pins["CLK"][1]
        inverted = False
        while True:
            driver = self.netlist.drivers.get(net)
            if driver is None:
                return ("undriven", net)
            source, pin = driver
            if source is None:
                return ("port", pin, inverted)
            if self.kind[source] == "gate":
                return ("gate", source, inverted)
            master = self.netlist.insts[source].master
            if "_inv_" in master:
                inverted = not inverted
            elif "_buf_" not in master:
                return ("cell", source, inverted)
            net = self.netlist.insts[source].pins["A"][1]


# SIMULATION
WORDS = 128


def start_words(name, words=WORDS):
    """Random words for a start point, the same in every netlist. Word groups are biased toward 0 or 1, so that
    conditions on several bits are met often enough."""
    seed = int.from_bytes(hashlib.blake2b(name.encode(), digest_size=8).digest(), "little")
    generator = np.random.default_rng(seed)
    raw = generator.integers(0, np.iinfo(np.uint64).max, size=(4, words), dtype=np.uint64, endpoint=True)
    value = raw[0].copy()
    bias = np.arange(words) % 8
    value[bias == 4] = (raw[0] & raw[1])[bias == 4]
    value[bias == 5] = (raw[0] | raw[1])[bias == 5]
    value[bias == 6] = (raw[0] & raw[1] & raw[2])[bias == 6]
    value[bias == 7] = (raw[0] | raw[1] | raw[2])[bias == 7]
    return value


def simulate(model):
    netlist = model.netlist
    words = model.words
    zero = model.zero
    values = {}

    # START POINTS
    for port, (direction, net) in netlist.ports.items():
        if direction == "INPUT":
            values[net] = start_words("port:" + port, words)
    for name, inst in netlist.insts.items():
        kind = model.kind[name]
        if kind in ("comb", "other"):
            continue
        for pin, (direction, net) in inst.pins.items():
            if direction != "OUTPUT" or net is None:
                continue
            if kind == "flop":
                state = start_words("reg:" + name, words)
                values[net] = ~state if pin.endswith("_N") or pin == "QN" else state
            elif kind == "macro":
                values[net] = start_words("macro:" + name + "/" + pin, words)
            else:
                values[net] = start_words("clock:" + name, words)

    # Undriven nets read 0.
    for net in netlist.loads:
        if net not in netlist.drivers:
            values[net] = zero

    # LOGIC IN TOPOLOGICAL ORDER
    waiting = {}
    users = {}
    ready = []
    for name, inst in netlist.insts.items():
        if model.kind[name] != "comb":
            continue
        inputs = [net for direction, net in inst.pins.values() if direction == "INPUT" and net is not None]
        missing = {net for net in inputs if net not in values}
        waiting[name] = len(missing)
        for net in missing:
            users.setdefault(net, []).append(name)
        if not missing:
            ready.append(name)
    while ready:
        name = ready.pop()
        inst = netlist.insts[name]
        cell = model.cells[inst.master]
        arguments = [values[inst.pins[pin][1]] if inst.pins.get(pin, [None, None])[1] else zero
                     for pin in cell.inputs]
        for pin, text in cell.outputs.items():
            net = inst.pins.get(pin, [None, None])[1]
            if net is None or text is None:
                continue
            values[net] = model.functions[(inst.master, pin)](*arguments)
            for user in users.pop(net, ()):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
    stuck = [name for name, count in waiting.items() if count > 0]
    if stuck:
        sys.exit(f"combinational loop through {len(stuck)} cells, first {stuck[:5]}")
    return values


def is_constant(model, value):
    return not value.any() or not (~value).any()


# FORMAL CHECK
# Pairs of nets, each in its own netlist, are written as one miter in BLIF with the start points shared by name, and
# ABC proves each output constant 0. An output that ABC leaves as logic is not proved equal.
def truth_rows(model, master, pin):
    cell = model.cells[master]
    count = len(cell.inputs)
    rows = np.arange(2 ** count, dtype=np.uint64)
    arguments = [(rows >> np.uint64(count - 1 - i)) & np.uint64(1) for i in range(count)]
    function = eval("lambda " + ", ".join("v_" + name for name in cell.inputs) + ": "
                    + compile_function(cell.outputs[pin]),
                    {"ONES": np.ones(2 ** count, dtype=np.uint64), "ZERO": np.zeros(2 ** count, dtype=np.uint64)})
    result = function(*arguments) & np.uint64(1) if count else function()
    if count == 0:
        return [" 1"] if int(result[0]) & 1 else []
    return [format(int(row), f"0{count}b") + " 1" for row in rows if int(result[row]) & 1]


class Miter:
    def __init__(self):
        self.names = {}
        self.lines = []
        self.inputs = []
        self.outputs = []
        self.tables = {}
        self.done = set()

    def signal(self, key):
        if key not in self.names:
            self.names[key] = f"s{len(self.names)}"
        return self.names[key]

    def start(self, key):
        name = self.signal(("start", key))
        if name not in self.done:
            self.done.add(name)
            self.inputs.append(name)
        return name

    # The signal of a net of one side (tag), built back to its start points.
    def net(self, tag, model, net):
        name = self.signal((tag, net))
        if name in self.done:
            return name
        self.done.add(name)
        stack = [net]
        while stack:
            current = stack[-1]
            current_name = self.signal((tag, current))
            driver = model.netlist.drivers.get(current) if current is not None else None
            if driver is None:
                self.lines.append(f".names {current_name}")
                stack.pop()
                continue
            inst_name, pin = driver
            if inst_name is None:
                self.lines.append(f".names {self.start(('port', pin))} {current_name}\n1 1")
                stack.pop()
                continue
            kind = model.kind[inst_name]
            if kind != "comb":
                if kind == "flop":
                    key = ("reg", inst_name)
                    inverted = pin.endswith("_N") or pin == "QN"
                elif kind == "macro":
                    key, inverted = ("macro", inst_name + "/" + pin), False
                else:
                    key, inverted = ("clock", inst_name), False
                self.lines.append(f".names {self.start(key)} {current_name}\n{'0' if inverted else '1'} 1")
                stack.pop()
                continue
            inst = model.netlist.insts[inst_name]
            cell = model.cells[inst.master]
            inputs = [inst.pins.get(name, [None, None])[1] for name in cell.inputs]
            pending = [net for net in inputs if self.signal((tag, net)) not in self.done]
            if pending:
                for net in pending:
                    self.done.add(self.signal((tag, net)))
                stack.extend(pending)
                # revisit this net once its inputs are written
                continue
            stack.pop()
            table_key = (inst.master, pin)
            if table_key not in self.tables:
                self.tables[table_key] = truth_rows(model, inst.master, pin)
            names = " ".join(self.signal((tag, net)) for net in inputs)
            self.lines.append(f".names {names} {current_name}".replace("  ", " "))
            self.lines.extend(self.tables[table_key])
        return name

    def compare(self, label, left, right):
        output = f"o{len(self.outputs)}"
        self.lines.append(f".names {left} {right} {output}\n10 1\n01 1")
        self.outputs.append((output, label))

    def prove(self, folder, conflicts=200000):
        import os
        import subprocess
        os.makedirs(folder, exist_ok=True)
        source = os.path.join(folder, "miter.blif")
        result = os.path.join(folder, "proved.blif")
        with open(source, "w") as channel:
            channel.write(".model miter\n")
            channel.write(".inputs " + " ".join(self.inputs) + "\n")
            channel.write(".outputs " + " ".join(name for name, label in self.outputs) + "\n")
            channel.write("\n".join(self.lines) + "\n.end\n")
        if os.path.exists(result):
            os.remove(result)
        run = subprocess.run(["yosys-abc", "-c", f"read_blif {source}; strash; &get; &sat -z -C {conflicts}; &put; "
                              f"write_blif {result}"], capture_output=True, text=True)
        if run.returncode != 0 or not os.path.exists(result):
            sys.exit(f"ABC failed on {source}:\n{run.stdout}\n{run.stderr}")
        # A proved output is a constant 0: a .names line with no cube, or one giving 0. ABC keeps the outputs in
        # order but renames them.
        with open(result) as channel:
            lines = channel.read().replace("\\\n", "").split("\n")
        outputs = next(line.split()[1:] for line in lines if line.startswith(".outputs"))
        if len(outputs) != len(self.outputs):
            sys.exit(f"ABC returned {len(outputs)} outputs for {len(self.outputs)}")
        constant = set()
        for i, line in enumerate(lines):
            fields = line.split()
            if len(fields) == 2 and fields[0] == ".names":
                following = lines[i + 1].strip() if i + 1 < len(lines) else ""
                if following.startswith(".") or following in ("", "0"):
                    constant.add(fields[1])
        return {label: outputs[i] in constant for i, (name, label) in enumerate(self.outputs)}


# CLOCK NETS
def clock_nets(model):
    """Nets of the clock trees: from the clock ports and gate outputs through buffers and inverters, and every net on
    a clock pin."""
    netlist = model.netlist
    nets = set()
    stack = []
    for inst in netlist.insts.values():
        for pin, (direction, net) in inst.pins.items():
            if net is None:
                continue
            if direction == "INPUT" and pin in ("CLK", "A_CLK", "B_CLK"):
                stack.append(net)
            if direction == "OUTPUT" and model.kind[inst.name] == "gate":
                stack.append(net)
    while stack:
        net = stack.pop()
        if net in nets:
            continue
        nets.add(net)
        driver = netlist.drivers.get(net)
        if driver and driver[0] is not None:
            inst = netlist.insts[driver[0]]
            if model.kind[inst.name] == "comb" and ("_buf_" in inst.master or "_inv_" in inst.master):
                stack.append(inst.pins["A"][1])
    return nets


# FUNCTIONAL PATCH
class Patch:
    """The cones of a netlist's endpoints expressed over a target netlist. A net of the new netlist maps to target
    nets of the same function (candidates), to a constant, or to a copy of its driver."""

    def __init__(self, new, new_values, target, target_values, excluded=()):
        self.new = new
        self.new_values = new_values
        self.target = target
        self.target_values = target_values
        self.mapping = {}
        self.copied = []
        self.new_registers = []
        self.excluded = set(excluded)   # (new net, target net) pairs not to reuse
        clocks = clock_nets(target)
        self.index = {}
        for net, value in target_values.items():
            if net in clocks or is_constant(target, value):
                continue
            if target.netlist.drivers.get(net) is None:
                continue
            self.index.setdefault(value.tobytes(), []).append(net)

    def target_net(self, inst, pin):
        found = self.target.netlist.insts.get(inst)
        if found is None or pin not in found.pins:
            return None
        return found.pins[pin][1]

    def visit(self, root):
        netlist = self.new.netlist
        stack = [root]
        while stack:
            net = stack.pop()
            if net is None or net in self.mapping:
                continue
            value = self.new_values.get(net)
            driver = netlist.drivers.get(net)
            if driver is None:
                self.mapping[net] = ("const", 0)
                continue
            inst_name, pin = driver
            start = [] if value is None or is_constant(self.new, value) else self.index.get(value.tobytes(), [])
            start = [candidate for candidate in start if (net, candidate) not in self.excluded]
            if inst_name is None:
                port = self.target.netlist.ports.get(pin)
                if port is None:
                    sys.exit(f"input port {pin} is not in the target netlist")
                self.mapping[net] = ("target", [port[1]] + [c for c in start if c != port[1]], "start")
                continue
            kind = self.new.kind[inst_name]
            inst = netlist.insts[inst_name]
            if kind in ("flop", "macro"):
                own = self.target_net(inst_name, pin)
                if own is None:
                    if kind == "macro":
                        sys.exit(f"macro pin {inst_name}/{pin} is not in the target netlist")
                    self.mapping[net] = ("new", net)
                    if inst_name not in self.new_registers:
                        self.new_registers.append(inst_name)
                else:
                    self.mapping[net] = ("target", [own] + [c for c in start if c != own], "start")
                continue
            if kind != "comb":
                sys.exit(f"{net} is driven by {inst_name} ({inst.master}), which is not logic")
            cell = self.new.cells[inst.master]
            if not cell.inputs:
                self.mapping[net] = ("const", 1 if cell.outputs[pin] == "1" else 0)
                continue
            if start:
                self.mapping[net] = ("target", start, "equal")
                continue
            self.mapping[net] = ("new", net)
            self.copied.append(inst_name)
            for direction, input_net in inst.pins.values():
                if direction == "INPUT" and input_net is not None and input_net not in self.mapping:
                    stack.append(input_net)

    # Endpoints of the new registers are visited too, until no register is added.
    def build(self, endpoint_nets):
        for net in endpoint_nets:
            self.visit(net)
        done = 0
        while done < len(self.new_registers):
            inst = self.new.netlist.insts[self.new_registers[done]]
            for pin in ("D", "RESET_B", "SET_B"):
                if pin in inst.pins:
                    self.visit(inst.pins[pin][1])
            done += 1

    def claims(self):
        """Reused target nets whose function rests on simulation alone."""
        return [(net, entry[1][0]) for net, entry in self.mapping.items()
                if entry[0] == "target" and entry[2] == "equal"]
