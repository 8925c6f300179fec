#!/usr/bin/env python3
import argparse
import re
import sys
import time
from collections import defaultdict

CROSSINGS = "Reset-domain crossings"
CROSSING_COLUMNS = ["Receiving flops", "Reset domain", "Samples", "Outcome"]
RESET_FREE = "Flops without a reset"
RESET_FREE_COLUMNS = ["Flops", "Reason"]
STATE = {"IQ", "IQ_N"}


class CheckError(Exception):
    pass


# LIBERTY
GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
VARIABLE = re.compile(r"[A-Za-z_]\w*")


class LibraryCell:
    def __init__(self, name, macro):
        self.name = name
        self.macro = macro
        self.direction = {}
        self.function = {}
        self.storage = {}
        self.kind = "macro" if macro else "logic"
        self.clock_pin = None


def read_liberty(path, macro, cells):
    stack, cell, pin = [], None, None
    for line in open(path):
        group = GROUP.match(line)
        attribute = ATTRIBUTE.match(line)
        if group:
            kind, name = group.group(1), group.group(2).split(",")[0].strip().strip('"')
            stack.append(kind)
            if kind == "cell":
                cell = cells[name] = LibraryCell(name, macro)
            elif kind in ("pin", "bus") and stack[-2] == "cell":
                pin = name.split("[")[0]
            elif kind in ("ff", "latch") and not macro:
                cell.kind = kind
        elif attribute and cell:
            key, value = attribute.groups()
            if stack[-1] in ("pin", "bus") and pin:
                if key == "direction":
                    cell.direction[pin] = value
                elif key == "function":
                    cell.function[pin] = value
                elif key == "clock_gate_clock_pin":
                    cell.clock_pin = pin
            elif stack[-1] in ("ff", "latch"):
                cell.storage[key] = value
            elif key == "clock_gating_integrated_cell" and not macro:
                cell.kind = "gate"
        for _ in range(line.count("}")):
            kind = stack.pop()
            if kind in ("pin", "bus") and stack[-1] == "cell":
                pin = None
            elif kind == "cell":
                cell = None


# BOOLEAN FUNCTIONS
# A function is evaluated as a truth table over its variables, one bit a row.
decisions = {}


def decide(expression, constants):
    key = (expression, tuple(sorted(constants.items())))
    if key not in decisions:
        names = sorted(set(VARIABLE.findall(expression)))
        rows = range(1 << len(names))
        words = {"0": "0", "1": "full"} | {name: f"values[{index}]" for index, name in enumerate(names)}
        values = [sum(1 << row for row in rows if row >> index & 1) for index in range(len(names))]
        full = (1 << len(rows)) - 1
        code = re.sub(r"\w+", lambda match: words[match.group()], expression).replace("!", "~")
        table = eval(code, {"values": values, "full": full}) & full
        fixed = [(index, constants[name]) for index, name in enumerate(names) if name in constants]
        rows = [row for row in rows if all((row >> index & 1) == value for index, value in fixed)]
        outputs = {table >> row & 1 for row in rows}
        matters = {name for index, name in enumerate(names) if name not in constants
                   and any((table >> row & 1) != (table >> (row ^ 1 << index) & 1) for row in rows)}
        decisions[key] = (outputs.pop() if len(outputs) == 1 else None, matters)
    return decisions[key]


# NETLIST
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[bBdDhHoO][0-9a-fA-F_]+|\d+)|(\S)")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def literal_bits(text):
    width, _, value = text.rpartition("'")
    if not width:
        return [f"#{bit}" for bit in format(int(value), "032b")]
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    width = int(width)
    return [f"#{bit}" for bit in format(int(value[1:].replace("_", ""), base), f"0{width}b")[-width:]]


class Parser:
    def __init__(self, text):
        self.tokens = []
        for match in TOKEN.finditer(COMMENT.sub(" ", text)):
            escaped, name, number, symbol = match.groups()
            self.tokens.append(("number", number) if number else ("name", escaped or name or symbol))
        self.tokens.append(("end", ""))
        self.position = 0

    def peek(self):
        return self.tokens[self.position][1]

    def take(self, value=None):
        kind, text = self.tokens[self.position]
        if kind == "end" or value is not None and text != value:
            raise CheckError(f"netlist: '{value or 'a name'}' expected, '{text}' read at token {self.position}")
        self.position += 1
        return text

    def span(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = low = int(self.take())
        if self.peek() == ":":
            self.take(":")
            low = int(self.take())
        self.take("]")
        return (high, low)

    def modules(self):
        modules = {}
        while self.tokens[self.position][0] != "end":
            self.take("module")
            module = modules[self.take()] = {"ports": [], "spans": {}, "directions": {}, "assigns": [], "instances": []}
            self.take("(")
            while self.peek() != ")":
                module["ports"].append(self.take())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            while self.peek() != "endmodule":
                self.item(module)
            self.take("endmodule")
        return modules

    def item(self, module):
        keyword = self.take()
        if keyword in ("input", "output", "inout", "wire"):
            span = self.span()
            while True:
                name = self.take()
                if span:
                    module["spans"][name] = span
                if keyword != "wire":
                    module["directions"][name] = keyword
                if self.take() == ";":
                    return
        elif keyword == "assign":
            target = self.expression()
            self.take("=")
            module["assigns"].append((target, self.expression()))
            self.take(";")
        else:
            name = self.take()
            self.take("(")
            connections = {}
            while self.peek() != ")":
                self.take(".")
                pin = self.take()
                self.take("(")
                connections[pin] = self.expression() if self.peek() != ")" else []
                self.take(")")
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            module["instances"].append((keyword, name, connections))

    # Bits, most significant first, as (name, span) or constants
    def expression(self):
        if self.peek() == "{":
            self.take("{")
            bits = self.expression()
            while self.peek() == ",":
                self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        if self.tokens[self.position][0] == "number":
            return literal_bits(self.take())
        return [(self.take(), self.span())]


def bit_names(module, bits):
    names = []
    for bit in bits:
        if isinstance(bit, str):
            names.append(bit)
            continue
        name, span = bit
        span = span or module["spans"].get(name)
        if span is None:
            names.append(name)
        else:
            step = -1 if span[0] >= span[1] else 1
            names += [f"{name}[{index}]" for index in range(span[0], span[1] + step, step)]
    return names


class Design:
    def __init__(self, modules, top, library):
        self.library = library
        self.net_ids, self.net_names, self.parent = {}, [], []
        self.cells = []
        self.skipped = 0
        if top not in modules:
            raise CheckError(f"netlist: no module {top}")
        root = modules[top]
        ports = {bit: root["directions"].get(port) for port in root["ports"] for bit in bit_names(root, [(port, None)])}
        self.elaborate(modules, root, "", {})
        for cell in self.cells:
            cell["pins"] = {pin: [self.find(net) for net in nets] for pin, nets in cell["pins"].items()}
        self.inputs = {self.find(self.net(bit)): bit for bit, direction in ports.items() if direction == "input"}
        self.outputs = [self.find(self.net(bit)) for bit, direction in ports.items() if direction != "input"]

    def net(self, name):
        if name not in self.net_ids:
            self.net_ids[name] = len(self.net_names)
            self.net_names.append(name)
            self.parent.append(len(self.parent))
        return self.net_ids[name]

    def find(self, net):
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def elaborate(self, modules, module, prefix, ports):
        def nets(bits):
            return [bit if bit.startswith("#") else ports.get(bit, prefix + bit) for bit in bit_names(module, bits)]

        for target, source in module["assigns"]:
            left, right = nets(target), nets(source)
            if len(left) != len(right):
                raise CheckError(f"netlist: {prefix}: assign of {len(right)} bits to {len(left)}")
            for a, b in zip(left, right):
                self.parent[self.find(self.net(a))] = self.find(self.net(b))
        for kind, name, connections in module["instances"]:
            if kind in modules:
                child, child_ports = modules[kind], {}
                for pin, bits in connections.items():
                    formal, actual = bit_names(child, [(pin, None)]), nets(bits)
                    if len(formal) != len(actual):
                        raise CheckError(f"netlist: {prefix}{name}.{pin} has {len(actual)} bits for {len(formal)}")
                    child_ports.update(zip(formal, actual))
                self.elaborate(modules, child, f"{prefix}{name}.", child_ports)
            elif kind in self.library:
                pins = {pin: [self.net(bit) for bit in nets(bits)] for pin, bits in connections.items() if bits}
                self.cells.append({"name": prefix + name, "type": self.library[kind], "pins": pins})
            elif any(connections.values()):
                raise CheckError(f"netlist: {prefix}{name} is a {kind}, which no library or module holds")
            else:
                self.skipped += 1


# DOMAINS
class Domains:
    def __init__(self, design, clocks, resets, constants):
        self.design, self.clocks, self.resets = design, clocks, resets
        self.driver, self.loads = {}, defaultdict(list)
        for cell in design.cells:
            for pin, nets in cell["pins"].items():
                direction = cell["type"].direction.get(pin)
                if direction is None:
                    raise CheckError(f"{cell['name']}: {cell['type'].name} has no pin {pin}")
                for net in nets:
                    if direction != "output":
                        self.loads[net].append(cell)
                    elif net in self.driver or net in design.inputs:
                        raise CheckError(f"net {design.net_names[net]} has two drivers")
                    else:
                        self.driver[net] = (cell, pin)

        # Constants, from the ports held in functional mode, the tie cells and literals
        self.constant = {}
        for port, value in constants.items():
            nets = [net for net, name in design.inputs.items() if name == port]
            if not nets:
                raise CheckError(f"no input port {port}")
            self.constant[nets[0]] = value
        for name in ("#0", "#1"):
            if name in design.net_ids:
                self.constant[design.find(design.net_ids[name])] = int(name[1])
        work = list(self.constant) + [net for cell in design.cells if cell["type"].kind == "logic" for net in self.settle(cell)]
        while work:
            for cell in self.loads.get(work.pop(), []):
                if cell["type"].kind == "logic":
                    work += self.settle(cell)
        self.clock_memo, self.reset_memo, self.cone_memo, self.domain_memo = {}, {}, {}, {}

    def decide(self, cell, expression):
        pins = cell["pins"]
        return decide(expression, {pin: self.constant[pins[pin][0]] for pin in VARIABLE.findall(expression)
                                   if pin in pins and pins[pin][0] in self.constant})

    def settle(self, cell):
        settled = []
        for pin, expression in cell["type"].function.items():
            net = cell["pins"].get(pin, [None])[0]
            if net is not None and net not in self.constant and self.decide(cell, expression)[0] is not None:
                self.constant[net] = self.decide(cell, expression)[0]
                settled.append(net)
        return settled

    def nets_of(self, cell, pins):
        missing = sorted(pins - set(cell["pins"]))
        if missing:
            raise CheckError(f"{cell['name']}: pin {missing[0]} of {cell['type'].name} is not connected")
        return [cell["pins"][pin][0] for pin in sorted(pins)]

    def source(self, net):
        return self.driver[net][0] if net in self.driver else None

    # Nets that a logic cell's output follows under the constants, or None at a source
    def fanin(self, net):
        if net in self.constant or net not in self.driver:
            return None
        cell, pin = self.driver[net]
        if cell["type"].kind != "logic":
            return None
        expression = cell["type"].function.get(pin)
        if not expression:
            raise CheckError(f"{cell['name']}: output {pin} of {cell['type'].name} has no function")
        return self.nets_of(cell, self.decide(cell, expression)[1])

    def storage_pins(self, cell, role):
        storage = cell["type"].storage
        if role == "clock":
            expression = storage.get("clocked_on") or storage.get("enable", "")
        elif role == "data":
            expression = storage.get("next_state") or storage.get("data_in", "")
        else:
            expression = " | ".join(storage[key] for key in ("clear", "preset") if key in storage)
        if role == "data":
            pins = self.decide(cell, expression)[1] if expression else set()
        else:
            pins = set(VARIABLE.findall(expression))
        return self.nets_of(cell, pins - STATE)

    # CLOCKS
    # Back through logic and through a clock gate's clock pin. A flop or a port other
    # than a clock ends the trace, as on a gate's enable.
    def clock_sources(self, net):
        if net not in self.clock_memo:
            self.clock_memo[net] = frozenset()
            cell = self.source(net)
            if net in self.constant:
                found = frozenset()
            elif net in self.design.inputs:
                found = frozenset([self.design.inputs[net]]) & self.clocks
            elif cell is None:
                raise CheckError(f"clock net {self.design.net_names[net]} has no driver")
            elif cell["type"].kind == "gate":
                found = self.clock_sources(cell["pins"][cell["type"].clock_pin][0])
            elif cell["type"].kind == "logic":
                found = frozenset().union(*map(self.clock_sources, self.fanin(net)))
            else:
                found = frozenset()
            self.clock_memo[net] = found
        return self.clock_memo[net]

    def clock_of(self, cell):
        found = frozenset().union(*map(self.clock_sources, self.storage_pins(cell, "clock")))
        if len(found) != 1:
            raise CheckError(f"clock pin of {cell['name']} reaches {' and '.join(sorted(found)) or 'no clock port'}")
        return next(iter(found))

    # RESETS
    # A flop on the way is a reset synchronizer's, so the trace goes on from its own reset
    # pin, never from its data pin.
    def reset_sources(self, net):
        if net in self.reset_memo:
            if self.reset_memo[net] is None:
                raise CheckError(f"reset net {self.design.net_names[net]} is in a loop")
            return self.reset_memo[net]
        self.reset_memo[net] = None
        cell = self.source(net)
        name = self.design.net_names[net]
        if net in self.constant:
            found = frozenset()
        elif net in self.design.inputs:
            if self.design.inputs[net] not in self.resets:
                raise CheckError(f"reset net {name} comes from port {self.design.inputs[net]}")
            found = frozenset([self.design.inputs[net]])
        elif cell and cell["type"].kind == "logic":
            found = frozenset().union(*map(self.reset_sources, self.fanin(net)))
        elif cell and cell["type"].kind in ("ff", "latch"):
            found = self.domain_of(cell)
            if not found:
                raise CheckError(f"reset net {name} comes from {cell['name']}, which no reset clears")
        else:
            raise CheckError(f"reset net {name} comes from {cell['name'] if cell else 'no driver'}")
        self.reset_memo[net] = found
        return found

    def domain_of(self, cell):
        if cell["name"] not in self.domain_memo:
            self.domain_memo[cell["name"]] = frozenset().union(*map(self.reset_sources, self.storage_pins(cell, "reset")))
        return self.domain_memo[cell["name"]]

    # DATA CONES
    # Each net keeps the (clock, reset domain) pairs of the flops in its cone.
    def cone(self, net, kinds):
        stack, entered = [net], set()
        while stack:
            top = stack[-1]
            inputs = None if top in self.cone_memo else self.fanin(top)
            if top in self.cone_memo:
                stack.pop()
            elif inputs is None:
                self.cone_memo[top] = self.source_kinds(top, kinds)
                stack.pop()
            elif top not in entered:
                entered.add(top)
                for pin in inputs:
                    if pin in entered and pin not in self.cone_memo:
                        raise CheckError(f"combinational loop through {self.design.net_names[pin]}")
                    stack.append(pin)
            else:
                self.cone_memo[top] = frozenset().union(*(self.cone_memo[pin] for pin in inputs))
                stack.pop()
        return self.cone_memo[net]

    def source_kinds(self, net, kinds):
        cell = self.source(net)
        if cell is None and net not in self.design.inputs and net not in self.constant:
            raise CheckError(f"net {self.design.net_names[net]} has no driver")
        if cell and cell["type"].kind == "gate" and net not in self.constant:
            raise CheckError(f"a data pin reads the gated clock {self.design.net_names[net]}")
        return kinds.get(cell["name"], frozenset()) if cell else frozenset()

    def cone_flops(self, nets):
        seen, found, stack = set(nets), set(), list(nets)
        while stack:
            net = stack.pop()
            inputs = self.fanin(net)
            cell = self.source(net)
            if inputs is None and cell and cell["type"].kind in ("ff", "latch"):
                found.add(cell["name"])
            for pin in inputs or []:
                if pin not in seen:
                    seen.add(pin)
                    stack.append(pin)
        return found

    # Nets that some pin reads in functional mode
    def observed(self):
        work = list(self.design.outputs)
        for cell in self.design.cells:
            if cell["type"].kind in ("ff", "latch"):
                work += sum((self.storage_pins(cell, role) for role in ("data", "clock", "reset")), [])
            elif cell["type"].kind in ("macro", "gate"):
                work += [net for pin, nets in cell["pins"].items() if cell["type"].direction[pin] != "output" for net in nets]
        seen = set(work)
        while work:
            for net in self.fanin(work.pop()) or []:
                if net not in seen:
                    seen.add(net)
                    work.append(net)
        return seen


# SPECIFICATION TABLES
def read_table(path, caption, columns):
    lines = open(path).read().splitlines()
    starts = [index for index, line in enumerate(lines) if line.rstrip() == f".. list-table:: {caption}"]
    if len(starts) != 1:
        raise CheckError(f"{len(starts)} tables '{caption}' in {path}, one expected")
    rows = []
    for line in lines[starts[0] + 1:]:
        text = line.strip()
        if text and not line.startswith("   "):
            break
        if text.startswith("* - "):
            rows.append([text[4:]])
        elif text.startswith("- ") and rows:
            rows[-1].append(text[2:])
        elif text and rows:
            rows[-1][-1] += " " + text
        elif text and not text.startswith(":"):
            raise CheckError(f"table '{caption}': unparsed line '{text}'")
    if not rows or rows[0] != columns:
        raise CheckError(f"table '{caption}': columns {rows[0] if rows else 'none'}, {columns} expected")
    for number, row in enumerate(rows[1:], 1):
        if len(row) != len(columns):
            raise CheckError(f"table '{caption}': row {number} has {len(row)} cells, {len(columns)} expected")
    return rows[1:]


# Globs with * and ? alone, since flop names hold brackets
def patterns(text, caption, number):
    found = re.findall(r"``([^`]+)``", text)
    if not found:
        raise CheckError(f"table '{caption}': row {number} names no flop in '{text}'")
    return [(glob, re.compile(re.escape(glob).replace(r"\*", ".*").replace(r"\?", "."))) for glob in found]


def matches(compiled, name):
    return any(regex.fullmatch(name) for _, regex in compiled)


def names(compiled):
    return ", ".join(glob for glob, _ in compiled)


def domain_text(domain):
    return ", ".join(sorted(domain)) or "none"


def check(options):
    # READ
    library = {}
    for path in options.liberty:
        read_liberty(path, False, library)
    for path in options.macro_liberty:
        read_liberty(path, True, library)
    design = Design(Parser(open(options.netlist).read()).modules(), options.top, library)
    constants = {port: int(value) for port, value in (text.split("=") for text in options.constant)}
    domains = Domains(design, set(options.clock), set(options.reset), constants)

    # FLOPS AND LATCHES
    flops = [cell for cell in design.cells if cell["type"].kind in ("ff", "latch")]
    clock = {cell["name"]: domains.clock_of(cell) for cell in flops}
    domain = {cell["name"]: domains.domain_of(cell) for cell in flops}
    kinds = {name: frozenset([(clock[name], domain[name])]) for name in clock}
    print(f"reset-domains: {options.netlist}: {len(design.cells)} cells, {design.skipped} without signal pins, "
          f"{sum(cell['type'].kind == 'latch' for cell in flops)} latches")
    counts = defaultdict(int)
    for name in clock:
        counts[(clock[name], domain_text(domain[name]))] += 1
    for (clock_name, text), count in sorted(counts.items()):
        print(f"reset-domains: {clock_name}: {count} flops and latches reset by {text}")

    # A flop or latch whose output no pin reads in functional mode (a spare cell, or a scan
    # lock-up latch, which drives a scan data input alone) takes part in no crossing.
    observed = domains.observed()
    unread = sorted(cell["name"] for cell in flops if not any(
        net in observed for pin, nets in cell["pins"].items() if cell["type"].direction[pin] == "output" for net in nets))
    print(f"reset-domains: {len(unread)} flops and latches not read in functional mode, left out: {' '.join(unread)}")

    # CROSSINGS
    # A flop with a reset crosses from each flop of its clock that a reset not its own
    # clears. A flop without one crosses from each such flop that a reset clears while
    # another of its cone stays, since it may then take a mix of the two.
    crossings = []
    for cell in sorted(flops, key=lambda cell: cell["name"]):
        name = cell["name"]
        if name in unread:
            continue
        data = domains.storage_pins(cell, "data")
        sources = {resets for net in data for source_clock, resets in domains.cone(net, kinds) if source_clock == clock[name]}
        if domain[name]:
            crossing = {resets for resets in sources if not resets <= domain[name]}
        else:
            crossing = {resets for resets in sources if any(not resets <= other for other in sources if other)}
        if crossing:
            flagged = sorted(source for source in domains.cone_flops(data)
                             if clock[source] == clock[name] and domain[source] in crossing)
            crossings += [(name, source) for source in flagged]
            print(f"crossing: {name} ({domain_text(domain[name])}) samples {len(flagged)}: "
                  + " ".join(f"{source} ({domain_text(domain[source])})" for source in flagged))

    # AGAINST THE SPECIFICATION
    failures = []
    rows = []
    for number, row in enumerate(read_table(options.specification, CROSSINGS, CROSSING_COLUMNS), 1):
        stated = frozenset(re.findall(r"\w+", row[1])) & set(options.reset)
        if not stated and row[1].strip() != "none":
            raise CheckError(f"table '{CROSSINGS}': row {number} gives no reset domain in '{row[1]}'")
        rows.append((number, patterns(row[0], CROSSINGS, number), stated, patterns(row[2], CROSSINGS, number)))
    used, unlisted = set(), defaultdict(list)
    for receiver, source in crossings:
        found = {number for number, receivers, _, samples in rows if matches(receivers, receiver) and matches(samples, source)}
        used |= found
        if not found:
            unlisted[receiver].append(source)
    for receiver, sources in unlisted.items():
        failures.append(f"{receiver} ({domain_text(domain[receiver])}) samples {' '.join(sources)}, which no row of '{CROSSINGS}' lists")
    for number, receivers, stated, samples in rows:
        if number not in used:
            failures.append(f"row {number} of '{CROSSINGS}' ({names(receivers)}) matches no crossing")
        for receiver in sorted({receiver for receiver, _ in crossings if matches(receivers, receiver)}):
            if domain[receiver] != stated:
                failures.append(f"{receiver} is reset by {domain_text(domain[receiver])}, "
                                f"row {number} of '{CROSSINGS}' says {domain_text(stated)}")

    groups = [(number, patterns(row[0], RESET_FREE, number))
              for number, row in enumerate(read_table(options.specification, RESET_FREE, RESET_FREE_COLUMNS), 1)]
    reset_free = sorted(name for name in domain if not domain[name] and name not in unread)
    grouped = defaultdict(int)
    for name in reset_free:
        found = [number for number, group in groups if matches(group, name)]
        for number in found:
            grouped[number] += 1
        if not found:
            failures.append(f"{name} has no reset and is in no group of '{RESET_FREE}'")
    for number, group in groups:
        print(f"reset-free: group {number} ({names(group)}): {grouped[number]} flops")
        if not grouped[number]:
            failures.append(f"group {number} of '{RESET_FREE}' ({names(group)}) matches no flop without a reset")

    # VERDICT
    for failure in failures:
        print(f"FAIL reset-domains: {failure}")
    if failures:
        raise CheckError(f"{len(failures)} differences from the specification's tables")
    print(f"PASS reset-domains: {len(crossings)} crossings at {len(set(receiver for receiver, _ in crossings))} flops "
          f"in {len(rows)} rows, {len(reset_free)} flops without a reset in {len(groups)} groups")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("specification")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macro-liberty", action="append", default=[])
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--reset", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE, held in functional mode")
    options = parser.parse_args()
    start = time.time()
    try:
        check(options)
    except (CheckError, OSError) as error:
        print(f"FAIL reset-domains: {error}")
        sys.exit(1)
    finally:
        print(f"reset-domains: {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
