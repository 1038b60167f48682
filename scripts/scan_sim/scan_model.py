# ============================================================================
# scan_model.py : netlist, Liberty and scan chain model
# ============================================================================

import re
from pathlib import Path

X = 2
NOT = (1, 0, X)
AND = ((0, 0, 0), (0, 1, X), (0, X, X))
OR = ((0, 1, X), (1, 1, 1), (X, 1, X))
XOR = ((0, 1, X), (1, 0, X), (X, X, X))

PHYSICAL = re.compile(r"^(bondpad_\w+|sg13g2_Corner|sg13g2_Filler\w*)$")
MACRO = re.compile(r"^RM_IHPSG13_\w+$")


class ModelError(Exception):
    pass


# ----------------------------------------------------------------------------
# Boolean functions of Liberty
# ----------------------------------------------------------------------------
class Function:
    """A Liberty function compiled to a three-valued Python function."""

    def __init__(self, text):
        self.text = text
        self.tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", text)
        rest = re.sub(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^\s]", "", text)
        if rest:
            raise ModelError(f"cannot parse function '{text}'")
        self.position = 0
        self.inputs = []
        code = self.parse_or()
        if self.position != len(self.tokens):
            raise ModelError(f"cannot parse function '{text}'")
        arguments = ", ".join(self.inputs)
        self.evaluate = eval(f"lambda {arguments}: {code}",
                             {"AND": AND, "OR": OR, "XOR": XOR, "NOT": NOT})

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        code = self.parse_and()
        while self.peek() in ("+", "|"):
            self.take()
            code = f"OR[{code}][{self.parse_and()}]"
        return code

    def parse_and(self):
        code = self.parse_xor()
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            code = f"AND[{code}][{self.parse_xor()}]"
        return code

    def parse_xor(self):
        code = self.parse_unary()
        while self.peek() == "^":
            self.take()
            code = f"XOR[{code}][{self.parse_unary()}]"
        return code

    def parse_unary(self):
        token = self.take()
        if token == "!":
            code = f"NOT[{self.parse_unary()}]"
        elif token == "(":
            code = self.parse_or()
            if self.take() != ")":
                raise ModelError(f"unbalanced function '{self.text}'")
        elif token in ("0", "1"):
            code = token
        elif token and re.match(r"[A-Za-z_]", token):
            if token not in self.inputs:
                self.inputs.append(token)
            code = token
        else:
            raise ModelError(f"cannot parse function '{self.text}'")
        while self.peek() == "'":
            self.take()
            code = f"NOT[{code}]"
        return code


# ----------------------------------------------------------------------------
# Liberty cells
# ----------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.ff = None
        self.latch = None
        self.gating = None
        self.scan_pins = {}

    def outputs(self):
        return [pin for pin, data in self.pins.items() if data.get("direction") == "output"]

    def inputs(self):
        return [pin for pin, data in self.pins.items() if data.get("direction") == "input"]

    def pin_with(self, flag):
        for pin, data in self.pins.items():
            if data.get(flag) == "true":
                return pin
        return None


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
        stack = []
        statement = ""
        for piece in re.findall(r'"[^"]*"|[{};]|[^"{};]+', text):
            if piece == "{":
                match = re.match(r"\s*(\w+)\s*\((.*)\)\s*$", statement, re.S)
                kind, names = (match.group(1), match.group(2)) if match else (statement.strip(), "")
                names = [name.strip().strip('"') for name in names.split(",")]
                stack.append((kind, names))
                if kind == "cell" and len(stack) == 2:
                    cell = Cell(names[0])
                    cells[cell.name] = cell
                elif kind in ("pin", "ff", "latch") and len(stack) == 3:
                    target = {}
                    if kind == "pin":
                        for name in names:
                            cell.pins[name] = target
                    elif kind == "ff":
                        cell.ff = target
                    else:
                        cell.latch = target
                    target["_names"] = names
                statement = ""
            elif piece == "}":
                if not stack:
                    raise ModelError(f"{path}: unbalanced braces")
                stack.pop()
                statement = ""
            elif piece == ";":
                match = re.match(r"\s*(\w+)\s*:\s*(.*?)\s*$", statement, re.S)
                if match and len(stack) == 2 and match.group(1) == "clock_gating_integrated_cell":
                    cell.gating = match.group(2).strip('"')
                elif (match and len(stack) == 4 and stack[2][0] == "test_cell" and stack[3][0] == "pin"
                      and match.group(1) == "signal_type"):
                    cell.scan_pins[match.group(2).strip('"')] = stack[3][1][0]
                elif match and len(stack) == 3 and stack[-1][0] in ("pin", "ff", "latch"):
                    value = match.group(2).strip('"')
                    if stack[-1][0] == "pin":
                        for name in stack[-1][1]:
                            cell.pins[name][match.group(1)] = value
                    else:
                        (cell.ff if stack[-1][0] == "ff" else cell.latch)[match.group(1)] = value
                statement = ""
            else:
                statement += piece
    return cells


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{}.,;:=])|(\S)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_verilog(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    tokens = []
    for match in TOKEN.finditer(text):
        if match.group(6):
            raise ModelError(f"{path}: unexpected character '{match.group(6)}'")
        tokens.append(match.group(1) or match.group(2) or match.group(3) or match.group(4) or match.group(5))
    modules = {}
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            context = " ".join(tokens[max(0, position - 5):position + 5])
            raise ModelError(f"{path}: expected '{value}' near: {context}")
        position += 1

    def statement_end():
        nonlocal position
        start = position
        while tokens[position] != ";":
            position += 1
        position += 1
        return tokens[start:position - 1]

    def expression(module):
        nonlocal position
        if tokens[position] == "{":
            position += 1
            bits = []
            while True:
                bits += expression(module)
                if tokens[position] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        token = tokens[position]
        position += 1
        constant = re.match(r"(\d+)'[bB]([01_]+)$", token)
        if constant:
            digits = constant.group(2).replace("_", "").rjust(int(constant.group(1)), "0")
            return [f"1'b{digit}" for digit in digits[-int(constant.group(1)):]]
        if tokens[position] == "[":
            position += 1
            high = int(tokens[position])
            position += 1
            if tokens[position] == ":":
                low = int(tokens[position + 1])
                position += 2
                expect("]")
                step = -1 if high >= low else 1
                return [f"{token}[{index}]" for index in range(high, low + step, step)]
            expect("]")
            return [f"{token}[{high}]"]
        return module.bits(token)

    while position < len(tokens):
        if tokens[position] != "module":
            raise ModelError(f"{path}: unparsed text '{tokens[position]}' outside a module")
        module = Module(tokens[position + 1])
        position += 2
        header = statement_end()
        module.ports = [token for token in header if re.match(r"[A-Za-z_]", token)]
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                words = statement_end()[1:]
                width = None
                if words and words[0] == "[":
                    width = (int(words[1]), int(words[3]))
                    words = words[5:]
                for name in [word for word in words if word != ","]:
                    if width:
                        module.widths[name] = width
                    if keyword != "wire":
                        module.directions[name] = keyword
            elif keyword == "assign":
                position += 1
                left = expression(module)
                expect("=")
                right = expression(module)
                expect(";")
                if len(left) != len(right):
                    raise ModelError(f"{path}: assign of unequal widths in {module.name}")
                module.assigns += list(zip(left, right))
            elif re.match(r"[A-Za-z_]", keyword):
                master = keyword
                name = tokens[position + 1]
                position += 2
                expect("(")
                connections = {}
                while tokens[position] != ")":
                    expect(".")
                    pin = tokens[position]
                    position += 1
                    expect("(")
                    connections[pin] = [] if tokens[position] == ")" else expression(module)
                    expect(")")
                    if tokens[position] == ",":
                        position += 1
                expect(")")
                expect(";")
                module.instances.append((master, name, connections))
            else:
                raise ModelError(f"{path}: unparsed statement starting '{keyword}' in {module.name}")
        position += 1
        modules[module.name] = module
    return modules


def verilog_ports(path, name):
    """Port directions and widths of a module in a behavioral Verilog file."""
    text = re.sub(r"//[^\n]*", " ", Path(path).read_text())
    body = re.search(rf"module\s+{name}\b(.*?)endmodule", text, re.S)
    if not body:
        raise ModelError(f"{path}: no module {name}")
    ports = {}
    for direction, high, low, port in re.findall(
            r"\b(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", body.group(1)):
        ports[port] = (direction, int(high) if high else None, int(low) if low else None)
    return ports


# ----------------------------------------------------------------------------
# Flat design
# ----------------------------------------------------------------------------
class Instance:
    __slots__ = ("name", "master", "kind", "pins", "cell")

    def __init__(self, name, master, kind, cell):
        self.name = name
        self.master = master
        self.kind = kind
        self.cell = cell
        self.pins = {}


class Design:
    def __init__(self, modules, top, cells, macro_ports):
        self.cells = cells
        self.macro_ports = macro_ports
        self.net_names = []
        self.net_index = {}
        self.instances = []
        self.inputs = {}
        self.outputs = {}
        self.skipped = {}
        self.function_cache = {}
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        top_module = modules[top]
        for port in top_module.ports:
            direction = top_module.directions.get(port)
            if direction not in ("input", "output"):
                raise ModelError(f"port {port} of {top} has direction {direction}")
            for bit in top_module.bits(port):
                (self.inputs if direction == "input" else self.outputs)[bit] = bit
        raw = []
        self.flatten(modules, top_module, "", {}, raw, parent, find)

        # Nets after assignments
        def net(name):
            name = find(name)
            if name not in self.net_index:
                self.net_index[name] = len(self.net_names)
                self.net_names.append(name)
            return self.net_index[name]

        for port in list(self.inputs):
            self.inputs[port] = net(port)
        for port in list(self.outputs):
            self.outputs[port] = net(port)
        for instance, connections in raw:
            for pin, name in connections.items():
                instance.pins[pin] = net(name)
            self.instances.append(instance)
        self.connect()

    def flatten(self, modules, module, prefix, bindings, raw, parent, find):
        def local(name):
            if name.startswith("1'b"):
                return name
            return bindings.get(name, prefix + name)

        for left, right in module.assigns:
            a, b = find(local(left)), find(local(right))
            if a != b:
                if b.startswith("1'b"):
                    a, b = b, a
                parent[b] = a
        for master, name, connections in module.instances:
            if master in modules:
                child = modules[master]
                inner = {}
                for pin, bits in connections.items():
                    ports = child.bits(pin)
                    if bits and len(bits) != len(ports):
                        raise ModelError(f"{prefix}{name}: pin {pin} has {len(bits)} bits, port has {len(ports)}")
                    for port, bit in zip(ports, bits):
                        inner[port] = local(bit)
                self.flatten(modules, child, f"{prefix}{name}/", inner, raw, parent, find)
                continue
            if PHYSICAL.match(master) and master not in self.cells:
                self.skipped[master] = self.skipped.get(master, 0) + 1
                continue
            cell = self.cells.get(master)
            if cell is not None:
                kind = "ff" if cell.ff else "latch" if cell.latch else "gate" if cell.gating else "comb"
            elif master in self.macro_ports:
                kind = "macro"
            else:
                raise ModelError(f"no model for cell {master} ({prefix}{name})")
            instance = Instance(prefix + name, master, kind, cell)
            flat = {}
            for pin, bits in connections.items():
                high = self.macro_ports[master][pin][1] if kind == "macro" else None
                if len(bits) == 1 and high is None:
                    flat[pin] = local(bits[0])
                elif bits:
                    _, high, low = self.macro_ports[master][pin]
                    step = -1 if high >= low else 1
                    for index, bit in zip(range(high, low + step, step), bits):
                        flat[f"{pin}[{index}]"] = local(bit)
            raw.append((instance, flat))

    def direction(self, instance, pin):
        if instance.kind == "macro":
            return self.macro_ports[instance.master][pin.split("[")[0]][0]
        data = instance.cell.pins.get(pin)
        if data is None:
            raise ModelError(f"{instance.name}: {instance.master} has no pin {pin}")
        return data.get("direction")

    def connect(self):
        count = len(self.net_names)
        self.driver = [None] * count
        self.loads = [[] for _ in range(count)]
        for port, net in self.inputs.items():
            self.driver[net] = ("port", port)
        for index, instance in enumerate(self.instances):
            for pin, net in instance.pins.items():
                direction = self.direction(instance, pin)
                if direction == "output":
                    if self.driver[net] is not None:
                        raise ModelError(f"net {self.net_names[net]} has two drivers")
                    self.driver[net] = (index, pin)
                else:
                    self.loads[net].append((index, pin))
        for constant, value in (("1'b0", 0), ("1'b1", 1)):
            if constant in self.net_index:
                self.driver[self.net_index[constant]] = ("constant", value)

    # ------------------------------------------------------------------------
    # Evaluation
    # ------------------------------------------------------------------------
    def compile(self):
        functions = {}

        def function(text):
            if text not in functions:
                functions[text] = Function(text)
            return functions[text]

        self.combinational = []
        self.flops = []
        self.gates = {}
        dependencies = {}
        for index, instance in enumerate(self.instances):
            cell = instance.cell
            if instance.kind == "comb":
                for pin in cell.outputs():
                    if pin not in instance.pins or "function" not in cell.pins[pin]:
                        continue
                    compiled = function(cell.pins[pin]["function"])
                    nets = tuple(instance.pins.get(name, -1) for name in compiled.inputs)
                    dependencies[index] = [net for net in nets if net >= 0]
                    self.combinational.append((index, instance.pins[pin], compiled.evaluate, nets))
            elif instance.kind == "ff":
                ff = cell.ff
                output = next(pin for pin in cell.outputs()
                              if cell.pins[pin].get("function") == ff["_names"][0])
                clocked = ff["clocked_on"].strip()
                record = {
                    "index": index,
                    "name": instance.name,
                    "q": instance.pins.get(output),
                    "clock": instance.pins[clocked.lstrip("!")],
                    "falling": clocked.startswith("!"),
                    "next": function(ff["next_state"]),
                    "clear": function(ff["clear"]) if "clear" in ff else None,
                    "preset": function(ff["preset"]) if "preset" in ff else None,
                }
                for key in ("next", "clear", "preset"):
                    if record[key] is not None:
                        record[key + "_nets"] = tuple(instance.pins.get(name, -1) for name in record[key].inputs)
                self.flops.append(record)
            elif instance.kind == "gate":
                self.gates[index] = {
                    "clock": instance.pins[cell.pin_with("clock_gate_clock_pin")],
                    "enable": [instance.pins[pin] for pin in (cell.pin_with("clock_gate_enable_pin"),
                                                               cell.pin_with("clock_gate_test_pin")) if pin],
                    "out": instance.pins[cell.pin_with("clock_gate_out_pin")],
                    "precontrol": "precontrol" in (cell.gating or ""),
                }
        self.flop_of = {record["index"]: record for record in self.flops}

        # Levelize
        producer = {}
        for index, net, _, _ in self.combinational:
            producer[net] = index
        order = {}
        remaining = {}
        users = {}
        for index, nets in dependencies.items():
            sources = {producer[net] for net in nets if net in producer}
            remaining[index] = len(sources)
            for source in sources:
                users.setdefault(source, []).append(index)
        ready = [index for index, count in remaining.items() if count == 0]
        while ready:
            index = ready.pop()
            order[index] = len(order)
            for user in users.get(index, []):
                remaining[user] -= 1
                if remaining[user] == 0:
                    ready.append(user)
        self.loops = [self.instances[index].name for index in remaining if index not in order]
        self.combinational = [entry for entry in self.combinational if entry[0] in order]
        self.combinational.sort(key=lambda entry: order[entry[0]])

    def settle(self, values):
        for _, net, evaluate, nets in self.combinational:
            values[net] = evaluate(*[values[source] if source >= 0 else X for source in nets])

    def blank(self, inputs, constants=None):
        values = [X] * len(self.net_names)
        for port, value in inputs.items():
            values[self.inputs[port]] = value
        for constant, value in (("1'b0", 0), ("1'b1", 1)):
            if constant in self.net_index:
                values[self.net_index[constant]] = value
        for net, value in (constants or {}).items():
            values[net] = value
        return values

    def pass_through(self, values, index, pin):
        """Outputs that follow input pin, with the other inputs held at their
        values, as (net, value of the output when the pin is 0)."""
        instance = self.instances[index]
        if instance.kind != "comb":
            return []
        found = []
        for output in instance.cell.outputs():
            text = instance.cell.pins[output].get("function")
            if text is None or output not in instance.pins:
                continue
            if text not in self.function_cache:
                self.function_cache[text] = Function(text)
            compiled = self.function_cache[text]
            if pin not in compiled.inputs:
                continue
            arguments = [values[instance.pins[name]] if name in instance.pins else X for name in compiled.inputs]
            slot = compiled.inputs.index(pin)
            arguments[slot] = 0
            low = compiled.evaluate(*arguments)
            arguments[slot] = 1
            high = compiled.evaluate(*arguments)
            if low != X and high != X and low != high:
                found.append((instance.pins[output], low))
        return found

    # ------------------------------------------------------------------------
    # Clock sources and chains
    # ------------------------------------------------------------------------
    def clock_source(self, values, net, clock_ports):
        """Clock port, inversion and clock gates behind a clock net in scan mode."""
        start = self.net_names[net]
        inverted = 0
        gates = []
        for _ in range(256):
            driver = self.driver[net]
            if driver is None or driver[0] == "constant":
                raise ModelError(f"clock net {start} is not driven from a clock port")
            if driver[0] == "port":
                if driver[1] not in clock_ports:
                    raise ModelError(f"clock net {start} comes from port {driver[1]}")
                return driver[1], inverted, gates
            index, _ = driver
            instance = self.instances[index]
            if instance.kind == "gate":
                gates.append(index)
                net = self.gates[index]["clock"]
                continue
            if instance.kind != "comb":
                raise ModelError(f"clock net {start} is driven by {instance.master} {instance.name} in scan mode")
            followed = []
            for pin in instance.cell.inputs():
                if pin in instance.pins:
                    followed += [(pin, low) for out, low in self.pass_through(values, index, pin) if out == net]
            if len(followed) != 1:
                raise ModelError(f"clock net {start} does not pass {instance.master} {instance.name} in scan mode")
            pin, low = followed[0]
            inverted ^= low
            net = instance.pins[pin]
        raise ModelError(f"clock net {start}: path longer than 256 cells")

    def reach(self, values, net, out_net):
        """Scan elements that a net reaches through cells that pass it on."""
        found = []
        seen = {net}
        stack = [(net, 0)]
        while stack:
            current, parity = stack.pop()
            if current == out_net:
                found.append(("port", None, parity))
            for index, pin in self.loads[current]:
                instance = self.instances[index]
                if instance.kind == "ff" and pin == instance.cell.scan_pins.get("test_scan_in"):
                    found.append(("ff", index, parity))
                elif instance.kind == "latch" and pin == instance.cell.latch.get("data_in"):
                    found.append(("latch", index, parity))
                elif instance.kind == "comb":
                    for out, low in self.pass_through(values, index, pin):
                        if out not in seen:
                            seen.add(out)
                            stack.append((out, parity ^ low))
        return found

    def trace_chain(self, values, scan_in, scan_out):
        """Elements from port scan_in to port scan_out, each with the parity
        of its stored value against the bit at scan_in."""
        net = self.inputs[scan_in]
        out_net = self.outputs[scan_out]
        parity = 0
        elements = []
        visited = set()
        while True:
            found = self.reach(values, net, out_net)
            where = elements[-1]["name"] if elements else scan_in
            if not found:
                raise ModelError(f"chain breaks after {where}")
            if len(found) > 1:
                names = ", ".join(scan_out if kind == "port" else self.instances[index].name
                                  for kind, index, _ in found[:4])
                raise ModelError(f"chain branches after {where} to {names}")
            kind, index, step = found[0]
            parity ^= step
            if kind == "port":
                return elements, parity
            if index in visited:
                raise ModelError(f"chain reaches {self.instances[index].name} twice")
            visited.add(index)
            instance = self.instances[index]
            elements.append({"kind": kind, "index": index, "name": instance.name, "parity": parity})
            if kind == "ff":
                net = self.flop_of[index]["q"]
            else:
                latch = instance.cell.latch
                output = next(pin for pin in instance.cell.outputs()
                              if instance.cell.pins[pin].get("function") == latch["_names"][0])
                net = instance.pins[output]
            if net is None:
                raise ModelError(f"chain breaks at {instance.name}, output unconnected")
