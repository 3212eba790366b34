#!/usr/bin/env python3
"""What changed at the ports and in timing between two sets of the block's views.

Reads dftx.lef, dftx_MODE_CORNER.lib and dftx_MODE.sdc from two views folders
(a release and its successor) and writes a list for chip integration as
reStructuredText: the macro size, each pin's direction, use, shapes and antenna
areas, each pin's capacitance, and the worst value of each timing arc of every
mode and corner. With --no-port-changes it fails when the ports differ in any
way that an integration reads (shapes, direction, use, antenna areas, size).
"""
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from views_check import Unparsed, read_liberty  # noqa: E402

TIME_STEP_NS = 0.010      # arcs that moved by 10 ps or more are listed one by one
SMALL_STEP_NS = 0.001     # those that moved by 1 to 10 ps are counted
CAP_STEP = 0.0001         # pin capacitance below 0.1 fF of change is not listed


def read_lef_ports(path):
    """Size, and for each pin: direction, use, antenna areas and its shapes (layer, rect)."""
    if not path.is_file():
        raise Unparsed(f"missing {path}")
    size, pins, pin, layer, in_obs = None, {}, None, None, False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif key == "OBS":
            in_obs = True
        elif key == "PIN":
            pin = pins.setdefault(words[1], {"direction": None, "use": None, "antenna": {}, "shapes": []})
            layer = None
        elif pin is not None and key == "END" and words[1:] == [next(n for n, p in pins.items() if p is pin)]:
            pin = None
        elif key == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif pin is not None:
            if key == "DIRECTION":
                pin["direction"] = words[1]
            elif key == "USE":
                pin["use"] = words[1]
            elif key in ("ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA"):
                pin["antenna"].setdefault(key, []).append(float(words[1]))
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                if layer is None:
                    raise Unparsed(f"{path}:{number}: a pin shape with no layer")
                pin["shapes"].append((layer,) + tuple(round(float(w), 3) for w in words[1:5]))
    if size is None or not pins:
        raise Unparsed(f"{path}: no SIZE or no PIN")
    for name, pin in pins.items():
        pin["shapes"].sort()
    return size, pins


def table_worst(group):
    """The largest value of each table in a timing group, by table name."""
    worst = {}
    for table in group["groups"]:
        values = table["attributes"].get("values")
        if not values:
            continue
        numbers = [float(v) for text in values for v in text.replace('"', " ").replace(",", " ").replace("\\", " ").split()]
        if numbers:
            worst[table["kind"]] = max(numbers)
    return worst


def liberty_figures(path):
    """Pin capacitances and, for each arc (pin, related pin, type, table), its worst value."""
    if not path.is_file():
        raise Unparsed(f"missing {path}")
    library = read_liberty(path)
    cells = [g for g in library["groups"] if g["kind"] == "cell"]
    if len(cells) != 1:
        raise Unparsed(f"{path}: {len(cells)} cells")
    caps, arcs = {}, {}

    def visit(pin):
        if "capacitance" in pin["attributes"]:
            caps[pin["name"]] = float(pin["attributes"]["capacitance"])
        for timing in (g for g in pin["groups"] if g["kind"] == "timing"):
            key = (pin["name"], timing["attributes"].get("related_pin", "").strip('"'),
                   timing["attributes"].get("timing_type", "combinational").strip('"'))
            for table, value in table_worst(timing).items():
                arcs[key + (table,)] = max(value, arcs.get(key + (table,), value))

    for group in cells[0]["groups"]:
        if group["kind"] == "pin":
            visit(group)
        elif group["kind"] == "bus":
            for member in group["groups"]:
                if member["kind"] == "pin":
                    visit(member)
    return caps, arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", type=Path, help="views of the earlier release")
    parser.add_argument("after", type=Path, help="views of the later release")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--names", nargs=2, default=["before", "after"], help="the two releases' names")
    parser.add_argument("--title", default="Changes for chip integration")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--no-port-changes", action="store_true", help="fail if the ports differ")
    args = parser.parse_args()
    old_name, new_name = args.names
    lines = []
    problems = []
    try:
        old_size, old_pins = read_lef_ports(args.before / "dftx.lef")
        new_size, new_pins = read_lef_ports(args.after / "dftx.lef")
        figures = {}
        for mode in args.modes:
            for corner in args.corners:
                name = f"dftx_{mode}_{corner}.lib"
                figures[(mode, corner)] = (liberty_figures(args.before / name), liberty_figures(args.after / name))
        sdc = {}
        for mode in args.modes:
            name = f"dftx_{mode}.sdc"
            for folder in (args.before, args.after):
                if not (folder / name).is_file():
                    raise Unparsed(f"missing {folder / name}")
            sdc[mode] = ((args.before / name).read_text(), (args.after / name).read_text())
    except (Unparsed, ValueError, KeyError) as error:
        print(f"view_changes: FAIL cannot read the views: {error}")
        return 1

    title = args.title
    lines += [title, "=" * len(title), "",
              f"Generated by checks/view_changes.py from the views of {old_name} ({args.before}) and "
              f"{new_name} ({args.after}).", ""]

    # PORTS
    port_changes = []
    if old_size != new_size:
        port_changes.append(f"macro size {old_size[0]} x {old_size[1]} um became {new_size[0]} x {new_size[1]} um")
    for name in sorted(set(old_pins) | set(new_pins)):
        if name not in new_pins:
            port_changes.append(f"pin ``{name}`` removed")
            continue
        if name not in old_pins:
            port_changes.append(f"pin ``{name}`` added")
            continue
        old, new = old_pins[name], new_pins[name]
        for field in ("direction", "use"):
            if old[field] != new[field]:
                port_changes.append(f"``{name}`` {field} {old[field]} became {new[field]}")
        if old["shapes"] != new["shapes"]:
            port_changes.append(f"``{name}`` shapes changed ({len(old['shapes'])} before, {len(new['shapes'])} after)")
        if old["antenna"] != new["antenna"]:
            for key in sorted(set(old["antenna"]) | set(new["antenna"])):
                if old["antenna"].get(key) != new["antenna"].get(key):
                    port_changes.append(f"``{name}`` {key} {old['antenna'].get(key)} became {new['antenna'].get(key)}")
    lines += ["Ports", "-----", ""]
    if port_changes:
        lines += [f"- {change}" for change in port_changes]
    else:
        lines.append(f"None. The abstract's size ({new_size[0]} x {new_size[1]} um) and each of its {len(new_pins)} "
                     "pins (direction, use, shapes on each layer, antenna areas) are the same in both.")
    lines.append("")

    # CONSTRAINTS
    lines += ["Constraints", "-----------", ""]
    changed_sdc = [mode for mode, (old, new) in sdc.items() if old != new]
    if changed_sdc:
        lines += [f"- ``dftx_{mode}.sdc`` differs" for mode in changed_sdc]
    else:
        lines.append("None: the SDC of each mode (" + ", ".join(args.modes) + ") is the same file in both.")
    lines.append("")

    # PIN CAPACITANCE AND TIMING
    lines += ["Timing", "------", "",
              f"Pin capacitances that moved by 0.1 fF or more, and timing arcs whose largest table value moved by "
              f"10 ps or more, in each mode and corner's Liberty view (ns, pF). Positive means larger in {new_name}.", ""]
    small = {}
    rows = []
    unmatched = []
    for (mode, corner), ((old_caps, old_arcs), (new_caps, new_arcs)) in figures.items():
        for pin in sorted(set(old_caps) | set(new_caps)):
            if pin not in old_caps or pin not in new_caps:
                unmatched.append(f"{mode} {corner}: capacitance of {pin} only in one view")
                continue
            delta = new_caps[pin] - old_caps[pin]
            if abs(delta) >= CAP_STEP:
                rows.append((mode, corner, pin, "capacitance", "", old_caps[pin], new_caps[pin], delta))
        for key in sorted(set(old_arcs) | set(new_arcs)):
            if key not in old_arcs or key not in new_arcs:
                unmatched.append(f"{mode} {corner}: arc {' / '.join(key)} only in one view")
                continue
            delta = new_arcs[key] - old_arcs[key]
            if SMALL_STEP_NS <= abs(delta) < TIME_STEP_NS:
                count, largest = small.get((mode, corner), (0, 0.0))
                small[(mode, corner)] = (count + 1, max(largest, abs(delta)))
            if abs(delta) >= TIME_STEP_NS:
                pin, related, kind, table = key
                rows.append((mode, corner, pin, f"{kind} from {related}", table, old_arcs[key], new_arcs[key], delta))
    arcs_compared = sum(len(old_arcs) for (_, old_arcs), _ in figures.values())
    if rows:
        largest = {}
        for row in rows:
            pin = row[2]
            if pin not in largest or abs(row[7]) > abs(largest[pin][7]):
                largest[pin] = row
        lines += ["By pin, the largest change of each pin that moved:", ""]
        for pin, (mode, corner, _, arc, table, old, new, delta) in sorted(largest.items()):
            count = sum(1 for row in rows if row[2] == pin)
            lines.append(f"- ``{pin}``: {arc} ({table}), {mode} {corner}, {old:.4f} to {new:.4f} ({delta:+.4f}); "
                         f"{count} tables listed below")
        lines += ["", "Each table that moved by 10 ps or more:", ""]
        lines += [".. list-table::", "   :header-rows: 1", "",
                  "   * - mode", "     - corner", "     - pin", "     - arc", "     - table",
                  f"     - {old_name}", f"     - {new_name}", "     - change"]
        for mode, corner, pin, arc, table, old, new, delta in rows:
            lines += [f"   * - {mode}", f"     - {corner}", f"     - ``{pin}``", f"     - {arc}", f"     - {table}",
                      f"     - {old:.4f}", f"     - {new:.4f}", f"     - {delta:+.4f}"]
    else:
        lines.append(f"None of the {arcs_compared} arc tables moved by 10 ps or more.")
    lines.append("")
    if small:
        lines += [f"Arc tables that moved by 1 to 10 ps, of {arcs_compared} in all:", ""]
        lines += [f"- {mode} {corner}: {count}, the largest by {largest * 1000:.1f} ps"
                  for (mode, corner), (count, largest) in sorted(small.items())]
        lines.append("")
    if unmatched:
        lines += ["Arcs or pins in only one release:", ""] + [f"- {item}" for item in unmatched] + [""]
    args.out.write_text("\n".join(lines))
    print(f"view_changes: {len(port_changes)} port changes, {len(changed_sdc)} constraint files changed, "
          f"{len(rows)} timing figures moved by 10 ps or more, {sum(c for c, _ in small.values())} by 1 to 10 ps, {len(unmatched)} unmatched, of {arcs_compared} arc tables; written to {args.out}")
    if args.no_port_changes and (port_changes or unmatched):
        for change in port_changes + unmatched:
            print(f"view_changes: FAIL {change}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
