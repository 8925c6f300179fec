#!/usr/bin/env python3
"""Fan-in cones of a functional ECO, taken from a synthesized netlist.

Reads the top module of a flat gate netlist (the synthesis of the patched RTL) and,
for each root pin given as INSTANCE/PIN, follows the pin's net back through
combinational cells until it meets a register or latch output, a top-level input or
a constant. Writes a Tcl file for the ECO stage that lists:

  eco_cells  {name master {pin net ...}} for every combinational cell of the cones
  eco_leaves {net kind ref} for every net that enters the cones from outside:
             kind reg (ref = {instance pin}), port (ref = port name) or const (ref = 0/1)
  eco_roots  {instance pin net}

Net and cell names are the netlist's; the ECO stage renames what it creates. Register
names match between the patched synthesis and the routed database, gate and net names
do not, which is why only register outputs, ports and constants are named as leaves.

Usage: eco_cone.py NETLIST TOP LIBERTY OUT.tcl ROOT [ROOT ...]
"""
import re
import sys


def parse_liberty(path):
    """Return {cell: (sequential, {pin: direction})}."""
    cells = {}
    text = open(path).read()
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        pos = start
        while depth and pos < len(text):
            nxt = re.compile(r'[{}]').search(text, pos)
            if nxt is None:
                break
            depth += 1 if nxt.group(0) == '{' else -1
            pos = nxt.end()
        body = text[start:pos]
        sequential = bool(re.search(r'\n\s*(ff|latch|ff_bank|latch_bank|statetable|clock_gating_integrated_cell)\s*[\(:]', body))
        pins = {}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{([^{}]*)', body):
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin.group(2))
            if direction:
                pins[pin.group(1)] = direction.group(1)
        cells[name] = (sequential, pins)
    return cells


IDENT = r'(?:\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)'


def clean(net):
    net = net.strip()
    if net.startswith('\\'):
        net = net[1:].strip()
    return net


def parse_top(path, top):
    text = open(path).read()
    match = re.search(r'\nmodule\s+' + re.escape(top) + r'\s*\(', text)
    if not match:
        sys.exit(f'eco_cone: no module {top} in {path}')
    end = text.index('\nendmodule', match.end())
    body = text[match.end():end]
    if re.search(r'\n\s*assign\s', body):
        sys.exit('eco_cone: the top module has assign statements, which this reader does not follow')
    inputs = set()
    for decl in re.finditer(r'\n\s*input\s+(\[(\d+):(\d+)\]\s*)?(' + IDENT + r')\s*;', body):
        name = clean(decl.group(4))
        if decl.group(1):
            high, low = int(decl.group(2)), int(decl.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                inputs.add(f'{name}[{bit}]')
        else:
            inputs.add(name)
    instances = {}
    for inst in re.finditer(r'\n\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(' + IDENT + r')\s*\((.*?)\n\s*\);', body, re.S):
        master, name, pins = inst.group(1), clean(inst.group(2)), inst.group(3)
        conns = {}
        for pin in re.finditer(r'\.([A-Za-z0-9_]+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)', pins, re.S):
            conns[pin.group(1)] = pin.group(2)
        instances[name] = (master, conns)
    return inputs, instances


def main():
    if len(sys.argv) < 6:
        sys.exit(__doc__)
    netlist, top, liberty, out = sys.argv[1:5]
    roots = sys.argv[5:]
    lib = parse_liberty(liberty)
    inputs, instances = parse_top(netlist, top)

    drivers = {}
    for name, (master, conns) in instances.items():
        if master not in lib:
            continue  # a kept submodule or a macro: its outputs are not followed
        for pin, net in conns.items():
            if lib[master][1].get(pin) == 'output' and not net.startswith('{'):
                drivers[clean(net)] = (name, pin)

    cells = {}
    leaves = {}
    aliases = {}
    root_rows = []

    def follow(net):
        if net in leaves:
            return
        const = re.fullmatch(r"1'[hb]([01])", net)
        if const:
            leaves[net] = ('const', const.group(1))
            return
        if net in inputs:
            leaves[net] = ('port', net)
            return
        if net not in drivers:
            sys.exit(f'eco_cone: net {net} has no driver that this reader knows (a kept submodule or a macro)')
        name, pin = drivers[net]
        master, conns = instances[name]
        sequential, pins = lib[master]
        if sequential:
            leaves[net] = ('reg', (name, pin))
            return
        if re.fullmatch(r'sky130_fd_sc_hd__(buf|clkbuf)_\d+', master):
            # a buffer adds no logic: the cone reads its input net
            (input_net,) = [clean(n) for p, n in conns.items() if pins.get(p) == 'input']
            aliases[net] = input_net
            follow(input_net)
            return
        if name in cells:
            return
        inverter = re.fullmatch(r'sky130_fd_sc_hd__(inv|clkinv)_(\d+)', master)
        if inverter and int(inverter.group(2)) > 2:
            # sized for the shared net of the synthesis; in the cone it drives a few pins
            master = 'sky130_fd_sc_hd__inv_2'
        cells[name] = (master, {p: clean(n) for p, n in conns.items()})
        for p, n in conns.items():
            if pins.get(p) == 'input':
                follow(clean(n))

    for root in roots:
        inst, pin = root.rsplit('/', 1)
        if inst not in instances:
            sys.exit(f'eco_cone: no instance {inst}')
        net = clean(instances[inst][1][pin])
        root_rows.append((inst, pin, net))
        follow(net)

    def tcl(word):
        return '{' + word + '}'

    def resolve(net):
        while net in aliases:
            net = aliases[net]
        return net

    for name, (master, conns) in cells.items():
        cells[name] = (master, {p: resolve(n) for p, n in conns.items()})
    root_rows = [(inst, pin, resolve(net)) for inst, pin, net in root_rows]

    with open(out, 'w') as f:
        f.write(f'# Made by scripts/eco_cone.py from {netlist}: cones of {" ".join(roots)}.\n')
        f.write(f'# {len(cells)} cells, {len(leaves)} leaves.\n')
        f.write('set eco_cells {\n')
        for name in sorted(cells):
            master, conns = cells[name]
            pins = ' '.join(f'{p} {tcl(n)}' for p, n in sorted(conns.items()))
            f.write(f'  {{{tcl(name)} {master} {{{pins}}}}}\n')
        f.write('}\nset eco_leaves {\n')
        for net in sorted(leaves):
            kind, ref = leaves[net]
            if kind == 'reg':
                ref = f'{{{tcl(ref[0])} {ref[1]}}}'
            else:
                ref = tcl(ref)
            f.write(f'  {{{tcl(net)} {kind} {ref}}}\n')
        f.write('}\nset eco_roots {\n')
        for inst, pin, net in root_rows:
            f.write(f'  {{{tcl(inst)} {pin} {tcl(net)}}}\n')
        f.write('}\n')
    print(f'eco_cone: {len(cells)} cells, {len(leaves)} leaves, {len(root_rows)} roots')
    for net in sorted(leaves):
        kind, ref = leaves[net]
        print(f'  leaf {net}: {kind} {ref if kind != "reg" else "/".join(ref)}')


if __name__ == '__main__':
    main()
