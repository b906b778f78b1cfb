#!/usr/bin/env python3
"""Functional patch of a synthesized netlist: the registers that a changed RTL
adds, the registers whose next-state cone changed, and the gates of those
cones in the new netlist, written as a Tcl file for the layout's ECO stage.

A register's cone runs back from its D pin through combinational cells to
register outputs, macro outputs and ports. A cone has changed when its set of
sources differs between the old and the new netlist, or when it reaches a new
register. Other endpoints (macro inputs, output ports, clock gates) must keep
their cones, or the script stops, since the ECO stage rewires register D pins
only.
"""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict


def liberty_cells(paths):
    """cell -> (pins {name: direction}, sequential)"""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            pos = start
            while depth and pos < len(text):
                char = text[pos]
                if char == '{':
                    depth += 1
                elif char == '}':
                    depth -= 1
                pos += 1
            body = text[start:pos]
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]$]+)"?\s*\)\s*\{([^{}]*(?:\{[^{}]*\}[^{}]*)*)', body):
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', pin.group(2))
                if direction:
                    pins[pin.group(1)] = direction.group(1)
            for bus in re.finditer(r'\bbus\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', body):
                head = body[bus.end():bus.end() + 400]
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', head)
                if direction:
                    pins[bus.group(1)] = direction.group(1)
            sequential = bool(re.search(r'\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(', body)) \
                or 'clock_gating_integrated_cell' in body
            cells[name] = (pins, sequential)
    return cells


TOKEN = re.compile(r'\\\S+\s|[\w$\[\]:.]+|[(),;.]|\'|\S')


def parse_netlist(path):
    """ports {name: direction}, instances {name: (cell, {pin: net})}"""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    ports = {}
    instances = {}
    body = text[text.index(');') + 2:text.rindex('endmodule')]
    for statement in body.split(';'):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        keyword = words[0]
        if keyword in ('input', 'output', 'inout'):
            rest = words[1]
            width = re.match(r'\[(\d+):(\d+)\]\s*(.*)', rest)
            names = width.group(3) if width else rest
            for name in names.split(','):
                name = name.strip()
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f'{name}[{bit}]'] = keyword
                else:
                    ports[name] = keyword
            continue
        if keyword in ('wire', 'reg', 'supply0', 'supply1'):
            continue
        if keyword == 'assign':
            raise SystemExit(f'{path}: assign statements are not handled: {statement[:80]}')
        match = re.match(r'([\w$]+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*)\)\s*$', statement, re.S)
        if not match:
            raise SystemExit(f'{path}: unparsed statement: {statement[:120]}')
        cell, name, connections = match.groups()
        name = name[1:] if name.startswith('\\') else name
        pins = {}
        for pin in re.finditer(r'\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^(){}\s]*)\s*\)', connections):
            value = pin.group(2).strip()
            if value.startswith('{'):
                bits = [bit.strip() for bit in value[1:-1].split(',')]
                for index, bit in enumerate(reversed(bits)):
                    bit = bit[1:] if bit.startswith('\\') else bit
                    pins[f'{pin.group(1)}[{index}]'] = bit
                continue
            net = value[1:] if value.startswith('\\') else value
            if net:
                pins[pin.group(1)] = net
        instances[name] = (cell, pins)
    return ports, instances


class Netlist:
    def __init__(self, path, cells):
        self.ports, self.instances = parse_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == 'input':
                self.driver[port] = ('port', port, None)
            else:
                self.loads[port].append(('port', port, None))
        for name, (cell, pins) in self.instances.items():
            if cell not in cells:
                raise SystemExit(f'{path}: {name} is a {cell}, which no Liberty file defines')
            directions = cells[cell][0]
            for pin, net in pins.items():
                base = pin.split('[')[0]
                direction = directions.get(pin, directions.get(base))
                if direction is None:
                    raise SystemExit(f'{path}: {cell} has no pin {pin}')
                if direction == 'output':
                    if net in self.driver:
                        raise SystemExit(f'{path}: net {net} has two drivers')
                    self.driver[net] = ('cell', name, pin)
                else:
                    self.loads[net].append(('cell', name, pin))

    def kind(self, name):
        cell = self.instances[name][0]
        if cell in MACROS:
            return 'macro'
        return 'register' if self.cells[cell][1] else 'gate'

    def registers(self):
        return {name for name in self.instances if self.kind(name) == 'register'}

    def cone(self, net):
        """gates and sources {('register', name) | ('macro', 'inst/pin') | ('port', name)} behind a net"""
        gates = set()
        sources = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.driver.get(current)
            if driver is None:
                if current in ("1'b0", "1'b1") or re.match(r"\d+'[bh]", current):
                    sources.add(('constant', current))
                    continue
                raise SystemExit(f'net {current} has no driver')
            what, name, pin = driver
            if what == 'port':
                sources.add(('port', name))
                continue
            kind = self.kind(name)
            if kind == 'register':
                sources.add(('register', name))
            elif kind == 'macro':
                sources.add(('macro', f'{name}/{pin}'))
            else:
                gates.add(name)
                cell, pins = self.instances[name]
                for input_pin, input_net in pins.items():
                    if self.cells[cell][0].get(input_pin) != 'output':
                        stack.append(input_net)
        return gates, sources


MACROS = set()


def tcl_quote(text):
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--old', required=True, help='netlist that the layout was built from')
    parser.add_argument('--new', required=True, help='netlist of the changed RTL')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--macro', nargs='*', default=[], help='cells that are hard macros')
    parser.add_argument('--scope', nargs='*', default=[],
                        help='register name patterns of the changed modules, whose cones are replaced wherever they differ')
    parser.add_argument('--tcl', required=True, help='patch for the layout')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    MACROS.update(args.macro)
    cells = liberty_cells(args.liberty)
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)

    old_registers = old.registers()
    new_registers = new.registers()
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)
    if removed:
        raise SystemExit(f'registers removed by the change, which the ECO stage does not handle: {removed[:10]}')
    added_set = set(added)

    # register endpoints. Outside the changed modules, synthesis of the same
    # RTL may still give a cone other sources (logic it simplified otherwise);
    # those keep the layout's cone, which the equivalence check covers.
    changed = []
    restructured = []
    for name in sorted(new_registers & old_registers):
        new_d = new.instances[name][1].get('D')
        old_d = old.instances[name][1].get('D')
        if new_d is None or old_d is None:
            raise SystemExit(f'{name} has no D pin')
        _, new_sources = new.cone(new_d)
        _, old_sources = old.cone(old_d)
        reaches_added = any(kind == 'register' and source in added_set for kind, source in new_sources)
        if reaches_added or (new_sources != old_sources and any(fnmatch.fnmatchcase(name, scope) for scope in args.scope)):
            changed.append(name)
        elif new_sources != old_sources:
            restructured.append(name)
        for pin in ('CLK', 'RESET_B'):
            if (new.instances[name][1].get(pin) is None) != (old.instances[name][1].get(pin) is None):
                raise SystemExit(f'{name}: pin {pin} connected in one netlist only')

    # other endpoints keep their sources
    def endpoint_sources(netlist, endpoint):
        what, name, pin = endpoint
        net = netlist.instances[name][1][pin] if what == 'cell' else name
        return netlist.cone(net)[1]

    for netlist_endpoints in [(name, pin) for name, (cell, pins) in new.instances.items()
                              if new.kind(name) == 'macro' for pin in pins
                              if cells[cell][0].get(pin.split('[')[0], cells[cell][0].get(pin)) != 'output'] + \
                             [(port, None) for port, direction in new.ports.items() if direction == 'output']:
        name, pin = netlist_endpoints
        endpoint = ('cell', name, pin) if pin else ('port', name, None)
        if name in old.instances or pin is None:
            if pin is None and name not in old.ports:
                raise SystemExit(f'output {name} is new')
            new_sources = endpoint_sources(new, endpoint)
            if any(kind == 'register' and source in added_set for kind, source in new_sources):
                raise SystemExit(f'the cone of {name}{"/" + pin if pin else ""} changed; the ECO stage rewires register D pins only')

    # gates of the changed and added registers' cones, and the changed
    # registers each gate feeds
    gates = set()
    feeds = defaultdict(set)
    for name in changed + added:
        cone_gates, _ = new.cone(new.instances[name][1]['D'])
        gates |= cone_gates
        if name in changed:
            for gate in cone_gates:
                feeds[gate].add(name)

    # nets of the patch: boundary nets take the layout's net at the source pin
    boundary = {}
    internal = set()
    for name in sorted(gates) + added:
        cell, pins = new.instances[name]
        for pin, net in pins.items():
            if name in added and pin in ('CLK', 'RESET_B'):
                continue
            driver = new.driver.get(net)
            if driver is None:
                raise SystemExit(f'net {net} has no driver')
            what, source, source_pin = driver
            if what == 'port':
                boundary[net] = ('port', source, '')
            elif source in gates or source in added_set:
                internal.add(net)
            elif new.kind(source) == 'register':
                boundary[net] = ('register', source, source_pin)
            elif new.kind(source) == 'macro':
                boundary[net] = ('macro', source, source_pin)
            else:
                raise SystemExit(f'net {net} is driven by {source}, outside the patch')

    # clock and reset of the added registers: the layout nets of the
    # registers that share the new netlist's net
    shared = {}
    for name in added:
        for pin in ('CLK', 'RESET_B'):
            net = new.instances[name][1].get(pin)
            if net is None:
                continue
            references = sorted(load for kind, load, load_pin in new.loads[net]
                                if kind == 'cell' and load_pin == pin and load in old_registers)
            if not references:
                raise SystemExit(f'{name}/{pin}: no unchanged register shares its net {net}')
            shared[(name, pin)] = references

    with open(args.tcl, 'w') as out:
        out.write(f'# generated by scripts/eco_cones.py from {args.old} and {args.new}\n')
        out.write('set eco_changed_registers {\n')
        for name in changed:
            out.write(f'  {tcl_quote(name)}\n')
        out.write('}\n')
        out.write('set eco_added_registers {\n')
        for name in added:
            out.write(f'  {tcl_quote(name)} {new.instances[name][0]}\n')
        out.write('}\n')
        out.write('set eco_gates {\n')
        for name in sorted(gates):
            out.write(f'  {tcl_quote(name)} {new.instances[name][0]}\n')
        out.write('}\n')
        out.write('# instance pin net, for the gates and the added registers\' data pins\n')
        out.write('set eco_pins {\n')
        for name in sorted(gates) + added:
            for pin, net in sorted(new.instances[name][1].items()):
                if name in added and pin in ('CLK', 'RESET_B'):
                    continue
                out.write(f'  {tcl_quote(name)} {pin} {tcl_quote(net)}\n')
        out.write('}\n')
        out.write('# register D pins that the patch drives\n')
        out.write('set eco_endpoints {\n')
        for name in changed:
            out.write(f'  {tcl_quote(name)} {tcl_quote(new.instances[name][1]["D"])}\n')
        out.write('}\n')
        out.write('# gate, the changed registers whose cone holds it\n')
        out.write('set eco_feeds {\n')
        for gate in sorted(feeds):
            out.write(f'  {tcl_quote(gate)} {{{" ".join(tcl_quote(r) for r in sorted(feeds[gate]))}}}\n')
        out.write('}\n')
        out.write('# net kind source pin: the layout net at that source pin\n')
        out.write('set eco_boundary {\n')
        for net in sorted(boundary):
            kind, source, pin = boundary[net]
            out.write(f'  {tcl_quote(net)} {kind} {tcl_quote(source)} {tcl_quote(pin)}\n')
        out.write('}\n')
        out.write('# added register, pin, registers on the same net in the new netlist\n')
        out.write('set eco_shared {\n')
        for (name, pin), references in sorted(shared.items()):
            out.write(f'  {tcl_quote(name)} {pin} {{{" ".join(tcl_quote(r) for r in references)}}}\n')
        out.write('}\n')

    with open(args.report, 'w') as out:
        out.write(f'old netlist {args.old}: {len(old.instances)} cells, {len(old_registers)} registers\n')
        out.write(f'new netlist {args.new}: {len(new.instances)} cells, {len(new_registers)} registers\n')
        out.write(f'registers added {len(added)}\n')
        for name in added:
            out.write(f'  {name}\n')
        out.write(f'registers with a changed cone {len(changed)}\n')
        for name in changed:
            out.write(f'  {name}\n')
        out.write(f'registers outside the changed modules whose cone synthesis built from other sources, kept from the layout {len(restructured)}\n')
        for name in restructured:
            out.write(f'  {name}\n')
        out.write(f'gates in the patch {len(gates)}\n')
        out.write(f'boundary nets {len(boundary)}, internal nets {len(internal)}\n')
    print(open(args.report).read(), end='')


if __name__ == '__main__':
    sys.exit(main())
