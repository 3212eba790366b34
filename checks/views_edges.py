#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from views_check import Unparsed, read_liberty  # noqa: E402

TOLERANCE_NS = 0.010      # a delay table at the port's own capacitance against the flat delay
CLOCK_EDGES = {"rising_edge": "rise", "falling_edge": "fall"}
DELAY_TABLES = {"cell_rise": "rise", "cell_fall": "fall"}
CORNER_ORDER = ("slow", "typ", "fast")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def numbers(entries):
    return [float(word) for entry in entries for word in entry.replace('"', " ").replace(",", " ").split()]


def read_edges(path):
    if not path.is_file():
        raise Unparsed(f"missing {path}")
    edges = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 5 or words[2] not in ("rise", "fall") or words[3] not in ("rise", "fall"):
            raise Unparsed(f"{path}:{number}: {line}")
        edges[tuple(words[:4])] = float(words[4])
    if not edges:
        raise Unparsed(f"{path}: no clock-to-output edge")
    return edges


def delay_tables(path):
    """Each clock-to-output delay table by pin, related clock, clock edge and output edge."""
    library = read_liberty(path)
    templates = {group["name"]: group for group in library["groups"] if group["kind"] == "lu_table_template"}
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if len(cells) != 1:
        raise Unparsed(f"{path}: {len(cells)} cells")
    pins = []
    for group in cells[0]["groups"]:
        if group["kind"] == "pin":
            pins.append(group)
        elif group["kind"] == "bus":
            pins += [member for member in group["groups"] if member["kind"] == "pin"]
    tables = {}
    for pin in pins:
        for timing in (group for group in pin["groups"] if group["kind"] == "timing"):
            clock_edge = CLOCK_EDGES.get(timing["attributes"].get("timing_type"))
            if clock_edge is None:
                continue
            related = timing["attributes"].get("related_pin")
            for table in (group for group in timing["groups"] if group["kind"] in DELAY_TABLES):
                template = templates.get(table["name"], {"attributes": {}})
                if "index_2" in table["attributes"] or "variable_2" in template["attributes"]:
                    raise Unparsed(f"{path}: {pin['name']} {table['kind']} has a second axis")
                index = table["attributes"].get("index_1") or template["attributes"].get("index_1")
                values = table["attributes"].get("values")
                if not index or not values:
                    raise Unparsed(f"{path}: {pin['name']} {table['kind']} from {related} has no index or values")
                key = (pin["name"], related, clock_edge, DELAY_TABLES[table["kind"]])
                if key in tables:
                    raise Unparsed(f"{path}: second {table['kind']} of the {clock_edge} arc from {related} "
                                   f"on {pin['name']}")
                capacitance = pin["attributes"].get("capacitance")
                if capacitance is None:
                    raise Unparsed(f"{path}: {pin['name']} has a delay table but no capacitance")
                tables[key] = (numbers(index), numbers(values), numbers([capacitance])[0])
    return tables


def interpolate(index, values, load):
    """The table's delay at a load, linear between its two nearest points, as a timer reads it."""
    if len(index) < 2 or any(later <= earlier for earlier, later in zip(index, index[1:])):
        raise ValueError(f"load points {index} do not rise")
    upper = next((number for number, point in enumerate(index) if point >= load), len(index) - 1)
    upper = max(upper, 1)
    lower = upper - 1
    return values[lower] + (values[upper] - values[lower]) * (load - index[lower]) / (index[upper] - index[lower])


def describe(key):
    pin, related, clock_edge, output_edge = key
    kind = "rising_edge" if clock_edge == "rise" else "falling_edge"
    return f"{pin} {kind} from {related}, cell_{output_edge}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=Path)
    parser.add_argument("--flat", type=Path, required=True, help="work folder with each session's edges file")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--liberty", nargs=3, metavar=("MODE", "CORNER", "PATH"),
                        help="Liberty to check in place of that mode and corner's")
    arguments = parser.parse_args()

    delays = {}
    compared = 0
    for mode in arguments.modes:
        for corner in arguments.corners:
            path = arguments.views / f"dftx_{mode}_{corner}.lib"
            if arguments.liberty and arguments.liberty[:2] == [mode, corner]:
                path = Path(arguments.liberty[2])
            try:
                edges = read_edges(arguments.flat / f"edges_{mode}_{corner}.txt")
                tables = delay_tables(path)
            except (Unparsed, ValueError) as error:
                fail(f"cannot read the {mode} {corner} view: {error}")
                continue
            for key in sorted(set(tables) - set(edges)):
                fail(f"{path}: {describe(key)} has a table, but no path reaches that edge in flat timing")
            for key in sorted(set(edges) - set(tables)):
                fail(f"{path}: {describe(key)} has no table, flat timing gives {edges[key]:.4f} ns")
            # A table is indexed by the driver's whole load, the port's own net included,
            # which the view gives as the port's capacitance and a timer adds to the chip's
            # load. The views are written with the outputs unloaded, so a table read at that
            # capacitance stands for the session's flat delay, which was timed the same way.
            for key in sorted(set(tables) & set(edges)):
                index, values, capacitance = tables[key]
                if len(index) != len(values) or not values:
                    fail(f"{path}: {describe(key)}: {len(index)} load points against {len(values)} values")
                    continue
                try:
                    value = interpolate(index, values, capacitance)
                except ValueError as error:
                    fail(f"{path}: {describe(key)}: {error}")
                    continue
                delays.setdefault((mode,) + key, {})[corner] = value
                compared += 1
                difference = value - edges[key]
                if abs(difference) > TOLERANCE_NS:
                    fail(f"{path}: {describe(key)} is {value:.4f} ns at the port's {capacitance} pF, flat "
                         f"timing {edges[key]:.4f} ns ({difference * 1000:+.1f} ps)")
                if key[0] in ("line_clk_out", "frm_data[0]"):
                    print(f"{mode} {corner}: {describe(key)} {value:.4f} ns at the port's {capacitance} pF, "
                          f"flat {edges[key]:.4f} ns")

    # CORNER ORDER
    order = [corner for corner in CORNER_ORDER if corner in arguments.corners]
    for key, values in sorted(delays.items()):
        figures = [values[corner] for corner in order if corner in values]
        if len(figures) == len(order) and any(slower <= faster for slower, faster in zip(figures, figures[1:])):
            figures_text = ", ".join(f"{corner} {values[corner]:.4f}" for corner in order)
            fail(f"{key[0]} {describe(key[1:])}: {figures_text} ns, not {' > '.join(order)}")

    if failures:
        print(f"views_edges: FAIL, {len(failures)} problems")
        return 1
    tables = sum(len(values) for values in delays.values())
    print(f"views_edges: PASS, {tables} clock-to-output delay tables, each on an edge that a path reaches, in "
          f"corner order and within {TOLERANCE_NS * 1000:.0f} ps of flat timing at the port's own capacitance "
          f"({compared} compared)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
