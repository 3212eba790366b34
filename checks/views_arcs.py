#!/usr/bin/env python3
"""Print the main arcs of the line_a Liberty views, as listed in the DFTX
integration notes (Liberty timing views).

Usage: views_arcs.py [VIEWS_DIR] [MODE]

Delay arcs are read at the first input slew of each table and at the output
port's own capacitance plus a 1 fF load, interpolated linearly between the load
points: a table's load axis counts the port's own net, which the view gives as
the port's capacitance and a timer adds to the chip's load. Setup and hold values are the
largest entry of each table over both edges. A view, a pin group or a table
that is missing stops the script with an error.
"""
import re
import sys
from pathlib import Path

LOAD_PF = 0.001


def groups(text, kind):
    """Yield (name, body) of every group 'kind (name) { body }' in text."""
    for match in re.finditer(r'\b%s\s*\(\s*"?([^")]*)"?\s*\)\s*\{' % kind, text):
        depth, start = 1, match.end()
        position = start
        while depth:
            brace = re.compile(r'[{}]').search(text, position)
            if brace is None:
                raise SystemExit('unbalanced braces after %s(%s)' % (kind, match.group(1)))
            depth += 1 if brace.group() == '{' else -1
            position = brace.end()
        yield match.group(1), text[start:position - 1]


def attribute(body, name):
    match = re.search(r'\b%s\s*:\s*"?([^";]*)"?\s*;' % name, body)
    return match.group(1).strip() if match else None


def numbers(body, name):
    match = re.search(r'\b%s\s*\(\s*"([^)]*)"\s*\)' % name, body)
    if match is None:
        return None
    return [float(value) for value in re.findall(r'-?[0-9.]+(?:e-?[0-9]+)?', match.group(1))]


def table(body, kind):
    """Values of the table group 'kind' as rows, with its two indexes."""
    found = list(groups(body, kind))
    if not found:
        return None
    values_text = re.search(r'values\s*\(([^;]*)\)\s*;', found[0][1], re.S)
    if values_text is None:
        raise SystemExit('table %s without values' % kind)
    rows = [[float(value) for value in re.findall(r'-?[0-9.]+(?:e-?[0-9]+)?', row)]
            for row in re.findall(r'"([^"]*)"', values_text.group(1))]
    return numbers(found[0][1], 'index_1'), numbers(found[0][1], 'index_2'), rows


def at_load(index_1, index_2, rows, load):
    """First row of a delay table, interpolated at the load. A table of one row
    has the load as its only index."""
    row = rows[0]
    if len(row) == 1:
        return row[0]
    if index_2 is None:
        index_2 = index_1
    for position in range(len(index_2) - 1):
        low, high = index_2[position], index_2[position + 1]
        if load <= high or position == len(index_2) - 2:
            return row[position] + (row[position + 1] - row[position]) * (load - low) / (high - low)
    return row[0]


def arcs(path):
    text = path.read_text()
    result = {}
    for pin, body in groups(text, 'pin'):
        own = attribute(body.split('timing', 1)[0], 'capacitance')
        for _, timing in groups(body, 'timing'):
            related = attribute(timing, 'related_pin')
            kind = attribute(timing, 'timing_type') or 'combinational'
            edges = attribute(timing, 'timing_sense')
            values = []
            for name in ('rise_constraint', 'fall_constraint', 'cell_rise', 'cell_fall'):
                found = table(timing, name)
                if found is None:
                    continue
                index_1, index_2, rows = found
                if name.endswith('constraint'):
                    values.append((name, max(max(row) for row in rows)))
                else:
                    if own is None:
                        raise SystemExit('%s: pin %s has a delay table but no capacitance' % (path, pin))
                    values.append((name, at_load(index_1, index_2, rows, float(own) + LOAD_PF)))
            result.setdefault((pin, related, kind), []).extend(values)
    return result


def pick(found, pin_pattern, related, kinds, tables, choose):
    values = [value for (pin, rel, kind), entries in found.items()
              if re.fullmatch(pin_pattern, pin) and rel == related and kind in kinds
              for name, value in entries if name in tables]
    if not values:
        raise SystemExit('no %s arc from %s to %s' % ('/'.join(kinds), related, pin_pattern))
    return choose(values)


def main():
    folder = Path(sys.argv[1] if len(sys.argv) > 1 else 'build/views')
    mode = sys.argv[2] if len(sys.argv) > 2 else 'line_a'
    reference = {'line_a': 'line_ref_a', 'line_b': 'line_ref_b'}[mode]
    columns = {}
    for corner in ('slow', 'typ', 'fast'):
        path = folder / ('dftx_%s_%s.lib' % (mode, corner))
        if not path.exists():
            raise SystemExit('missing view %s' % path)
        found = arcs(path)
        delays = ('cell_rise', 'cell_fall')
        constraints = ('rise_constraint', 'fall_constraint')
        columns[corner] = [
            '%.3f' % pick(found, r'smp_.*', 'core_clk', ('setup_rising',), constraints, max),
            '%.3f' % pick(found, r'smp_.*', 'core_clk', ('hold_rising',), constraints, max),
            '%.3f / %.3f' % (pick(found, r'frm_.*', reference, ('rising_edge',), delays, min),
                             pick(found, r'frm_.*', reference, ('rising_edge',), delays, max)),
            '%.3f' % pick(found, 'line_clk_out', reference, ('rising_edge', 'combinational'), ('cell_rise',), max),
            '%.3f / %.3f' % (pick(found, 'core_clk', None, ('min_clock_tree_path',), delays, min),
                             pick(found, 'core_clk', None, ('max_clock_tree_path',), delays, max)),
        ]
    labels = ['smp_* setup to core_clk, worst', 'smp_* hold to core_clk, worst',
              '%s to frm_*, earliest / latest' % reference, '%s to line_clk_out, rising' % reference,
              'core_clk insertion, min / max']
    print('%-40s %-16s %-16s %-16s' % ('Arc (ns)', 'slow', 'typ', 'fast'))
    for row, label in enumerate(labels):
        print('%-40s %-16s %-16s %-16s' % (label, columns['slow'][row], columns['typ'][row], columns['fast'][row]))


if __name__ == '__main__':
    main()
