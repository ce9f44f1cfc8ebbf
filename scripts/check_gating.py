#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_gating.py  Clock-gating coverage of a synthesized netlist
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys
from collections import defaultdict

STDCELL_LIB = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
SRAM_LIB = "ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
CONE_DEPTH = 4
CONE_INPUTS = 12


class InputError(Exception):
    pass


# ============================================================================
# Liberty
# ============================================================================
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\n|[{}();:,]|[^\s{}();:,"]+')


def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    tokens = LIBERTY_TOKEN.findall(text)
    root = {"type": "root", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token == "}":
            stack.pop()
            if not stack:
                raise InputError("unbalanced braces in Liberty file")
            i += 1
            continue
        if token in (";", "\n"):
            i += 1
            continue
        if i + 1 < len(tokens) and tokens[i + 1] == ":":
            end = i + 2
            while end < len(tokens) and tokens[end] not in (";", "}", "\n"):
                end += 1
            stack[-1]["attrs"][token] = " ".join(tokens[i + 2:end]).strip('"')
            i = end
            continue
        if i + 1 < len(tokens) and tokens[i + 1] == "(":
            end = tokens.index(")", i)
            args = [t.strip('"') for t in tokens[i + 2:end] if t not in (",", "\n")]
            while end + 1 < len(tokens) and tokens[end + 1] == "\n":
                end += 1
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = {"type": token, "args": args, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                i = end + 2
            else:
                i = end + 1
            continue
        raise InputError(f"unexpected Liberty token {token!r}")
    return root


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "comb"
        self.directions = {}
        self.functions = {}
        self.state_outputs = {}
        self.clock_pin = None
        self.data_pin = None
        self.gate_output = None


def load_liberty(path, cells):
    try:
        with open(path) as handle:
            root = liberty_groups(handle.read())
    except OSError as error:
        raise InputError(f"cannot read Liberty file {path}: {error}")
    libraries = [g for g in root["groups"] if g["type"] == "library"]
    if not libraries:
        raise InputError(f"no library group in {path}")
    for group in libraries[0]["groups"]:
        if group["type"] != "cell":
            continue
        cell = Cell(group["args"][0])
        state_names = {}
        if "clock_gating_integrated_cell" in group["attrs"]:
            cell.kind = "gate"
        for sub in group["groups"]:
            if sub["type"] in ("pin", "bus", "bundle"):
                pin = sub["args"][0]
                cell.directions[pin] = sub["attrs"].get("direction", "")
                if "function" in sub["attrs"]:
                    cell.functions[pin] = sub["attrs"]["function"]
                if sub["attrs"].get("clock_gate_out_pin") == "true":
                    cell.kind = "gate"
                    cell.gate_output = pin
                for bit in sub["groups"]:
                    if bit["type"] == "pin":
                        cell.directions[bit["args"][0]] = bit["attrs"].get("direction", cell.directions[pin])
            elif sub["type"] == "ff":
                cell.kind = "ff"
                cell.clock_pin = sub["attrs"].get("clocked_on", "").lstrip("!").strip()
                state_names = {sub["args"][0]: 1}
                if len(sub["args"]) > 1:
                    state_names[sub["args"][1]] = 0
                cell.data_pin = sub["attrs"].get("next_state", "").strip()
            elif sub["type"] in ("latch", "statetable") and cell.kind == "comb":
                cell.kind = "latch"
        if cell.kind == "ff":
            # The test cell gives the functional data pin of a scan flop
            for test in (g for g in group["groups"] if g["type"] == "test_cell"):
                for ff in (g for g in test["groups"] if g["type"] == "ff"):
                    cell.data_pin = ff["attrs"].get("next_state", "").strip()
            if not re.fullmatch(r"\w+", cell.data_pin or ""):
                raise InputError(f"{cell.name}: no single data pin in next_state {cell.data_pin!r}")
            for pin, function in list(cell.functions.items()):
                if function.strip() in state_names:
                    cell.state_outputs[pin] = state_names[function.strip()]
                    del cell.functions[pin]
        if cell.kind == "gate" and cell.gate_output is None:
            outputs = [p for p, d in cell.directions.items() if d == "output"]
            if len(outputs) != 1:
                raise InputError(f"{cell.name}: clock gate without a single output")
            cell.gate_output = outputs[0]
        if cell.kind == "comb":
            for pin, function in cell.functions.items():
                cell.functions[pin] = compile_function(function, cell.name)
        cells[cell.name] = cell


# Boolean functions as nested tuples over pin names
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|(.))")


def compile_function(text, cell_name):
    tokens = []
    for name, constant, symbol in FUNCTION_TOKEN.findall(text):
        if name:
            tokens.append(("pin", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif symbol.strip():
            tokens.append(("op", symbol))
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = peek()
        position[0] += 1
        return token

    def primary():
        token = take()
        if token is None:
            raise InputError(f"{cell_name}: truncated function {text!r}")
        if token == ("op", "!"):
            node = ("not", primary())
        elif token == ("op", "("):
            node = parse_or()
            if take() != ("op", ")"):
                raise InputError(f"{cell_name}: unbalanced function {text!r}")
        elif token[0] in ("pin", "const"):
            node = token
        else:
            raise InputError(f"{cell_name}: cannot parse function {text!r}")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def parse_and():
        node = primary()
        while True:
            token = peek()
            if token in (("op", "*"), ("op", "&")):
                take()
                node = ("and", node, primary())
            elif token is not None and (token[0] in ("pin", "const") or token in (("op", "!"), ("op", "("))):
                node = ("and", node, primary())
            else:
                return node

    def parse_xor():
        node = parse_and()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_or():
        node = parse_xor()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            node = ("or", node, parse_xor())
        return node

    tree = parse_or()
    if peek() is not None:
        raise InputError(f"{cell_name}: trailing text in function {text!r}")
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return mask ^ evaluate(tree[1], values, mask)
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def function_pins(tree, found):
    if tree[0] == "pin":
        found.add(tree[1])
    elif tree[0] != "const":
        for branch in tree[1:]:
            function_pins(branch, found)
    return found


# ============================================================================
# Verilog netlist
# ============================================================================
VERILOG_TOKEN = re.compile(
    r"(\\\S+)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|([A-Za-z_][\w$]*)|(\d+)|(\(\*.*?\*\))|(\S)", re.S)


def verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        escaped, number, name, decimal, attribute, symbol = match.groups()
        if attribute:
            continue
        if escaped:
            tokens.append(("id", escaped[1:]))
        elif number or decimal:
            tokens.append(("num", number or decimal))
        elif name:
            tokens.append(("id", name))
        else:
            tokens.append(("sym", symbol))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.nets = {}
        self.assigns = []
        self.instances = []


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else (None, None)

    def take(self):
        token = self.peek()
        if token[0] is None:
            raise InputError("unexpected end of netlist")
        self.index += 1
        return token

    def expect(self, value):
        token = self.take()
        if token[1] != value:
            raise InputError(f"expected {value!r}, found {token[1]!r} (token {self.index})")

    def identifier(self):
        token = self.take()
        if token[0] != "id":
            raise InputError(f"expected a name, found {token[1]!r} (token {self.index})")
        return token[1]

    def number(self):
        token = self.take()
        if token[0] != "num" or "'" in token[1]:
            raise InputError(f"expected an index, found {token[1]!r} (token {self.index})")
        return int(token[1])

    def modules(self):
        modules = {}
        while self.peek()[0] is not None:
            if self.peek()[1] != "module":
                raise InputError(f"expected module, found {self.peek()[1]!r} (token {self.index})")
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        self.expect("module")
        module = Module(self.identifier())
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                module.ports.append(self.identifier())
                if self.peek()[1] == ",":
                    self.take()
            self.take()
        self.expect(";")
        while True:
            keyword = self.peek()[1]
            if keyword == "endmodule":
                self.take()
                return module
            if keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif keyword == "assign":
                self.take()
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                module.assigns.append((left, right))
            elif self.peek()[0] == "id":
                self.instance(module)
            else:
                raise InputError(f"unsupported construct {keyword!r} in module {module.name}")

    def declaration(self, module):
        self.take()
        while self.peek()[1] in ("wire", "reg", "signed"):
            self.take()
        high = low = 0
        if self.peek()[1] == "[":
            self.take()
            high = self.signed_number()
            self.expect(":")
            low = self.signed_number()
            self.expect("]")
        while True:
            name = self.identifier()
            module.nets[name] = (high, low)
            if self.peek()[1] == "=":
                self.take()
                right = self.expression()
                module.assigns.append(([("net", name, None)], right))
            token = self.take()
            if token[1] == ";":
                return
            if token[1] != ",":
                raise InputError(f"unexpected {token[1]!r} in declaration of {name}")

    def signed_number(self):
        if self.peek()[1] == "-":
            self.take()
            return -self.number()
        return self.number()

    def instance(self, module):
        cell_type = self.identifier()
        if self.peek()[1] == "#":
            self.take()
            self.skip_parenthesis()
        name = self.identifier()
        self.expect("(")
        pins = {}
        while self.peek()[1] != ")":
            self.expect(".")
            pin = self.identifier()
            self.expect("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression()
            self.expect(")")
            if self.peek()[1] == ",":
                self.take()
        self.take()
        self.expect(";")
        module.instances.append((cell_type, name, pins))

    def skip_parenthesis(self):
        self.expect("(")
        depth = 1
        while depth:
            value = self.take()[1]
            depth += {"(": 1, ")": -1}.get(value, 0)

    # Expressions become bit lists, most significant bit first
    def expression(self):
        token = self.peek()
        if token[1] == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression())
                separator = self.take()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    raise InputError(f"unexpected {separator!r} in concatenation")
        if token[0] == "num":
            return constant_bits(self.take()[1])
        name = self.identifier()
        if self.peek()[1] != "[":
            return [("net", name, None)]
        self.take()
        high = self.number()
        low = high
        if self.peek()[1] == ":":
            self.take()
            low = self.number()
        self.expect("]")
        step = -1 if high >= low else 1
        return [("net", name, i) for i in range(high, low + step, step)]


def constant_bits(text):
    if "'" not in text:
        width, base, digits = 32, "d", text
    else:
        size, rest = text.split("'")
        rest = rest.lstrip("sS")
        width, base, digits = int(size) if size else 32, rest[0].lower(), rest[1:].replace("_", "")
    if any(c in "xXzZ?" for c in digits):
        if base != "b":
            digits = "x" * width
        bits = [("const", c.lower() if c.lower() in "xz" else "x", None) for c in digits.rjust(width, "0")]
        return bits[-width:]
    value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    return [("const", str((value >> i) & 1), None) for i in range(width - 1, -1, -1)]


# ============================================================================
# Flattened design
# ============================================================================
class Design:
    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        self.parent = []
        self.names = []
        self.leaves = []
        self.constants = {}
        self.inputs = set()
        self.elaborate(top, "", {}, top_level=True)
        self.resolve()

    def new_net(self, name):
        self.parent.append(len(self.parent))
        self.names.append(name)
        return len(self.parent) - 1

    def find(self, net):
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)

    def constant(self, value):
        if value not in self.constants:
            self.constants[value] = self.new_net(f"1'b{value}")
        return self.constants[value]

    def elaborate(self, module_name, path, bindings, top_level=False):
        module = self.modules[module_name]
        local = {}
        for name, (high, low) in module.nets.items():
            step = -1 if high >= low else 1
            for i in range(high, low + step, step):
                key = (name, i)
                local[key] = bindings.get(key)
                if local[key] is None:
                    label = name if (high, low) == (0, 0) else f"{name}[{i}]"
                    local[key] = self.new_net(path + label)
                    if top_level and name in module.ports:
                        self.inputs.add(local[key])

        def bit(reference):
            kind, name, index = reference
            if kind == "const":
                return self.constant(name)
            if name not in module.nets:
                raise InputError(f"undeclared net {name} in module {module_name}")
            high, low = module.nets[name]
            key = (name, low if index is None else index)
            if index is None and high != low:
                raise InputError(f"bus {name} used as one bit in module {module_name}")
            if key not in local:
                raise InputError(f"bit {name}[{index}] out of range in module {module_name}")
            return local[key]

        def expand(references):
            bits = []
            for reference in references:
                if reference[0] == "net" and reference[2] is None and reference[1] in module.nets:
                    high, low = module.nets[reference[1]]
                    step = -1 if high >= low else 1
                    bits.extend(local[(reference[1], i)] for i in range(high, low + step, step))
                else:
                    bits.append(bit(reference))
            return bits

        for left, right in module.assigns:
            left_bits = expand(left)
            right_bits = expand(right)
            if len(right_bits) < len(left_bits):
                right_bits = [self.constant("0")] * (len(left_bits) - len(right_bits)) + right_bits
            for target, source in zip(left_bits, right_bits[-len(left_bits):]):
                self.union(target, source)

        for cell_type, name, pins in module.instances:
            instance_path = path + name
            if cell_type in self.modules:
                child = self.modules[cell_type]
                child_bindings = {}
                for pin, references in pins.items():
                    if pin not in child.nets:
                        raise InputError(f"{instance_path}: no port {pin} on {cell_type}")
                    high, low = child.nets[pin]
                    step = -1 if high >= low else 1
                    indices = list(range(high, low + step, step))
                    bits = expand(references)[-len(indices):] if references else []
                    for index, net in zip(indices[len(indices) - len(bits):], bits):
                        child_bindings[(pin, index)] = net
                self.elaborate(cell_type, instance_path + ".", child_bindings)
            elif cell_type in self.cells:
                connections = {}
                for pin, references in pins.items():
                    bits = expand(references)
                    if len(bits) == 1:
                        connections[pin] = bits[0]
                    else:
                        for i, net in enumerate(reversed(bits)):
                            connections[f"{pin}[{i}]"] = net
                self.leaves.append((cell_type, instance_path, connections))
            else:
                raise InputError(f"{instance_path}: cell type {cell_type} is neither a module nor a Liberty cell")

    def resolve(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for position, (cell_type, name, connections) in enumerate(self.leaves):
            cell = self.cells[cell_type]
            for pin, net in list(connections.items()):
                net = self.find(net)
                connections[pin] = net
                base = pin.split("[")[0]
                direction = cell.directions.get(pin, cell.directions.get(base))
                if direction is None:
                    raise InputError(f"{name}: pin {pin} is not on cell {cell_type}")
                if direction == "output":
                    self.driver[net] = (position, pin)
        for name, net in self.constants.items():
            self.driver[self.find(net)] = ("const", name)
        self.inputs = {self.find(net) for net in self.inputs}
        self.net_names = {}
        for net, name in enumerate(self.names):
            root = self.find(net)
            if root not in self.net_names:
                self.net_names[root] = name


# ============================================================================
# Gating and hold analysis
# ============================================================================
def register_name(instance_name):
    path, _, leaf = instance_name.rpartition(".")
    leaf = leaf.split("$")[0]
    leaf = re.sub(r"\[\d+\]$", "", leaf)
    return f"{path}.{leaf}" if path else leaf


def anonymous(name):
    leaf = name.rpartition(".")[2]
    return bool(re.fullmatch(r"_\d+_|\$.*|auto.*", leaf))


class Analysis:
    def __init__(self, design):
        self.design = design
        self.cells = design.cells
        self.flops = []
        self.flop_of_net = {}
        for position, (cell_type, name, connections) in enumerate(design.leaves):
            cell = self.cells[cell_type]
            if cell.kind != "ff":
                continue
            outputs = {connections[p]: polarity for p, polarity in cell.state_outputs.items() if p in connections}
            label = name
            if anonymous(name):
                named = [design.net_names[n] for n in outputs if not anonymous(design.net_names[n])]
                label = named[0] if named else name
            flop = {"position": position, "name": name, "register": register_name(label), "outputs": outputs}
            self.flops.append(flop)
            for net in outputs:
                self.flop_of_net[net] = flop
        self.support_memo = {}

    def through(self, net):
        driver = self.design.driver.get(net)
        if driver is None or driver[0] == "const":
            return None
        cell_type, _, connections = self.design.leaves[driver[0]]
        cell = self.cells[cell_type]
        return cell, connections, driver[1]

    def clock_source(self, flop):
        cell_type, _, connections = self.design.leaves[flop["position"]]
        net = connections.get(self.cells[cell_type].clock_pin)
        for _ in range(64):
            found = self.through(net) if net is not None else None
            if found is None:
                return None
            cell, connections, pin = found
            if cell.kind == "gate" and pin == cell.gate_output:
                return self.design.leaves[self.design.driver[net][0]][1]
            function = cell.functions.get(pin) if cell.kind == "comb" else None
            inputs = function_pins(function, set()) if function else set()
            if len(inputs) != 1 or function[0] not in ("pin", "not"):
                return None
            net = connections[inputs.pop()]
        return None

    # Support of a net, as the set of registers and ports that feed it
    def support(self, net):
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.support_memo and not expanded:
                continue
            found = self.through(current)
            if current in self.flop_of_net:
                self.support_memo[current] = frozenset([self.flop_of_net[current]["register"]])
                continue
            if found is None or found[0].kind != "comb" or found[2] not in found[0].functions:
                driver = self.design.driver.get(current)
                constant = driver is not None and driver[0] == "const"
                self.support_memo[current] = frozenset() if constant else frozenset([f"net {current}"])
                continue
            cell, connections, pin = found
            inputs = [connections[p] for p in function_pins(cell.functions[pin], set())]
            if not expanded:
                self.support_memo[current] = frozenset(["combinational loop"])
                stack.append((current, True))
                stack.extend((n, False) for n in inputs if n not in self.support_memo)
                continue
            merged = set()
            for n in inputs:
                merged |= self.support_memo[n]
            self.support_memo[current] = frozenset(list(merged)[:3]) if len(merged) > 3 else frozenset(merged)
        return self.support_memo[net]

    def cone(self, data, own, depth):
        gates = {}
        leaves = []
        frontier = [data]
        for _ in range(depth):
            following = []
            for net in frontier:
                if net in gates or net in leaves:
                    continue
                found = self.through(net)
                if net in own or found is None or found[0].kind != "comb" or found[2] not in found[0].functions:
                    leaves.append(net)
                    continue
                cell, pins, pin = found
                function = cell.functions[pin]
                inputs = {p: pins[p] for p in function_pins(function, set())}
                gates[net] = (function, inputs)
                following.extend(n for n in inputs.values() if n not in gates and n not in leaves)
            frontier = list(dict.fromkeys(following))
            if len(leaves) + len(frontier) > CONE_INPUTS:
                break
        for net in frontier:
            if net not in gates and net not in leaves:
                leaves.append(net)
        return gates, leaves

    # A flop holds through feedback when some setting of the other inputs of
    # its data cone makes the data input equal its own output. Inputs fed
    # only by the same register (counter carries) stay free in that test, so
    # a counter that counts every cycle is not a hold.
    def hold_driver(self, flop):
        cell_type, _, connections = self.design.leaves[flop["position"]]
        data = connections.get(self.cells[cell_type].data_pin)
        if data is None:
            return None
        own = set(flop["outputs"])
        for depth in range(CONE_DEPTH, 0, -1):
            gates, leaves = self.cone(data, own, depth)
            if len(leaves) <= CONE_INPUTS + 4:
                break
        else:
            return "undecided"
        if not own & set(leaves):
            return None
        local = [n for n in leaves if n not in own and self.support(n) <= {flop["register"]}]
        foreign = [n for n in leaves if n not in own and n not in local]
        variables = local + foreign
        rows = 1 << (len(variables) + 1)
        mask = (1 << rows) - 1
        values = {}
        state = pattern_of(0, rows)
        for net, polarity in flop["outputs"].items():
            values[net] = state if polarity else mask ^ state
        for k, net in enumerate(variables):
            values[net] = pattern_of(k + 1, rows)

        order = []
        visited = set()
        stack = [(data, False)]
        while stack:
            net, done = stack.pop()
            if done:
                order.append(net)
                continue
            if net in visited or net not in gates:
                continue
            visited.add(net)
            stack.append((net, True))
            stack.extend((n, False) for n in gates[net][1].values())
        for net in order:
            function, inputs = gates[net]
            values[net] = evaluate(function, {p: values[n] for p, n in inputs.items()}, mask)

        # Fold the mismatch over each block of rows that shares one setting
        # of the foreign inputs; a block without mismatch is a hold.
        difference = values[data] ^ state
        if difference == 0:
            return "constant hold"
        if difference == mask or not foreign:
            return None
        block = 1 << (len(local) + 1)
        folded = difference
        shift = 1
        while shift < block:
            folded |= folded >> shift
            shift <<= 1
        starts = 0
        for row in range(0, rows, block):
            starts |= 1 << row
        if folded & starts == starts:
            return None
        found = self.through(data)
        return found[0].name if found else "wire"


def pattern_of(variable, rows):
    period = 1 << variable
    unit = ((1 << period) - 1) << period
    pattern = 0
    for start in range(0, rows, 2 * period):
        pattern |= unit << start
    return pattern


# ============================================================================
# Report
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Clock-gating coverage and ungated hold registers")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", help="Liberty file (repeatable)")
    parser.add_argument("--top", help="top module (default: the module no other instantiates)")
    parser.add_argument("--max-ungated", type=int, default=0, help="allowed ungated hold registers")
    parser.add_argument("--min-width", type=int, default=1, help="narrowest hold register that counts")
    arguments = parser.parse_args()

    try:
        libraries = arguments.liberty
        if not libraries:
            pdk = os.environ.get("PDK_ROOT")
            if not pdk:
                raise InputError("PDK_ROOT is not set and no --liberty given")
            libraries = [os.path.join(pdk, STDCELL_LIB), os.path.join(pdk, SRAM_LIB)]
        cells = {}
        for path in libraries:
            load_liberty(path, cells)
        try:
            with open(arguments.netlist) as handle:
                text = handle.read()
        except OSError as error:
            raise InputError(f"cannot read netlist: {error}")
        modules = Parser(verilog_tokens(text)).modules()
        if not modules:
            raise InputError("no module in the netlist")
        top = arguments.top
        if top is None:
            used = {t for m in modules.values() for t, _, _ in m.instances}
            tops = [name for name in modules if name not in used]
            if len(tops) != 1:
                raise InputError(f"cannot tell the top module among {tops}; give --top")
            top = tops[0]
        if top not in modules:
            raise InputError(f"no module {top}")
        design = Design(modules, cells, top)
        analysis = Analysis(design)
        if not analysis.flops:
            raise InputError("no flip-flop found in the netlist")
    except (InputError, RecursionError) as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2

    # Clock gating coverage
    gated = 0
    by_block = defaultdict(lambda: [0, 0])
    for flop in analysis.flops:
        source = analysis.clock_source(flop)
        flop["gate"] = source
        block = flop["name"].split(".")[0] if "." in flop["name"] else "(top)"
        by_block[block][1] += 1
        if source:
            gated += 1
            by_block[block][0] += 1
    total = len(analysis.flops)
    print(f"flip-flops clocked through a clock gate: {gated} of {total}")
    print(f"{'block':<28} {'gated':>7} {'total':>7}")
    for block in sorted(by_block):
        print(f"{block:<28} {by_block[block][0]:>7} {by_block[block][1]:>7}")

    # Recirculating holds
    registers = defaultdict(list)
    sizes = defaultdict(int)
    for flop in analysis.flops:
        sizes[flop["register"]] += 1
        structure = analysis.hold_driver(flop)
        if structure:
            registers[flop["register"]].append((flop, structure))
    free = {r: f for r, f in registers.items() if not all(flop["gate"] for flop, _ in f)}
    behind_gate = {r: f for r, f in registers.items() if r not in free}
    counted = {r: f for r, f in free.items() if len(f) >= arguments.min_width}
    narrow = {r: f for r, f in free.items() if len(f) < arguments.min_width}
    undecided = sorted(flop["name"] for f in free.values() for flop, s in f if s == "undecided")

    def listing(title, group):
        print(title)
        for register in sorted(group):
            flops = group[register]
            structures = ",".join(sorted({s for _, s in flops}))
            print(f"  {register:<48} {len(flops):>3} of {sizes[register]:<3} {structures}")

    width = f" of {arguments.min_width} bits or more" if arguments.min_width > 1 else ""
    listing(f"ungated hold registers{width}: {len(counted)}", counted)
    listing(f"narrower ungated hold registers, not counted: {len(narrow)}", narrow)
    listing(f"feedback behind a clock gate, not counted: {len(behind_gate)}", behind_gate)
    print(f"FIGURE clock_gating_pct {100.0 * gated / total:.1f}")
    print(f"FIGURE ungated_hold_registers {len(counted)}")
    if undecided:
        print(f"FAIL data cone too wide to decide for {len(undecided)} flip-flops: {' '.join(undecided[:10])}")
        return 1
    if len(counted) > arguments.max_ungated:
        print(f"FAIL {len(counted)} ungated hold registers, at most {arguments.max_ungated} allowed")
        return 1
    print("PASS clock gating")
    return 0


if __name__ == "__main__":
    sys.exit(main())
