#!/usr/bin/env python3
"""Markers of the stricter antenna deck in a KLayout report database. Fails on any marker."""
import argparse
import sys
import xml.etree.ElementTree as tree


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('report', help='report database of the stricter deck')
    args = parser.parse_args()

    boxes = read_markers(args.report)
    for category, x0, y0, x1, y1 in boxes:
        print(f'{category} gates at ({x0:.1f}, {y0:.1f}) to ({x1:.1f}, {y1:.1f}) um')
    print(f'antenna_markers: {len(boxes)} markers in {args.report}')
    if boxes:
        fail('the stricter deck marks the layout')


if __name__ == '__main__':
    main()
