#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SOURCE = re.compile(r'^\s*source\s+(\S+)\s*$')
POWER_PIN = re.compile(r'^(\s*)pin\("(VDD|VSS)"\) \{\n\s*direction : input;\n\s*capacitance : [0-9.]+;\n\s*\}\n',
                       re.MULTILINE)
NOM_VOLTAGE = re.compile(r'^(\s*)nom_voltage\s*:\s*([0-9.]+);\n', re.MULTILINE)


def fail(message):
    sys.exit(f"views_files: {message}")


# FLAT SDC
def flatten(path, root, seen):
    if not path.is_file():
        fail(f"{path}: no such file")
    if path in seen:
        fail(f"{path} sources itself")
    lines = [f"# From {path}\n"]
    for line in path.read_text().splitlines(keepends=True):
        match = SOURCE.match(line)
        if match:
            lines += flatten(root / match.group(1), root, seen | {path})
            lines.append(f"# Back in {path}\n")
        elif re.match(r'^\s*source\b', line):
            fail(f"{path}: cannot follow '{line.strip()}'")
        else:
            lines.append(line)
    return lines


def sdc(arguments):
    mode = Path(arguments.mode_file)
    text = "".join(flatten(mode, Path(arguments.root), frozenset()))
    text = f"# Flattened from {mode} by checks/views_files.py\n" + text
    Path(arguments.output).write_text(text)


# LIBERTY POWER PINS
# write_timing_model lists the block's supply terminals as signal inputs. They
# become pg_pins with a voltage map, so that they match the netlist, which has
# no supply ports. The operating conditions are named after the corner.
# CLOCK TO OUTPUT TABLES
# write_timing_model writes a table for both output edges into every clock-to-output
# arc and fills one that no path reaches from a value it never set. Only the tables
# of the edges that the flat analysis lists are kept.
CLOCK_EDGES = {"rising_edge": "rise", "falling_edge": "fall"}
TABLE_EDGES = {"cell_rise": "rise", "rise_transition": "rise", "cell_fall": "fall", "fall_transition": "fall"}
GROUP_START = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{\s*$')


def read_edges(path):
    edges = {}
    if not Path(path).is_file():
        fail(f"{path}: no such file")
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 5 or words[2] not in ("rise", "fall") or words[3] not in ("rise", "fall"):
            fail(f"{path}:{number}: cannot read '{line}'")
        edges[tuple(words[:4])] = float(words[4])
    if not edges:
        fail(f"{path}: no clock-to-output edge")
    return edges


def group_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    fail(f"unbalanced group from line {start + 1}")


def keep_reached_tables(text, edges, name):
    lines = text.splitlines(keepends=True)
    output, pin, found, index = [], None, set(), 0
    while index < len(lines):
        line = lines[index]
        start = GROUP_START.match(line)
        if start and start.group(1) == "pin":
            pin = start.group(2).strip().strip('"')
        if not (start and start.group(1) == "timing"):
            output.append(line)
            index += 1
            continue
        end = group_end(lines, index)
        body = "".join(lines[index:end + 1])
        related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', body)
        kind = re.search(r'timing_type\s*:\s*(\w+)\s*;', body)
        clock_edge = CLOCK_EDGES.get(kind.group(1)) if kind else None
        if clock_edge is None or related is None:
            output += lines[index:end + 1]
            index = end + 1
            continue
        arc = (pin, related.group(1), clock_edge)
        found.add(arc)
        kept, dropped, inner = [lines[index]], [], index + 1
        while inner < end:
            table = GROUP_START.match(lines[inner])
            if table and table.group(1) in TABLE_EDGES:
                table_end = group_end(lines, inner)
                if arc + (TABLE_EDGES[table.group(1)],) in edges:
                    kept += lines[inner:table_end + 1]
                else:
                    dropped.append(table.group(1))
                inner = table_end + 1
            else:
                kept.append(lines[inner])
                inner += 1
        kept.append(lines[end])
        for output_edge in ("rise", "fall"):
            if arc + (output_edge,) in edges and f"cell_{output_edge}" not in "".join(kept):
                fail(f"{name}: {kind.group(1)} arc from {arc[1]} to {pin} has no cell_{output_edge}, "
                     "which a path reaches")
        if not any(f"cell_{edge}" in "".join(kept) for edge in ("rise", "fall")):
            fail(f"{name}: no path reaches {pin} from the {clock_edge} edge of {arc[1]}")
        if dropped:
            print(f"views_files: {name}: {pin} {kind.group(1)} from {arc[1]}: dropped {', '.join(dropped)}, "
                  "no path reaches that edge")
        output += kept
        index = end + 1
    for arc in sorted({edge[:3] for edge in edges} - found):
        fail(f"{name}: no {arc[2]} edge arc from {arc[1]} to {arc[0]}, which a path reaches")
    return "".join(output)


def liberty(arguments):
    text = Path(arguments.input).read_text()
    text = keep_reached_tables(text, read_edges(arguments.edges), arguments.input)
    voltage = NOM_VOLTAGE.search(text)
    if not voltage:
        fail(f"{arguments.input}: no nom_voltage")
    indent, volts = voltage.group(1), voltage.group(2)
    temperature = re.search(r'nom_temperature\s*:\s*(-?[0-9.]+);', text)
    process = re.search(r'nom_process\s*:\s*([0-9.]+);', text)
    if not temperature or not process:
        fail(f"{arguments.input}: no nom_temperature or nom_process")
    name = arguments.corner
    conditions = (f"{indent}voltage_map (VDD, {volts});\n{indent}voltage_map (VSS, 0.0);\n\n"
                  f"{indent}operating_conditions (\"{name}\") {{\n"
                  f"{indent}  process : {process.group(1)};\n"
                  f"{indent}  temperature : {temperature.group(1)};\n"
                  f"{indent}  voltage : {volts};\n{indent}}}\n"
                  f"{indent}default_operating_conditions : \"{name}\";\n")
    text = text[:voltage.end()] + conditions + text[voltage.end():]

    def pg_pin(match):
        kind = "primary_power" if match.group(2) == "VDD" else "primary_ground"
        pad = match.group(1)
        return (f'{pad}pg_pin("{match.group(2)}") {{\n{pad}  voltage_name : {match.group(2)};\n'
                f'{pad}  pg_type : {kind};\n{pad}}}\n')

    # The cell's area is written without its semicolon
    text, count = re.subn(r'^(\s*area : [0-9.]+) *$', r'\1;', text, flags=re.MULTILINE)
    if count != 1:
        fail(f"{arguments.input}: found {count} area lines without a semicolon, expected one")

    text, count = POWER_PIN.subn(pg_pin, text)
    if count != 2:
        fail(f"{arguments.input}: found {count} of the two supply pins")
    Path(arguments.output).write_text(text)


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("sdc")
command.add_argument("mode_file")
command.add_argument("output")
command.add_argument("--root", default=".", help="folder that source paths are relative to")
command.set_defaults(run=sdc)
command = commands.add_parser("liberty")
command.add_argument("input")
command.add_argument("output")
command.add_argument("--corner", required=True)
command.add_argument("--edges", required=True, help="clock-to-output edges that paths reach")
command.set_defaults(run=liberty)
arguments = parser.parse_args()
arguments.run(arguments)
