#!/usr/bin/env python3
"""Antenna markers of the kit's deck made stricter: list them, or write commands for eco/functional.tcl.

A marked gate in a standard cell is written as an eco_antenna_box command. A marked
gate inside a macro is traced in the GDS through the macro's own polysilicon, Metal1
and Metal2 to the pin label that it reaches, and written as an eco_antenna_pin command
with that pin's name, since the routed database knows the macro only by its pins.
"""
import argparse
import sys
import xml.etree.ElementTree as tree

# GDS layers of the kit: (layer, datatype)
ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)
PIN_TEXTS = [(8, 25), (10, 25)]


def fail(message):
    print(f'antenna_markers: FAIL {message}')
    sys.exit(1)


def read_markers(report):
    try:
        root = tree.parse(report).getroot()
    except (OSError, tree.ParseError) as error:
        fail(f'cannot read {report}: {error}')
    categories = root.find('categories')
    items = root.find('items')
    if categories is None or items is None:
        fail(f'{report} has no categories or items')
    boxes = []
    for item in items.findall('item'):
        category = item.findtext('category', '').strip("'")
        values = item.find('values')
        if values is None:
            fail(f'{report}: marker of {category} without values')
        for value in values.findall('value'):
            text = value.text or ''
            if not text.startswith(('polygon:', 'box:')):
                continue
            try:
                points = [tuple(float(v) for v in pair.split(',')) for pair in
                          text.split(':', 1)[1].strip('() ').replace(';', ' ').split()]
            except ValueError:
                fail(f'{report}: unparsed marker shape {text}')
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            boxes.append((category, min(xs), min(ys), max(xs), max(ys)))
    return boxes


class Layout:
    """The GDS, for the macros that hold a marked gate."""

    def __init__(self, path):
        import klayout.db as db
        self.db = db
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            fail(f'cannot read {path}: {error}')
        self.top = self.layout.top_cell()
        self.dbu = self.layout.dbu

    def box(self, x0, y0, x1, y1):
        return self.db.Box(round(x0 / self.dbu), round(y0 / self.dbu), round(x1 / self.dbu), round(y1 / self.dbu))

    def macro_at(self, box):
        """The instance of a cell other than a standard cell whose outline holds the box."""
        for inst in self.top.each_inst():
            name = inst.cell.name
            if name.startswith('sg13g2_'):
                continue
            if inst.bbox().contains(box.p1) and inst.bbox().contains(box.p2):
                return inst
        return None

    def region(self, layer, window):
        index = self.layout.find_layer(*layer)
        if index is None:
            fail(f'the GDS has no layer {layer[0]}/{layer[1]}')
        region = self.db.Region(self.top.begin_shapes_rec_touching(index, window))
        region.merge()
        return region & self.db.Region(window)

    def pin_of(self, inst, box):
        """The pin label that the marked gate's polysilicon, Metal1 and Metal2 reach in the macro."""
        window = inst.bbox()
        layers = {name: self.region(layer, window) for name, layer in
                  (('activ', ACTIV), ('poly', GATPOLY), ('cont', CONT), ('m1', METAL1), ('via1', VIA1), ('m2', METAL2))}
        gate = layers['poly'] & layers['activ']
        seed = gate.interacting(self.db.Region(box))
        if seed.is_empty():
            fail(f'no gate under the marker at {self.um(box)}')
        poly = layers['poly'].interacting(seed)
        m1 = self.db.Region()
        m2 = self.db.Region()
        for _ in range(200):
            cont = layers['cont'].interacting(poly) + layers['cont'].interacting(m1)
            m1_next = layers['m1'].interacting(cont) + layers['m1'].interacting(layers['via1'].interacting(m2))
            m1_next.merge()
            m2_next = layers['m2'].interacting(layers['via1'].interacting(m1_next)) + m2
            m2_next.merge()
            poly_next = layers['poly'].interacting(layers['cont'].interacting(m1_next)
                                                   .not_interacting(layers['activ'] - layers['poly'])) + poly
            poly_next.merge()
            if (m1_next.count(), m2_next.count(), poly_next.count()) == (m1.count(), m2.count(), poly.count()) and \
                    m1_next.area() == m1.area() and m2_next.area() == m2.area():
                break
            m1, m2, poly = m1_next, m2_next, poly_next
        else:
            fail(f'the trace from the marker at {self.um(box)} did not settle')
        labels = set()
        for layer, metal in zip(PIN_TEXTS, (m1, m2)):
            index = self.layout.find_layer(*layer)
            if index is None:
                continue
            # Only the labels of the macro's own cell name its pins, not those of its parts
            for shape in inst.cell.shapes(index).each():
                if shape.is_text():
                    text = shape.text.transformed(inst.trans)
                    point = self.db.Region(self.db.Box(text.x - 1, text.y - 1, text.x + 1, text.y + 1))
                    if not metal.interacting(point).is_empty():
                        labels.add(text.string)
        if len(labels) != 1:
            fail(f'the marked gate at {self.um(box)} in {inst.cell.name} reaches the pins {sorted(labels) or "none"}')
        label = labels.pop()
        return label.replace('<', '[').replace('>', ']')

    def um(self, box):
        return f'({box.left * self.dbu:.3f}, {box.bottom * self.dbu:.3f}) to ({box.right * self.dbu:.3f}, {box.top * self.dbu:.3f}) um'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('report', help='marker database of the stricter deck')
    parser.add_argument('--tcl', help='write the commands for eco/functional.tcl')
    parser.add_argument('--gds', help='the layout that the deck read, to trace gates inside macros (needed with --tcl)')
    parser.add_argument('--none', action='store_true', help='fail on any marker')
    args = parser.parse_args()

    boxes = read_markers(args.report)
    for category, x0, y0, x1, y1 in boxes:
        print(f'{category} gates at ({x0:.1f}, {y0:.1f}) to ({x1:.1f}, {y1:.1f}) um')
    print(f'antenna_markers: {len(boxes)} markers in {args.report}')

    if args.tcl:
        if not args.gds:
            fail('--tcl needs --gds')
        layout = Layout(args.gds)
        lines = []
        for x0, y0, x1, y1 in sorted(set(box[1:] for box in boxes)):
            box = layout.box(x0, y0, x1, y1)
            inst = layout.macro_at(box)
            if inst is None:
                lines.append(f'eco_antenna_box {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}')
                continue
            pin = layout.pin_of(inst, box)
            print(f'marked gate at ({x0:.1f}, {y0:.1f}) um in {inst.cell.name}: pin {pin}')
            lines.append(f'eco_antenna_pin {{{pin}}} {(x0 + x1) / 2:.3f} {(y0 + y1) / 2:.3f}')
        with open(args.tcl, 'w') as out:
            out.write('# Generated by eco/antenna_markers.py from the stricter antenna deck and the layout it read\n')
            for line in lines:
                out.write(line + '\n')
    if args.none and boxes:
        fail('the stricter deck marks the layout')


if __name__ == '__main__':
    main()
