"""Metal2 to Metal5 fill of csw_chip, added to the kit's."""
import sys
import time

import klayout.db as db

gds_in, gds_out = sys.argv[1], sys.argv[2]
top_name = "csw_chip"

# Fill squares and their spacing
# The kit's fill script keeps 1.5 um to 2 um between its squares on a fixed
# grid, which left the core's 800 um windows at 20% to 24% of Metal2 to
# Metal5 against 25% (MxFil.h) and Metal2 at 34.5% of the chip against 35%
# (M2.j). This fill runs after it: squares of 2 um, then of 1 um, go in
# what is left, 0.42 um from each other, from the kit's squares and from the
# layer's own metal (MxFil.a1, MxFil.b), and 1 um off the TRANS marker
# (MxFil.d). The grid origin is chosen in each free polygon, so a channel
# between routes takes a row of squares wherever one fits. Each placement is
# then moved to the 5 nm drawing grid: left where the fill put it, the
# eighth pass's squares broke metal3_filler_Offgrid and its Metal4 and
# Metal5 twins 10,284 times. The spacing is 0.43 um so that the move of at
# most 2.5 nm on each axis keeps 0.42 um.
spacing = 0.43
grid = 0.005
square_sizes = (2.0, 1.0)
metal_layers = {"Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
polygon_layers = ("Metal2", "Metal3", "Metal4", "Metal5")
polygon_width = 1.02
piece_size = 4.9
tile = 100.0

layout = db.Layout()
layout.read(gds_in)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"{gds_in} has no cell {top_name}")
dbu = layout.dbu


def shapes(number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region()
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    return region


def micron(value):
    return int(round(value / dbu))


# Fill inside the seal ring only, off the TRANS marker and no-fill layers
seal = shapes(39, 0)
frame = seal.holes()
if frame.is_empty():
    sys.exit("no seal ring found: the fill needs its inner edge")
trans = shapes(26, 0)
no_metal_fill = shapes(160, 0)
print(f"fill frame: {frame.bbox().to_dtype(dbu)}")

for name, number in metal_layers.items():
    start = time.time()
    metal = shapes(number, 0) + shapes(number, 2) + shapes(number, 22)
    blocked = metal.sized(micron(spacing / 2)) + trans.sized(micron(1.0)) + no_metal_fill
    blocked += shapes(number, 23) + shapes(number, 24)
    free = frame - blocked
    target = layout.layer(number, 22)
    placed = 0
    for size in square_sizes:
        cell = layout.create_cell(f"csw_{name.lower()}_fill_{int(size * 1000)}")
        cell.shapes(target).insert(db.DBox(0.0, 0.0, size, size))
        footprint = db.DBox(-spacing / 2, -spacing / 2, size + spacing / 2, size + spacing / 2).to_itype(dbu)
        remaining = db.Region()
        before = top.child_instances()
        top.fill_region(free, cell.cell_index(), footprint, None, None, db.Vector(), remaining, db.Box())
        count = top.child_instances() - before
        step = micron(grid)
        for instance in top.each_inst():
            if instance.cell_index != cell.cell_index():
                continue
            shift = instance.trans.disp
            snapped = db.Vector(step * round(shift.x / step), step * round(shift.y / step))
            if snapped != shift:
                instance.transform(db.Trans(snapped - shift))
        placed += count * size * size
        free = remaining
        print(f"{name}: {count} squares of {size:.1f} um")

    # Fill what is left at least 1 um wide with polygons
    # Squares on a raster still left the centre column's 800 um windows at
    # 22% to 23% on Metal2 and Metal3 on the eighth pass, while about a
    # tenth of each such window was free and at least 1 um wide between the
    # routes. The free space is taken again around everything placed, opened
    # to 1.02 um, shrunk by 5 nm and moved onto the 5 nm grid, which keeps
    # the width and the spacing. Pieces that an opening leaves closer than
    # the spacing, across a neck or a notch, are dropped.
    # Metal4 and Metal5 get the polygons too since the eleventh pass, whose
    # squares alone left one 800 um window of Metal5 at 24.642% against 25%. The work goes tile
    # by tile, each tile's pieces kept half the spacing inside its edges,
    # because on the whole chip the free space of Metal3 is one polygon with
    # a hole for every route and took over 25 minutes without finishing.
    if name in polygon_layers:
        count = 0
        dropped_count = 0
        area = 0.0
        layers = [layout.find_layer(number, datatype) for datatype in (0, 2, 22, 23, 24)]
        layers = [index for index in layers if index is not None]
        bounds = frame.bbox()
        step = micron(tile)
        margin = micron(spacing + 1.0)
        for x in range(bounds.left, bounds.right, step):
            for y in range(bounds.bottom, bounds.top, step):
                box = db.Box(x, y, min(x + step, bounds.right), min(y + step, bounds.top))
                reach = box.enlarged(margin, margin)
                taken = db.Region()
                for index in layers:
                    taken.insert(top.begin_shapes_rec_touching(index, reach))
                inner = db.Region(box.enlarged(-micron(spacing / 2), -micron(spacing / 2)))
                room = (frame & inner) - taken.sized(micron(spacing)) - trans.sized(micron(1.0)) - no_metal_fill
                opening = micron(polygon_width / 2)
                polygons = room.sized(-opening).sized(opening).sized(-micron(grid)).snapped(micron(grid), micron(grid))
                # Cut them into pieces at most 5 um across (MxFil.a2, which
                # takes the larger side of each fill shape's bounding box): on
                # the twelfth pass's GDS the uncut polygons broke the rule
                # 62,889 times on Metal2 to Metal5. Each polygon over the
                # limit is cut across its bounding box by gaps of the spacing,
                # evenly in each direction, so that a long strip keeps all but
                # its gaps.
                pieces = db.Region()
                for polygon in polygons.each():
                    bbox = polygon.bbox()
                    cuts = db.Region()
                    for low, high, vertical in ((bbox.left, bbox.right, True), (bbox.bottom, bbox.top, False)):
                        length = high - low
                        count = -(-(length + micron(spacing)) // micron(piece_size + spacing))
                        if count < 2:
                            continue
                        piece = (length - (count - 1) * micron(spacing)) / count
                        for k in range(1, count):
                            at = low + int(round(k * piece + (k - 1) * micron(spacing)))
                            at = micron(grid) * (at // micron(grid))
                            if vertical:
                                cuts.insert(db.Box(at, bbox.bottom, at + micron(spacing), bbox.top))
                            else:
                                cuts.insert(db.Box(bbox.left, at, bbox.right, at + micron(spacing)))
                    pieces.insert(db.Region(polygon) - cuts if not cuts.is_empty() else db.Region(polygon))
                polygons = pieces
                polygons = polygons.with_area(micron(polygon_width) ** 2, None, False)
                close = polygons.space_check(micron(0.42)).polygons(1)
                narrow = polygons.width_check(micron(1.0)).polygons(1)
                dropped = polygons.interacting(close + narrow)
                polygons -= dropped
                top.shapes(target).insert(polygons)
                count += polygons.count()
                dropped_count += dropped.count()
                area += polygons.area() * dbu * dbu
        placed += area
        print(f"{name}: {count} polygons, {area:.0f} um2, {dropped_count} dropped for spacing or width")
    print(f"{name}: {placed:.0f} um2 of fill in {time.time() - start:.0f} s")

layout.write(gds_out)
print(f"wrote {gds_out}")
