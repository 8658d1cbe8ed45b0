"""Finds the registers whose fan-in changed between two syntheses and writes the cells that rebuild them."""
import argparse
import fnmatch
import hashlib
import json
import re
import sys

sys.setrecursionlimit(200000)

BUFFER = re.compile(r'^sg13g2_(buf|dlygate)')
SEQUENTIAL = re.compile(r'^(sg13g2_(s?df|dl[lh]|s?lgcp)|RM_IHPSG13_)')


def escape(name):
    """Name as odb stores it: brackets of a flat instance or net name are escaped."""
    if name.startswith('\\'):
        name = name[1:]
    return name.replace('[', '\\[').replace(']', '\\]')


def tcl_list(words):
    """Braced words, so that Tcl keeps the backslashes of escaped names."""
    return '{' + ' '.join('{' + word + '}' for word in words) + '}'


def register_name(cell):
    return cell.split('$_', 1)[0]


class Netlist:
    def __init__(self, path):
        module = json.load(open(path))['modules']['pct_evr']
        self.cells = module['cells']
        self.driver = {}
        self.loads = {}
        for name, cell in self.cells.items():
            for port, bits in cell['connections'].items():
                for bit in bits:
                    if cell['port_directions'][port] == 'output':
                        self.driver[bit] = (name, port)
                    else:
                        self.loads.setdefault(bit, []).append((name, port))
        self.inputs = {}
        for name, port in module['ports'].items():
            for index, bit in enumerate(port['bits']):
                if port['direction'] == 'input':
                    label = name if len(port['bits']) == 1 else f'{name}[{index}]'
                    self.inputs[bit] = label
        self.names = {}
        for name, net in module['netnames'].items():
            for index, bit in enumerate(net['bits']):
                if isinstance(bit, int):
                    label = name if len(net['bits']) == 1 else f'{name}[{index}]'
                    self.names.setdefault(bit, []).append(label)
        self.memo = {}

    def sequential(self, cell):
        return bool(SEQUENTIAL.match(self.cells[cell]['type']))

    def resolve(self, bit):
        """The net behind synthesis's buffers, which the flow removes before placement."""
        while not isinstance(bit, str) and bit in self.driver:
            cell, _ = self.driver[bit]
            if not BUFFER.match(self.cells[cell]['type']):
                break
            bit = self.cells[cell]['connections']['A'][0]
        return bit

    def fanin(self, bit):
        cell, _ = self.driver[bit]
        record = self.cells[cell]
        return [self.resolve(record['connections'][pin][0]) for pin in sorted(record['connections'])
                if record['port_directions'][pin] == 'input']

    def leaf(self, bit):
        if isinstance(bit, str):
            return 'const:' + bit
        if bit in self.inputs:
            return 'port:' + self.inputs[bit]
        if bit not in self.driver:
            return 'undriven'
        cell, port = self.driver[bit]
        if self.sequential(cell):
            return f'seq:{cell}:{port}'
        return None

    def bit_hash(self, bit):
        """Structural hash of a net, from registers, macros, ports and constants."""
        # Depth-first without recursion; a net met again on its own path (the clock mux's
        # NAND latch) is hashed by its name.
        bit = self.resolve(bit)
        stack = [bit]
        open_bits = set()
        while stack:
            top = stack[-1]
            if isinstance(top, str) or top in self.memo:
                stack.pop()
                continue
            value = self.leaf(top)
            if value is not None:
                self.memo[top] = value
                stack.pop()
                continue
            pending = [other for other in self.fanin(top)
                       if not isinstance(other, str) and other not in self.memo]
            if top not in open_bits:
                open_bits.add(top)
                for other in pending:
                    if other in open_bits:
                        self.memo[other] = 'loop:' + self.names.get(other, ['?'])[0]
                    else:
                        stack.append(other)
                continue
            cell, port = self.driver[top]
            record = self.cells[cell]
            parts = [record['type'], port]
            for pin in sorted(record['connections']):
                if record['port_directions'][pin] == 'input':
                    other = self.resolve(record['connections'][pin][0])
                    parts.append(pin + '=' + (self.memo[other] if other in self.memo else self.leaf(other) or 'loop'))
            self.memo[top] = hashlib.sha1('|'.join(parts).encode()).hexdigest()
            open_bits.discard(top)
            stack.pop()
        return self.memo[bit] if not isinstance(bit, str) else 'const:' + bit

    def register_inputs(self):
        for name, cell in self.cells.items():
            if not self.sequential(name):
                continue
            for port, bits in cell['connections'].items():
                if cell['port_directions'][port] == 'input':
                    yield name, port, bits[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('released')
    parser.add_argument('patched')
    parser.add_argument('database_nets')
    parser.add_argument('patch')
    parser.add_argument('registers', nargs='+')
    args = parser.parse_args()

    old = Netlist(args.released)
    new = Netlist(args.patched)
    database_nets = set(open(args.database_nets).read().split('\n'))

    # REGISTERS WHOSE INPUTS CHANGED
    # A register keeps its RTL name; the suffix of its Yosys cell type may change with its
    # enable ($_DFFE_PN0P_ to $_DFF_PN0_), and the database keeps the released name.
    released = {register_name(name): name for name in old.cells if old.sequential(name)}
    patched = {register_name(name): name for name in new.cells if new.sequential(name)}
    if set(released) != set(patched):
        sys.exit(f'cones: registers differ: {sorted(set(released) ^ set(patched))[:4]}')
    old_pins = {(register_name(cell), port): old.bit_hash(bit) for cell, port, bit in old.register_inputs()}
    changed = []
    for cell, port, bit in new.register_inputs():
        if not any(fnmatch.fnmatchcase(register_name(cell), pattern) for pattern in args.registers):
            continue
        if old_pins[(register_name(cell), port)] != new.bit_hash(bit):
            changed.append((released[register_name(cell)], port, bit))

    # Released nets by function, where the database still has the name
    old_by_hash = {}
    for bit in old.driver:
        if old.sequential(old.driver[bit][0]):
            continue
        for label in old.names.get(bit, []):
            if escape(label) in database_nets:
                old_by_hash.setdefault(old.bit_hash(bit), escape(label))

    # CONES
    copied = {}
    lines = []
    reused = set()

    def source(bit):
        """Database net, register pin, port or new net that carries bit."""
        bit = new.resolve(bit)
        if isinstance(bit, str):
            return ('const', bit)
        value = new.bit_hash(bit)
        if value.startswith('port:'):
            return ('port', value[5:])
        if value.startswith('seq:'):
            _, cell, port = value.split(':', 2)
            return ('pin', escape(released[register_name(cell)]), port)
        if value in old_by_hash:
            reused.add(old_by_hash[value])
            return ('net', old_by_hash[value])
        if value == 'undriven':
            sys.exit(f'cones: net {new.names.get(bit)} has no driver')
        return ('new', copy(bit))

    def copy(bit):
        if bit in copied:
            return copied[bit]
        cell, port = new.driver[bit]
        net = f'cc_net_{len(copied)}'
        copied[bit] = net
        record = new.cells[cell]
        instance = f'cc_cell_{len(lines)}'
        pins = []
        lines.append(None)
        slot = len(lines) - 1
        for pin in sorted(record['connections']):
            other = record['connections'][pin][0]
            if record['port_directions'][pin] == 'output':
                pins.append((pin, ('new', net) if other == bit else ('open',)))
            else:
                pins.append((pin, source(other)))
        lines[slot] = (instance, record['type'], pins)
        return net

    rewire = [(escape(cell), port, source(bit)) for cell, port, bit in changed]

    # PATCH
    with open(args.patch, 'w') as out:
        out.write('# Generated by flow/counter_clear_cones.py from the released and the patched synthesis\n')
        for instance, master, pins in lines:
            spec = ' '.join('{' + pin + ' ' + tcl_list(where) + '}' for pin, where in pins)
            out.write(f'cc_cell {instance} {master} {{{spec}}}\n')
        for cell, port, where in rewire:
            out.write(f'cc_rewire {{{cell}}} {port} {tcl_list(where)}\n')
    print(f'cones: {len(changed)} register inputs changed on {len({c for c, _, _ in changed})} registers,'
          f' {len(lines)} cells copied, {len(reused)} released nets reused')
    for cell, port, _ in changed:
        print(f'cones: changed {cell} {port}')


if __name__ == '__main__':
    main()
