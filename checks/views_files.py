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
def liberty(arguments):
    text = Path(arguments.input).read_text()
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
command.set_defaults(run=liberty)
arguments = parser.parse_args()
arguments.run(arguments)
