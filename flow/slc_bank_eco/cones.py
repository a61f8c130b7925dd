# Register-boundary cones of gate netlists

import gzip
import os
import random
import re
import subprocess


def say(message):
    print(f"cones: {message}", flush=True)


class ConeError(Exception):
    pass


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.buses = {}
        self.state = None
        self.icg = False


KEPT = ("direction", "function", "next_state", "clocked_on", "data_in", "enable", "clear", "preset",
        "state_function", "clock_gating_integrated_cell", "bus_type")


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        lines = [line for line in handle if "{" in line or "}" in line or ":" in line]
    text = "".join(lines)
    stack = []
    token = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}"]*?)\s*;', re.S)
    cell = None
    for match in token.finditer(text):
        if match.group(1):
            kind, name = match.group(1), match.group(2).strip().strip('"')
            stack.append((kind, name))
            if kind == "cell" and len(stack) == 2:
                cell = Cell(name)
                cells[name] = cell
            elif cell is not None and kind in ("ff", "latch"):
                variables = [part.strip() for part in name.split(",")]
                cell.state = {"kind": kind, "variables": variables}
            continue
        if match.group(0) == "}":
            if not stack:
                raise ConeError(f"{path}: unbalanced braces")
            kind, name = stack.pop()
            if kind == "cell" and len(stack) == 1:
                cell = None
            continue
        key, value = match.group(3), match.group(4).strip().strip('"')
        if cell is None or key not in KEPT:
            continue
        if len(stack) >= 3 and stack[-1][0] in ("pin", "bus") and len(stack) == 3:
            pin_kind, pin = stack[-1]
            if key == "direction":
                if value == "input":
                    cell.inputs.append(pin)
                elif value == "output":
                    cell.outputs.setdefault(pin, None)
                if pin_kind == "bus":
                    cell.buses[pin] = value
            elif key in ("function", "state_function"):
                cell.outputs[pin] = value
        elif len(stack) == 3 and stack[-1][0] in ("ff", "latch"):
            cell.state[key] = value
        elif len(stack) == 2 and key == "clock_gating_integrated_cell":
            cell.icg = True
    if stack:
        raise ConeError(f"{path}: {len(stack)} groups left open")


# Liberty functions

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = peek()
        if token == "(":
            take()
            node = alternation()
            if take() != ")":
                raise ConeError(f"unbalanced function {text}")
        elif token == "!":
            take()
            node = ("not", primary())
        elif token in ("0", "1"):
            take()
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            take()
            node = ("var", token)
        else:
            raise ConeError(f"cannot read function {text}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in (")", "+", "|")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def alternation():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    node = alternation()
    if position != len(tokens):
        raise ConeError(f"trailing tokens in function {text}")
    return node


# Structural Verilog

class Netlist:
    def __init__(self, path=None):
        self.path = path
        self.top = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []
        if path:
            self.read()

    def copy(self, path):
        other = Netlist()
        other.path = path
        other.top = self.top
        other.ports = dict(self.ports)
        other.widths = dict(self.widths)
        other.instances = {name: (master, {pin: list(bits) for pin, bits in connections.items()})
                           for name, (master, connections) in self.instances.items()}
        other.assigns = list(self.assigns)
        return other

    def read(self):
        with open(self.path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=]", text)
        statements = []
        current = []
        for token in tokens:
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token[1:] if token.startswith("\\") else token)
        modules = 0
        for statement in statements:
            if not statement:
                continue
            head = statement[0]
            if head == "module":
                modules += 1
                self.top = statement[1]
            elif head == "endmodule":
                continue
            elif head in ("input", "output", "inout", "wire"):
                self.declare(statement)
            elif head == "assign":
                equal = statement.index("=")
                left = self.bits(statement[1:equal])
                right = self.bits(statement[equal + 1:])
                if len(left) != len(right):
                    raise ConeError(f"{self.path}: assign of unequal widths")
                self.assigns.extend(zip(left, right))
            elif head.startswith("endmodule"):
                continue
            else:
                self.instance(statement)
        if modules != 1:
            raise ConeError(f"{self.path}: {modules} modules, one flat module expected")

    def declare(self, statement):
        kind = statement[0]
        rest = statement[1:]
        msb = lsb = None
        if rest and rest[0] == "[":
            close = rest.index("]")
            msb, lsb = int(rest[1]), int(rest[3])
            rest = rest[close + 1:]
        for name in rest:
            if name == ",":
                continue
            if msb is not None:
                self.widths[name] = (msb, lsb)
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind

    def range_bits(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def bits(self, tokens):
        if not tokens:
            return []
        if tokens[0] == "{":
            result = []
            depth = 0
            part = []
            for token in tokens[1:-1]:
                if token == "," and depth == 0:
                    result.extend(self.bits(part))
                    part = []
                    continue
                depth += token == "{"
                depth -= token == "}"
                part.append(token)
            result.extend(self.bits(part))
            return result
        constant = re.match(r"(\d+)'([bBhHdD])([0-9a-fA-FxXzZ_]+)", tokens[0])
        if constant:
            width = int(constant.group(1))
            digits = constant.group(3).replace("_", "")
            base = {"b": 2, "h": 16, "d": 10}[constant.group(2).lower()]
            if re.search(r"[xXzZ]", digits):
                return ["x"] * width
            value = int(digits, base)
            return [str((value >> index) & 1) for index in range(width - 1, -1, -1)]
        name = tokens[0]
        if len(tokens) == 1:
            return self.range_bits(name)
        if tokens[1] == "[" and tokens[3] == "]":
            return [f"{name}[{tokens[2]}]"]
        if tokens[1] == "[" and tokens[3] == ":":
            msb, lsb = int(tokens[2]), int(tokens[4])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        raise ConeError(f"{self.path}: cannot read connection {' '.join(tokens)}")

    def instance(self, statement):
        master, name = statement[0], statement[1]
        if statement[2] != "(":
            raise ConeError(f"{self.path}: cannot read statement {' '.join(statement[:6])}")
        connections = {}
        position = 3
        while position < len(statement) - 1:
            token = statement[position]
            if token == ",":
                position += 1
                continue
            if token != ".":
                raise ConeError(f"{self.path}: instance {name} has positional connections")
            pin = statement[position + 1]
            depth = 0
            end = position + 2
            while True:
                depth += statement[end] == "("
                depth -= statement[end] == ")"
                end += 1
                if depth == 0:
                    break
            connections[pin] = self.bits(statement[position + 3:end - 1])
            position = end
        self.instances[name] = (master, connections)


# And-inverter graph shared by the netlists that are compared

class Graph:
    def __init__(self):
        self.ands = []
        self.table = {}
        self.inputs = {}
        self.input_names = []

    def input(self, name):
        if name not in self.inputs:
            self.ands.append(None)
            literal = 2 * len(self.ands)
            self.inputs[name] = literal
            self.input_names.append(name)
        return self.inputs[name]

    def conjoin(self, a, b):
        if a == 0 or b == 0 or a == (b ^ 1):
            return 0
        if a == 1:
            return b
        if b == 1 or a == b:
            return a
        key = (a, b) if a < b else (b, a)
        literal = self.table.get(key)
        if literal is None:
            self.ands.append(key)
            literal = 2 * len(self.ands)
            self.table[key] = literal
        return literal

    def disjoin(self, a, b):
        return self.conjoin(a ^ 1, b ^ 1) ^ 1

    def exclusive(self, a, b):
        return self.disjoin(self.conjoin(a, b ^ 1), self.conjoin(a ^ 1, b))

    def build(self, node, variables):
        kind = node[0]
        if kind == "var":
            if node[1] not in variables:
                raise ConeError(f"function reads {node[1]}, which the cell does not give")
            return variables[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return self.build(node[1], variables) ^ 1
        a = self.build(node[1], variables)
        b = self.build(node[2], variables)
        if kind == "and":
            return self.conjoin(a, b)
        if kind == "or":
            return self.disjoin(a, b)
        return self.exclusive(a, b)

    def simulate(self, words, seed, patterns=()):
        # Random patterns on every input, in one integer a node; given patterns (input
        # index to value) take the lowest bits
        generator = random.Random(seed)
        width = 64 * words
        mask = (1 << width) - 1
        fixed = {}
        for position, pattern in enumerate(patterns):
            for number, bit in pattern.items():
                fixed[number] = fixed.get(number, 0) | (bit << position)
        fixed_mask = (1 << len(patterns)) - 1
        values = [0] * (len(self.ands) + 1)
        inputs = 0
        for index, pair in enumerate(self.ands, start=1):
            if pair is None:
                values[index] = (generator.getrandbits(width) & ~fixed_mask) | fixed.get(inputs, 0)
                inputs += 1
            else:
                a, b = pair
                left = values[a >> 1] ^ (mask if a & 1 else 0)
                right = values[b >> 1] ^ (mask if b & 1 else 0)
                values[index] = left & right
        self.values = values
        self.mask = mask

    def value(self, literal):
        return self.values[literal >> 1] ^ (self.mask if literal & 1 else 0)

    def write_aiger(self, path, outputs):
        # Binary AIGER: inputs first, so the graph's nodes are renumbered
        order = {}
        count = 0
        for index, pair in enumerate(self.ands, start=1):
            if pair is None:
                count += 1
                order[index] = count
        inputs = count
        needed = set()
        stack = [literal >> 1 for literal in outputs]
        while stack:
            index = stack.pop()
            if index == 0 or index in needed:
                continue
            needed.add(index)
            pair = self.ands[index - 1]
            if pair is not None:
                stack.extend((pair[0] >> 1, pair[1] >> 1))
        gates = []
        for index, pair in enumerate(self.ands, start=1):
            if pair is not None and index in needed:
                count += 1
                order[index] = count
                gates.append(index)

        def renumber(literal):
            return 0 if literal >> 1 == 0 else 2 * order[literal >> 1] + (literal & 1)

        with open(path, "wb") as handle:
            handle.write(f"aig {count} {inputs} 0 {len(outputs)} {len(gates)}\n".encode())
            for literal in outputs:
                handle.write(f"{renumber(literal)}\n".encode())
            for index in gates:
                lhs = 2 * order[index]
                a, b = (renumber(literal) for literal in self.ands[index - 1])
                if a < b:
                    a, b = b, a
                for delta in (lhs - a, a - b):
                    while delta >= 0x80:
                        handle.write(bytes([(delta & 0x7F) | 0x80]))
                        delta >>= 7
                    handle.write(bytes([delta]))


def aiger_outputs(path):
    with open(path, "rb") as handle:
        header = handle.readline().split()
        if header[0] != b"aig":
            raise ConeError(f"{path}: not a binary AIGER file")
        latches, outputs = int(header[3]), int(header[4])
        for _ in range(latches):
            handle.readline()
        return [int(handle.readline()) for _ in range(outputs)]


# One netlist as cones between its registers, macros and ports

def cell_kind(cell, master):
    if cell.state:
        return "register"
    if cell.icg:
        return "gate"
    if cell.buses:
        return "macro"
    if master.startswith(("TIELO", "TIEHI")):
        return "tie"
    if not cell.inputs and not cell.outputs:
        return "physical"
    if all(function is None for function in cell.outputs.values()):
        return "macro"
    return "logic"


class Design:
    def __init__(self, netlist, cells, graph, held=None, renames=None, excluded_outputs=(), merged=()):
        self.netlist = netlist
        self.merged = set(merged)
        self.cells = cells
        self.graph = graph
        self.held = held or {}
        self.renames = renames or {}
        self.excluded_outputs = excluded_outputs
        self.kinds = {}
        self.drivers = {}
        self.loads = {}
        self.literals = {}
        self.endpoints = {}
        self.endpoint_pins = {}
        self.registers = {}
        self.index()

    def register_name(self, instance):
        return self.renames.get(instance, instance)

    def index(self):
        self.alias = dict(self.netlist.assigns)
        for port, direction in self.netlist.ports.items():
            for bit in self.netlist.range_bits(port):
                if direction == "input":
                    self.drivers[bit] = ("port", bit)
                else:
                    self.loads.setdefault(bit, []).append(("port", bit))
        for name, (master, connections) in self.netlist.instances.items():
            cell = self.cells.get(master)
            if cell is None:
                if any(bits for bits in connections.values()):
                    raise ConeError(f"{self.netlist.path}: {name} is a {master}, which no Liberty file gives")
                self.kinds[name] = "physical"
                continue
            kind = cell_kind(cell, master)
            self.kinds[name] = kind
            if kind == "physical":
                continue
            if kind in ("register", "gate"):
                self.registers[self.register_name(name)] = name
            for pin, bits in connections.items():
                output = pin in cell.outputs
                for offset, bit in enumerate(bits):
                    if bit in ("0", "1", "x"):
                        continue
                    reference = ("pin", name, pin, offset, len(bits))
                    if output:
                        if bit in self.drivers:
                            raise ConeError(f"{self.netlist.path}: net {bit} has two drivers")
                        self.drivers[bit] = reference
                    else:
                        self.loads.setdefault(bit, []).append(reference)

    def resolve(self, bit):
        seen = 0
        while bit in self.alias:
            bit = self.alias[bit]
            seen += 1
            if seen > 1000:
                raise ConeError(f"{self.netlist.path}: assign loop at {bit}")
        return bit

    def pin_label(self, name, pin, offset, width):
        cell = self.cells[self.netlist.instances[name][0]]
        return f"{pin}[{width - 1 - offset}]" if width > 1 or pin in cell.buses else pin

    # Cut points: ports, register state and macro outputs, named alike in both netlists
    def cut_name(self, driver):
        if driver[0] == "port":
            return f"port:{driver[1]}"
        _, name, pin, offset, width = driver
        if self.kinds[name] in ("register", "gate"):
            register = self.register_name(name)
            return "reg:?" if register in self.merged else f"reg:{register}"
        return f"macro:{name}/{self.pin_label(name, pin, offset, width)}"

    def literal(self, bit):
        bit = self.resolve(bit)
        if bit in ("0", "1"):
            return int(bit)
        if bit == "x":
            return 0
        cached = self.literals.get(bit)
        if cached is not None:
            if cached == -1:
                raise ConeError(f"{self.netlist.path}: combinational loop through {bit}")
            return cached
        driver = self.drivers.get(bit)
        if driver is None:
            literal = 0
        elif driver[0] == "port":
            port = driver[1]
            literal = self.held[port] if port in self.held else self.graph.input(self.cut_name(driver))
        else:
            self.literals[bit] = -1
            literal = self.output_literal(driver)
        self.literals[bit] = literal
        return literal

    def pin_literal(self, name, pin):
        bits = self.netlist.instances[name][1].get(pin, [])
        if not bits:
            return 0
        if len(bits) != 1:
            raise ConeError(f"{self.netlist.path}: {name}/{pin} is a bus on a logic cell")
        return self.literal(bits[0])

    def output_literal(self, driver):
        _, name, pin, offset, width = driver
        master = self.netlist.instances[name][0]
        cell = self.cells[master]
        kind = self.kinds[name]
        if kind == "tie":
            return int(master.startswith("TIEHI"))
        if kind == "register":
            state = self.graph.input(self.cut_name(driver))
            first, second = cell.state["variables"][:2]
            if first.endswith("N"):
                variables = {first: state ^ 1, second: state}
            else:
                variables = {first: state, second: state ^ 1}
            return self.graph.build(parse_cached(cell.outputs[pin]), variables)
        if kind in ("gate", "macro") or cell.outputs.get(pin) is None:
            return self.graph.input(self.cut_name(driver))
        variables = {input_pin: self.pin_literal(name, input_pin) for input_pin in cell.inputs}
        return self.graph.build(parse_cached(cell.outputs[pin]), variables)

    # Endpoints: each register's next state and clock, each macro input bit and each output
    def collect_endpoints(self):
        for name, (master, connections) in self.netlist.instances.items():
            kind = self.kinds[name]
            cell = self.cells.get(master)
            register = self.register_name(name)
            if kind == "register":
                variables = {pin: self.pin_literal(name, pin) for pin in cell.inputs}
                state = cell.state
                data = state.get("next_state") or state.get("data_in")
                clock = state.get("clocked_on") or state.get("enable")
                inverted = state["variables"][0].endswith("N")
                self.add_endpoint(f"reg:{register}:next", self.graph.build(parse_cached(data), variables) ^ int(inverted),
                                  name, state.get("next_state", "D"))
                self.add_endpoint(f"reg:{register}:clock", self.graph.build(parse_cached(clock), variables), name, "CLK")
                signature = f"{state['kind']}:{clock}"
                for key in ("clear", "preset"):
                    if key in state:
                        self.add_endpoint(f"reg:{register}:{key}", self.graph.build(parse_cached(state[key]), variables),
                                          name, state[key])
                        signature += f":{key}"
                self.add_endpoint(f"reg:{register}:kind:{signature}", 1, name, None)
            elif kind == "gate":
                enable = self.graph.disjoin(self.pin_literal(name, "ENA"), self.pin_literal(name, "SE"))
                self.add_endpoint(f"reg:{register}:next", enable, name, "ENA")
                self.add_endpoint(f"reg:{register}:clock", self.pin_literal(name, "CLK"), name, "CLK")
                self.add_endpoint(f"reg:{register}:kind:icg", 1, name, None)
            elif kind == "macro":
                for pin in cell.inputs:
                    bits = connections.get(pin, [])
                    for offset, bit in enumerate(bits):
                        self.add_endpoint(f"macro:{name}/{self.pin_label(name, pin, offset, len(bits))}",
                                          self.literal(bit), name, (pin, offset, len(bits)))
        for port, direction in self.netlist.ports.items():
            if direction != "output" or any(re.fullmatch(pattern, port) for pattern in self.excluded_outputs):
                continue
            for bit in self.netlist.range_bits(port):
                self.add_endpoint(f"port:{bit}", self.literal(bit), None, bit)

    def add_endpoint(self, key, literal, instance, pin):
        self.endpoints[key] = literal
        self.endpoint_pins[key] = (instance, pin)

    def net_literals(self):
        return {bit: self.literal(bit) for bit in self.drivers}


# A combinational loop of a netlist, as the nets around it, or None. Registers, clock
# gates and macros cut the walk; an assign is followed to its source.
def combinational_loop(netlist, cells):
    alias = dict(netlist.assigns)
    drivers = {}
    for name, (master, connections) in netlist.instances.items():
        cell = cells.get(master)
        if cell is None or cell_kind(cell, master) != "logic":
            continue
        for pin in cell.outputs:
            for bit in connections.get(pin, []):
                drivers[bit] = name

    def source(bit):
        seen = 0
        while bit in alias and seen < 1000:
            bit = alias[bit]
            seen += 1
        return bit

    state = {}
    for start in sorted(drivers.values()):
        if start in state:
            continue
        path = []
        stack = [(start, None, iter(()))]
        while stack:
            name, net, pending = stack[-1]
            if name not in state:
                state[name] = "open"
                path.append((name, net))
                master, connections = netlist.instances[name]
                cell = cells[master]
                inputs = [source(bit) for pin in cell.inputs for bit in connections.get(pin, [])]
                pending = iter(inputs)
                stack[-1] = (name, net, pending)
            advanced = False
            for bit in pending:
                driver = drivers.get(bit)
                if driver is None or state.get(driver) == "done":
                    continue
                if state.get(driver) == "open":
                    names = [entry[0] for entry in path]
                    cycle = path[names.index(driver):]
                    return [bit] + [entry[1] for entry in reversed(cycle[1:])]
                stack.append((driver, bit, iter(())))
                advanced = True
                break
            if not advanced:
                state[name] = "done"
                path.pop()
                stack.pop()
    return None


FUNCTIONS = {}


def parse_cached(text):
    node = FUNCTIONS.get(text)
    if node is None:
        node = parse_function(text)
        FUNCTIONS[text] = node
    return node


def platform_libraries(flow_home):
    platform = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    paths = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group, issue in (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
                             ("SIMPLE", "211120.lib.gz"), ("SEQ", "220123.lib")):
            paths.append(os.path.join(platform, f"asap7sc7p5t_{group}_{vt}_SS_nldm_{issue}"))
    for macro in ("fakeram_256x128", "fakeram7_64x256", "fakeram_256x64"):
        paths.append(os.path.join(platform, f"{macro}.lib"))
    return paths


def load_cells(flow_home):
    cells = {}
    for path in platform_libraries(flow_home):
        if not os.path.exists(path):
            raise ConeError(f"Liberty file {path} is missing")
        read_liberty(path, cells)
    for name, cell in cells.items():
        for pin, function in cell.outputs.items():
            if function is not None:
                parse_cached(function)
    return cells


# Proofs by SAT sweeping in ABC. A pair counts as equal only when ABC reduces its
# miter output to constant 0.
def prove_pairs(graph, pairs, work, name, effort=1000):
    open_pairs = [(key, a, b) for key, a, b in pairs if a != b]
    proved = {key for key, a, b in pairs if a == b}
    if not open_pairs:
        return proved, []
    outputs = [graph.exclusive(a, b) for _, a, b in open_pairs]
    miter = os.path.join(work, f"{name}.aig")
    rest = os.path.join(work, f"{name}.rest.aig")
    log = os.path.join(work, f"{name}.abc.log")
    graph.write_aiger(miter, outputs)
    if os.path.exists(rest):
        os.remove(rest)
    cases = os.path.join(work, f"{name}.cex")
    command = ["yosys-abc", "-c", f"&r {miter}; &st; &fraig -x -C {effort}; &sat -a -z -C {effort}; &w {rest}; "
               f"&put; write_cex -n {cases}"]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=3600)
    if result.returncode != 0 or not os.path.exists(rest):
        raise ConeError(f"ABC failed on {miter}, see {log}")
    literals = aiger_outputs(rest)
    if len(literals) != len(open_pairs):
        raise ConeError(f"ABC gave {len(literals)} outputs for {len(open_pairs)} pairs, see {log}")
    # Counterexamples of the outputs that ABC found different, as input patterns
    patterns = {}
    if os.path.exists(cases):
        output = None
        with open(cases) as handle:
            for line in handle:
                found = re.match(r"# CEX for output (\d+)", line)
                if found:
                    output = int(found.group(1))
                    patterns[output] = {}
                    continue
                found = re.match(r"pi(\d+)@0=([01])", line)
                if found and output is not None:
                    patterns[output][int(found.group(1))] = int(found.group(2))
    left = []
    for number, ((key, a, b), literal) in enumerate(zip(open_pairs, literals)):
        if literal == 0:
            proved.add(key)
        else:
            left.append((key, patterns.get(number)))
    return proved, left


# Comparison of two netlists at their register boundaries

class Comparison:
    def __init__(self, a_path, b_path, cells, work, held, excluded_outputs, ignored_registers, words=256,
                 retry=True, name="endpoints"):
        self.cells = cells
        self.work = work
        self.held = held
        self.excluded = excluded_outputs
        self.words = words
        self.retry = retry
        self.name = name
        self.patterns = []
        self.a_netlist = a_path if isinstance(a_path, Netlist) else Netlist(a_path)
        self.b_netlist = b_path if isinstance(b_path, Netlist) else Netlist(b_path)
        self.ignored = ignored_registers
        self.renames = {}
        self.match_registers()
        self.build()
        self.classify()

    def designs(self, renames, merged=()):
        graph = Graph()
        a = Design(self.a_netlist, self.cells, graph, self.held, renames, self.excluded, merged)
        b = Design(self.b_netlist, self.cells, graph, self.held, {}, self.excluded, merged)
        return graph, a, b

    def ignored_register(self, name):
        return any(re.fullmatch(pattern, name) for pattern in self.ignored)

    # Registers of the same name are the same register. Those left on each side are paired
    # by their next-state function, clock and kind, round by round, with the state of every
    # unpaired register read as one shared input (so that a register's hold term matches its
    # twin's). A pair is taken only when its signature is unique on both sides.
    def match_registers(self):
        # A register whose name differs only in the cell kind that synthesis appends (a
        # flop whose next state became a constant under one input is named $_SDFF_ instead
        # of $_DFF_) is the same register, where that name is unique on both sides
        graph, a, b = self.designs(self.renames)
        suffix = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$")
        only_a = sorted(name for name in set(a.registers) - set(b.registers) if not self.ignored_register(name))
        only_b = sorted(set(b.registers) - set(a.registers))
        stem_a, stem_b = {}, {}
        for name in only_a:
            stem_a.setdefault(suffix.sub("", name), []).append(name)
        for name in only_b:
            stem_b.setdefault(suffix.sub("", name), []).append(name)
        for stem, names in sorted(stem_b.items()):
            if stem != names[0] and len(names) == 1 and len(stem_a.get(stem, [])) == 1:
                original = a.registers[stem_a[stem][0]]
                self.renames[original] = names[0]
                say(f"register {original} is {names[0]} in the new netlist (same name, other cell kind)")
        for round_number in range(10):
            graph, a, b = self.designs(self.renames)
            only_a = sorted(name for name in set(a.registers) - set(b.registers) if not self.ignored_register(name))
            only_b = sorted(set(b.registers) - set(a.registers))
            if not only_a or not only_b:
                break
            graph, a, b = self.designs(self.renames, set(only_a) | set(only_b))
            a.collect_endpoints()
            b.collect_endpoints()
            graph.simulate(self.words, 7 + round_number)

            def signature(design, register):
                keys = sorted(key for key in design.endpoints if key.startswith(f"reg:{register}:"))
                parts = []
                for key in keys:
                    suffix = key[len(f"reg:{register}:"):]
                    parts.append((suffix, graph.value(design.endpoints[key])))
                return tuple(parts)

            by_a = {}
            for register in only_a:
                by_a.setdefault(signature(a, register), []).append(register)
            by_b = {}
            for register in only_b:
                by_b.setdefault(signature(b, register), []).append(register)
            matched = 0
            for key, names in by_b.items():
                if len(names) == 1 and len(by_a.get(key, [])) == 1:
                    original = a.registers[by_a[key][0]]
                    self.renames[original] = names[0]
                    say(f"register {original} is {names[0]} in the new netlist")
                    matched += 1
            if matched == 0:
                break
        # Registers that synthesis left without a name (yosys numbers them) are paired when
        # one is left on each side, of the same kind and clock; its next state may differ
        graph, a, b = self.designs(self.renames)
        nameless = re.compile(r"_\d+_")
        only_a = sorted(name for name in set(a.registers) - set(b.registers) if nameless.fullmatch(name))
        only_b = sorted(name for name in set(b.registers) - set(a.registers) if nameless.fullmatch(name))
        if len(only_a) == 1 and len(only_b) == 1:
            a.collect_endpoints()
            b.collect_endpoints()
            graph.simulate(self.words, 5)
            kinds_a = sorted(key.split(":kind:")[1] for key in a.endpoints if key.startswith(f"reg:{only_a[0]}:kind:"))
            kinds_b = sorted(key.split(":kind:")[1] for key in b.endpoints if key.startswith(f"reg:{only_b[0]}:kind:"))
            clock_a = graph.value(a.endpoints[f"reg:{only_a[0]}:clock"])
            clock_b = graph.value(b.endpoints[f"reg:{only_b[0]}:clock"])
            if kinds_a == kinds_b and clock_a == clock_b:
                self.renames[a.registers[only_a[0]]] = only_b[0]
                say(f"register {a.registers[only_a[0]]} is {only_b[0]} in the new netlist, the one nameless register "
                    f"left on each side")

    def build(self):
        self.graph, self.a, self.b = self.designs(self.renames)
        self.a.collect_endpoints()
        self.b.collect_endpoints()
        self.graph.simulate(self.words, 1)

    # Each endpoint of both netlists is equal (proved), changed (a pattern tells them
    # apart) or undecided; an endpoint of the new netlist alone is new
    def classify(self):
        a, b, graph = self.a, self.b, self.graph
        self.new = sorted(key for key in b.endpoints if key not in a.endpoints)
        self.gone = sorted(key for key in a.endpoints if key not in b.endpoints
                           and not self.ignored_register(key.split(":")[1] if key.startswith("reg:") else ""))
        common = sorted(key for key in b.endpoints if key in a.endpoints)
        self.changed = []
        self.hard = []
        pairs = []
        for key in common:
            literal_a, literal_b = a.endpoints[key], b.endpoints[key]
            if literal_a != literal_b and graph.value(literal_a) != graph.value(literal_b):
                self.changed.append(key)
            else:
                pairs.append((key, literal_a, literal_b))
        proved, left = prove_pairs(graph, pairs, self.work, self.name)
        disproved, left = self.check_counterexamples(left)
        self.changed.extend(disproved)
        if left and self.retry:
            say(f"{len(left)} endpoints left open at 1,000 conflicts, tried again at 100,000")
            retry = [(key, a.endpoints[key], b.endpoints[key]) for key, _ in left]
            more, left = prove_pairs(graph, retry, self.work, f"{self.name}_retry", 100000)
            proved |= more
            self.hard = sorted(more)
            disproved, left = self.check_counterexamples(left)
            self.changed.extend(disproved)
        self.changed.sort()
        # Keep the counterexamples among the patterns, and make sure that each changed
        # endpoint is told apart by one
        self.graph.simulate(self.words, 1, self.patterns)
        for key in self.changed:
            if self.graph.value(a.endpoints[key]) == self.graph.value(b.endpoints[key]):
                raise ConeError(f"endpoint {key} differs, but no pattern of the simulation shows it")
        self.equal = sorted(proved)
        self.undecided = sorted(key for key, _ in left)
        say(f"{len(common)} endpoints in both netlists: {len(self.equal)} proved equal, {len(self.changed)} changed, "
            f"{len(self.undecided)} undecided; {len(self.new)} new, {len(self.gone)} only in the first")

    # A counterexample counts once the netlists' own simulation repeats it
    def check_counterexamples(self, left):
        with_pattern = [(key, pattern) for key, pattern in left if pattern]
        if not with_pattern:
            return [], left
        self.graph.simulate(self.words, 3, self.patterns + [pattern for _, pattern in with_pattern])
        offset = len(self.patterns)
        disproved = set()
        for position, (key, _) in enumerate(with_pattern):
            difference = self.graph.value(self.a.endpoints[key]) ^ self.graph.value(self.b.endpoints[key])
            if difference >> (offset + position) & 1:
                disproved.add(key)
                self.patterns.append(with_pattern[position][1])
        return sorted(disproved), [(key, pattern) for key, pattern in left if key not in disproved]
