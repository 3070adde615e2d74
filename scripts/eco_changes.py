#!/usr/bin/env python3
# Functional ECO change list

import argparse
import fnmatch
import json
import random
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(200000)

WIDTH = 8192
CHUNK = 512
MASK = (1 << WIDTH) - 1
EXACT_SUPPORT = 14
CUT_INDEX = {}
CUT_NAMES = []
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
ANONYMOUS = re.compile(r"^_\d+_$")
ASSIGN = "assign"


class EcoError(Exception):
    pass


def say(text=""):
    print(text, flush=True)


def cut_vector(seed, name):
    # Give each chunk its own bias, so that decodes of many inputs, which even odds almost never hit, are exercised
    generator = random.Random(f"{seed}:{name}")
    value = 0
    for chunk in range(WIDTH // CHUNK):
        ones = generator.choice((1, 1, 1, 2, 3, 4, -1, -2, -3, -4))
        word = generator.getrandbits(CHUNK)
        for _ in range(abs(ones) - 1):
            word = word & generator.getrandbits(CHUNK) if ones > 0 else word | generator.getrandbits(CHUNK)
        value |= word << (chunk * CHUNK)
    return value


def cut_bit(name):
    if name not in CUT_INDEX:
        CUT_INDEX[name] = len(CUT_NAMES)
        CUT_NAMES.append(name)
    return 1 << CUT_INDEX[name]


def support_names(support):
    return [CUT_NAMES[index] for index in range(support.bit_length()) if support >> index & 1]


# Liberty reading

def liberty_tokens(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"(?:[^"\\]|\\.)*"|[(){}:;,\n]|[^\s(){}:;,"]+', text)


def liberty_tree(path):
    tokens = liberty_tokens(path)
    root = {"type": "root", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    i = 0
    count = len(tokens)
    while i < count:
        token = tokens[i]
        if token == "}":
            if len(stack) == 1:
                raise EcoError(f"{path}: unbalanced braces near token {i}")
            stack.pop()
            i += 1
            continue
        if token in (";", "\n"):
            i += 1
            continue
        name = token
        i += 1
        if i < count and tokens[i] == ":":
            i += 1
            value = []
            # A simple attribute can end at the line without its semicolon
            while i < count and tokens[i] not in (";", "}", "\n"):
                value.append(tokens[i])
                i += 1
            stack[-1]["attrs"][name] = " ".join(part.strip('"') for part in value)
            continue
        if i < count and tokens[i] == "(":
            i += 1
            depth = 1
            raw = []
            while i < count:
                if tokens[i] == "(":
                    depth += 1
                elif tokens[i] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                if tokens[i] != "\n":
                    raw.append(tokens[i])
                i += 1
            i += 1
            while i < count and tokens[i] == "\n":
                i += 1
            args = [part.strip().strip('"') for part in "".join(raw).split(",")] if raw else []
            if i < count and tokens[i] == "{":
                group = {"type": name, "args": args, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                i += 1
            continue
        raise EcoError(f"{path}: cannot read Liberty near token {i} ({name})")
    if len(stack) != 1:
        raise EcoError(f"{path}: {len(stack) - 1} groups left open")
    return root


def function_code(expression, pins):
    tokens = re.findall(r"[A-Za-z_][A-Za-z_0-9\[\]]*|[01]|[!'()*&+|^]|\S", expression)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def starts_unary(token):
        return token is not None and (token in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", token))

    def parse_or():
        left = parse_and()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_and()})"
        return left

    def parse_and():
        left = parse_xor()
        while peek() in ("*", "&") or starts_unary(peek()):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_xor()})"
        return left

    def parse_xor():
        left = parse_unary()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_unary()})"
        return left

    def parse_unary():
        if peek() == "!":
            take()
            return f"(M ^ {parse_unary()})"
        value = parse_primary()
        while peek() == "'":
            take()
            value = f"(M ^ {value})"
        return value

    def parse_primary():
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                raise EcoError(f"unbalanced function {expression!r}")
            return value
        if token == "0":
            return "0"
        if token == "1":
            return "M"
        if token in pins:
            return f"v[{token!r}]"
        raise EcoError(f"function {expression!r} names {token!r}, which is no input pin")

    code = parse_or()
    if position[0] != len(tokens):
        raise EcoError(f"cannot read function {expression!r}")
    return code


class Library:
    def __init__(self):
        self.cells = {}

    def read(self, path, box):
        tree = liberty_tree(path)
        libraries = [group for group in tree["groups"] if group["type"] == "library"]
        if not libraries:
            raise EcoError(f"{path}: no library group")
        found = 0
        for library in libraries:
            for cell in library["groups"]:
                if cell["type"] != "cell":
                    continue
                found += 1
                self.add_cell(cell, box)
        say(f"liberty: {path}: {found} cells{' (black boxes)' if box else ''}")

    def add_cell(self, cell, box):
        name = cell["args"][0]
        directions = {}
        functions = {}
        three_state = False
        for group in cell["groups"]:
            if group["type"] == "pin":
                for pin in group["args"]:
                    directions[pin] = group["attrs"].get("direction", "")
                    if "function" in group["attrs"]:
                        functions[pin] = group["attrs"]["function"]
                    if "three_state" in group["attrs"]:
                        three_state = True
            elif group["type"] == "bus":
                directions[group["args"][0]] = group["attrs"].get("direction", "")
        sequential = any(group["type"] in ("ff", "latch", "ff_bank", "latch_bank") for group in cell["groups"])
        outputs = sorted(pin for pin, direction in directions.items() if direction in ("output", "inout"))
        inputs = sorted(pin for pin, direction in directions.items() if direction == "input")
        if box:
            kind = "box"
        elif "clock_gating_integrated_cell" in cell["attrs"]:
            kind = "gate"
        elif sequential:
            kind = "register"
        elif outputs and all(pin in functions for pin in outputs) and not three_state:
            kind = "logic"
        else:
            kind = "other"
        code = {}
        if kind == "logic":
            for pin in outputs:
                code[pin] = eval(f"lambda v, M: {function_code(functions[pin], set(inputs))}")
        self.cells[name] = {"kind": kind, "inputs": inputs, "outputs": outputs, "directions": directions,
                            "code": code, "functions": functions}

    def cell(self, master):
        if master not in self.cells:
            raise EcoError(f"no Liberty cell {master}")
        return self.cells[master]


# Netlist reading

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,;:=#]|\S")


def constant_bits(token):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)$", token)
    if not match:
        raise EcoError(f"cannot read constant {token}")
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        raise EcoError(f"constant {token} holds x or z")
    value = int(digits, base)
    return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.name = None
        self.port_order = []
        self.ports = {}
        self.vectors = {}
        self.scalars = set()
        self.instances = {}
        self.read(path)
        self.connect()

    # Parse the single flat module
    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(?m)(^|\s)//.*$", " ", text)
        self.tokens = VERILOG_TOKEN.findall(text)
        self.position = 0
        modules = 0
        while self.position < len(self.tokens):
            token = self.take()
            if token != "module":
                raise EcoError(f"{path}: expected module, found {token}")
            modules += 1
            if modules > 1:
                raise EcoError(f"{path}: more than one module; the netlist must be flat")
            self.read_module()
        if self.name is None:
            raise EcoError(f"{path}: no module")

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise EcoError(f"{self.path}: unexpected end")
        token = self.tokens[self.position]
        self.position += 1
        if expected is not None and token != expected:
            raise EcoError(f"{self.path}: expected {expected!r}, found {token!r} at token {self.position}")
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    @staticmethod
    def plain(token):
        return token[1:] if token.startswith("\\") else token

    def read_module(self):
        self.name = self.plain(self.take())
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    self.port_order.append(self.plain(token))
            self.take(")")
        self.take(";")
        assigns = 0
        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                self.read_declaration(token)
            elif token == ASSIGN:
                left = self.read_expression()
                self.take("=")
                right = self.read_expression()
                self.take(";")
                if len(left) != len(right):
                    raise EcoError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    assigns += 1
                    self.instances[f"{ASSIGN}:{target}"] = {"master": ASSIGN, "pins": {"A": [source], "Y": [target]}}
            else:
                self.read_instance(token)
        self.assigns = assigns

    def read_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return (high, low)

    def read_declaration(self, kind):
        if self.peek() == "wire":
            self.take()
        span = self.read_range()
        while True:
            name = self.plain(self.take())
            if span:
                self.vectors[name] = span
            else:
                self.scalars.add(name)
            if kind != "wire":
                self.ports[name] = kind
            token = self.take()
            if token == ";":
                break
            if token != ",":
                raise EcoError(f"{self.path}: cannot read declaration of {name}")

    def vector_bits(self, name):
        high, low = self.vectors[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def read_expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                if re.match(r"\d+$", self.peek() or "") and self.tokens[self.position + 1] == "{":
                    count = int(self.take())
                    self.take("{")
                    inner = self.read_expression()
                    self.take("}")
                    bits.extend(inner * count)
                else:
                    bits.extend(self.read_expression())
                token = self.take()
                if token == "}":
                    return bits
                if token != ",":
                    raise EcoError(f"{self.path}: cannot read concatenation near {token}")
        if "'" in token:
            return constant_bits(token)
        if re.match(r"\d+$", token):
            raise EcoError(f"{self.path}: bare number {token} in a connection")
        name = self.plain(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        if name in self.vectors:
            return self.vector_bits(name)
        return [name]

    def read_instance(self, master):
        master = self.plain(master)
        if self.peek() == "#":
            raise EcoError(f"{self.path}: parameters on instance of {master}")
        name = self.plain(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            token = self.take()
            if token == ",":
                continue
            if token != ".":
                raise EcoError(f"{self.path}: positional connection on {name}")
            pin = self.plain(self.take())
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.read_expression()
            self.take(")")
        self.take(")")
        self.take(";")
        if name in self.instances:
            raise EcoError(f"{self.path}: instance {name} twice")
        self.instances[name] = {"master": master, "pins": pins}

    # Pin bits, drivers and loads
    def kind(self, instance):
        master = self.instances[instance]["master"]
        if master == ASSIGN:
            return "logic"
        return self.library.cell(master)["kind"]

    def pin_direction(self, instance, pin):
        master = self.instances[instance]["master"]
        if master == ASSIGN:
            return "output" if pin == "Y" else "input"
        direction = self.library.cell(master)["directions"].get(pin)
        if direction is None:
            raise EcoError(f"{self.path}: {master} has no pin {pin} (instance {instance})")
        return direction

    @staticmethod
    def pin_bits(pin, bits):
        if len(bits) == 1:
            return [(pin, bits[0])]
        return [(f"{pin}[{len(bits) - 1 - position}]", net) for position, net in enumerate(bits)]

    def connect(self):
        for name in self.vectors:
            for bit in self.vector_bits(name):
                if bit in self.scalars:
                    raise EcoError(f"{self.path}: net {bit} is both a scalar and a vector bit")
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = []
        self.outputs = []
        for port in self.port_order:
            if port not in self.ports:
                raise EcoError(f"{self.path}: port {port} has no direction")
            bits = self.vector_bits(port) if port in self.vectors else [port]
            if self.ports[port] == "input":
                self.inputs.extend(bits)
                for bit in bits:
                    self.set_driver(bit, ("PORT", bit))
            elif self.ports[port] == "output":
                self.outputs.extend(bits)
            else:
                raise EcoError(f"{self.path}: inout port {port}")
        for instance, record in self.instances.items():
            kind = self.kind(instance)
            if kind == "other":
                raise EcoError(f"{self.path}: {record['master']} ({instance}) is neither logic, register, clock gate "
                               "nor macro, or has a three-state output")
            for pin, bits in record["pins"].items():
                direction = self.pin_direction(instance, pin)
                for pin_bit, net in self.pin_bits(pin, bits):
                    if direction in ("output", "inout"):
                        if net.startswith("1'b"):
                            raise EcoError(f"{self.path}: output {instance}/{pin_bit} tied to a constant")
                        self.set_driver(net, (instance, pin_bit))
                    else:
                        self.loads[net].append((instance, pin_bit))
        for net in list(self.loads):
            if net.startswith("1'b"):
                self.driver[net] = ("CONST", int(net[3]))

    def set_driver(self, net, driver):
        if net in self.driver and self.driver[net] != driver:
            raise EcoError(f"{self.path}: net {net} has two drivers, {self.driver[net]} and {driver}")
        self.driver[net] = driver

    # Cut points, signatures and sinks
    def simulate(self, seed):
        values = {}
        level = {}
        support = {"1'b0": 0, "1'b1": 0}
        cut = {}
        floating = []
        for net in self.inputs:
            cut[net] = f"port:{net}"
        for instance, record in self.instances.items():
            kind = self.kind(instance)
            if kind == "logic":
                continue
            for pin, bits in record["pins"].items():
                if self.pin_direction(instance, pin) in ("output", "inout"):
                    for pin_bit, net in self.pin_bits(pin, bits):
                        cut[net] = f"{kind}:{instance}/{pin_bit}"
        for net, name in cut.items():
            values[net] = cut_vector(seed, name)
            level[net] = 0
            support[net] = cut_bit(name)
        values["1'b0"] = 0
        values["1'b1"] = MASK
        level["1'b0"] = level["1'b1"] = 0
        logic = [instance for instance in self.instances if self.kind(instance) == "logic"]
        waiting = {}
        ready = []
        users = defaultdict(list)
        for instance in logic:
            record = self.instances[instance]
            needed = set()
            for pin, bits in record["pins"].items():
                if self.pin_direction(instance, pin) == "input":
                    for net in bits:
                        if net not in values:
                            if net not in self.driver:
                                floating.append(net)
                                values[net] = cut_vector(seed, f"float:{net}")
                                level[net] = 0
                                support[net] = cut_bit(f"float:{net}")
                            else:
                                needed.add(net)
            waiting[instance] = len(needed)
            for net in needed:
                users[net].append(instance)
            if not needed:
                ready.append(instance)
        done = 0
        while ready:
            instance = ready.pop()
            done += 1
            record = self.instances[instance]
            inputs = {pin: values[bits[0]] for pin, bits in record["pins"].items()
                      if self.pin_direction(instance, pin) == "input" and bits}
            depth = 1 + max([level[bits[0]] for pin, bits in record["pins"].items()
                             if self.pin_direction(instance, pin) == "input" and bits] or [0])
            reach = 0
            for pin, bits in record["pins"].items():
                if self.pin_direction(instance, pin) == "input" and bits:
                    reach |= support[bits[0]]
            if record["master"] == ASSIGN:
                results = {"Y": inputs["A"]}
            else:
                cell = self.library.cell(record["master"])
                missing = [pin for pin in cell["inputs"] if pin not in inputs]
                if missing:
                    raise EcoError(f"{self.path}: {instance} leaves input {missing[0]} open")
                results = {pin: function(inputs, MASK) for pin, function in cell["code"].items()}
            for pin, value in results.items():
                bits = record["pins"].get(pin)
                if not bits:
                    continue
                net = bits[0]
                values[net] = value
                level[net] = depth
                support[net] = reach
                for user in users.pop(net, []):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
        if done != len(logic):
            stuck = sorted(instance for instance in logic if waiting[instance] > 0)
            raise EcoError(f"{self.path}: {len(stuck)} cells on a combinational loop, such as {stuck[:3]}")
        self.values = values
        self.level = level
        self.support = support
        self.cut_nets = {name: net for net, name in cut.items()}
        self.cut = cut
        self.floating = sorted(set(floating))
        return values

    def sinks(self):
        result = {}
        for instance, record in self.instances.items():
            if self.kind(instance) == "logic":
                continue
            for pin, bits in record["pins"].items():
                if self.pin_direction(instance, pin) == "input":
                    for pin_bit, net in self.pin_bits(pin, bits):
                        result[(instance, pin_bit)] = net
        for net in self.outputs:
            result[("PORT", net)] = net
        return result

    def signature(self, net):
        if net not in self.values:
            raise EcoError(f"{self.path}: net {net} has no driver and no value")
        return self.values[net]

    # Value of a net for given values of the cut points of its cone
    def evaluate(self, net, assignment, mask, memo):
        if net in memo:
            return memo[net]
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return mask
        if net in self.cut:
            return assignment[self.cut[net]]
        driver = self.driver.get(net)
        if driver is None:
            return assignment[f"float:{net}"]
        instance, pin = driver
        record = self.instances[instance]
        inputs = {name: self.evaluate(bits[0], assignment, mask, memo) for name, bits in record["pins"].items()
                  if self.pin_direction(instance, name) == "input" and bits}
        if record["master"] == ASSIGN:
            result = inputs["A"]
        else:
            result = self.library.cell(record["master"])["code"][pin](inputs, mask)
        memo[net] = result
        return result


def exact_match(netlist_a, net_a, netlist_b, net_b):
    # Compare two nets on every value of their joint support where it is small. Where it is large, the nets count
    # as equal only if they have the same support, so that a cone with a redundant input is taken for a new one.
    support = netlist_a.support[net_a] | netlist_b.support[net_b]
    names = support_names(support)
    if len(names) > EXACT_SUPPORT:
        return None if netlist_a.support[net_a] == netlist_b.support[net_b] else False
    size = 1 << len(names)
    mask = (1 << size) - 1
    assignment = {}
    for index, name in enumerate(names):
        period = 1 << (index + 1)
        block = ((1 << (1 << index)) - 1) << (1 << index)
        repeat = ((1 << size) - 1) // ((1 << period) - 1)
        assignment[name] = block * repeat
    return netlist_a.evaluate(net_a, assignment, mask, {}) == netlist_b.evaluate(net_b, assignment, mask, {})


# Change list

def driver_record(netlist, net):
    driver = netlist.driver.get(net)
    if driver is None:
        raise EcoError(f"release net {net} has no driver")
    if driver[0] == "CONST":
        return ["CONST", driver[1]]
    if driver[0] == "PORT":
        return ["PORT", net]
    return [driver[0], driver[1]]


def release_ranking(release):
    candidates = {}
    for net in release.values:
        value = release.signature(net)
        driver = release.driver.get(net)
        if driver is None:
            continue
        if driver[0] == "CONST":
            rank = 5
        elif driver[0] == "PORT":
            rank = 1
        elif release.kind(driver[0]) == "register":
            rank = 0
        elif release.kind(driver[0]) in ("box", "gate"):
            rank = 2
        elif not ANONYMOUS.match(net):
            rank = 3
        else:
            rank = 4
        candidates.setdefault(value, []).append(((rank, release.level[net], net), net))
    return {value: [net for key, net in sorted(nets)] for value, nets in candidates.items()}


def matches(netlist_a, net_a, netlist_b, net_b, stats):
    if netlist_a.signature(net_a) != netlist_b.signature(net_b):
        return False
    exact = exact_match(netlist_a, net_a, netlist_b, net_b)
    if exact is None:
        stats["simulated"] += 1
        return True
    stats["proved" if exact else "refuted"] += 1
    return exact


def inserted_port(sink, inserted):
    return sink[0] == "PORT" and any(fnmatch.fnmatchcase(sink[1], pattern) for pattern in inserted)


def derive(release, patched, inserted=()):
    stats = {"proved": 0, "simulated": 0, "refuted": 0}
    available = release_ranking(release)
    release_sinks = release.sinks()
    patched_sinks = patched.sinks()

    # Sort the sinks
    changed = []
    unchanged = 0
    for sink in sorted(patched_sinks):
        net = patched_sinks[sink]
        if inserted_port(sink, inserted):
            continue
        if sink in release_sinks and matches(release, release_sinks[sink], patched, net, stats):
            unchanged += 1
        else:
            changed.append(sink)
    new_registers = sorted(instance for instance in patched.instances
                           if patched.kind(instance) != "logic" and instance not in release.instances)
    lost_registers = sorted(instance for instance in release.instances
                            if release.kind(instance) != "logic" and instance not in patched.instances
                            and not any(fnmatch.fnmatchcase(instance, pattern) for pattern in inserted))
    for instance in new_registers:
        if patched.kind(instance) != "register":
            raise EcoError(f"new {patched.kind(instance)} {instance}: only new registers can be added")
    # Note registers that synthesis sized differently; their function is the same, so they stay as they are
    resized = []
    for instance in patched.instances:
        if instance in release.instances and patched.kind(instance) != "logic":
            if patched.kind(instance) != release.kind(instance):
                raise EcoError(f"{instance} is a {release.kind(instance)} in the release and a "
                               f"{patched.kind(instance)} in the patched netlist")
            if patched.instances[instance]["master"] != release.instances[instance]["master"]:
                resized.append({"instance": instance, "release": release.instances[instance]["master"],
                                "patched": patched.instances[instance]["master"]})

    # Walk back from each changed sink to available nets
    resolved = {}
    added = {}

    def resolve(net):
        if net in resolved:
            return resolved[net]
        for candidate in available.get(patched.signature(net), [])[:8]:
            if matches(release, candidate, patched, net, stats):
                resolved[net] = ("release", candidate)
                return resolved[net]
        if net.startswith("1'b"):
            resolved[net] = ("const", int(net[3]))
            return resolved[net]
        driver = patched.driver.get(net)
        if driver is None or driver[0] in ("PORT", "CONST"):
            raise EcoError(f"patched net {net} is neither available nor driven by a cell")
        instance = driver[0]
        kind = patched.kind(instance)
        if kind == "register" and instance in new_registers:
            resolved[net] = ("new", net, instance)
            return resolved[net]
        if kind != "logic":
            raise EcoError(f"patched net {net} comes from {kind} {instance}, which the release lacks")
        resolved[net] = ("new", net, instance)
        if instance not in added:
            added[instance] = True
            record = patched.instances[instance]
            for pin, bits in record["pins"].items():
                if patched.pin_direction(instance, pin) == "input":
                    for bit in bits:
                        resolve(bit)
        return resolved[net]

    for sink in changed:
        resolve(patched_sinks[sink])
    for instance in new_registers:
        for pin, bits in patched.instances[instance]["pins"].items():
            if patched.pin_direction(instance, pin) == "input":
                for bit in bits:
                    resolve(bit)

    # Name the added cells and their nets
    order = sorted(added, key=lambda instance: (
        max([patched.level[bits[0]] for pin, bits in patched.instances[instance]["pins"].items()
             if patched.pin_direction(instance, pin) != "input" and bits] or [0]), instance))
    cell_names = {instance: f"eco_cell_{index + 1}" for index, instance in enumerate(order)}
    net_names = {}
    new_nets = []
    for instance in order:
        record = patched.instances[instance]
        for pin in sorted(record["pins"]):
            if patched.pin_direction(instance, pin) != "input" and record["pins"][pin]:
                net = record["pins"][pin][0]
                net_names[net] = f"eco_net_{len(net_names) + 1}"
                new_nets.append({"name": net_names[net], "patched_net": net, "driver": [cell_names[instance], pin]})
    for instance in new_registers:
        record = patched.instances[instance]
        for pin in sorted(record["pins"]):
            if patched.pin_direction(instance, pin) != "input" and record["pins"][pin]:
                net = record["pins"][pin][0]
                if net in release.driver or net in release.loads or net in release.values:
                    raise EcoError(f"new register output {net} is a release net name")
                net_names[net] = net
                new_nets.append({"name": net, "patched_net": net, "driver": [instance, pin]})

    def connection(net):
        result = resolve(net)
        if result[0] == "release":
            return {"release_net": result[1], "driver": driver_record(release, result[1])}
        if result[0] == "const":
            return {"release_net": f"1'b{result[1]}", "driver": ["CONST", result[1]]}
        return {"new_net": net_names[net]}

    added_cells = []
    for instance in order + new_registers:
        record = patched.instances[instance]
        pins = {}
        for pin in sorted(record["pins"]):
            bits = record["pins"][pin]
            if not bits:
                continue
            if patched.pin_direction(instance, pin) == "input":
                pins[pin] = connection(bits[0])
            else:
                pins[pin] = {"new_net": net_names[bits[0]]}
        added_cells.append({"name": cell_names.get(instance, instance), "master": record["master"],
                            "patched_name": instance, "pins": pins})

    reconnect = []
    for sink in changed:
        if sink[0] in new_registers:
            continue
        entry = {"port": sink[1]} if sink[0] == "PORT" else {"instance": sink[0], "pin": sink[1]}
        if sink[0] != "PORT" and sink not in release_sinks:
            raise EcoError(f"sink {sink[0]}/{sink[1]} is new on an existing instance")
        entry.update(connection(patched_sinks[sink]))
        entry["patched_net"] = patched_sinks[sink]
        reconnect.append(entry)

    removed = dead_cells(release, reconnect, added_cells, lost_registers)
    changes = {
        "added": added_cells,
        "reconnect": reconnect,
        "removed": removed,
        "new_nets": new_nets,
        "registers_added": new_registers,
        "summary": {
            "release_cells": len(release.instances),
            "patched_cells": len(patched.instances),
            "sinks": len(patched_sinks),
            "sinks_unchanged": unchanged,
            "sinks_changed": len(changed),
            "cells_added": len(added_cells),
            "logic_cells_added": len(order),
            "registers_added": len(new_registers),
            "sinks_reconnected": len(reconnect),
            "cells_removed": len(removed),
            "registers_removed": lost_registers,
            "registers_resized_by_synthesis": resized,
            "signature_bits": WIDTH,
            "matches_proved_exhaustively": stats["proved"],
            "matches_by_simulation_alone": stats["simulated"],
            "matches_refuted_exhaustively": stats["refuted"],
        },
    }
    return changes


def dead_cells(release, reconnect, added_cells, lost_registers):
    def live_set(loads):
        live = set()
        stack = [net for net, users in loads.items() if any(user[0] != "LOGIC" for user in users)]
        stack.extend(release.outputs)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = release.driver.get(net)
            if driver is None or driver[0] in ("PORT", "CONST"):
                continue
            instance = driver[0]
            if release.kind(instance) != "logic" or instance in live:
                continue
            live.add(instance)
            for pin, bits in release.instances[instance]["pins"].items():
                if release.pin_direction(instance, pin) == "input":
                    stack.extend(bits)
        return live

    def load_map(skip, extra, gone):
        loads = defaultdict(list)
        for net, users in release.loads.items():
            for instance, pin in users:
                if (instance, pin) in skip or instance in gone:
                    continue
                kind = release.kind(instance)
                loads[net].append(("LOGIC", instance) if kind == "logic" else (instance, pin))
        for net in extra:
            loads[net].append(("ECO", net))
        return loads

    logic = {instance for instance in release.instances if release.kind(instance) == "logic"}
    before = logic - live_set(load_map(set(), [], set()))
    skip = {(entry["instance"], entry["pin"]) for entry in reconnect if "instance" in entry}
    extra = [entry["release_net"] for entry in reconnect if "release_net" in entry]
    for cell in added_cells:
        for pin in cell["pins"].values():
            if "release_net" in pin:
                extra.append(pin["release_net"])
    after = logic - live_set(load_map(skip, extra, set(lost_registers)))
    if before:
        say(f"removal: {len(before)} release cells reach no sink already, and are left in place")
    return sorted(after - before) + lost_registers


# Apply a change list to the release netlist and write it

def apply_changes(release, changes):
    instances = {name: {"master": record["master"], "pins": {pin: list(bits) for pin, bits in record["pins"].items()}}
                 for name, record in release.instances.items()}
    new_nets = {entry["name"] for entry in changes["new_nets"]}
    used_names = set(release.driver) | set(release.loads)

    def target(connection, where):
        if "new_net" in connection:
            if connection["new_net"] not in new_nets:
                raise EcoError(f"{where}: {connection['new_net']} is not among the new nets")
            return connection["new_net"]
        net = connection["release_net"]
        if driver_record(release, net) != connection["driver"]:
            raise EcoError(f"{where}: release net {net} is driven by {driver_record(release, net)}, "
                           f"not {connection['driver']}")
        return net

    for name in changes["removed"]:
        if name not in instances:
            raise EcoError(f"removed cell {name} is not in the release")
        del instances[name]
    for name in new_nets:
        if name in used_names:
            raise EcoError(f"new net {name} already exists in the release")
    for cell in changes["added"]:
        if cell["name"] in instances:
            raise EcoError(f"added cell {cell['name']} already exists")
        pins = {}
        for pin, connection in cell["pins"].items():
            pins[pin] = [target(connection, f"{cell['name']}/{pin}")]
        instances[cell["name"]] = {"master": cell["master"], "pins": pins}
    port_assigns = {}
    for entry in changes["reconnect"]:
        net = target(entry, f"reconnect {entry.get('instance', 'PORT')}/{entry.get('pin', entry.get('port'))}")
        if "port" in entry:
            port_assigns[entry["port"]] = net
            continue
        record = instances.get(entry["instance"])
        if record is None:
            raise EcoError(f"reconnect names {entry['instance']}, which is gone or absent")
        match = re.match(r"(.+)\[(\d+)\]$", entry["pin"])
        if entry["pin"] in record["pins"]:
            record["pins"][entry["pin"]][0] = net
        elif match and match.group(1) in record["pins"]:
            bits = record["pins"][match.group(1)]
            bits[len(bits) - 1 - int(match.group(2))] = net
        else:
            raise EcoError(f"reconnect names pin {entry['pin']}, which {entry['instance']} lacks")
    return instances, port_assigns


def verilog_name(name):
    return name if SIMPLE_NAME.match(name) else f"\\{name} "


def write_netlist(path, release, instances, port_assigns, new_nets):
    def net_text(net):
        match = re.match(r"(.+)\[(\d+)\]$", net)
        if match and match.group(1) in release.vectors:
            return f"{verilog_name(match.group(1))}[{match.group(2)}]"
        return verilog_name(net)

    def expression(bits):
        if len(bits) == 1:
            return net_text(bits[0])
        return "{ " + ", ".join(net_text(bit) for bit in bits) + " }"

    used = set()
    for record in instances.values():
        for bits in record["pins"].values():
            used.update(bits)
    used.update(port_assigns.values())
    lines = [f"module {verilog_name(release.name)}({', '.join(verilog_name(port) for port in release.port_order)});"]
    for port in release.port_order:
        span = release.vectors.get(port)
        width = f"[{span[0]}:{span[1]}] " if span else ""
        lines.append(f"  {release.ports[port]} {width}{verilog_name(port)};")
    for name, span in release.vectors.items():
        if name not in release.ports and any(bit in used for bit in release.vector_bits(name)):
            lines.append(f"  wire [{span[0]}:{span[1]}] {verilog_name(name)};")
    for name in sorted(release.scalars - set(release.ports)):
        if name in used:
            lines.append(f"  wire {verilog_name(name)};")
    for name in new_nets:
        lines.append(f"  wire {verilog_name(name)};")
    for name, record in instances.items():
        if record["master"] == ASSIGN:
            lines.append(f"  assign {net_text(record['pins']['Y'][0])} = {net_text(record['pins']['A'][0])};")
            continue
        connections = [f"    .{pin}({expression(bits) if bits else ''})" for pin, bits in record["pins"].items()]
        lines.append(f"  {record['master']} {verilog_name(name)} (")
        lines.append(",\n".join(connections))
        lines.append("  );")
    for port, net in port_assigns.items():
        lines.append(f"  assign {net_text(port)} = {net_text(net)};")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def compare(edited, patched, release, inserted=()):
    edited_sinks = edited.sinks()
    patched_sinks = {sink: net for sink, net in patched.sinks().items() if not inserted_port(sink, inserted)}
    release_sinks = release.sinks()
    faults = []
    stats = {"proved": 0, "simulated": 0, "refuted": 0}
    for sink in sorted(set(patched_sinks) - set(edited_sinks)):
        faults.append(f"sink {sink[0]}/{sink[1]} is missing from the edited netlist")
    # Sinks that only a laid-out release has (scan pins, the lockup latch) must keep the release's function
    kept = 0
    for sink in sorted(set(edited_sinks) - set(patched_sinks)):
        if sink not in release_sinks:
            faults.append(f"sink {sink[0]}/{sink[1]} is in neither the patched netlist nor the release")
        elif not matches(edited, edited_sinks[sink], release, release_sinks[sink], stats):
            faults.append(f"sink {sink[0]}/{sink[1]}, which only the release has, differs from the release")
        else:
            kept += 1
    if kept:
        say(f"check: {kept} sinks that only the release has (scan and its lockup latch) keep the release's function")
    same = 0
    for sink in sorted(set(patched_sinks) & set(edited_sinks)):
        if matches(edited, edited_sinks[sink], patched, patched_sinks[sink], stats):
            same += 1
        else:
            faults.append(f"sink {sink[0]}/{sink[1]} differs: edited net {edited_sinks[sink]}, "
                          f"patched net {patched_sinks[sink]}")
    for instance in patched.instances:
        if patched.kind(instance) != "logic":
            if instance not in edited.instances:
                faults.append(f"{instance} is missing from the edited netlist")
            elif edited.kind(instance) != patched.kind(instance):
                faults.append(f"{instance} is a {edited.kind(instance)} in the edited netlist")
    return same, len(patched_sinks), faults, stats


# Reports

def describe(connection):
    if "new_net" in connection:
        return connection["new_net"]
    driver = connection["driver"]
    source = f"{driver[0]}/{driver[1]}" if driver[0] not in ("PORT", "CONST") else f"{driver[0].lower()} {driver[1]}"
    return f"{connection['release_net']} (from {source})"


def print_changes(changes):
    summary = changes["summary"]
    say(f"sinks: {summary['sinks']} in the patched netlist, {summary['sinks_unchanged']} unchanged, "
        f"{summary['sinks_changed']} changed")
    say(f"cells added: {summary['cells_added']} ({summary['logic_cells_added']} logic, "
        f"{summary['registers_added']} registers)")
    say(f"sinks reconnected: {summary['sinks_reconnected']}")
    say(f"matches: {summary['matches_proved_exhaustively']} proved on every value of a support of at most "
        f"{EXACT_SUPPORT} cut points, {summary['matches_by_simulation_alone']} by simulation alone, "
        f"{summary['matches_refuted_exhaustively']} equal signatures refuted")
    say(f"cells removed: {summary['cells_removed']}")
    for entry in summary["registers_resized_by_synthesis"]:
        say(f"  kept {entry['instance']} as {entry['release']} (patched synthesis chose {entry['patched']})")
    for cell in changes["added"]:
        say(f"  add {cell['name']} {cell['master']} (patched {cell['patched_name']})")
        for pin, connection in cell["pins"].items():
            say(f"    {pin}: {describe(connection)}")
    for entry in changes["reconnect"]:
        where = f"port {entry['port']}" if "port" in entry else f"{entry['instance']}/{entry['pin']}"
        say(f"  reconnect {where} to {describe(entry)}")
    for name in changes["removed"]:
        say(f"  remove {name}")


def corrupt(changes):
    # Swap the new nets of two reconnected register or macro pins, which can close no loop
    entries = [entry for entry in changes["reconnect"] if "instance" in entry]
    for first in range(len(entries)):
        for second in range(first + 1, len(entries)):
            entry_a, entry_b = entries[first], entries[second]
            keys = ("new_net", "release_net", "driver")
            net_a = {key: entry_a.pop(key) for key in keys if key in entry_a}
            net_b = {key: entry_b.pop(key) for key in keys if key in entry_b}
            if net_a == net_b:
                entry_a.update(net_a)
                entry_b.update(net_b)
                continue
            entry_a.update(net_b)
            entry_b.update(net_a)
            return f"{entry_a['instance']}/{entry_a['pin']} and {entry_b['instance']}/{entry_b['pin']}"
    raise EcoError("no two connections to swap")


def main():
    parser = argparse.ArgumentParser(description="Change list from a release netlist to a patched one")
    parser.add_argument("--release", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="cell library")
    parser.add_argument("--macro-liberty", action="append", default=[], help="library of black boxes")
    parser.add_argument("--changes", required=True, help="change list to write, or to read with --apply")
    parser.add_argument("--edited", required=True, help="edited release netlist to write")
    parser.add_argument("--apply", action="store_true", help="apply the given change list and check it")
    parser.add_argument("--swap", help="write a copy of the change list with two connections swapped, and use it")
    parser.add_argument("--seed", type=int, default=20261224)
    parser.add_argument("--inserted", action="append", default=[],
                        help="release registers and output ports that the layout put in or rewired, kept as they are (glob)")
    arguments = parser.parse_args()

    try:
        library = Library()
        for path in arguments.liberty:
            library.read(path, box=False)
        for path in arguments.macro_liberty:
            library.read(path, box=True)

        # Read and simulate both netlists
        release = Netlist(arguments.release, library)
        patched = Netlist(arguments.patched, library)
        for netlist in (release, patched):
            netlist.simulate(arguments.seed)
            say(f"netlist: {netlist.path}: {len(netlist.instances)} cells, {len(netlist.cut)} cut points, "
                f"{len(netlist.values)} nets simulated, {netlist.assigns} assigns")
            if netlist.floating:
                say(f"netlist: {netlist.path}: {len(netlist.floating)} undriven nets taken as inputs, "
                    f"such as {netlist.floating[:3]}")

        # Derive or read the change list
        if arguments.apply or arguments.swap:
            changes = json.load(open(arguments.changes))
            say(f"changes: read {arguments.changes}")
        else:
            changes = derive(release, patched, arguments.inserted)
            with open(arguments.changes, "w") as handle:
                json.dump(changes, handle, indent=1)
            say(f"changes: wrote {arguments.changes}")
        if arguments.swap:
            swapped = corrupt(changes)
            with open(arguments.swap, "w") as handle:
                json.dump(changes, handle, indent=1)
            say(f"changes: swapped {swapped} into {arguments.swap}")
        print_changes(changes)

        # Apply, write and read back the edited netlist
        instances, port_assigns = apply_changes(release, changes)
        write_netlist(arguments.edited, release, instances, port_assigns,
                      [entry["name"] for entry in changes["new_nets"]])
        edited = Netlist(arguments.edited, library)
        edited.simulate(arguments.seed)
        say(f"edited: {arguments.edited}: {len(edited.instances)} cells")
        if edited.floating:
            raise EcoError(f"edited netlist leaves {len(edited.floating)} nets undriven, such as {edited.floating[:3]}")

        # Compare every sink with the patched netlist
        same, total, faults, stats = compare(edited, patched, release, arguments.inserted)
        for fault in faults[:20]:
            say(f"check: {fault}")
        if faults:
            say(f"check: FAIL, {len(faults)} differences, {same} of {total} sinks equal")
            return 1
        if total == 0:
            say("check: FAIL, no sinks compared")
            return 1
        say(f"check: PASS, all {total} sinks of the edited netlist equal the patched netlist's on {WIDTH} "
            f"random vectors, {stats['proved']} of them on every value of a support of at most {EXACT_SUPPORT} cut points "
            f"and {stats['simulated']} by simulation and equal support")
        return 0
    except EcoError as error:
        say(f"error: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
