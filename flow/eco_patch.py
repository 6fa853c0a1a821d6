#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_patch.py   Netlist patch from two synthesized netlists
# ----------------------------------------------------------------------------

# The released layout was built from the old netlist, whose register and gate
# names it keeps. Synthesis of the changed RTL maps much of the unchanged logic
# differently, so the registers whose next state the change reaches are named
# on the command line, from the RTL change, and every register of the new
# netlist that the old one lacks is added. The fan-in cone of each named data
# pin is copied from the new netlist back to registers and ports, except where
# one of its gates has a twin of the same structure in the old netlist that
# the released layout still holds, whose output is then used instead. The
# sign-off equivalence check proves the patched layout against the new
# netlist. The patch is written as Tcl data for the stage that applies it.

import argparse
import fnmatch
import hashlib
import re
import sys
from collections import defaultdict


class PatchError(Exception):
    pass


# ============================================================================
# Cells
# ============================================================================

def read_lef_directions(paths):
    directions = defaultdict(dict)
    macro = None
    pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


SEQUENTIAL = re.compile(r'__(s?e?df[a-z]+|s?dlclkp|dlx[a-z]+|dlr[a-z]+)_[0-9]+$|^sky130_sram_')
TIE_CELL = 'sky130_fd_sc_hd__conb_1'
BUFFERS  = ('sky130_fd_sc_hd__buf', 'sky130_fd_sc_hd__clkbuf')
INVERTERS = ('sky130_fd_sc_hd__inv', 'sky130_fd_sc_hd__clkinv')


def is_sequential(master):
    return bool(SEQUENTIAL.search(master))


def cell_function(master):
    return re.sub(r'_[0-9]+$', '', master)


def scan_twin(master):
    match = re.match(r'^(sky130_fd_sc_hd__)(e?)(df[a-z]+_[0-9]+)$', master)
    if not match:
        return None
    return f'{match.group(1)}s{match.group(2)}{match.group(3)}'


# ============================================================================
# Netlist
# ============================================================================

TOKEN = re.compile(r'\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+\'[bh][0-9a-fA-F]+|[{}(),.;\[\]:]|\S')


def net_name(token):
    return token[1:] if token.startswith('\\') else token


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.read(directions)

    def read(self, directions):
        with open(self.path) as handle:
            text = re.sub(r'/\*.*?\*/', ' ', handle.read(), flags=re.S)
        body = text[text.index(');') + 2:]
        for statement in body.split(';'):
            statement = statement.strip()
            if not statement or statement == 'endmodule':
                continue
            words = statement.split(None, 1)
            if words[0] in ('input', 'output', 'wire'):
                self.declare(words[0], words[1])
            elif words[0] == 'assign':
                raise PatchError(f'{self.path}: assignments are not handled: {statement[:80]}')
            else:
                self.instance(statement, directions)

    def declare(self, kind, rest):
        match = re.match(r'\[(\d+):(\d+)\]\s*(.*)$', rest)
        names = []
        if match:
            high, low, name = int(match.group(1)), int(match.group(2)), net_name(match.group(3).strip())
            step = 1 if high >= low else -1
            names = [f'{name}[{bit}]' for bit in range(low, high + step, step)]
        else:
            names = [net_name(rest.strip())]
        if kind == 'input':
            self.inputs.update(names)
        elif kind == 'output':
            self.outputs.update(names)

    def instance(self, statement, directions):
        tokens = TOKEN.findall(statement)
        master, name = tokens[0], net_name(tokens[1])
        if master not in directions:
            raise PatchError(f'{self.path}: no LEF pins for {master}')
        pins = {}
        position = 2
        while position < len(tokens):
            if tokens[position] != '.':
                position += 1
                continue
            pin = tokens[position + 1]
            depth = 0
            position += 2
            nets = []
            while True:
                token = tokens[position]
                if token == '(':
                    depth += 1
                elif token == ')':
                    depth -= 1
                    if depth == 0:
                        break
                elif token not in ('{', '}', ','):
                    nets.append(net_name(token))
                position += 1
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                # A concatenation lists the most significant bit first.
                for bit, net in enumerate(reversed(nets)):
                    pins[f'{pin}[{bit}]'] = net
        self.cells[name] = (master, pins)
        for pin, net in pins.items():
            direction = directions[master].get(pin, directions[master].get(pin.split('[')[0]))
            if direction is None:
                raise PatchError(f'{self.path}: {master} has no pin {pin}')
            if direction == 'OUTPUT':
                if net in self.driver:
                    raise PatchError(f'{self.path}: net {net} has two drivers')
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))


# ============================================================================
# Cone signatures
# ============================================================================

class Signatures:
    """Structure of a net's fan-in cone, with registers, ports and ties as leaves"""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            missing = [n for n in self.inputs_of(current) if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            self.memo[current] = self.compose(current)
            stack.pop()
        return self.memo[net]

    def inputs_of(self, net):
        if net in self.netlist.inputs or net not in self.netlist.driver:
            return []
        cell, _ = self.netlist.driver[net]
        master, pins = self.netlist.cells[cell]
        if is_sequential(master) or master == TIE_CELL:
            return []
        return [pins[pin] for pin in sorted(pins) if self.netlist.driver.get(pins[pin]) != (cell, pin)]

    def compose(self, net):
        if net in self.netlist.inputs:
            return f'port {net}'
        if net not in self.netlist.driver:
            return f'undriven {net}'
        cell, out_pin = self.netlist.driver[net]
        master, pins = self.netlist.cells[cell]
        if is_sequential(master):
            return f'register {cell} {out_pin}'
        if master == TIE_CELL:
            return f'tie {out_pin}'
        # Synthesis sizes and buffers by load, so a buffer is the signal that
        # it repeats, two inverters cancel, and a gate is known by its
        # function alone.
        if cell_function(master) in BUFFERS:
            return self.memo[pins['A']]
        if cell_function(master) in INVERTERS:
            inner = self.memo[pins['A']]
            return inner[4:] if inner.startswith('not ') else 'not ' + inner
        parts = [cell_function(master), out_pin]
        for pin in sorted(pins):
            if self.netlist.driver.get(pins[pin]) == (cell, pin):
                continue
            parts.append(f'{pin}={self.memo[pins[pin]]}')
        return 'gate ' + hashlib.sha1(' '.join(parts).encode()).hexdigest()


# ============================================================================
# Patch
# ============================================================================

def tcl_word(text):
    return '{' + text + '}'


class Patch:
    def __init__(self, old, new, routed, prefix):
        self.old = old
        self.new = new
        self.routed = routed
        self.prefix = prefix
        self.old_signatures = Signatures(old)
        self.new_signatures = Signatures(new)
        self.twins = {}
        self.copied = {}
        self.lines = []
        self.reused = set()

    # Gates of the old netlist by the signature of their output, where the
    # released layout still holds the gate with the same function
    def index_twins(self):
        counts = defaultdict(int)
        for net, (cell, pin) in self.old.driver.items():
            master, _ = self.old.cells[cell]
            if is_sequential(master) or master == TIE_CELL:
                continue
            signature = self.old_signatures.of(net)
            counts[signature] += 1
            routed_cell = self.routed.cells.get(cell)
            if routed_cell and cell_function(routed_cell[0]) == cell_function(master) \
                    and routed_cell[1].get(pin) is not None:
                self.twins.setdefault(signature, (cell, pin))

    def changed_items(self, patterns):
        changed = []
        added = []
        matched = set()
        for cell, (master, pins) in sorted(self.new.cells.items()):
            if not is_sequential(master):
                continue
            if cell not in self.old.cells:
                added.append(cell)
                continue
            old_master, old_pins = self.old.cells[cell]
            if cell_function(old_master) != cell_function(master):
                raise PatchError(f'register {cell} changed from {old_master} to {master}')
            pattern = next((p for p in patterns if fnmatch.fnmatchcase(cell, p)), None)
            if pattern is None:
                continue
            matched.add(pattern)
            # The clock, reset and gate pins of a named register keep their
            # sources, which the equivalence check then confirms.
            for pin, net in sorted(pins.items()):
                if self.new.driver.get(net) == (cell, pin) or pin in ('CLK', 'GATE', 'RESET_B', 'SET_B'):
                    continue
                old_net = old_pins.get(pin)
                if old_net is None or self.old_signatures.of(old_net) != self.new_signatures.of(net):
                    changed.append((cell, pin))
        for pattern in patterns:
            if pattern not in matched:
                raise PatchError(f'{pattern} names no register of both netlists')
        removed = [cell for cell, (master, _) in self.old.cells.items()
                   if is_sequential(master) and cell not in self.new.cells]
        if removed:
            raise PatchError(f'{len(removed)} registers are gone from the new netlist, such as {removed[0]}')
        return changed, added

    # A reference to the net that carries a signal of the new netlist in the
    # patched layout
    def source(self, net):
        signature = self.new_signatures.of(net)
        kind = signature.split()[0]
        # Buffers are transparent to signatures, so a port or register is
        # named by the signature rather than by the net's own driver.
        if kind == 'port':
            return f'port {tcl_word(signature.split(" ", 1)[1])}'
        if kind == 'register':
            _, cell, pin = signature.split(' ')
            return f'pin {tcl_word(cell)} {pin}'
        if kind == 'undriven':
            raise PatchError(f'net {net} of the new netlist has no driver')
        if kind == 'gate' and signature in self.twins:
            cell, pin = self.twins[signature]
            self.reused.add(cell)
            return f'pin {tcl_word(cell)} {pin}'
        return f'net {tcl_word(self.copy(net))}'

    # Gates are copied from the loads back, each once, with new names. A
    # cell with two outputs (an adder) is copied with both.
    def copy(self, net):
        if net in self.copied:
            return self.copied[net]
        cell, _ = self.new.driver[net]
        master, pins = self.new.cells[cell]
        outputs = [pin for pin in sorted(pins) if self.new.driver.get(pins[pin]) == (cell, pin)]
        for pin in outputs:
            self.copied[pins[pin]] = f'{self.prefix}{pins[pin]}'
        connections = []
        for pin in sorted(pins):
            if pin in outputs:
                continue
            connections.append(f'{pin} {{{self.source(pins[pin])}}}')
        out_nets = ' '.join(f'{pin} {tcl_word(self.copied[pins[pin]])}' for pin in outputs)
        self.lines.append(f'eco_gate {tcl_word(self.prefix + cell)} {master} {{{out_nets}}} '
                          f'{{{" ".join(connections)}}}')
        return self.copied[net]

    # Registers of the new netlist that share a clock or reset source with a
    # new register, the nearest of which lends it its tree's leaf
    def peers(self, cell, pin, limit=64):
        signature = self.new_signatures.of(self.new.cells[cell][1][pin])
        module = cell.rsplit('.', 1)[0] if '.' in cell else ''
        candidates = []
        for other, (master, pins) in self.new.cells.items():
            if other == cell or other not in self.old.cells or not is_sequential(master) \
                    or scan_twin(master) is None or pin not in pins:
                continue
            if self.new_signatures.of(pins[pin]) == signature:
                candidates.append(other)
        candidates.sort(key=lambda other: (not other.startswith(module), other))
        if not candidates:
            raise PatchError(f'no register shares the {pin} source of {cell}')
        return candidates[:limit]

    def build(self, patterns):
        self.index_twins()
        changed, added = self.changed_items(patterns)

        for cell in added:
            master, pins = self.new.cells[cell]
            twin = scan_twin(master)
            if twin is None:
                raise PatchError(f'new register {cell} ({master}) has no scan twin')
            out_pins = [pin for pin, net in pins.items() if self.new.driver.get(net) == (cell, pin)]
            self.lines.append(f'eco_register {tcl_word(cell)} {twin} '
                              f'{{{" ".join(f"{pin} {tcl_word(pins[pin])}" for pin in sorted(out_pins))}}}')

        for cell in added:
            master, pins = self.new.cells[cell]
            for pin in sorted(pins):
                net = pins[pin]
                if self.new.driver.get(net) == (cell, pin):
                    continue
                if pin in ('CLK', 'RESET_B', 'SET_B'):
                    peers = ' '.join(tcl_word(peer) for peer in self.peers(cell, pin))
                    self.lines.append(f'eco_tree {tcl_word(cell)} {pin} {{{peers}}}')
                else:
                    self.lines.append(f'eco_connect {tcl_word(cell)} {pin} {{{self.source(net)}}}')

        for cell, pin in changed:
            net = self.new.cells[cell][1][pin]
            self.lines.append(f'eco_connect {tcl_word(cell)} {pin} {{{self.source(net)}}}')

        return changed, added


def main():
    parser = argparse.ArgumentParser(description='Write the netlist patch between two synthesized netlists.')
    parser.add_argument('--old', required=True, help='netlist that the released layout was built from')
    parser.add_argument('--new', required=True, help='netlist of the changed RTL')
    parser.add_argument('--routed', required=True, help='netlist written from the released layout')
    parser.add_argument('--lef', required=True, action='append', help='cell and macro LEF files')
    parser.add_argument('--changed', action='append', default=[],
                        help='registers whose next state the RTL change reaches (* matches any text)')
    parser.add_argument('--prefix', default='eco1_', help='start of the names of copied gates and nets')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    sys.setrecursionlimit(100000)
    try:
        directions = read_lef_directions(arguments.lef)
        old = Netlist(arguments.old, directions)
        new = Netlist(arguments.new, directions)
        routed = Netlist(arguments.routed, directions)
        patch = Patch(old, new, routed, arguments.prefix)
        changed, added = patch.build(arguments.changed)
    except PatchError as error:
        print(f'eco patch: FAILED: {error}')
        return 1

    gates = sum(1 for line in patch.lines if line.startswith('eco_gate'))
    with open(arguments.out, 'w') as out:
        out.write('# Netlist patch written by flow/eco_patch.py, a generated file\n')
        out.write(f'# old {arguments.old}\n# new {arguments.new}\n')
        out.write(f'# {len(added)} registers added, {len(changed)} register pins rewired, '
                  f'{gates} gates copied, {len(patch.reused)} old gates reused\n')
        for line in patch.lines:
            out.write(line + '\n')
    print(f'eco patch: {len(added)} registers added, {len(changed)} register pins rewired, '
          f'{gates} gates copied, {len(patch.reused)} old gates reused')
    modules = defaultdict(int)
    for cell, _ in changed:
        modules[re.sub(r'\[\d+\].*', '', cell)] += 1
    for name, count in sorted(modules.items()):
        print(f'eco patch: rewired {count:5d}  {name}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
