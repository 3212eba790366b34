#!/usr/bin/env python3
"""Write a GDS that breaks the Metal1 antenna rule, the bad input on which the
stricter antenna deck of the run records is seen to fail.

One sg13g2_inv_1 whose input pin (gate area 0.2418 um2 in the kit's LEF) meets
a 400 um Metal1 strip (about 132 um2, a ratio near 550 against 200) and no
diffusion or diode. The kit's standard cell GDS is read from PDK_ROOT.

Usage: flow_antenna_bad.py OUTPUT.gds
"""
import os
import sys

import klayout.db as db

METAL1 = (8, 0)


def main():
    cells = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'),
                         'ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds')
    layout = db.Layout()
    layout.read(cells)
    inverter = layout.cell('sg13g2_inv_1')
    if inverter is None:
        raise SystemExit('sg13g2_inv_1 not found in %s' % cells)
    top = layout.create_cell('antenna_bad')
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))
    metal1 = layout.layer(*METAL1)
    # The strip overlaps the A pin (0.31, 1.52)-(0.625, 1.85) and runs west.
    top.shapes(metal1).insert(db.DBox(-400.0, 1.52, 0.625, 1.85))
    layout.write(sys.argv[1], db.SaveLayoutOptions())


if __name__ == '__main__':
    main()
