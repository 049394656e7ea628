#!/usr/bin/env python3
"""Check the metal fill shapes of a GDS against the kit's fill rules.

Usage: check_fill_shapes.py GDS [TOP]

On the fill datatype (22) of Metal2 to Metal5, after merging: no shape
whose bounding box is over 5 um on its larger side (MxFil.a2), no spacing
under 0.42 um (MxFil.b) and no width under 1 um (MxFil.a1). Prints one line
per layer and exits 1 on any shape over a rule, or when a layer has no fill.
"""
import sys

import klayout.db as db

if len(sys.argv) not in (2, 3):
    sys.exit(__doc__)
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell(sys.argv[2] if len(sys.argv) == 3 else 'csw_chip')
if top is None:
    sys.exit('no top cell')
failed = False
for name, number in (('Metal2', 10), ('Metal3', 30), ('Metal4', 50), ('Metal5', 67)):
    index = layout.find_layer(number, 22)
    region = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
    region.merge()
    if region.is_empty():
        print(f'FAIL {name}: no fill')
        failed = True
        continue
    over = sum(1 for polygon in region.each()
               if max(polygon.bbox().width(), polygon.bbox().height()) * layout.dbu > 5.001)
    close = region.space_check(int(round(0.42 / layout.dbu))).count()
    narrow = region.width_check(int(round(1.0 / layout.dbu))).count()
    verdict = 'PASS' if not (over or close or narrow) else 'FAIL'
    failed |= verdict == 'FAIL'
    print(f'{verdict} {name}: {region.count()} fill shapes, {over} over 5 um, {close} spacings under 0.42 um, '
          f'{narrow} widths under 1 um')
print('FILL SHAPES ' + ('FAIL' if failed else 'PASS'))
sys.exit(1 if failed else 0)
