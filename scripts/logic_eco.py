#!/usr/bin/env python3
"""Plan a functional ECO of a routed netlist from a synthesis of the changed RTL.

usage: logic_eco.py ROUTED.v ROUTED.def PATCHED.v SCOPE LIBERTY LEF... -- PLAN.tcl REPORT.txt LOCKUP_CELL

Registers keep their names between the two netlists, gates and nets do not. Every
register output, macro output and input port is a free variable, named alike in both.
A register whose data input computes another function in the patched netlist, a new
register and a changed output port are targets. For each target the patched cone is
brought in gate by gate, and a routed net stands in for a patched one wherever the
solver proves the two equal. The plan is a layout script that makes the edit, and the
report lists every target, cell and net.
"""

import hashlib
import math
import random
import re
import subprocess
import sys
from collections import defaultdict

WIDTH = 2048
MASK = (1 << WIDTH) - 1
CANDIDATES = 24
SOLVER_TIMEOUT_MS = 20000


# LIBERTY
def parse_expression(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'&*|+^()]|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            node = disjunction()
            assert take() == ")"
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", "^", ")")):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, exclusive())
        return node

    node = disjunction()
    assert position == len(tokens), text
    return node


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    depth = 0
    pin_depth = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                cell = {"pins": {}, "sequential": False}
                cells[match.group(1)] = cell
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match and cell is not None:
                pin = {"direction": None, "function": None}
                cell["pins"][match.group(1)] = pin
                pin_depth = depth
            if cell is not None and re.match(r"\s*(ff|latch|statetable|ff_bank|latch_bank)\s*\(", line):
                cell["sequential"] = True
            if cell is not None and re.search(r"clock_gating_integrated_cell", line):
                cell["sequential"] = True
            if pin is not None:
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match:
                    pin["direction"] = match.group(1)
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match:
                    pin["function"] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
    return cells


def read_lef_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 2 and words[0] == "PIN" and macro:
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
    return directions


# VERILOG
def tokens_of(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    pattern = re.compile(r"\\\S+|[A-Za-z_$][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ]+|\[\d+:\d+\]|[(){},;.:\[\]]|\S")
    for token in pattern.findall(text):
        if token.startswith("\\"):
            token = token[1:]
        yield token


class Netlist:
    def __init__(self, path, top, library, macros):
        self.instances = {}
        self.ports = {}
        self.modules = {}
        text = open(path).read()
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            name = match.group(1).lstrip("\\")
            self.modules[name] = match.group(3)
        if top not in self.modules:
            sys.exit(f"logic-eco: no module {top} in {path}")
        self.module_ports = {name: self.port_directions(body) for name, body in self.modules.items()}
        self.ports = self.module_ports[top]
        self.instances = self.flatten(top, "", None)
        self.library = library
        self.macros = macros
        self.build()

    @staticmethod
    def port_directions(body):
        directions = {}
        for statement in body.split(";"):
            words = list(tokens_of(statement))
            if not words or words[0] not in ("input", "output", "inout"):
                continue
            direction = words[0]
            width = None
            names = []
            for word in words[1:]:
                match = re.fullmatch(r"\[(\d+):(\d+)\]", word)
                if match:
                    width = (int(match.group(1)), int(match.group(2)))
                elif word not in (",", "wire", "reg", "logic"):
                    names.append(word)
            for name in names:
                if width:
                    high, low = width
                    for bit in range(min(high, low), max(high, low) + 1):
                        directions[f"{name}[{bit}]"] = direction
                else:
                    directions[name] = direction
        return directions

    def flatten(self, module, prefix, bindings):
        # A module kept by synthesis is taken apart into its cells, with its own nets
        # named below the instance, as the routed netlist holds them.
        instances = {}
        for name, (master, pins) in self.parse_instances(self.modules[module]).items():
            if bindings is not None:
                pins = {pin: bindings.get(net, net if re.fullmatch(r"\d+'[bhd]\w+", net) else f"{prefix}{net}")
                        for pin, net in pins.items()}
            if master in self.modules:
                instances.update(self.flatten(master, f"{prefix}{name}.", pins))
            else:
                instances[f"{prefix}{name}"] = (master, pins)
        return instances

    def parse_instances(self, body):
        instances = {}
        for statement in body.split(";"):
            words = list(tokens_of(statement))
            if len(words) < 3 or words[0] in ("input", "output", "inout", "wire", "assign", "reg"):
                if words and words[0] == "assign":
                    sys.exit("logic-eco: assign statements are not handled")
                continue
            master, name = words[0], words[1]
            pins = {}
            index = 3
            while index < len(words):
                if words[index] == ".":
                    pin = words[index + 1]
                    assert words[index + 2] == "("
                    depth = 1
                    cursor = index + 3
                    expression = []
                    while depth:
                        word = words[cursor]
                        if word == "(":
                            depth += 1
                        elif word == ")":
                            depth -= 1
                        if depth:
                            expression.append(word)
                        cursor += 1
                    bits = [word for word in expression if word not in ("{", "}", ",")]
                    if len(bits) == 1 and "{" not in expression:
                        pins[pin] = bits[0]
                    elif bits:
                        for position, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - position}]"] = bit
                    index = cursor
                else:
                    index += 1
            instances[name] = (master, pins)
        return instances

    def direction(self, master, pin):
        cell = self.library.get(master)
        if cell is not None:
            return cell["pins"].get(pin, {}).get("direction")
        if master in self.module_ports:
            return self.module_ports[master].get(pin)
        base = re.sub(r"\[\d+\]$", "", pin)
        directions = self.macros.get(master, {})
        return directions.get(pin, directions.get(base))

    def build(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads[name].append(("port", name))
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if re.fullmatch(r"\d+'[bhd]\w+", net):
                    continue
                direction = self.direction(master, pin)
                if direction is None:
                    sys.exit(f"logic-eco: no direction for {master} pin {pin} ({name})")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_sequential(self, master):
        cell = self.library.get(master)
        return cell is None or cell["sequential"]


# SIGNATURES
def variable(key):
    seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(WIDTH)


def state_key(netlist, instance, pin):
    master = netlist.instances[instance][0]
    cell = netlist.library.get(master)
    if cell is not None and cell["sequential"] and pin in ("Q", "Q_N"):
        return ("state", instance), pin == "Q_N"
    return ("pin", instance, pin), False


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return MASK if node[1] else 0
    if kind == "not":
        return MASK ^ evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


class Signatures:
    def __init__(self, netlist):
        self.netlist = netlist
        self.values = {}
        self.functions = {}

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            text = self.netlist.library[master]["pins"][pin]["function"]
            if text is None:
                sys.exit(f"logic-eco: {master} pin {pin} has no function")
            self.functions[key] = parse_expression(text)
        return self.functions[key]

    def of(self, net):
        if re.fullmatch(r"\d+'[bhd]\w+", net):
            return MASK if net.endswith("1") else 0
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.values[current] = variable(("floating", current))
                stack.pop()
                continue
            if driver[0] == "port":
                self.values[current] = variable(("port", driver[1]))
                stack.pop()
                continue
            instance, pin = driver
            master, pins = self.netlist.instances[instance]
            if self.netlist.is_sequential(master):
                key, inverted = state_key(self.netlist, instance, pin)
                value = variable(key)
                self.values[current] = MASK ^ value if inverted else value
                stack.pop()
                continue
            node = self.function(master, pin)
            inputs = set(re.findall(r"'pin', '([^']+)'", repr(node)))
            missing = [pins[name] for name in inputs if pins.get(name) is not None and pins[name] not in self.values
                       and not re.fullmatch(r"\d+'[bhd]\w+", pins[name])]
            if missing:
                stack.extend(missing)
                continue
            values = {name: self.of(pins[name]) if pins.get(name) is not None else 0 for name in inputs}
            self.values[current] = evaluate(node, values)
            stack.pop()
        return self.values[net]


# SOLVER
class Solver:
    def __init__(self):
        self.queries = 0

    def cone(self, netlist, signatures, net, prefix, lines, declared, defined):
        order = []
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if (prefix, current) in defined:
                continue
            driver = netlist.driver.get(current)
            if re.fullmatch(r"\d+'[bhd]\w+", current):
                defined[(prefix, current)] = "true" if current.endswith("1") else "false"
                continue
            if driver is None or driver[0] == "port" or netlist.is_sequential(netlist.instances[driver[0]][0]):
                if driver is None:
                    key, inverted = ("floating", current), False
                elif driver[0] == "port":
                    key, inverted = ("port", driver[1]), False
                else:
                    key, inverted = state_key(netlist, *driver)
                symbol = "v" + hashlib.sha1(repr(key).encode()).hexdigest()[:16]
                if symbol not in declared:
                    declared.add(symbol)
                    lines.append(f"(declare-const {symbol} Bool)")
                defined[(prefix, current)] = f"(not {symbol})" if inverted else symbol
                continue
            instance, pin = driver
            master, pins = netlist.instances[instance]
            node = signatures.function(master, pin)
            inputs = sorted(set(re.findall(r"'pin', '([^']+)'", repr(node))))
            if not expanded:
                stack.append((current, True))
                for name in inputs:
                    if pins.get(name) is not None and (prefix, pins[name]) not in defined:
                        stack.append((pins[name], False))
                continue

            def text(node):
                kind = node[0]
                if kind == "pin":
                    connected = pins.get(node[1])
                    return defined[(prefix, connected)] if connected is not None else "false"
                if kind == "const":
                    return "true" if node[1] else "false"
                if kind == "not":
                    return f"(not {text(node[1])})"
                return f"({kind} {text(node[1])} {text(node[2])})"

            symbol = f"{prefix}{len(defined)}"
            lines.append(f"(define-fun {symbol} () Bool {text(node)})")
            defined[(prefix, current)] = symbol
        return defined[(prefix, net)]

    def equal_batch(self, pairs):
        """pairs: list of (netlist_a, sig_a, net_a, netlist_b, sig_b, net_b); returns list of bool or None"""
        script = [f"(set-option :timeout {SOLVER_TIMEOUT_MS})"]
        for netlist_a, signatures_a, net_a, netlist_b, signatures_b, net_b in pairs:
            lines = ["(push 1)"]
            declared = set()
            defined = {}
            left = self.cone(netlist_a, signatures_a, net_a, "a", lines, declared, defined)
            right = self.cone(netlist_b, signatures_b, net_b, "b", lines, declared, defined)
            lines.append(f"(assert (not (= {left} {right})))")
            lines.append("(check-sat)")
            lines.append("(pop 1)")
            script.extend(lines)
        self.queries += len(pairs)
        result = subprocess.run(["z3", "-in", "-smt2"], input="\n".join(script), capture_output=True, text=True)
        answers = [line.strip() for line in result.stdout.splitlines() if line.strip() in ("sat", "unsat", "unknown")]
        if len(answers) != len(pairs):
            sys.exit(f"logic-eco: solver gave {len(answers)} answers for {len(pairs)} queries: {result.stderr[:400]}")
        return [True if answer == "unsat" else False if answer == "sat" else None for answer in answers]


# PLACES
def read_places(path):
    places = {}
    units = 1000
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.search(r"^\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return places


def main():
    arguments = sys.argv[1:]
    split = arguments.index("--")
    routed_path, def_path, patched_path, scope, liberty_path, *lef_paths = arguments[:split]
    plan_path, report_path, lockup_suffix = arguments[split + 1:]
    top = "scppm_decoder"
    library = read_liberty(liberty_path)
    macros = read_lef_directions(lef_paths)
    old = Netlist(routed_path, top, library, macros)
    new = Netlist(patched_path, top, library, macros)
    places = read_places(def_path)
    old_signatures = Signatures(old)
    new_signatures = Signatures(new)
    solver = Solver()
    report = []

    def say(text):
        print(text)
        report.append(text)

    # REGISTERS ON BOTH SIDES
    def registers(netlist):
        return {name for name, (master, pins) in netlist.instances.items()
                if master in library and library[master]["sequential"] and "D" in pins}

    old_registers = registers(old)
    new_registers = registers(new)
    added = sorted(new_registers - old_registers)
    dropped = sorted(name for name in old_registers - new_registers
                     if not name.startswith("spare_") and not old.instances[name][0].endswith(lockup_suffix))
    say(f"logic-eco: {len(old_registers)} registers routed, {len(new_registers)} patched, "
        f"{len(added)} new, {len(dropped)} without a patched twin")
    for name in added:
        say(f"  new register {name} ({new.instances[name][0]})")
    for name in dropped:
        say(f"  routed register without a patched twin: {name}")
    if any(name.startswith(scope) for name in dropped):
        sys.exit("logic-eco: a routed register in the scope has no patched twin")

    # TARGETS
    # A data input whose signature differs has changed. Inside the scope, equal
    # signatures are proved equal by the solver too, since a change behind a rare
    # condition (an address decode) can hide from random values.
    for netlist, signatures in ((old, old_signatures), (new, new_signatures)):
        for net in netlist.driver:
            signatures.of(net)
    targets = []
    proofs = []
    outside = []
    for name in sorted(new_registers & old_registers):
        new_master, new_pins = new.instances[name]
        old_master, old_pins = old.instances[name]
        for pin in ("D", "RESET_B", "SET_B"):
            if pin not in new_pins:
                continue
            if pin not in old_pins:
                sys.exit(f"logic-eco: {name} has {pin} in the patched netlist alone")
            differs = old_signatures.of(old_pins[pin]) != new_signatures.of(new_pins[pin])
            if differs:
                if not name.startswith(scope):
                    outside.append(f"{name}/{pin}")
                    continue
                targets.append((name, pin))
            elif name.startswith(scope):
                proofs.append((name, pin))
    answers = solver.equal_batch([(old, old_signatures, old.instances[name][1][pin], new, new_signatures,
                                   new.instances[name][1][pin]) for name, pin in proofs])
    for (name, pin), answer in zip(proofs, answers):
        if answer is not True:
            targets.append((name, pin))
            say(f"  {name}/{pin}: equal signatures, {'different' if answer is False else 'undecided'} by the solver")
    # Outside the scope the synthesis of the patched copy may merge registers that are
    # equal (the registers without a patched twin above), so their readers differ by
    # signature alone. They are listed and left as routed; equivalence judges them.
    if outside:
        say(f"logic-eco: {len(outside)} register inputs outside the scope differ by signature and are left as routed:")
        for entry in outside:
            say(f"  outside {entry}")
    for port, direction in sorted(new.ports.items()):
        if direction == "output" and port in old.ports and not port.startswith("scan_out"):
            new_net = port
            old_net = port
            if old_signatures.of(old_net) != new_signatures.of(new_net):
                sys.exit(f"logic-eco: output {port} changed; ports are not edited")
    say(f"logic-eco: {len(targets)} changed register inputs, {len(proofs)} proved unchanged in the scope "
        f"or found changed, {len(added)} new registers")
    for name, pin in targets:
        say(f"  target {name}/{pin}")

    # WHERE THE CHANGE IS
    target_cells = [name for name, _ in targets] + [name for name in old_registers if name.startswith(scope)]
    spots = [places[name] for name in target_cells if name in places]
    centre = (sum(x for x, _ in spots) / len(spots), sum(y for _, y in spots) / len(spots))
    say(f"logic-eco: changed registers centred at ({centre[0]:.1f}, {centre[1]:.1f}) um")

    def distance(net):
        driver = old.driver.get(net)
        if driver is None or driver[0] == "port" or driver[0] not in places:
            return 1e9
        x, y = places[driver[0]]
        return math.hypot(x - centre[0], y - centre[1])

    old_by_signature = defaultdict(list)
    for net, value in old_signatures.values.items():
        driver = old.driver.get(net)
        if driver is None or (driver[0] != "port" and driver[0].startswith("spare_")):
            continue
        old_by_signature[value].append(net)

    # BRING IN THE PATCHED CONES
    memo = {}
    new_cells = {}
    new_nets = []
    reused = {}
    counter = [0]

    def resolve(net):
        if net in memo:
            return memo[net]
        driver = new.driver.get(net)
        if driver is None:
            sys.exit(f"logic-eco: patched net {net} has no driver")
        if driver[0] != "port" and new.is_sequential(new.instances[driver[0]][0]):
            instance, pin = driver
            if instance in old.instances:
                routed = old.instances[instance][1].get(pin)
                if routed is None:
                    routed = f"eco_net_{instance}_{pin}".replace(".", "_").replace("[", "_").replace("]", "_").replace("$", "_")
                    new_nets.append(routed)
                    new_cells.setdefault(("connect", instance), {})[pin] = routed
                memo[net] = routed
                return routed
            routed = f"eco_{instance}_{pin}".replace(".", "_").replace("[", "_").replace("]", "_").replace("$", "_")
            new_nets.append(routed)
            memo[net] = routed
            return routed
        value = new_signatures.of(net)
        candidates = sorted(old_by_signature.get(value, []), key=distance)[:CANDIDATES]
        if candidates:
            answers = solver.equal_batch([(old, old_signatures, candidate, new, new_signatures, net)
                                          for candidate in candidates])
            for candidate, answer in zip(candidates, answers):
                if answer is True:
                    memo[net] = candidate
                    reused[net] = candidate
                    return candidate
        if driver[0] == "port":
            sys.exit(f"logic-eco: input port {driver[1]} has no routed net")
        instance, pin = driver
        master, pins = new.instances[instance]
        counter[0] += 1
        name = f"eco_cell_{counter[0]}"
        routed = f"eco_net_{counter[0]}"
        memo[net] = routed
        new_nets.append(routed)
        connections = {pin: routed}
        for other, other_net in pins.items():
            if other == pin:
                continue
            if re.fullmatch(r"\d+'[bhd]\w+", other_net):
                sys.exit(f"logic-eco: constant input on {instance}/{other}")
            connections[other] = resolve(other_net)
        new_cells[name] = (master, connections, instance)
        return routed

    edits = []
    for name, pin in targets:
        new_net = new.instances[name][1][pin]
        routed = resolve(new_net)
        old_net = old.instances[name][1][pin]
        if routed != old_net:
            edits.append((name, pin, old_net, routed))
    register_cells = {}
    for name in added:
        master, pins = new.instances[name]
        connections = {}
        for pin, net in pins.items():
            if library[master]["pins"][pin]["direction"] == "output":
                connections[pin] = resolve(net)
            elif pin == "CLK":
                connections[pin] = None
            else:
                connections[pin] = resolve(net)
        register_cells[name] = (master, connections)

    # CLOCK, SCAN AND ENABLE OF A NEW REGISTER
    # The clock net is the one of the nearest routed register in the scope on the same
    # clock, and the scan enable its net too. The register joins the end of the
    # shortest chain, which must end on a register of the same clock.
    # Repair strings buffers and inverter pairs into the scan paths.
    def repeater(master):
        cell = library.get(master)
        if cell is None or cell["sequential"]:
            return None
        outputs = [pin for pin, info in cell["pins"].items() if info["direction"] == "output"]
        inputs = [pin for pin, info in cell["pins"].items() if info["direction"] == "input"]
        if len(outputs) != 1 or len(inputs) != 1:
            return None
        function = parse_expression(cell["pins"][outputs[0]]["function"] or "0")
        if function == ("pin", inputs[0]):
            return outputs[0], False
        if function == ("not", ("pin", inputs[0])):
            return outputs[0], True
        return None

    def scan_successors(net):
        found = []
        queue = [(net, None, False)]
        while queue:
            current, first, inverted = queue.pop()
            for load in old.loads.get(current, []):
                hop = first or load
                if load[0] == "port":
                    if load[1].startswith("scan_out") and not inverted:
                        found.append(("port", load[1], hop))
                    continue
                instance, pin = load
                master = old.instances[instance][0]
                if pin == "SCD" and not inverted:
                    found.append(("register", instance, hop))
                elif pin == "D" and master.endswith(lockup_suffix) and not inverted:
                    found.append(("lockup", instance, hop))
                elif repeater(master) and repeater(master)[0] in old.instances[instance][1]:
                    output, flips = repeater(master)
                    queue.append((old.instances[instance][1][output], hop, inverted != flips))
        return found

    chains = []
    for port, direction in sorted(old.ports.items()):
        if not (port.startswith("scan_in") and direction == "input"):
            continue
        members = []
        net = port
        while True:
            found = scan_successors(net)
            if len(found) != 1:
                sys.exit(f"logic-eco: the chain from {port} forks or ends at {net} ({len(found)} successors)")
            kind, name, hop = found[0]
            if kind == "port":
                chains.append((port, name, members, net, hop))
                break
            if kind == "register":
                members.append(name)
            net = old.instances[name][1]["Q"]
    say(f"logic-eco: scan chains of {', '.join(str(len(chain[2])) for chain in chains)} registers")

    def clock_of(instance):
        net = old.instances[instance][1].get("CLK", "")
        return "HCLK" if "HCLK" in net else "clk_dec"

    scan_edits = []
    for name, (master, connections) in register_cells.items():
        clock_port = new.instances[name][1]["CLK"]
        neighbours = sorted((math.hypot(places[other][0] - centre[0], places[other][1] - centre[1]), other)
                            for other in old_registers if other.startswith(scope) and other in places
                            and clock_of(other) == clock_port)
        if not neighbours:
            sys.exit(f"logic-eco: no routed register on {clock_port} near the change")
        neighbour = neighbours[0][1]
        connections["CLK"] = old.instances[neighbour][1]["CLK"]
        scan_master = master.replace("sky130_fd_sc_hd__d", "sky130_fd_sc_hd__sd")
        if scan_master not in library:
            sys.exit(f"logic-eco: {master} has no scan flop")
        connections["SCE"] = old.instances[neighbour][1]["SCE"]
        shortest = min(len(chain[2]) for chain in chains)
        ending = [chain for chain in chains if len(chain[2]) == shortest and chain[2] and
                  clock_of(chain[2][-1]) == clock_port]
        if len(ending) != 1:
            sys.exit(f"logic-eco: {len(ending)} shortest chains end on {clock_port}")
        port, out_port, members, tail, hop = ending[0]
        connections["SCD"] = tail
        scan_edits.append((hop[0], hop[1], tail, connections["Q"]))
        say(f"logic-eco: {name} joins the chain from {port} to {out_port} after {members[-1]} "
            f"({len(members)} registers, now {len(members) + 1}); clock net {connections['CLK']} and scan "
            f"enable {connections['SCE']} of {neighbour}")
        register_cells[name] = (scan_master, connections)
        chains.remove(ending[0])
        chains.append((port, out_port, members + [name], connections["Q"], hop))

    # CELLS THAT DRIVE NOTHING AFTER THE EDIT
    loads = {net: list(entries) for net, entries in old.loads.items()}
    for name, (master, connections, _) in new_cells.items():
        for pin, net in connections.items():
            if library[master]["pins"][pin]["direction"] != "output" and net in old.driver:
                loads.setdefault(net, []).append((name, pin))
    for name, (master, connections) in register_cells.items():
        for pin, net in connections.items():
            if library[master]["pins"][pin]["direction"] != "output" and net in old.driver:
                loads.setdefault(net, []).append((name, pin))
    for name, pin, old_net, routed in edits + scan_edits:
        if routed in old.driver:
            loads.setdefault(routed, []).append((name, pin))
    for name, pin, old_net, _ in edits + scan_edits:
        loads[old_net].remove((name, pin) if name != "port" else ("port", pin))
    removed = []
    removable = [old_net for _, _, old_net, _ in edits]
    while removable:
        net = removable.pop()
        if loads.get(net):
            real = [load for load in loads[net] if load[0] == "port" or load[0] not in old.instances
                    or "diode" not in old.instances[load[0]][0]]
            if real:
                continue
        driver = old.driver.get(net)
        if driver is None or driver[0] == "port":
            continue
        instance, pin = driver
        master, pins = old.instances[instance]
        # Port buffers stay, under dont_touch, even where the new cone reads another copy.
        port_buffer = any(old.driver.get(net, ("",))[0] == "port" for p, net in pins.items()
                          if old.direction(master, p) != "output")
        if old.is_sequential(master) or instance.startswith("spare_") or instance in removed or port_buffer:
            continue
        outputs = [p for p in pins if old.direction(master, p) == "output"]
        if any(loads.get(pins[p]) and [load for load in loads[pins[p]] if load[0] == "port" or
                                        load[0] not in old.instances or
                                        "diode" not in old.instances[load[0]][0]] for p in outputs):
            continue
        removed.append(instance)
        for p, other in pins.items():
            if old.direction(master, p) != "output":
                if (instance, p) in loads.get(other, []):
                    loads[other].remove((instance, p))
                removable.append(other)
    diodes = sorted({load[0] for instance in removed for p, net in old.instances[instance][1].items()
                     if old.direction(old.instances[instance][0], p) == "output"
                     for load in old.loads.get(net, []) if load[0] != "port" and "diode" in old.instances[load[0]][0]})

    # REPORT
    say(f"logic-eco: {len(new_cells)} new gates, {len(register_cells)} new registers, {len(removed)} gates removed, "
        f"{len(diodes)} diodes removed with their nets, {len(reused)} patched nets carried by routed nets, "
        f"{solver.queries} solver queries")
    for name, (master, connections, source) in sorted(new_cells.items()):
        say(f"  new {name} {master} from {source}: " + " ".join(f"{p}={n}" for p, n in sorted(connections.items())))
    for name, (master, connections) in register_cells.items():
        say(f"  new register {name} {master}: " + " ".join(f"{p}={n}" for p, n in sorted(connections.items())))
    for instance in removed:
        say(f"  removed {instance} {old.instances[instance][0]}")
    for instance in diodes:
        say(f"  removed diode {instance}")
    for name, pin, old_net, routed in edits + scan_edits:
        say(f"  reconnect {name}/{pin}: {old_net} -> {routed}")

    # PLAN
    # A new register starts at the middle of the routed registers of its module, and a
    # new gate at the middle of the cells that read it, so each cone is built from its
    # register back.
    spot = {}
    for name in register_cells:
        module = name.rsplit(".", 1)[0] + "."
        mates = [places[other] for other in old_registers if other.startswith(module) and other in places]
        spot[name] = (sum(x for x, _ in mates) / len(mates), sum(y for _, y in mates) / len(mates))
    readers = defaultdict(list)
    for name, pin, _, routed in edits:
        readers[routed].append(places[name])
    for name, (master, connections) in register_cells.items():
        for pin, net in connections.items():
            if library[master]["pins"][pin]["direction"] != "output":
                readers[net].append(spot[name])
    output_of = {}
    for name, (master, connections, _) in new_cells.items():
        for pin, net in connections.items():
            if library[master]["pins"][pin]["direction"] == "output":
                output_of[net] = name

    def place(name):
        if name in spot:
            return spot[name]
        master, connections, _ = new_cells[name]
        output = [net for pin, net in connections.items() if library[master]["pins"][pin]["direction"] == "output"][0]
        points = list(readers.get(output, []))
        for other, (other_master, other_connections, _) in new_cells.items():
            for pin, net in other_connections.items():
                if net == output and library[other_master]["pins"][pin]["direction"] != "output":
                    points.append(place(other))
        spot[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)) \
            if points else centre
        return spot[name]

    def where(name):
        return place(name)

    rerouted = set()
    lines = ["set block [ord::get_db_block]", "set db [ord::get_db]", "set dbu [$block getDbUnitsPerMicron]",
             "# A net or cell under dont_touch (clock nets, port buffers) takes the edit with",
             "# the mark lifted for the moment",
             "proc eco_connect {term net} {",
             "  set held [$net isDoNotTouch]",
             "  $net setDoNotTouch 0",
             "  $term connect $net",
             "  $net setDoNotTouch $held",
             "}",
             "proc eco_disconnect {term} {",
             "  set net [$term getNet]",
             "  set held [$net isDoNotTouch]",
             "  $net setDoNotTouch 0",
             "  $term disconnect",
             "  $net setDoNotTouch $held",
             "}"]
    for net in new_nets:
        lines.append(f"odb::dbNet_create $block {{{net}}}")
        rerouted.add(net)
    for name, (master, connections) in register_cells.items():
        x, y = where(name)
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {{{name}}}]")
        lines.append(f"$inst setLocation [expr {{round({x} * $dbu)}}] [expr {{round({y} * $dbu)}}]")
        lines.append("$inst setPlacementStatus PLACED")
        for pin, net in sorted(connections.items()):
            lines.append(f"eco_connect [$inst findITerm {pin}] [$block findNet {{{net}}}]")
            rerouted.add(net)
    for name, (master, connections, _) in sorted(new_cells.items()):
        x, y = where(name)
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {name}]")
        lines.append(f"$inst setLocation [expr {{round({x} * $dbu)}}] [expr {{round({y} * $dbu)}}]")
        lines.append("$inst setPlacementStatus PLACED")
        for pin, net in sorted(connections.items()):
            lines.append(f"eco_connect [$inst findITerm {pin}] [$block findNet {{{net}}}]")
            rerouted.add(net)
    for name, pin, old_net, routed in edits + scan_edits:
        if name == "port":
            lines.append(f"set term [$block findBTerm {{{pin}}}]")
        else:
            lines.append(f"set term [[$block findInst {{{name}}}] findITerm {pin}]")
        lines.append("eco_disconnect $term")
        lines.append(f"eco_connect $term [$block findNet {{{routed}}}]")
        rerouted.add(old_net)
        rerouted.add(routed)
    for instance in removed + diodes:
        for pin, net in old.instances[instance][1].items():
            rerouted.add(net)
        lines.append(f"odb::dbInst_destroy [$block findInst {{{instance}}}]")
    dead = set()
    for instance in removed:
        master, pins = old.instances[instance]
        for pin, net in pins.items():
            if old.direction(master, pin) == "output":
                dead.add(net)
    for net in sorted(dead):
        lines.append(f"odb::dbNet_destroy [$block findNet {{{net}}}]")
    rerouted -= dead
    lines.append("set eco_rerouted {" + " ".join("{" + net + "}" for net in sorted(rerouted)) + "}")
    lines.append("set eco_new_cells {" + " ".join("{" + name + "}" for name in list(register_cells) + sorted(new_cells)) + "}")
    lines.append("set eco_removed_cells {" + " ".join("{" + name + "}" for name in removed + diodes) + "}")
    with open(plan_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(report_path, "w") as handle:
        handle.write("\n".join(report) + "\n")


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
