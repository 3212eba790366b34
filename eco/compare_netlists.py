#!/usr/bin/env python3
"""Find the logic that differs between two synthesized netlists of the block."""
import argparse
import json
import os
import subprocess
import sys
import itertools
import random
import re
import tempfile

KIT = os.path.join(os.environ.get('PDK_ROOT', '/nonexistent'), 'ihp-sg13g2', 'libs.ref')
LIBERTY = [f'{KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib',
           f'{KIT}/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib']
# Synthesis buffers are dropped, as the flow drops them at the floorplan
BUFFER_PREFIXES = ('sg13g2_buf_', 'sg13g2_dlygate')
# New registers of these masters are placed and stitched into a scan chain
FLOP_PREFIXES = ('sg13g2_dfrbpq_', 'sg13g2_dfrbp_')
STATE_PREFIXES = ('sg13g2_df', 'sg13g2_sdf', 'sg13g2_dlh', 'sg13g2_dll', 'sg13g2_lgcp', 'sg13g2_slgcp', 'RM_')


def fail(message):
    print(f'compare_netlists: FAIL {message}')
    sys.exit(1)


def read_netlist(path, folder):
    if not os.path.isfile(path):
        fail(f'missing netlist {path}')
    for lib in LIBERTY:
        if not os.path.isfile(lib):
            fail(f'missing Liberty {lib}')
    out = os.path.join(folder, f'{len(os.listdir(folder))}.json')
    script = ''.join(f'read_liberty -lib {lib}; ' for lib in LIBERTY) + f'read_verilog {path}; write_json {out}'
    result = subprocess.run(['yosys', '-q', '-p', script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(out):
        fail(f'yosys could not read {path}: {result.stderr.strip()[-400:]}')
    with open(out) as handle:
        data = json.load(handle)
    modules = [m for m in data['modules'].values() if not m.get('attributes', {}).get('blackbox')]
    if len(modules) != 1:
        fail(f'{path} holds {len(modules)} modules, not one flat one')
    return modules[0]


class Netlist:
    """Cells, the driver and loads of each bit, and the sinks that hold state or leave the block."""

    def __init__(self, module):
        self.cells = module['cells']
        self.driver = {}
        self.outputs = {}
        for name, port in module['ports'].items():
            bits = port['bits']
            for index, bit in enumerate(bits):
                label = f'{name}[{index}]' if len(bits) > 1 else name
                if port['direction'] == 'input':
                    self.driver[bit] = ('port', label)
                else:
                    self.outputs[label] = bit
        for name, cell in self.cells.items():
            directions = cell.get('port_directions')
            if not directions:
                fail(f'cell {name} of type {cell["type"]} has no pin directions')
            for pin, bits in cell['connections'].items():
                if directions[pin] == 'output':
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            if bit in self.driver:
                                fail(f'a bit of {name}/{pin} has two drivers')
                            self.driver[bit] = ('cell', name, pin, index)

    def holds_state(self, name):
        return self.cells[name]['type'].startswith(STATE_PREFIXES)

    def inputs(self, name):
        cell = self.cells[name]
        return [(pin, index, bit) for pin, bits in sorted(cell['connections'].items())
                if cell['port_directions'][pin] == 'input' for index, bit in enumerate(bits)]


def liberty_functions(path):
    """Output functions of the library's cells, as Python expressions over their input pins."""
    functions = {}
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith('cell ('):
                cell = text.split('(')[1].split(')')[0].strip().strip('"')
            elif text.startswith('pin (') and cell:
                pin = text.split('(')[1].split(')')[0].strip().strip('"')
            elif text.startswith('function :') and cell and pin:
                expression = text.split('"')[1]
                python = expression.replace('!', '~').replace('*', '&').replace('+', '|')
                functions.setdefault(cell, {})[pin] = python
    return functions


class Simulation:
    """Bit-parallel random simulation: every leaf gets the same random words in both netlists."""

    def __init__(self, functions, width, seed):
        self.functions = functions
        self.mask = (1 << width) - 1
        self.width = width
        self.seed = seed
        self.leaves = {}

    def leaf(self, item):
        if item not in self.leaves:
            if item == ('const', '0'):
                self.leaves[item] = 0
            elif item == ('const', '1'):
                self.leaves[item] = self.mask
            else:
                # Rounds after the first bias each leaf towards 0 or 1, by ANDing or ORing up to
                # five words, so that wide compares and rare counts are reached as well.
                generator = random.Random(f'{self.seed}/{item}')
                word = generator.getrandbits(self.width)
                depth = generator.randrange(6) if self.seed else 0
                towards_one = generator.random() < 0.5
                for _ in range(depth):
                    other = generator.getrandbits(self.width)
                    word = word | other if towards_one else word & other
                self.leaves[item] = word
        return self.leaves[item]

    def run(self, netlist):
        values = {}
        order = []
        seen = set()

        def source_value(bit):
            if isinstance(bit, str):
                return self.leaf(('const', bit))
            if bit in values:
                return values[bit]
            source = netlist.driver.get(bit)
            if source is None:
                return self.leaf(('undriven', bit))
            if source[0] == 'port':
                return self.leaf(('port', source[1]))
            return None

        for start in list(netlist.driver):
            stack = [start]
            while stack:
                bit = stack[-1]
                if bit in values:
                    stack.pop()
                    continue
                value = source_value(bit)
                if value is None:
                    _, name, pin, index = netlist.driver[bit]
                    if netlist.holds_state(name):
                        value = self.leaf(('state', name, pin, index))
                    else:
                        inputs = netlist.inputs(name)
                        pending = [b for _, _, b in inputs if isinstance(b, int) and b not in values
                                   and source_value(b) is None]
                        if pending:
                            stack.extend(pending)
                            continue
                        cell = netlist.cells[name]
                        expression = self.functions.get(cell['type'], {}).get(pin)
                        if expression is None:
                            fail(f'no function for {cell["type"]}/{pin}')
                        scope = {p: source_value(b) for p, _, b in inputs}
                        value = eval(expression, {}, scope) & self.mask
                values[bit] = value
                stack.pop()
        return values


def structure_signer(netlist, table):
    """A number for each bit that is equal for two bits only where their logic is the same
    gates on the same leaves (ports, state element outputs, constants), buffers skipped."""
    memo = {}

    def sign(bit):
        if isinstance(bit, str):
            return table.setdefault(('const', bit), len(table))
        if bit in memo:
            return memo[bit]
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            source = netlist.driver.get(top)
            if source is None:
                memo[top] = table.setdefault(('undriven', id(netlist), top), len(table))
            elif source[0] == 'port':
                memo[top] = table.setdefault(('port', source[1]), len(table))
            else:
                _, name, pin, index = source
                cell = netlist.cells[name]
                if netlist.holds_state(name):
                    memo[top] = table.setdefault(('state', name, pin, index), len(table))
                else:
                    inputs = netlist.inputs(name)
                    if cell['type'].startswith(BUFFER_PREFIXES):
                        inputs = [i for i in inputs if i[0] == 'A']
                    pending = [b for _, _, b in inputs if isinstance(b, int) and b not in memo]
                    if pending:
                        stack.extend(pending)
                        continue
                    keys = tuple((p, i, b if isinstance(b, str) else memo[b]) for p, i, b in inputs)
                    if cell['type'].startswith(BUFFER_PREFIXES):
                        memo[top] = keys[0][2] if isinstance(keys[0][2], int) else table.setdefault(('const', keys[0][2]), len(table))
                    else:
                        memo[top] = table.setdefault((cell['type'], pin, index, keys), len(table))
            stack.pop()
        return memo[bit]
    return sign


class Prover:
    """Proves the kept sinks equal with ABC's combinational equivalence check. Both
    netlists are cut at their state elements: each state element output is a shared
    input, matched by name, and each sink pin an output. Sinks that ABC finds different
    join the changed ones and the check runs again, until the rest is proved equal.
    A time-out, an unparsed answer or a crash stops the comparison."""

    def __init__(self, old, new, functions, folder, seconds):
        self.old, self.new = old, new
        self.functions = functions
        self.folder = folder
        self.seconds = seconds
        self.names = {}
        self.tables = {}

    def name(self, key):
        return self.names.setdefault(key, f'w{len(self.names)}')

    def table(self, cell_type, pin, pins):
        key = (cell_type, pin)
        if key not in self.tables:
            expression = self.functions.get(cell_type, {}).get(pin)
            if expression is None:
                fail(f'no function for {cell_type}/{pin}')
            rows = []
            for values in itertools.product((0, 1), repeat=len(pins)):
                if eval(expression, {}, dict(zip(pins, values))) & 1:
                    rows.append(''.join(map(str, values)) + ' 1')
            self.tables[key] = rows
        return self.tables[key]

    def body(self, netlist, tag, outputs):
        text = []
        queue = []
        seen = set()

        def net(bit):
            if isinstance(bit, str):
                if bit not in '01':
                    fail(f'a sink reads the undefined constant {bit}')
                return f'const{bit}'
            source = netlist.driver.get(bit)
            if source is None:
                return self.name(('undriven', tag, bit))
            if source[0] == 'port':
                return self.name(('port', source[1]))
            _, name, pin, index = source
            if netlist.holds_state(name):
                return self.name(('state', name, pin, index))
            if bit not in seen:
                seen.add(bit)
                queue.append(bit)
            return f'{tag}{bit}'

        for sink, bit in outputs:
            text.append(f'.names {net(bit)} {self.name(("sink",) + tuple(sink))}\n1 1\n')
        while queue:
            bit = queue.pop()
            _, name, pin, index = netlist.driver[bit]
            inputs = netlist.inputs(name)
            rows = self.table(netlist.cells[name]['type'], pin, [p for p, _, _ in inputs])
            text.append(f'.names {" ".join(net(b) for _, _, b in inputs)} {tag}{bit}\n' + ''.join(r + '\n' for r in rows))
        return text

    def check(self, kept):
        """Returns the kept sinks that ABC finds different, or an empty list once all are proved."""
        bodies = [self.body(self.old, 'a', [(sink, old_bit) for sink, _, old_bit in kept]),
                  self.body(self.new, 'b', [(sink, new_bit) for sink, new_bit, _ in kept])]
        leaves = sorted((value for key, value in self.names.items() if key[0] != 'sink'), key=lambda w: int(w[1:]))
        outputs = [self.name(('sink',) + tuple(sink)) for sink, _, _ in kept]
        paths = []
        for index, body in enumerate(bodies):
            path = os.path.join(self.folder, f'cut{index}.blif')
            with open(path, 'w') as out:
                out.write(f'.model cut\n.inputs {" ".join(leaves)}\n.outputs {" ".join(outputs)}\n')
                out.write('.names const0\n.names const1\n1\n')
                out.writelines(body)
                out.write('.end\n')
            paths.append(path)
        command = f'cec -T {self.seconds} -C 100000 {paths[0]} {paths[1]}'
        try:
            result = subprocess.run(['yosys-abc', '-c', command], capture_output=True, text=True,
                                    timeout=self.seconds + 300)
        except FileNotFoundError:
            fail('yosys-abc is not installed')
        except subprocess.TimeoutExpired:
            fail('the equivalence check of the kept sinks did not end')
        answer = result.stdout
        if result.returncode != 0:
            fail(f'yosys-abc stopped: {(result.stderr or answer).strip()[-400:]}')
        if 'Networks are equivalent' in answer:
            return []
        failed = re.search(r'Verification failed for at least \d+ outputs?:\s*([^\n]*)', answer)
        if 'NOT EQUIVALENT' not in answer or not failed:
            fail(f'the equivalence check of the kept sinks is undecided or unparsed: {answer.strip()[-400:]}')
        sinks = {self.name(('sink',) + tuple(sink)): sink for sink, _, _ in kept}
        found = [sinks[name] for name in failed.group(1).split() if name in sinks]
        if not found:
            fail(f'the equivalence check names no kept sink: {failed.group(0)}')
        return found


def database_name(name):
    return name.replace('[', '\\[').replace(']', '\\]')


def tcl_reference(ref):
    if 'new' in ref:
        return f'new {ref["new"]}'
    if 'state' in ref:
        name, pin, index = ref['state']
        if index:
            fail(f'state element {name} drives a bus pin {pin}')
        return f'state {{{database_name(name)}}} {pin}'
    if 'port' in ref:
        return f'port {{{ref["port"]}}}'
    if 'pin' in ref:
        return f'pin {{{database_name(ref["pin"][0])}}} {ref["pin"][1]}'
    return f'const {ref["const"]}'


def write_tcl(path, gates, flops, reconnected, removed):
    with open(path, 'w') as out:
        out.write('# Generated by eco/compare_netlists.py from the frozen and the patched netlist\n')
        for flop in flops:
            pins = ' '.join(f'{pin} {{{tcl_reference(ref)}}}' for pin, ref in sorted(flop['pins'].items()))
            out.write(f'eco_flop {{{database_name(flop["name"])}}} {flop["master"]} {{{database_name(flop["sibling"])}}} {{{pins}}}\n')
        for gate in gates:
            pins = ' '.join(f'{pin} {{{tcl_reference(ref)}}}' for pin, ref in sorted(gate['pins'].items()))
            out.write(f'eco_gate {gate["name"]} {gate["master"]} {{{pins}}}\n')
        for change in reconnected:
            sink = change['sink']
            if sink[0] == 'port':
                out.write(f'eco_port {{{sink[1]}}} {{{tcl_reference(change["net"])}}}\n')
            else:
                name, pin, index = sink
                if index:
                    fail(f'sink {name}/{pin} is a bus pin')
                out.write(f'eco_sink {{{database_name(name)}}} {pin} {{{tcl_reference(change["net"])}}}\n')
        for name in removed:
            out.write(f'eco_remove {{{database_name(name)}}}\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('frozen', help='netlist that the routed database was built from')
    parser.add_argument('patched', help='netlist of the patched RTL')
    parser.add_argument('--out', required=True, help='change list (JSON)')
    parser.add_argument('--tcl', required=True, help='the same changes as commands for eco/functional.tcl')
    parser.add_argument('--prefix', default='eco1_', help='prefix of new instance and net names')
    parser.add_argument('--rounds', type=int, default=32, help='rounds of 4,096 random patterns')
    parser.add_argument('--proof-seconds', type=int, default=900, help='time limit of each equivalence check')
    parser.add_argument('--proof-rounds', type=int, default=50, help='equivalence checks at most')
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as folder:
        old = Netlist(read_netlist(args.frozen, folder))
        new = Netlist(read_netlist(args.patched, folder))
    functions = liberty_functions(LIBERTY[0])

    # STATE ELEMENTS AND PORTS
    added_state = sorted(n for n in new.cells if new.holds_state(n) and n not in old.cells)
    removed_state = sorted(n for n in old.cells if old.holds_state(n) and n not in new.cells)
    for name in added_state:
        if not new.cells[name]['type'].startswith(FLOP_PREFIXES):
            fail(f'the patched netlist adds the state element {name} of {new.cells[name]["type"]}, which this ECO does not place')
    for name in new.cells:
        if new.holds_state(name) and name in old.cells and new.cells[name]['type'] != old.cells[name]['type']:
            fail(f'state element {name} changes type from {old.cells[name]["type"]} to {new.cells[name]["type"]}')
    if set(new.outputs) != set(old.outputs):
        fail('the ports differ')

    sinks = []
    for name in sorted(new.cells):
        if new.holds_state(name) and name not in old.cells:
            continue
        if new.holds_state(name):
            old_inputs = {(p, i): b for p, i, b in old.inputs(name)}
            for pin, index, bit in new.inputs(name):
                sinks.append(((name, pin, index), bit, old_inputs[(pin, index)]))
    for label in sorted(new.outputs):
        sinks.append((('port', label), new.outputs[label], old.outputs[label]))

    # CHANGED SINKS
    # A sink whose function differs in any random pattern takes its whole new fan-in cone.
    # Equal responses do not prove equal logic, so the ECO netlist is proved against the
    # patched netlist by the sign-off's equivalence check.
    changed = set()
    for round_index in range(args.rounds):
        simulation = Simulation(functions, 4096, round_index)
        old_values = simulation.run(old)
        new_values = simulation.run(new)

        def value(values, bit):
            return simulation.leaf(('const', bit)) if isinstance(bit, str) else values[bit]

        for sink, new_bit, old_bit in sinks:
            if value(new_values, new_bit) != value(old_values, old_bit):
                changed.add(sink)

    # KEPT SINKS, PROVED
    # Equal responses to random words do not prove equal logic (a register whose next
    # state differs only at one value of a wide sum passed 32 rounds), so every sink that
    # keeps its old cone is proved equal by ABC, and each one found different is changed.
    with tempfile.TemporaryDirectory() as folder:
        prover = Prover(old, new, functions, folder, args.proof_seconds)
        for attempt in range(args.proof_rounds):
            found = prover.check([s for s in sinks if s[0] not in changed])
            if not found:
                break
            for sink in found:
                print(f'compare_netlists: proof finds {sink[0]}{"/" + sink[1] if sink[0] != "port" else ""} changed, '
                      f'which the random words did not')
                changed.add(tuple(sink))
        else:
            fail(f'the kept sinks were not proved equal in {args.proof_rounds} rounds')
    print(f'compare_netlists: {len(sinks) - len(changed)} kept sink pins proved equal by ABC cec')

    # NEW GATES
    # The fan-in cones of the changed sinks in the patched netlist, down to state elements and ports.
    nets = {}
    added = {}

    def reference(bit):
        if isinstance(bit, str):
            return {'const': bit}
        source = new.driver.get(bit)
        if source is None:
            fail(f'an undriven bit reaches a changed sink')
        if source[0] == 'port':
            return {'port': source[1]}
        _, name, pin, index = source
        if new.holds_state(name):
            return {'state': [name, pin, index]}
        if new.cells[name]['type'].startswith(BUFFER_PREFIXES):
            return reference(new.cells[name]['connections']['A'][0])
        return {'new': nets.setdefault(bit, f'{args.prefix}net_{len(nets)}')}

    work = [bit for sink, bit, _ in sinks if sink in changed]
    for name in added_state:
        work.extend(b for pin, _, b in new.inputs(name) if pin != 'CLK')
    while work:
        bit = work.pop()
        if not isinstance(bit, int):
            continue
        source = new.driver.get(bit)
        if source is None or source[0] == 'port' or new.holds_state(source[1]) or source[1] in added:
            continue
        name = source[1]
        if not new.cells[name]['type'].startswith(BUFFER_PREFIXES):
            added[name] = None
        work.extend(b for _, _, b in new.inputs(name))

    gates = []
    for name in added:
        cell = new.cells[name]
        pins = {}
        for pin, bits in cell['connections'].items():
            if cell['port_directions'][pin] == 'output':
                pins[pin] = {'new': nets.setdefault(bits[0], f'{args.prefix}net_{len(nets)}')}
            else:
                pins[pin] = reference(bits[0])
        gates.append({'name': f'{args.prefix}{len(gates)}', 'synth_name': name, 'master': cell['type'], 'pins': pins})
    reconnected = [{'sink': list(sink), 'net': reference(bit)} for sink, bit, _ in sinks if sink in changed]

    # NEW REGISTERS
    # Each takes its clock from the start register of the same clock net whose name
    # shares the longest prefix with its own, which lies in the same unit.
    flops = []
    new_sign = structure_signer(new, {})

    def sibling_pin_equal(sibling, pin, bit):
        other = new.cells[sibling]['connections'].get(pin, [None])[0]
        if other is None:
            return False
        # the sibling's pin keeps its start net only where that net's logic is unchanged
        if (sibling, pin, 0) in changed:
            return False
        return new_sign(bit) == new_sign(other)

    for name in added_state:
        cell = new.cells[name]
        clock = cell['connections']['CLK'][0]
        siblings = [other for other in old.cells if old.holds_state(other) and other in new.cells
                    and new.cells[other]['type'].startswith(FLOP_PREFIXES)
                    and new.cells[other]['connections'].get('CLK', [None])[0] == clock]
        if not siblings:
            fail(f'no start register shares the clock of {name}')
        sibling = max(siblings, key=lambda other: (len(os.path.commonprefix([name, other])), other))
        pins = {}
        for pin, bits in cell['connections'].items():
            if pin == 'CLK':
                continue
            if cell['port_directions'][pin] == 'output':
                pins[pin] = {'new': nets.setdefault(bits[0], f'{args.prefix}net_{len(nets)}')}
            elif sibling_pin_equal(sibling, pin, bits[0]):
                # the same logic as the sibling's pin, such as its reset, even where
                # synthesis duplicated it
                pins[pin] = {'pin': [sibling, pin]}
            else:
                pins[pin] = reference(bits[0])
        flops.append({'name': name, 'master': cell['type'], 'sibling': sibling, 'pins': pins})

    # DEAD OLD GATES
    # Old gates that only the changed sinks or removed state elements reached.
    live = set()
    work = [old_bit for sink, _, old_bit in sinks if sink not in changed]
    while work:
        bit = work.pop()
        source = old.driver.get(bit) if isinstance(bit, int) else None
        if source is None or source[0] == 'port' or source[1] in live or old.holds_state(source[1]):
            continue
        live.add(source[1])
        work.extend(b for _, _, b in old.inputs(source[1]))
    removed = sorted(n for n in old.cells if not old.holds_state(n) and n not in live) + removed_state

    with open(args.out, 'w') as handle:
        json.dump({'changed_sinks': sorted(map(list, changed)), 'added': gates, 'flops': flops, 'reconnected': reconnected,
                   'removed': removed}, handle, indent=1)
    write_tcl(args.tcl, gates, flops, reconnected, removed)
    print(f'compare_netlists: {len(changed)} sink pins changed, {len(gates)} gates and {len(flops)} registers added, '
          f'{len(removed)} cells removed ({len(removed_state)} state elements), '
          f'of {len(old.cells)} cells in the frozen netlist')


if __name__ == '__main__':
    main()
