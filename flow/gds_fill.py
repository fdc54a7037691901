# ==============================================================================
# gds_fill.py   Activ and GatPoly fill, fill cells into the top cell
# ==============================================================================

# Run by 'make gds' as: klayout -zz -r flow/gds_fill.py
#   -rd input=METAL_FILL.gds -rd output=FINAL.gds

import pya

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return round(value / dbu)


# ------------------------------------------------------------------------------
# Kit's metal fill into the top cell
# ------------------------------------------------------------------------------

# The kit's fill script places its shapes as instances of small fill cells.
# The sign-off check holds the GDS's cells to the database, so their shapes
# are copied into the top cell and the fill cells deleted.
def flatten_cells(names):
    indexes = [cell.cell_index() for cell in layout.each_cell() if cell.name in names]
    for layer in layout.layer_indexes():
        shapes = top.begin_shapes_rec(layer)
        shapes.unselect_all_cells()
        shapes.select_cells(indexes)
        top.shapes(layer).insert(shapes)
    for index in indexes:
        layout.delete_cell(index)
    return len(indexes)


kit_fill = [cell.name for cell in layout.each_cell() if cell.name.endswith("_FILL_CELL")]
print(f"{flatten_cells(kit_fill)} kit fill cells flattened into {top.name}")

# The kit's Metal1 to Metal5 fill (1 um and 4 um squares, 2 um apart, 0.42 um
# from metal) fits few shapes between the routed wires: in run route-1,
# Metal2 held 14% wires and 2% fill over the 800 um windows across the core,
# against the kit's minimum of 25% (M1Fil.h to M5Fil.h failed in 23 windows).
# It is replaced by the finer fill below; the kit's TopMetal fill stays.
METALS = ((8, "Metal1"), (10, "Metal2"), (30, "Metal3"), (50, "Metal4"), (67, "Metal5"))
for number, name in METALS:
    top.shapes(layout.layer(number, 22)).clear()

# ------------------------------------------------------------------------------
# Free area inside the seal ring
# ------------------------------------------------------------------------------

# Activ and GatPoly fill go only where no cell stands. Every placed cell, pad
# and SRAM is kept out with a margin of 1.5 um, which covers the fill rules'
# spacings to Activ, GatPoly, Cont, the implants and NWell (1.1 um at most)
# and the NWell that a cell draws beyond its outline.
edge_seal = pya.Region(top.begin_shapes_rec(layout.layer(39, 0)))
inside = edge_seal.holes()

cells = pya.Region()
for instance in top.each_inst():
    cells.insert(instance.bbox())
cells.merge()

free = inside - cells.sized(um(1.5))
for layer, datatype in ((1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (28, 0), (31, 0)):
    shapes = pya.Region(top.shapes(layout.layer(layer, datatype)))
    free -= shapes.sized(um(1.5))

# ------------------------------------------------------------------------------
# Fill tiles
# ------------------------------------------------------------------------------

# One tile of 5.0 x 5.0 um holds an Activ square of 3.4 um and a GatPoly bar
# of 1.4 um in the gap above it, the kit's own sizes, and a second GatPoly
# bar of 1.4 x 2.0 um in the gap beside the square, 0.8 um from the bars
# above and below (GFil.c). Filled area then holds 46% Activ and 39% GatPoly.
# With the first bar alone the chip of run signoff-2 fell under the global
# GatPoly density of 15% (GFil.g).
tile = layout.create_cell("roscoff_fill_tile")
tile.shapes(layout.layer(1, 22)).insert(pya.Box(0, 0, um(3.4), um(3.4)))
tile.shapes(layout.layer(5, 22)).insert(pya.Box(0, um(3.5), um(5.0), um(4.9)))
tile.shapes(layout.layer(5, 22)).insert(pya.Box(um(3.5), um(0.7), um(4.9), um(2.7)))

top.fill_region(free, tile.cell_index(), pya.Box(0, 0, um(5.0), um(5.0)), pya.Point(0, 0))
flatten_cells([tile.name])
tiles = top.shapes(layout.layer(1, 22)).size()
print(f"{tiles} Activ and GatPoly fill tiles in {free.area() * dbu * dbu / 1e6:.3f} mm2 of free area")

# ------------------------------------------------------------------------------
# Metal1 to Metal5 fill
# ------------------------------------------------------------------------------

# Fill goes inside the seal ring at 0.50 um from the layer's own shapes
# (MFil.c: 0.42 um), 1.0 um from TRANS (MFil.d), clear of the nofill and slit
# layers and of the pad ring's cells. The free area is cut into squares of
# 3.0 um, 0.6 um or more apart (MFil.b: 0.42 um). Parts narrower than 1.0 um
# go by an opening of 0.5 um (MFil.a1), the result is cut back to the free
# area, and pieces with slanted edges (at the pad ring's 45-degree corners)
# are dropped; none is wider than 3 um (MFil.a2: 5 um).
# Over the core, where the routing leaves narrow gaps, the squares stand on a
# 4.0 um pitch (56% of the free area), 3.6 um on Metal2 (69%); outside it on
# 4.6 um (43%), 4.0 um on Metal2. The kit holds each layer to 35% to 60% over
# the chip and 25% to 75% in any 800 um square (M*.j, M*.k, MFil.h, MFil.k).
# Trials on the route-1 GDS: 4.0 um everywhere took Metal4 to 60.03% over the
# chip; 4.0 and 4.6 um left Metal2 at 31.2% with five 800 um squares under
# 25%.
fill_square = um(3.0)
io_cells = pya.Region()
core_cells = pya.Box()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        io_cells.insert(instance.bbox())
    elif name.startswith("sg13g2_") or name.startswith("RM_IHPSG13"):
        core_cells += instance.bbox()
print(f"core cells span ({core_cells.left * dbu:.2f}, {core_cells.bottom * dbu:.2f}) to "
      f"({core_cells.right * dbu:.2f}, {core_cells.top * dbu:.2f}) um")
core_region = pya.Region(core_cells)
trans = pya.Region(top.begin_shapes_rec(layout.layer(26, 0))).sized(um(1.0))
no_fill = pya.Region(top.begin_shapes_rec(layout.layer(160, 0)))


def square_grid(pitch, area):
    box = area.bbox()
    left = box.left - box.left % pitch
    bottom = box.bottom - box.bottom % pitch
    columns = (box.right - left) // pitch + 1
    rows = (box.top - bottom) // pitch + 1
    upright = pya.Region()
    for column in range(columns):
        x = left + column * pitch
        upright.insert(pya.Box(x, bottom, x + fill_square, bottom + rows * pitch))
    across = pya.Region()
    for row in range(rows):
        y = bottom + row * pitch
        across.insert(pya.Box(left, y, left + columns * pitch, y + fill_square))
    return (upright & across) & area


# Pitches over the core and outside it, by layer. Metal2 carries the most
# routing and keeps the narrowest gaps, so it gets the densest squares.
PITCHES = {8: (4.0, 4.6), 10: (3.6, 4.0), 30: (4.0, 4.6), 50: (4.0, 4.6), 67: (4.0, 4.6)}

# The outer grid keeps 1.0 um clear of the core's outline. Where the two
# pitches met at the outline, squares of both grids merged into pieces wider
# than 5 um, left slivers under 1 um and stood closer than 0.42 um.
grid_gap = um(1.0)
grids = {}
for core_pitch, outer_pitch in set(PITCHES.values()):
    grids[(core_pitch, outer_pitch)] = (square_grid(um(core_pitch), core_region) +
                                        square_grid(um(outer_pitch), inside - core_region.sized(grid_gap)))

for number, name in METALS:
    grid_region = grids[PITCHES[number]]
    blocked = pya.Region(top.begin_shapes_rec(layout.layer(number, 0)))
    blocked += pya.Region(top.begin_shapes_rec(layout.layer(number, 2)))
    blocked = blocked.sized(um(0.5))
    blocked += pya.Region(top.begin_shapes_rec(layout.layer(number, 23)))
    blocked += pya.Region(top.begin_shapes_rec(layout.layer(number, 24))).sized(um(0.5))
    metal_free = inside - blocked - trans - no_fill - io_cells.sized(um(1.0))
    pieces = (metal_free & grid_region).sized(-um(0.5)).sized(um(0.5)) & metal_free

    # Pieces cut into L and U shapes by the wires keep only their largest
    # rectangle, so every fill shape is a plain box of 1 um to 3 um.
    fill = pya.Region()
    for polygon in pieces.each_merged():
        if not polygon.is_rectilinear():
            continue
        boxes = [part.bbox() for orientation in (pya.Polygon.PO_horizontal, pya.Polygon.PO_vertical)
                 for part in polygon.decompose_convex(orientation)]
        box = max(boxes, key=lambda part: part.area())
        if min(box.width(), box.height()) >= um(1.0):
            fill.insert(box)

    # Wire ends staggered inside one square can leave two parts of it closer
    # than 0.42 um after the opening, so every piece in a width or space error
    # is dropped.
    errors = fill.width_check(um(1.0)).edges() + fill.space_check(um(0.42)).edges()
    dropped = fill.interacting(errors)
    fill = fill.not_interacting(errors)
    top.shapes(layout.layer(number, 22)).insert(fill)
    print(f"{name} fill: {fill.count()} shapes, {fill.area() * dbu * dbu / 1e6:.3f} mm2, "
          f"{dropped.count()} dropped by the width and space check")

# ------------------------------------------------------------------------------
# Densities
# ------------------------------------------------------------------------------

# Figures for the log only; the kit's density deck judges them.
store = pya.DeepShapeStore()
chip_area = pya.Region(edge_seal.bbox()).area()
for name, layers in (("Activ", ((1, 0), (1, 22))), ("GatPoly", ((5, 0), (5, 22))),
                     ("Metal1", ((8, 0), (8, 22))), ("Metal2", ((10, 0), (10, 22))),
                     ("Metal3", ((30, 0), (30, 22))), ("Metal4", ((50, 0), (50, 22))),
                     ("Metal5", ((67, 0), (67, 22))), ("TopMetal1", ((126, 0), (126, 22))),
                     ("TopMetal2", ((134, 0), (134, 22)))):
    region = pya.Region()
    for layer, datatype in layers:
        region += pya.Region(top.begin_shapes_rec(layout.layer(layer, datatype)), store)
    print(f"{name:10s} density {100.0 * region.merged().area() / chip_area:5.1f}%")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
print(f"Written to {output}")
