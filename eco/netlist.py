# Gate-level netlists for the ECO splice

import hashlib
import json
import re
import subprocess

SOURCE_KINDS = ("flop", "latch", "gate", "macro")


# Liberty functions of the kit's cells
class Library:
    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            self._read(path)

    def _read(self, path):
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                brace = re.compile(r"[{}]").search(text, position)
                depth += 1 if brace.group(0) == "{" else -1
                position = brace.end()
            body = text[start:position]
            self.cells[name] = self._cell(body)

    def _cell(self, body):
        kind = "comb"
        if re.search(r"clock_gating_integrated_cell", body):
            kind = "gate"
        elif re.search(r"\n\s*ff\s*\(", body):
            kind = "flop"
        elif re.search(r"\n\s*latch\s*\(", body):
            kind = "latch"
        pins = {}
        functions = {}
        for match in re.finditer(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
            pin = match.group(1)
            end = body.find("\n    }", match.end())
            segment = body[match.end():end if end > 0 else len(body)]
            direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", segment)
            pins[pin] = direction.group(1) if direction else "input"
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", segment)
            if function and pins[pin] == "output":
                functions[pin] = function.group(1)
        if kind == "comb" and not functions:
            kind = "other"
        return {"kind": kind, "pins": pins, "functions": functions}

    def kind(self, cell_type):
        if cell_type not in self.cells:
            return "macro"
        return self.cells[cell_type]["kind"]

    def outputs(self, cell_type):
        return [pin for pin, direction in self.cells[cell_type]["pins"].items() if direction == "output"]


# Parse a Liberty function into a prefix tree
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*+^&|']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        node = term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, term())
        return node

    def term():
        node = exclusive()
        while peek() in ("*", "&"):
            take()
            node = ("and", node, exclusive())
        return node

    def exclusive():
        node = factor()
        while peek() == "^":
            take()
            node = ("xor", node, factor())
        return node

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = expression()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    return expression()


def function_pins(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "pin":
        found.add(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            function_pins(child, found)
    return found


# A flat netlist: cells with their pin nets, drivers of nets, and ports
class Netlist:
    def __init__(self, library):
        self.library = library
        self.cells = {}
        self.inputs = {}
        self.outputs = {}
        self.driver = {}
        self.loads = {}

    def add_cell(self, name, cell_type, pins, directions):
        self.cells[name] = (cell_type, pins)
        for pin, net in pins.items():
            if net is None:
                continue
            if directions.get(pin) == "output":
                self.driver[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))

    def kind(self, name):
        return self.library.kind(self.cells[name][0])


# Read a Yosys JSON netlist; nets are bit numbers, constants "0" and "1"
def read_json_netlist(path, library):
    data = json.load(open(path))
    module = next(module for module in data["modules"].values() if module.get("attributes", {}).get("top"))
    netlist = Netlist(library)
    for name, port in module["ports"].items():
        for index, bit in enumerate(port["bits"]):
            key = name if len(port["bits"]) == 1 else f"{name}[{index}]"
            if port["direction"] == "input":
                netlist.inputs[key] = bit
                netlist.driver[bit] = ("PORT", key)
            else:
                netlist.outputs[key] = bit
    for name, cell in module["cells"].items():
        pins = {}
        directions = {}
        for pin, bits in cell["connections"].items():
            direction = cell.get("port_directions", {}).get(pin, "input")
            if cell["type"] in library.cells:
                direction = library.cells[cell["type"]]["pins"].get(pin, "input")
            names = [pin] if len(bits) == 1 else [f"{pin}[{index}]" for index in range(len(bits))]
            for name_bit, bit in zip(names, bits):
                pins[name_bit] = bit
                directions[name_bit] = direction
        netlist.add_cell(name, cell["type"], pins, directions)
    names = {}
    for name, entry in module["netnames"].items():
        for index, bit in enumerate(entry["bits"]):
            if isinstance(bit, int) and not entry.get("hide_name"):
                names.setdefault(bit, name if len(entry["bits"]) == 1 else f"{name}[{index}]")
    netlist.names = names
    return netlist


def write_json(verilog, json_path, liberty_paths):
    script = "".join(f"read_liberty -lib {path}; " for path in liberty_paths)
    script += f"read_verilog {verilog}; hierarchy -top greylock_dbe; write_json {json_path}"
    subprocess.run(["yosys", "-q", "-p", script], check=True)


# Structural hash of every net: cell types and sources by name
# With normalize, a cell counts by its function, so a resized cell hashes
# as before, and buffers and delay cells pass their input through.
def structural_hashes(netlist, normalize=False, held=None):
    hashes = {}
    lib = netlist.library
    held = held or {}

    def source_key(net):
        if net in ("0", "1", "x", "z"):
            return ("const", net)
        if net not in netlist.driver:
            return ("undriven",)
        name, pin = netlist.driver[net]
        if name == "PORT":
            if pin in held:
                return ("const", str(held[pin]))
            return ("port", pin)
        cell_type = netlist.cells[name][0]
        kind = lib.kind(cell_type)
        if kind in SOURCE_KINDS:
            return ("source", name, pin)
        if cell_type.startswith("sg13g2_tie"):
            return ("const", "1" if "tiehi" in cell_type else "0")
        return None

    for start in list(netlist.driver):
        if start in hashes:
            continue
        stack = [start]
        while stack:
            net = stack[-1]
            if net in hashes:
                stack.pop()
                continue
            key = source_key(net)
            if key is not None:
                hashes[net] = hashlib.blake2b(repr(key).encode(), digest_size=16).hexdigest()
                stack.pop()
                continue
            name, pin = netlist.driver[net]
            cell_type, pins = netlist.cells[name]
            waiting = [pins[p] for p in sorted(pins) if p != pin and pins[p] is not None and pins[p] not in hashes
                       and lib.cells[cell_type]["pins"].get(p) == "input"]
            waiting = [w for w in waiting if w not in hashes]
            if waiting:
                stack.extend(waiting)
                continue
            function = lib.cells[cell_type]["functions"].get(pin)
            if normalize and function == "A":
                hashes[net] = hashes.get(pins["A"], repr(pins["A"]))
                stack.pop()
                continue
            parts = [function if normalize else cell_type, pin]
            for p in sorted(pins):
                if lib.cells[cell_type]["pins"].get(p) == "input":
                    parts.append((p, hashes.get(pins[p], repr(pins[p]))))
            hashes[net] = hashlib.blake2b(repr(parts).encode(), digest_size=16).hexdigest()
            stack.pop()
    for constant in ("0", "1", "x", "z"):
        hashes[constant] = hashlib.blake2b(repr(("const", constant)).encode(), digest_size=16).hexdigest()
    return hashes


# Combinational cone of a net, back to sources
def cone(netlist, net, limit=200000):
    lib = netlist.library
    gates = []
    sources = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in ("0", "1", "x", "z") or current not in netlist.driver:
            sources.add(current)
            continue
        name, pin = netlist.driver[current]
        if name == "PORT" or lib.kind(netlist.cells[name][0]) in SOURCE_KINDS:
            sources.add(current)
            continue
        cell_type, pins = netlist.cells[name]
        gates.append(current)
        if len(gates) > limit:
            raise RuntimeError(f"cone of {net} exceeds {limit} gates")
        for p, direction in lib.cells[cell_type]["pins"].items():
            if direction == "input" and pins.get(p) is not None:
                stack.append(pins[p])
    return gates, sources


def source_name(netlist, net):
    if net in ("0", "1", "x", "z"):
        return None
    if net not in netlist.driver:
        return ("undriven", str(net))
    name, pin = netlist.driver[net]
    if name == "PORT":
        return ("port", pin)
    return ("source", name, pin)


# Prove pairs of nets equal with z3, each pair in its own scope
def prove_equal(pairs, first, second, timeout=600, held=None):
    held = held or {}
    lines = ["(set-option :produce-models false)"]
    declared = {}
    defined = set()

    def symbol(tag, net):
        return f"|{tag}:{net}|"

    def source_symbol(netlist, net):
        if net in ("0", "1"):
            return "true" if net == "1" else "false"
        if net in ("x", "z"):
            return "false"
        key = source_name(netlist, net)
        if key[0] == "port" and key[1] in held:
            return "true" if held[key[1]] else "false"
        if key[0] == "source":
            cell_type = netlist.cells[key[1]][0]
            if netlist.library.kind(cell_type) not in SOURCE_KINDS:
                return "false" if "tielo" in cell_type else "true"
        text = "|s:" + "/".join(str(part) for part in key) + "|"
        if text not in declared:
            declared[text] = True
            lines.append(f"(declare-const {text} Bool)")
        return text

    def define(tag, netlist, net):
        gates, sources = cone(netlist, net)
        for source in sources:
            name = symbol(tag, source)
            if name in defined:
                continue
            defined.add(name)
            lines.append(f"(define-fun {name} () Bool {source_symbol(netlist, source)})")
        for gate in topological(netlist, gates):
            define_gate(tag, netlist, gate)
        return symbol(tag, net)

    def define_gate(tag, netlist, gate):
        name = symbol(tag, gate)
        if name in defined:
            return
        cell, pin = netlist.driver[gate]
        cell_type, pins = netlist.cells[cell]
        tree = parse_function(netlist.library.cells[cell_type]["functions"][pin])
        defined.add(name)
        lines.append(f"(define-fun {name} () Bool {smt(tree, lambda p: symbol(tag, pins[p]))})")

    results = []
    for index, (a, b) in enumerate(pairs):
        left = define("a", first, a)
        right = define("b", second, b)
        lines.append("(push 1)")
        lines.append(f"(assert (not (= {left} {right})))")
        lines.append("(check-sat)")
        lines.append("(pop 1)")
    text = "\n".join(lines) + "\n"
    output = subprocess.run(["z3", "-in", f"-T:{timeout}"], input=text, capture_output=True, text=True)
    answers = [line.strip() for line in output.stdout.splitlines() if line.strip() in ("sat", "unsat", "unknown")]
    if len(answers) != len(pairs):
        raise RuntimeError(f"z3 gave {len(answers)} answers for {len(pairs)} pairs: {output.stdout[-500:]} {output.stderr[-500:]}")
    return [answer == "unsat" for answer in answers], answers


def topological(netlist, gates):
    members = set(gates)
    order = []
    done = set()
    for gate in gates:
        stack = [(gate, False)]
        while stack:
            net, expanded = stack.pop()
            if net in done:
                continue
            if expanded:
                done.add(net)
                order.append(net)
                continue
            stack.append((net, True))
            cell, pin = netlist.driver[net]
            cell_type, pins = netlist.cells[cell]
            for p, direction in netlist.library.cells[cell_type]["pins"].items():
                if direction == "input" and pins.get(p) in members and pins[p] not in done:
                    stack.append((pins[p], False))
    return order


def smt(tree, net_symbol):
    if tree[0] == "pin":
        return net_symbol(tree[1])
    if tree[0] == "const":
        return "true" if tree[1] else "false"
    if tree[0] == "not":
        return f"(not {smt(tree[1], net_symbol)})"
    return f"({tree[0]} {smt(tree[1], net_symbol)} {smt(tree[2], net_symbol)})"
