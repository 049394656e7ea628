"""Write a 220 um test layout for flow/metal_fill.py: a seal ring on 39/0 and
900 random route stubs of 0.3 um on each of Metal2 to Metal5, seed 3.
With --plant, a fill shape of 10 x 1.2 um on Metal3's fill datatype too,
which the fill check must report.
Usage: python make_layout.py OUT.gds [--plant]"""
import random
import sys

import klayout.db as db

random.seed(3)
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell('csw_chip')
seal = layout.layer(39, 0)
top.shapes(seal).insert(db.Region(db.DBox(0, 0, 220, 220).to_itype(layout.dbu))
                        - db.Region(db.DBox(10, 10, 210, 210).to_itype(layout.dbu)))
for number in (10, 30, 50, 67):
    metal = layout.layer(number, 0)
    for _ in range(900):
        x, y = random.uniform(10, 205), random.uniform(10, 205)
        if random.random() < 0.5:
            top.shapes(metal).insert(db.DBox(x, y, x + random.uniform(5, 40), y + 0.3))
        else:
            top.shapes(metal).insert(db.DBox(x, y, x + 0.3, y + random.uniform(5, 40)))
if '--plant' in sys.argv[2:]:
    top.shapes(layout.layer(30, 22)).insert(db.DBox(100.0, 100.0, 110.0, 101.2))
layout.write(sys.argv[1])
