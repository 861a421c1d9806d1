#!/usr/bin/env python3
"""Functional patch of a routed level from its release and patched synthesized netlists."""

import argparse
import gzip
import random
import re
import subprocess
import sys
from collections import defaultdict

PORT = re.compile(r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;')
MASTER = re.compile(r'^([A-Z0-9]+?)(x\d+p?\d*f?|xp\d+)_ASAP7_75t_(L|R|SL)$')

OUTPUT_PINS = {'Y', 'QN', 'Q', 'GCLK', 'CON', 'SN', 'H', 'L'}
TRANSPARENT = {'BUF', 'HB1', 'HB2', 'HB3', 'HB4'}


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


# Pin directions of the macros (partitions and RAMs), bit name -> direction
MACROS = {}


def read_macro_lefs(paths):
    for path in paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                    MACROS.setdefault(macro, {})
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin:
                    MACROS[macro][pin] = words[1]
                elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                    macro = None


def function_of(master):
    if master in MACROS:
        return 'MACRO'
    match = MASTER.match(master)
    if not match:
        raise SystemExit(f'eco_patch: unknown master {master}')
    return match.group(1)


def is_output(master, pin):
    if master in MACROS:
        if pin not in MACROS[master]:
            raise SystemExit(f'eco_patch: {master} has no pin {pin}')
        return MACROS[master][pin] == 'OUTPUT'
    return pin in OUTPUT_PINS


def register_key(name):
    return name.split('$')[0]


# Structures are interned, so that equal ids mean equal structures
STRUCTURES = {}


def intern(key):
    return STRUCTURES.setdefault(key, len(STRUCTURES))


def liberty_functions(paths):
    """(cell, output pin) -> Python function of its input pins, from Liberty."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = pin = None
        with opener(path, 'rt') as stream:
            for line in stream:
                match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    names = sorted(set(re.findall(r'[A-Za-z_][A-Za-z0-9_]*', text)))
                    body = text.replace('!', '~').replace('*', '&').replace('+', '|')
                    functions[(cell, pin)] = (names, eval(f'lambda {", ".join(names)}: {body}'), text)
    return functions


def simulate(netlist, functions, leaf_value, mask):
    """Value of every net, as an integer of parallel patterns."""
    values = {}

    def value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            leaf = netlist.leaf(current)
            if leaf is not None:
                values[current] = leaf_value(leaf) & mask
                stack.pop()
                continue
            cell, out_pin = netlist.driver[current]
            master, pins = netlist.cells[cell]
            names, function, _ = functions[(master, out_pin)]
            missing = [pins[name] for name in names if pins[name] not in values]
            if missing:
                stack.extend(missing)
                continue
            values[current] = function(*(values[pins[name]] for name in names)) & mask
            stack.pop()
        return values[net]

    return value


def support(netlist, net):
    """Leaves that a net depends on."""
    leaves = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        leaf = netlist.leaf(current)
        if leaf is not None:
            leaves.add(leaf)
            continue
        cell, _ = netlist.driver[current]
        stack.extend(value for pin, value in netlist.cells[cell][1].items() if pin not in OUTPUT_PINS)
    return leaves


def equal_exhaustively(first, first_net, second, second_net, functions, leaves, inverted=False):
    """Whether two nets agree (or are inverse) on every pattern of the given leaves."""
    width = 1 << len(leaves)
    full = (1 << width) - 1
    table = {}
    for index, leaf in enumerate(leaves):
        block = (1 << (1 << index)) - 1
        word = 0
        for start in range(1 << index, width, 2 << index):
            word |= block << start
        table[leaf] = word
    first_value = simulate(first, functions, lambda leaf: table[leaf], full)(first_net)
    second_value = simulate(second, functions, lambda leaf: table[leaf], full)(second_net)
    return first_value == (second_value ^ full if inverted else second_value)


def liberty_smt(text, pins):
    """SMT-LIB form of a Liberty function over the given pin terms."""
    tokens = re.findall(r'[A-Za-z_][A-Za-z0-9_]*|[!*+()]', text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def disjunction():
        terms = [conjunction()]
        while peek() == '+':
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else f'(or {" ".join(terms)})'

    def conjunction():
        terms = [factor()]
        while peek() == '*':
            take()
            terms.append(factor())
        return terms[0] if len(terms) == 1 else f'(and {" ".join(terms)})'

    def factor():
        token = take()
        if token == '!':
            return f'(not {factor()})'
        if token == '(':
            inner = disjunction()
            take()
            return inner
        return pins[token]

    result = disjunction()
    if position != len(tokens):
        raise SystemExit(f'eco_patch: cannot read the function {text}')
    return result


def smt_symbol(text):
    return '|' + text.replace('|', '_').replace('\\', '_') + '|'


def prove_equal(release, patched, functions, pairs, script, inverted=None):
    """For each pair of nets, whether the solver proves their functions equal (or inverse)."""
    if not pairs:
        return []
    lines = ['(set-logic QF_UF)']
    declared = set()
    defined = set()

    def define(netlist, prefix, net):
        stack = [net]
        while stack:
            current = stack[-1]
            name = smt_symbol(prefix + current)
            if name in defined:
                stack.pop()
                continue
            leaf = netlist.leaf(current)
            if leaf is not None:
                leaf_name = smt_symbol('leaf:' + ':'.join(str(part) for part in leaf_key(netlist, current)))
                if leaf_name not in declared:
                    declared.add(leaf_name)
                    lines.append(f'(declare-const {leaf_name} Bool)')
                lines.append(f'(define-fun {name} () Bool {leaf_name})')
                defined.add(name)
                stack.pop()
                continue
            cell, out_pin = netlist.driver[current]
            master, pins = netlist.cells[cell]
            names = functions[(master, out_pin)][0]
            missing = [pins[pin] for pin in names if smt_symbol(prefix + pins[pin]) not in defined]
            if missing:
                stack.extend(missing)
                continue
            terms = {pin: smt_symbol(prefix + pins[pin]) for pin in names}
            lines.append(f'(define-fun {name} () Bool {liberty_smt(functions[(master, out_pin)][2], terms)})')
            defined.add(name)
            stack.pop()

    for index, (old, new) in enumerate(pairs):
        define(release, 'release:', old)
        define(patched, 'patched:', new)
        new_term = smt_symbol("patched:" + new)
        if inverted and inverted[index]:
            new_term = f'(not {new_term})'
        lines.append('(push 1)')
        lines.append(f'(assert (distinct {smt_symbol("release:" + old)} {new_term}))')
        lines.append('(check-sat)')
        lines.append('(pop 1)')
    with open(script, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')
    result = subprocess.run(['z3', '-smt2', '-T:900', script], capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(pairs) or any(answer not in ('sat', 'unsat', 'unknown') for answer in answers):
        raise SystemExit(f'eco_patch: the solver gave no answer for every cone: {result.stdout[-300:]} {result.stderr[-300:]}')
    return [answer == 'unsat' for answer in answers]


def leaf_key(netlist, net):
    """Name of a leaf that both netlists share."""
    if net in netlist.inputs:
        return ('port', net)
    if net not in netlist.driver:
        return ('undriven', net)
    cell, pin = netlist.driver[net]
    function = function_of(netlist.cells[cell][0])
    if function.startswith(('DFF', 'SDF')):
        return ('register', register_key(cell), pin)
    if function.startswith('ICG'):
        return ('gate', cell)
    if function == 'MACRO':
        return ('macro', cell, pin)
    return ('tie', function)


INSTANCE = re.compile(r'^\s*([A-Za-z]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((\s*\..*?)\);', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\((\\\S+ |[^()\s]*)\)')
BUS = re.compile(r'\.(\w+)\(\{([^}]*)\}\)')


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        self.nets = set()
        with open(path) as stream:
            text = stream.read()
        for line in text.splitlines():
            port = PORT.match(line)
            if port:
                kind, high, low, name = port.groups()
                bits = [name] if high is None else [f'{name}[{i}]' for i in range(int(low), int(high) + 1)]
                (self.inputs if kind == 'input' else self.outputs).update(bits)
        for master, name, body in INSTANCE.findall(text):
            pins = {pin: clean(net) for pin, net in CONNECTION.findall(body) if net}
            for pin, items in BUS.findall(body):
                bits = [clean(item) for item in items.split(',')]
                pins.update({f'{pin}[{len(bits) - 1 - index}]': net for index, net in enumerate(bits) if net})
            name = clean(name)
            self.cells[name] = (master, pins)
            for pin_name, net in pins.items():
                self.nets.add(net)
                if is_output(master, pin_name):
                    self.driver[net] = (name, pin_name)
                else:
                    self.loads[net].append((name, pin_name))
        self.registers = {}
        self.gates = {}
        for name, (master, pins) in self.cells.items():
            function = function_of(master) if MASTER.match(master) else master
            if function.startswith(('DFF', 'SDF')):
                self.registers[register_key(name)] = name
            elif function.startswith('ICG'):
                self.gates[name] = name
        self.memo = {}

    def structure(self, net):
        """Id of a net's structure."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = leaf
                stack.pop()
                continue
            cell, out_pin = self.driver[current]
            master, pins = self.cells[cell]
            inputs = sorted((pin, value) for pin, value in pins.items() if pin not in OUTPUT_PINS)
            missing = [value for pin, value in inputs if value not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            function = function_of(master)
            if function in TRANSPARENT:
                self.memo[current] = self.memo[inputs[0][1]]
            else:
                self.memo[current] = intern((function, out_pin) + tuple((pin, self.memo[value]) for pin, value in inputs))
            stack.pop()
        return self.memo[net]

    def leaf(self, net):
        if net in self.inputs:
            return intern(('PORT', net))
        if net not in self.driver:
            return intern(('UNDRIVEN', net))
        cell, pin = self.driver[net]
        master, _ = self.cells[cell]
        function = function_of(master)
        if function.startswith(('DFF', 'SDF')):
            return intern(('REG', register_key(cell), pin))
        if function.startswith('ICG'):
            return intern(('ICG', cell))
        if function.startswith('TIE'):
            return intern((function,))
        if function == 'MACRO':
            return intern(('MACRO', cell, pin))
        return None

    def endpoints(self):
        """Endpoint -> net: registers' D and CLK, gates' ENA and CLK, output ports."""
        result = {}
        for key, name in self.registers.items():
            pins = self.cells[name][1]
            result[('D', key)] = pins.get('D')
            result[('CLK', key)] = pins.get('CLK')
        for name in self.gates:
            pins = self.cells[name][1]
            result[('ENA', name)] = pins.get('ENA')
            result[('CLK', name)] = pins.get('CLK')
        for port in self.outputs:
            result[('PORT', port)] = port
        for name, (master, pins) in self.cells.items():
            if master in MACROS:
                for pin, net in pins.items():
                    if not is_output(master, pin):
                        result[('MACRO', f'{name} {pin}')] = net
        return result


def tcl_word(text):
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--release', required=True, help='synthesized netlist of the release')
    parser.add_argument('--patched', required=True, help='synthesized netlist of the patched RTL')
    parser.add_argument('--routed', required=True, help='netlist written from the routed database')
    parser.add_argument('--out', required=True, help='patch for the ECO script')
    parser.add_argument('--report', required=True, help='changed endpoints and cone sizes')
    parser.add_argument('--liberty', nargs='+', required=True, help='Liberty files with the cells\' functions')
    parser.add_argument('--macro-lef', nargs='*', default=[], help='LEF files of the macros, for their pin directions')
    parser.add_argument('--patterns', type=int, default=4096, help='random patterns for wide cones')
    parser.add_argument('--exhaustive', type=int, default=16, help='widest support that is tried exhaustively')
    parser.add_argument('--reuse-loads', type=int, default=100000,
                        help='most loads that a net of the routed netlist may have and still take the copies')
    parser.add_argument('--reuse-candidates', type=int, default=4,
                        help='routed nets of one signature and polarity that are tried for a node')
    parser.add_argument('--inverter', default='INVx1_ASAP7_75t_R', help='master of the inverters before inverse nets')
    parser.add_argument('--solver-script', required=True, help='SMT-LIB file of the wide cones, for the solver')
    args = parser.parse_args()

    read_macro_lefs(args.macro_lef)
    release = Netlist(args.release)
    patched = Netlist(args.patched)
    routed = Netlist(args.routed)

    # Endpoints whose function changed, new and dropped registers
    old_ends = release.endpoints()
    new_ends = patched.endpoints()
    changed = []
    added = []
    for end, net in sorted(new_ends.items()):
        if end not in old_ends:
            added.append(end)
            continue
        if net is None or old_ends[end] is None:
            if net != old_ends[end]:
                changed.append(end)
            continue
        if patched.structure(net) != release.structure(old_ends[end]):
            changed.append(end)
    # Registers that the patched RTL no longer has are removed with their
    # cones. Any other endpoint must stay.
    dropped = sorted(end for end in old_ends if end not in new_ends)
    gone = [end for end in dropped if end[0] not in ('D', 'CLK') or end[1] not in release.registers]
    if gone:
        raise SystemExit(f'eco_patch: endpoints of the release are gone: {gone[:5]}')
    dropped_registers = sorted({end[1] for end in dropped})
    # Every net has an id for its structure down to register outputs, ports
    # and tie cells, with sizes and thresholds left out and buffers seen
    # through, so two nets of one id carry one function. Endpoints of
    # another structure are simulated, and random patterns that
    # tell the two cones apart prove a change. Cones that agree are proved
    # equal over every pattern of their leaves where the leaves are few, and
    # by the SMT solver otherwise. An endpoint that neither proves equal
    # stays changed.
    functions = liberty_functions(args.liberty)
    generator = random.Random(1)
    mask = (1 << args.patterns) - 1
    patterns = {}

    def random_value(leaf):
        if leaf not in patterns:
            patterns[leaf] = generator.getrandbits(args.patterns)
        return patterns[leaf]

    old_value = simulate(release, functions, random_value, mask)
    new_value = simulate(patched, functions, random_value, mask)
    restructured = []
    proven = 0
    wide = []
    for end in changed:
        if end[0] == 'CLK' or old_value(old_ends[end]) != new_value(new_ends[end]):
            continue
        leaves = sorted(support(release, old_ends[end]) | support(patched, new_ends[end]))
        if len(leaves) > args.exhaustive:
            wide.append(end)
            continue
        if equal_exhaustively(release, old_ends[end], patched, new_ends[end], functions, leaves):
            proven += 1
            restructured.append(end)
    solved = prove_equal(release, patched, functions, [(old_ends[end], new_ends[end]) for end in wide],
                         args.solver_script)
    restructured += [end for end, equal in zip(wide, solved) if equal]
    changed = [end for end in changed if end not in restructured]
    clocks = [end for end in changed if end[0] == 'CLK']
    if clocks:
        raise SystemExit(f'eco_patch: clock pins changed, which the patch does not handle: {clocks[:5]}')
    for end in added:
        if end[0] not in ('D', 'CLK') or end[1] not in patched.registers:
            raise SystemExit(f'eco_patch: new endpoint {end} is not a register')

    # Nets of the routed database by structure. The repairs there pushed
    # inverters through some nets of synthesis and kept their names, so a
    # name alone does not tell a net's function.
    # Of the nets of one function, one before a chain of buffers is taken,
    # since the release put hold buffers on some paths that the copies
    # would otherwise wait for
    def behind_buffer(net):
        """Buffers and inverters between a net and the logic that drives it."""
        count = 0
        while net in routed.driver:
            master, pins = routed.cells[routed.driver[net][0]]
            if function_of(master) not in TRANSPARENT | {'INV'}:
                break
            count += 1
            net = pins['A']
        return count

    reusable = {}
    candidates = []
    for net in sorted(routed.nets, key=lambda net: (behind_buffer(net), net)):
        if net in routed.inputs or net in routed.outputs or net not in routed.driver:
            continue
        if len(routed.loads[net]) > args.reuse_loads:
            continue
        if function_of(routed.cells[routed.driver[net][0]][0]).startswith(('DFF', 'SDF', 'ICG', 'TIE', 'MACRO')):
            continue
        reusable.setdefault(routed.structure(net), net)
        candidates.append(net)

    # Nets of the routed database by function. A node of a copied cone
    # whose random patterns match those of a routed net, or their inverse,
    # is proved equal to it as the endpoints are, and then reads that net
    # (through a new inverter if inverse) instead of a copy of its cone.
    # Nets that carry a port's value or its inverse (buffered ports and the
    # clock roots) are left out, since ports are reached by name.
    routed_value = simulate(routed, functions, random_value, mask)
    port_values = set()
    for port in routed.inputs:
        port_values.update((random_value(routed.leaf(port)), random_value(routed.leaf(port)) ^ mask))
    by_value = defaultdict(list)
    for net in sorted(candidates, key=lambda net: (behind_buffer(net), len(routed.loads[net]), net)):
        value = routed_value(net)
        if value not in port_values:
            by_value[value].append(net)

    proved = {}
    rejected = set()
    proofs = defaultdict(int)
    solver_script = re.sub(r'(\.smt2)?$', '_reuse.smt2', args.solver_script, count=1)

    def leaf_or_reusable(net):
        if net in patched.inputs or net not in patched.driver:
            return True
        cell, _ = patched.driver[net]
        function = function_of(patched.cells[cell][0])
        return function.startswith(('DFF', 'SDF', 'ICG', 'TIE', 'MACRO')) or patched.structure(net) in reusable

    def match(net):
        """Routed net, and polarity, not yet shown unequal to a patched node, nearest its logic."""
        value = new_value(net)
        found = []
        for inverted in (False, True):
            for other in by_value.get(value ^ mask if inverted else value, [])[:args.reuse_candidates]:
                if (net, other, inverted) not in rejected:
                    found.append((behind_buffer(other) + inverted, len(routed.loads[other]), other, inverted))
                    break
        if not found:
            return None
        _, _, other, inverted = min(found)
        return (net, other, inverted)

    def pending_matches():
        """Matches that a walk down the cones would take and that are not proved yet."""
        pending = set()
        seen = set()
        stack = [new_ends[end] for end in sorted(set(changed) | {e for e in added if e[0] == 'D'})]
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if leaf_or_reusable(net):
                continue
            cell, _ = patched.driver[net]
            master, pins = patched.cells[cell]
            if function_of(master) in TRANSPARENT:
                stack.append(pins['A'])
                continue
            found = match(net)
            if found is not None and found not in proved:
                pending.add(found)
                continue
            if found is None:
                stack.extend(value for pin, value in pins.items() if pin not in OUTPUT_PINS)
        return sorted(pending)

    # Each round proves the matches that the walk takes and walks again below
    # those that fail. Every round settles each pending match for good, so
    # the rounds end.
    while True:
        pending = pending_matches()
        if not pending:
            break
        wide_matches = []
        for key in pending:
            net, other, inverted = key
            leaves = sorted(support(routed, other) | support(patched, net))
            if len(leaves) > args.exhaustive:
                wide_matches.append(key)
            elif equal_exhaustively(routed, other, patched, net, functions, leaves, inverted):
                proved[key] = True
                proofs['exhaustive'] += 1
            else:
                rejected.add(key)
                proofs['rejected'] += 1
        answers = prove_equal(routed, patched, functions, [(other, net) for net, other, _ in wide_matches],
                              solver_script, [inverted for _, _, inverted in wide_matches])
        for key, equal in zip(wide_matches, answers):
            if equal:
                proved[key] = True
                proofs['solver'] += 1
            else:
                rejected.add(key)
                proofs['rejected'] += 1

    lines = []
    report_siblings = []
    made = {}
    copied = []
    reused = set()
    reused_by_function = set()
    inverters = {}

    def reference(net):
        """Tcl word naming the database net that carries a patched net."""
        if net in made:
            return made[net]
        if net in patched.inputs:
            word = f'port {tcl_word(net)}'
        else:
            cell, pin = patched.driver[net]
            master, pins = patched.cells[cell]
            function = function_of(master)
            if function.startswith(('DFF', 'SDF')):
                word = f'register {tcl_word(register_key(cell))}'
            elif function == 'MACRO':
                word = f'pin {tcl_word(cell)} {tcl_word(pin)}'
            elif function in TRANSPARENT:
                word = reference(pins['A'])
            elif patched.structure(net) in reusable:
                word = f'net {tcl_word(reusable[patched.structure(net)])}'
                reused.add(word)
            elif function.startswith(('ICG', 'TIE')):
                raise SystemExit(f'eco_patch: cone reaches {cell} ({master}), which has no copy in the release')
            elif match(net) in proved:
                _, other, inverted = match(net)
                word = f'net {tcl_word(other)}'
                reused.add(word)
                reused_by_function.add(other)
                if inverted:
                    if other not in inverters:
                        index = len(copied)
                        copied.append(f'inverter of {other}')
                        lines.append(f'gate eco_cell_{index} {args.inverter} {{A {{{word}}}}} {{Y eco_net_{index}_Y}}')
                        inverters[other] = f'new eco_net_{index}_Y'
                    word = inverters[other]
            else:
                connections = []
                for input_pin, value in sorted(pins.items()):
                    if input_pin not in OUTPUT_PINS:
                        connections.append(f'{input_pin} {{{reference(value)}}}')
                index = len(copied)
                copied.append(cell)
                outputs = [p for p in pins if p in OUTPUT_PINS]
                for output in outputs:
                    made[pins[output]] = f'new eco_net_{index}_{output}'
                named = ' '.join(f'{output} eco_net_{index}_{output}' for output in outputs)
                lines.append(f'gate eco_cell_{index} {master} {{{" ".join(connections)}}} {{{named}}}')
                word = made[net]
        made[net] = word
        return word

    # New registers first, each beside a sibling of the release on the same
    # clock net: the one whose name shares the longest start with its own,
    # and of those the nearest bit
    def bit_of(name):
        match = re.search(r'\[(\d+)\]$', name)
        return int(match.group(1)) if match else 0

    def shared_start(first, second):
        length = 0
        while length < min(len(first), len(second)) and first[length] == second[length]:
            length += 1
        return length

    new_registers = sorted({end[1] for end in added})
    for key in new_registers:
        clock = patched.cells[patched.registers[key]][1].get('CLK')
        siblings = sorted((-shared_start(key, other), abs(bit_of(other) - bit_of(key)), other)
                          for other in release.registers
                          if other in patched.registers and patched.cells[patched.registers[other]][1].get('CLK') == clock)
        if not siblings:
            raise SystemExit(f'eco_patch: new register {key} shares its clock net with no register of the release')
        lines.append(f'register {tcl_word(patched.registers[key])} {tcl_word(release.registers[siblings[0][2]])}')
        report_siblings.append(f'{key} {siblings[0][2]}')

    for end in sorted(set(changed) | {e for e in added if e[0] == 'D'}):
        kind, name = end
        net = new_ends[end]
        word = reference(net)
        if kind == 'D':
            target = patched.registers[name] if name in new_registers else release.registers[name]
            lines.append(f'connect {tcl_word(target)} D {{{word}}}')
        elif kind == 'ENA':
            lines.append(f'connect {tcl_word(name)} ENA {{{word}}}')
        elif kind == 'MACRO':
            cell, pin = name.split(' ')
            lines.append(f'connect {tcl_word(cell)} {tcl_word(pin)} {{{word}}}')
        else:
            lines.append(f'output {tcl_word(name)} {{{word}}}')

    for key in dropped_registers:
        lines.append(f'drop {tcl_word(release.registers[key])}')

    with open(args.out, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')

    kinds = defaultdict(int)
    for kind, _ in changed:
        kinds[kind] += 1
    with open(args.report, 'w') as stream:
        stream.write(f'endpoints compared {len(old_ends)}\n')
        stream.write(f'restructured, equal on every pattern of their leaves {proven}\n')
        stream.write(f'restructured, proved equal by the solver {len(restructured) - proven}\n')
        stream.write(f'restructured, not proved equal and so copied {len(wide) - (len(restructured) - proven)}\n')
        stream.write(f'changed register inputs {kinds["D"]}\n')
        stream.write(f'changed clock gate enables {kinds["ENA"]}\n')
        stream.write(f'changed output ports {kinds["PORT"]}\n')
        stream.write(f'changed macro inputs {kinds["MACRO"]}\n')
        stream.write(f'new registers {len(new_registers)}\n')
        stream.write(f'registers removed {len(dropped_registers)}\n')
        stream.write(f'gates copied {len(copied)}\n')
        stream.write(f'release nets reused {len(reused)}\n')
        stream.write(f'release nets reused by function {len(reused_by_function)}\n')
        stream.write(f'inverters before reused nets {len(inverters)}\n')
        stream.write(f'reuse proved over every pattern of the leaves {proofs["exhaustive"]}\n')
        stream.write(f'reuse proved by the solver {proofs["solver"]}\n')
        stream.write(f'reuse candidates not proved and so copied {proofs["rejected"]}\n')
        stream.write('\nChanged endpoints\n')
        for kind, name in changed:
            stream.write(f'{kind} {name}\n')
        stream.write('\nRestructured endpoints taken as unchanged\n')
        for kind, name in restructured:
            stream.write(f'{kind} {name}\n')
        stream.write('\nRemoved registers\n')
        for key in dropped_registers:
            stream.write(f'{key}\n')
        stream.write('\nNew registers and their siblings\n')
        for line in report_siblings:
            stream.write(f'{line}\n')
    print(open(args.report).read().split('\nChanged')[0])


if __name__ == '__main__':
    sys.exit(main())
