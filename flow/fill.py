"""Activ and GatPoly fill of csw_chip, in tiles between the cells."""
import sys

import klayout.db as db

gds_in, gds_out = sys.argv[1], sys.argv[2]
top_name = "csw_chip"

# Tile of 10 x 5 um with one Activ and one GatPoly filler
# Every filler keeps 1.15 um from the other kind and from the next tile, so
# the kit's 1.1 um spacings (AFil.c, GFil.d) and the widths of AFil.a and
# GFil.a hold across tile edges.
tile_width = 10.0
tile_height = 5.0
activ_box = db.DBox(0.0, 0.575, 4.0, 4.425)
gatpoly_box = db.DBox(5.15, 0.575, 8.85, 4.425)

# Cells keep 1.5 um of clearance, above the 1.0 and 1.1 um that the fillers
# need to the cells' NWell, Activ, GatPoly and Cont
clearance = 1.5

layout = db.Layout()
layout.read(gds_in)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"{gds_in} has no cell {top_name}")
dbu = layout.dbu
edge_seal = layout.layer(39, 0)
activ_filler = layout.layer(1, 22)
gatpoly_filler = layout.layer(5, 22)

# Fill inside the seal ring only, with the cells' clearance from it
# The ring's corners are stepped in Activ and pSD, and a GatPoly filler
# against the hole's edge came within 1.1 um of one (GFil.d).
seal = db.Region(top.begin_shapes_rec(edge_seal)).merged()
frame = seal.holes()
if frame.is_empty():
    sys.exit("no seal ring found: the fill needs its inner edge")
frame.size(-int(round(clearance / dbu)))
print(f"fill frame: {frame.bbox().to_dtype(dbu)}")

# Keep out of every cell with front-end layers, with its clearance
# Vias, bond pads and metal-only cells leave the substrate free.
front_end = [layout.find_layer(number, 0) for number in (1, 5, 6, 7, 14, 31)]
front_end = [index for index in front_end if index is not None]
has_front_end = {}
keep_out = db.Region()
cells = 0
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith("sealring"):
        continue
    if cell.cell_index() not in has_front_end:
        has_front_end[cell.cell_index()] = any(not cell.begin_shapes_rec(index).at_end() for index in front_end)
    if has_front_end[cell.cell_index()]:
        keep_out.insert(instance.bbox())
        cells += 1
keep_out.merge()
keep_out.size(int(round(clearance / dbu)))
print(f"keep-out from {cells} instances")

# Place the tiles on a grid anchored at the die origin
fill_cell = layout.create_cell("csw_feol_fill")
fill_cell.shapes(activ_filler).insert(activ_box)
fill_cell.shapes(gatpoly_filler).insert(gatpoly_box)
free = frame - keep_out
tile = db.DBox(0.0, 0.0, tile_width, tile_height).to_itype(dbu)
top.fill_region(free, fill_cell.cell_index(), tile, db.Point(0, 0), None, db.Vector(), None, db.Box())
tiles = sum(instance.size() for instance in top.each_inst() if instance.cell_index == fill_cell.cell_index())
print(f"tiles placed: {tiles}")
print(f"Activ filler {tiles * activ_box.area():.0f} um2, GatPoly filler {tiles * gatpoly_box.area():.0f} um2")

layout.write(gds_out)
print(f"wrote {gds_out}")
