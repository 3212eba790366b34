#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

CORNERS = {  # nominal voltage and temperature of each corner's standard cells
    "slow": (1.08, 125.0),
    "fast": (1.32, -40.0),
    "typ": (1.20, 25.0),
}

# Arcs every view of a mode must have: ports, related pin and timing types.
# Every matching port needs at least one arc of each listed type.
ARCS = {
    "line_a": [("smp_*", "core_clk", {"setup_rising", "hold_rising"}),
               ("frm_*", "line_ref_a", {"rising_edge"}),
               ("line_clk_out", "line_ref_a", {"rising_edge"})],
    "line_b": [("smp_*", "core_clk", {"setup_rising", "hold_rising"}),
               ("frm_*", "line_ref_b", {"rising_edge"}),
               ("line_clk_out", "line_ref_b", {"rising_edge"})],
    "shift": [("scan_in*", "scan_clk", {"setup_rising", "hold_rising"}),
              ("scan_out*", "scan_clk", {"rising_edge"}),
              ("line_clk_out", "scan_clk", {"rising_edge"})],
}
# Clock ports whose insertion delay every view of a mode must give
CLOCK_TREES = {"line_a": ["core_clk", "line_ref_a"], "line_b": ["core_clk", "line_ref_b"], "shift": ["scan_clk"]}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


class Unparsed(Exception):
    pass


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    low, high = sorted((int(msb), int(lsb)))
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


# LEF
LEF_LINES = [r"VERSION [\d.]+ ;", r'BUSBITCHARS "\[\]" ;', r'DIVIDERCHAR "/" ;', r"UNITS", r"DATABASE MICRONS \d+ ;",
             r"END UNITS", r"MACRO \S+", r"FOREIGN \S+ [-\d.]+ [-\d.]+ ;", r"CLASS BLOCK ;", r"ORIGIN [-\d.]+ [-\d.]+ ;",
             r"SYMMETRY [XYR90 ]+;", r"SIZE [\d.]+ BY [\d.]+ ;", r"PIN \S+", r"DIRECTION (INPUT|OUTPUT|INOUT) ;",
             r"USE (SIGNAL|CLOCK|POWER|GROUND) ;", r"SHAPE \w+ ;", r"PORT", r"LAYER \w+ ;",
             r"RECT( [-\d.]+){4} ;", r"END( \S+)?", r"OBS", r"END LIBRARY",
             r"ANTENNA(GATE|DIFF)AREA [\d.]+ ;", r"ANTENNAMODEL OXIDE1 ;"]
LEF_LINE = re.compile("|".join(f"(?:{line})" for line in LEF_LINES))


def read_lef(path):
    pins, supplies, antennas, pin, macros = {}, {}, {}, None, []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = " ".join(line.split())
        if not text or text.startswith("#"):
            continue
        if not LEF_LINE.fullmatch(text):
            raise Unparsed(f"{path}:{number}: {text}")
        words = text.split()
        if words[0] == "MACRO":
            macros.append(words[1])
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = None
        elif words[0] == "DIRECTION" and pin:
            pins[pin] = words[1].lower()
        elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
            supplies[pin] = pins.pop(pin)
        elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and pin:
            kind = "gate" if words[0] == "ANTENNAGATEAREA" else "diffusion"
            if kind in antennas.setdefault(pin, {}):
                raise Unparsed(f"{path}:{number}: second {words[0]} on {pin}")
            antennas[pin][kind] = float(words[1])
        elif words[0] == "END" and len(words) == 2 and words[1] == pin:
            pin = None
    if macros != ["dftx"]:
        raise Unparsed(f"{path}: macros {macros}, expected only dftx")
    return pins, supplies, antennas


# ANTENNA AREAS
# Each pin's gate and diffusion area in the cell LEFs, OXIDE1 only, as the
# database keeps it. A pin that lists several layers counts its largest value.
def read_cell_antennas(paths):
    cells, macro, pin, model = {}, None, None, "OXIDE1"
    for path in paths:
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = cells.setdefault(words[1], {}), None
            elif words[0] == "PIN" and macro is not None:
                pin, model = words[1], "OXIDE1"
                macro[pin] = {"gate": 0.0, "diffusion": 0.0}
            elif words[0] == "END" and words[1:] == [pin]:
                pin = None
            elif pin is None:
                continue
            elif words[0] == "ANTENNAMODEL":
                model = words[1]
            elif words[0] == "ANTENNAGATEAREA" and model == "OXIDE1":
                macro[pin]["gate"] = max(macro[pin]["gate"], float(words[1]))
            elif words[0] == "ANTENNADIFFAREA":
                macro[pin]["diffusion"] = max(macro[pin]["diffusion"], float(words[1]))
    return cells


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|[^()]*?)\s*\)")


def connections(text):
    """Pin and net of each connection, a bus of nets (MSB first, LSB 0) taken bit by bit."""
    for pin, net in CONNECTION.findall(text):
        if net.startswith("{"):
            nets = [bit.strip() for bit in net[1:-1].split(",")]
            for index, bit in enumerate(nets):
                yield f"{pin}[{len(nets) - 1 - index}]", bit
        else:
            yield pin, net


def expected_antennas(path, ports, cells):
    """Gate and diffusion area that the netlist puts behind each port bit."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.DOTALL)
    for target, source in re.findall(r"\bassign\s+(\S+)\s*=\s*([^;]+);", text):
        if target.lstrip("\\") in ports or source.strip().lstrip("\\") in ports:
            raise Unparsed(f"{path}: port bit joined by 'assign {target} = {source.strip()}'")
    areas = {port: {"gate": 0.0, "diffusion": 0.0} for port in ports}
    body = text[re.search(r"\bmodule\s+dftx\b", text).end():]
    for master, name, body_text in INSTANCE.findall(body):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        for pin, net in connections(body_text):
            net = net.lstrip("\\").strip()
            if net not in areas:
                continue
            if master not in cells or pin not in cells[master]:
                raise Unparsed(f"{path}: {master} {name}: no pin {pin} in the cell LEFs")
            for kind in ("gate", "diffusion"):
                areas[net][kind] += cells[master][pin][kind]
    return areas


def check_antennas(name, pins, antennas, expected):
    for pin in sorted(pins):
        found, wanted = antennas.get(pin, {}), expected[pin]
        if wanted["gate"] == 0 and wanted["diffusion"] == 0:
            fail(f"{name}: {pin} reaches no cell pin in the netlist")
            continue
        if pins[pin] == "input" and wanted["gate"] == 0:
            fail(f"{name}: input {pin} reaches no gate in the netlist")
        if pins[pin] == "output" and wanted["diffusion"] == 0:
            fail(f"{name}: output {pin} has no driver in the netlist")
        for kind, keyword in (("gate", "ANTENNAGATEAREA"), ("diffusion", "ANTENNADIFFAREA")):
            if wanted[kind] == 0 and kind in found:
                fail(f"{name}: {pin} has {keyword} {found[kind]}, but the netlist gives it no {kind} area")
            elif wanted[kind] > 0 and kind not in found:
                fail(f"{name}: {pin} has no {keyword}, the netlist gives it {wanted[kind]:.5f} um2")
            elif wanted[kind] > 0 and abs(found[kind] - wanted[kind]) > 1e-4:
                fail(f"{name}: {pin} has {keyword} {found[kind]}, the netlist gives it {wanted[kind]:.5f} um2")


# LIBERTY
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n'
                           r'|(?P<group>[\w.]+)\s*\((?P<group_args>[^)]*)\)\s*\{'
                           r'|(?P<complex>[\w.]+)\s*\((?P<complex_args>[^)]*)\)\s*;'
                           r'|(?P<simple>[\w.]+)\s*:\s*(?P<value>"[^"]*"|[^;\s"]+)\s*;'
                           r'|(?P<close>\})', re.DOTALL)


def read_liberty(path):
    text = path.read_text()
    root = {"kind": "root", "name": "", "attributes": {}, "groups": []}
    stack, position = [root], 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            number = text.count("\n", 0, position) + 1
            raise Unparsed(f"{path}:{number}: {text[position:].splitlines()[0]}")
        position = match.end()
        if match.group("group"):
            group = {"kind": match.group("group"), "name": match.group("group_args").strip().strip('"'),
                     "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group("complex"):
            stack[-1]["attributes"].setdefault(match.group("complex"), []).append(match.group("complex_args"))
        elif match.group("simple"):
            stack[-1]["attributes"][match.group("simple")] = match.group("value").strip('"')
        elif match.group("close"):
            if len(stack) == 1:
                raise Unparsed(f"{path}: unbalanced closing brace")
            stack.pop()
    if len(stack) != 1 or len(root["groups"]) != 1 or root["groups"][0]["kind"] != "library":
        raise Unparsed(f"{path}: not one complete library group")
    return root["groups"][0]


def liberty_ports(cell):
    pins, supplies, arcs = {}, [], []

    def add_pin(group, default_direction=None):
        pins[group["name"]] = group["attributes"].get("direction", default_direction)
        for timing in (g for g in group["groups"] if g["kind"] == "timing"):
            arcs.append((group["name"], timing["attributes"].get("related_pin"),
                         timing["attributes"].get("timing_type")))

    for group in cell["groups"]:
        if group["kind"] == "pin":
            add_pin(group)
        elif group["kind"] == "pg_pin":
            supplies.append(group["name"])
        elif group["kind"] == "bus":
            direction = group["attributes"].get("direction")
            for member in (g for g in group["groups"] if g["kind"] == "pin"):
                add_pin(member, direction)
    return pins, supplies, arcs


# VERILOG
DECLARATION = re.compile(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([\w\s,]+)")


def read_verilog(path, module="dftx"):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.DOTALL)
    match = re.search(rf"\bmodule\s+{module}\s*\(([^)]*)\)\s*;", text)
    if not match:
        raise Unparsed(f"{path}: no module {module} with a port list")
    header = [name.strip() for name in match.group(1).split(",")]
    body = text[match.end():text.index("endmodule", match.end())]
    pins, declared = {}, []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement.startswith(("input", "output", "inout")):
            continue
        found = DECLARATION.fullmatch(statement)
        if not found:
            raise Unparsed(f"{path}: port declaration '{statement}'")
        direction, msb, lsb, names = found.groups()
        for name in (n.strip() for n in names.split(",")):
            declared.append(name)
            for bit in expand(name, msb, lsb):
                pins[bit] = direction
    if sorted(declared) != sorted(header):
        raise Unparsed(f"{path}: port list {sorted(header)} against declarations {sorted(declared)}")
    return pins


# GDS
def read_gds_labels(path, top="dftx"):
    import klayout.db as db
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Unparsed(f"{path}: {error}")
    cell = layout.cell(top)
    if cell is None:
        raise Unparsed(f"{path}: no cell {top}")
    labels = set()
    for layer in layout.layer_indexes():
        for shape in cell.shapes(layer).each(db.Shapes.STexts):
            labels.add(shape.text.string)
    return labels


def compare(name, ports, reference, reference_name):
    for port in sorted(set(reference) - set(ports)):
        fail(f"{name}: no port {port} ({reference_name} has it)")
    for port in sorted(set(ports) - set(reference)):
        fail(f"{name}: port {port} is not in {reference_name}")
    for port in sorted(set(ports) & set(reference)):
        if ports[port] != reference[port]:
            fail(f"{name}: {port} is {ports[port]}, {reference_name} has {reference[port]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=Path)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--lef", type=Path, help="LEF to check in place of the views folder's")
    parser.add_argument("--liberty", type=Path, help="Liberty to check in place of the first mode and corner's")
    parser.add_argument("--no-gds", action="store_true", help="leave out the GDS labels")
    parser.add_argument("--cell-lefs", nargs="+", type=Path, required=True,
                        help="standard-cell and SRAM LEFs, for the antenna areas behind each pin")
    arguments = parser.parse_args()
    folder = arguments.views

    lef = arguments.lef or folder / "dftx.lef"
    libraries = {(mode, corner): folder / f"dftx_{mode}_{corner}.lib"
                 for mode in arguments.modes for corner in arguments.corners}
    if arguments.liberty:
        libraries[(arguments.modes[0], arguments.corners[0])] = arguments.liberty
    needed = [lef, folder / "dftx.v", folder / "dftx.gds", *libraries.values(),
              *(folder / f"dftx_{corner}.spef" for corner in arguments.corners),
              *(folder / f"dftx_{mode}.sdc" for mode in arguments.modes)]
    missing = [str(path) for path in needed if not path.is_file() or path.stat().st_size == 0]
    if missing:
        fail(f"missing or empty: {', '.join(missing)}")
        return 1

    try:
        netlist = read_verilog(folder / "dftx.v")
        lef_pins, lef_supplies, lef_antennas = read_lef(lef)
        antennas = expected_antennas(folder / "dftx.v", netlist, read_cell_antennas(arguments.cell_lefs))
    except Unparsed as error:
        fail(f"unparsed: {error}")
        return 1
    print(f"netlist: {len(netlist)} port bits, LEF: {len(lef_pins)} signal pins and supplies {sorted(lef_supplies)}")
    compare(f"LEF {lef}", lef_pins, netlist, "the netlist")
    if sorted(lef_supplies) != ["VDD", "VSS"] or any(d != "inout" for d in lef_supplies.values()):
        fail(f"LEF {lef}: supply pins {lef_supplies}, expected VDD and VSS, inout")

    # ANTENNA AREAS
    check_antennas(f"LEF {lef}", {pin: lef_pins[pin] for pin in set(lef_pins) & set(netlist)}, lef_antennas, antennas)
    for supply in sorted(set(lef_supplies) & set(lef_antennas)):
        fail(f"LEF {lef}: supply {supply} has antenna areas")
    print(f"LEF antenna areas: {sum('gate' in a for a in lef_antennas.values())} pins with gate area, "
          f"{sum('diffusion' in a for a in lef_antennas.values())} with diffusion area")

    for (mode, corner), path in libraries.items():
        try:
            library = read_liberty(path)
        except Unparsed as error:
            fail(f"unparsed: {error}")
            continue
        cells = [g for g in library["groups"] if g["kind"] == "cell"]
        if [c["name"] for c in cells] != ["dftx"]:
            fail(f"{path}: cells {[c['name'] for c in cells]}, expected only dftx")
            continue
        if library["name"] != f"dftx_{mode}_{corner}":
            fail(f"{path}: library {library['name']}, expected dftx_{mode}_{corner}")
        voltage, temperature = CORNERS[corner]
        attributes = library["attributes"]
        conditions = [g for g in library["groups"] if g["kind"] == "operating_conditions"]
        if abs(float(attributes.get("nom_voltage", "nan")) - voltage) > 1e-6 or \
                abs(float(attributes.get("nom_temperature", "nan")) - temperature) > 1e-6:
            fail(f"{path}: nominal {attributes.get('nom_voltage')} V, {attributes.get('nom_temperature')} C, "
                 f"expected {voltage} V, {temperature} C")
        if len(conditions) != 1 or abs(float(conditions[0]["attributes"].get("voltage", "nan")) - voltage) > 1e-6 \
                or attributes.get("default_operating_conditions") != conditions[0]["name"]:
            fail(f"{path}: operating conditions are not one default group at {voltage} V")
        pins, supplies, arcs = liberty_ports(cells[0])
        compare(str(path), pins, netlist, "the netlist")
        if sorted(supplies) != ["VDD", "VSS"]:
            fail(f"{path}: power pins {supplies}, expected VDD and VSS")
        for port, related, kind in arcs:
            if related is not None and pins.get(related) != "input":
                fail(f"{path}: {kind} arc on {port} is related to {related}, which is not an input")
        for pattern, related, types in ARCS[mode]:
            ports = [p for p in pins if fnmatch.fnmatchcase(p, pattern)]
            if not ports:
                fail(f"{path}: no port matches {pattern}")
            for port in ports:
                found = {kind for pin, pin_related, kind in arcs if pin == port and pin_related == related}
                for kind in sorted(types - found):
                    fail(f"{path}: no {kind} arc from {related} to {port}")
        for clock in CLOCK_TREES[mode]:
            found = {kind for pin, related, kind in arcs if pin == clock and related is None}
            if not {"min_clock_tree_path", "max_clock_tree_path"} <= found:
                fail(f"{path}: no clock tree path on {clock}")
        print(f"{path}: {len(pins)} ports, {len(arcs)} arcs, {attributes.get('nom_voltage')} V")

    # CONSTRAINTS
    # Each mode's file stands alone, with the clocks of its views
    for mode in arguments.modes:
        path = folder / f"dftx_{mode}.sdc"
        text = path.read_text()
        for line in (line.strip() for line in text.splitlines()):
            if re.match(r"source\b", line):
                fail(f"{path}: still sources a file ('{line}')")
        if not re.search(rf"^\s*set\s+::dftx_mode\s+{mode}\s*$", text, re.M):
            fail(f"{path}: does not set ::dftx_mode to {mode}")
        for clock in CLOCK_TREES[mode]:
            if not re.search(rf"^\s*create_clock\b.*\[get_ports {clock}\]", text, re.M):
                fail(f"{path}: no create_clock on port {clock}")

    if not arguments.no_gds:
        try:
            labels = read_gds_labels(folder / "dftx.gds")
        except Unparsed as error:
            fail(f"unparsed: {error}")
            labels = None
        if labels is not None:
            expected = set(lef_pins) | set(lef_supplies)
            for label in sorted(expected - labels):
                fail(f"GDS: no label {label}")
            for label in sorted(labels - expected):
                fail(f"GDS: label {label} is not a LEF pin")
            print(f"GDS: {len(labels)} labels in the top cell")

    if failures:
        print(f"views check: FAIL, {len(failures)} problems")
        return 1
    print(f"views check: PASS, {len(libraries)} Liberty views, LEF, netlist and GDS agree, "
          f"and the LEF's antenna areas match the netlist")
    return 0


if __name__ == "__main__":
    sys.exit(main())
