# Stream the final DEF to GDS with the kit's cells, seal ring, no-fill
# layers over the keep-out and density fill.
#
# Run as: klayout -zz -r flow/gds.py -rd def_file=... -rd out=... -rd lyt=...
#   -rd layer_map=... -rd lefs="..." -rd gds_files="..." -rd seal=...
#   -rd keep_out="x0 y0 x1 y1" -rd rows="y0 height" -rd allow_empty=REGEX

import re
import sys
import time

import pya

start = time.time()


def log(text):
    print(f"[gds {time.time() - start:6.1f} s] {text}", flush=True)


# GDS layers (layer, datatype) of the kit
ACTIV, GATPOLY, NWELL = (1, 0), (5, 0), (31, 0)
METALS = [(8, 0), (10, 0), (30, 0), (50, 0), (67, 0)]
TOP_METALS = [(126, 0), (134, 0)]
EDGE_SEAL = (39, 0)
FILLER = 22
NOFILL = 23
PIN = 2

# Design from DEF, cells from the kit's GDS
#
# LEF paths in a .lyt count from the DEF's folder, so the LEFs and the map
# go in as absolute paths here and the GDS keeps its vias wherever the DEF
# lies.
tech = pya.Technology()
tech.load(lyt)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.map_file = layer_map
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_name = layout.top_cell().name
log(f"read DEF, top cell {top_name}")

top_index = layout.cell(top_name).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)
log("read cell GDS")

final = pya.Layout()
final.dbu = layout.dbu
top = final.create_cell(top_name)
top.copy_tree(layout.cell(top_name))
layout = None

errors = 0
empty_allowed = re.compile(allow_empty) if allow_empty else None
for cell in final.each_cell():
    if cell.is_empty() and cell.cell_index() != top.cell_index():
        if empty_allowed is not None and empty_allowed.match(cell.name):
            continue
        print(f"[gds] ERROR cell {cell.name} has no layout")
        errors += 1
    elif cell.name != top_name and cell.parent_cells() == 0:
        print(f"[gds] ERROR orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

die = top.bbox()
log(f"die {die.width() * final.dbu:.1f} x {die.height() * final.dbu:.1f} um")


def layer(spec, datatype=None):
    return final.layer(spec[0], spec[1] if datatype is None else datatype)


def um(value):
    return int(round(value / final.dbu))


# Seal ring
seal_layout = pya.Layout()
seal_layout.read(seal)
seal_top = seal_layout.top_cell()
seal_cell = final.create_cell(seal_top.name)
seal_cell.copy_tree(seal_top)
top.insert(pya.CellInstArray(seal_cell.cell_index(), pya.Trans()))
inside_seal = pya.Region(seal_cell.begin_shapes_rec(layer(EDGE_SEAL))).merged().holes()
inside_seal = inside_seal.sized(-um(2.0))
log(f"seal ring {seal_top.name}, {inside_seal.area() * final.dbu ** 2 / 1e6:.2f} mm2 inside")

# No-fill layers over the keep-out
#
# The process monitor's square holds nothing below TopMetal1. Its routing
# blockages do not reach the fill, so every fillable layer below TopMetal1
# gets the kit's no-fill datatype over it, and the fill below honours it.
x0, y0, x1, y1 = (float(value) for value in keep_out.split())
keep_out_box = pya.Box(um(x0), um(y0), um(x1), um(y1))
for spec in [ACTIV, GATPOLY] + METALS + TOP_METALS:
    top.shapes(layer(spec, NOFILL)).insert(keep_out_box)
log(f"no-fill over the keep-out ({x0:.1f} {y0:.1f}) to ({x1:.1f} {y1:.1f})")

# Keep-outs for the fill
#
# A placed cell is kept clear by its box on each layer: for the front end
# its whole box, for a metal its box on that metal. Shapes in the top cell
# (routing, grid and via cells) count as they are.
def cell_boxes():
    boxes = {}
    for cell in final.each_cell():
        index = cell.cell_index()
        boxes[index] = {"all": cell.bbox()}
        for spec in METALS + TOP_METALS:
            box = pya.Box()
            for datatype in (spec[1], PIN):
                box += cell.bbox(final.layer(spec[0], datatype))
            boxes[index][spec] = box
    return boxes


boxes = cell_boxes()
front_end = pya.Region()
metal_blocks = {spec: pya.Region() for spec in METALS + TOP_METALS}
metal_layers = {spec: final.layer(spec[0], spec[1]) for spec in METALS + TOP_METALS}
for instance in top.each_inst():
    index = instance.cell_index
    if index == seal_cell.cell_index():
        continue
    via = final.cell(index).name.startswith("VIA_")
    if instance.is_regular_array():
        if not via:
            front_end.insert(instance.bbox())
        for spec in METALS + TOP_METALS:
            metal_blocks[spec].insert(instance.bbox_per_layer(metal_layers[spec]))
        continue
    trans = instance.cplx_trans
    if not via:
        front_end.insert(boxes[index]["all"].transformed(trans))
    for spec in METALS + TOP_METALS:
        if not boxes[index][spec].empty():
            metal_blocks[spec].insert(boxes[index][spec].transformed(trans))
for spec in METALS + TOP_METALS:
    for datatype in (spec[1], PIN):
        metal_blocks[spec].insert(top.shapes(final.layer(spec[0], datatype)))
log(f"keep-outs from {top.child_instances()} instances")

# Fill
#
# Patterns follow the kit's filler rules. Activ squares of 3.4 um sit on a
# 5 um grid, each crossed by a GatPoly bar 2 um tall that overhangs it by
# 0.18 um (GFil.j). Activ alone would leave GatPoly under its global 15%, so
# the free front-end area is cut into 40 um squares, and one square in four
# takes GatPoly bars alone, at a density of about half. With bars 1.4 um
# tall the r13 sign-off read Activ 36.6% and GatPoly 15.02% of the die,
# against minimums of 35% and 15%; the taller bar adds GatPoly margin and
# leaves Activ as it was.
# Metal squares on a 5 um grid keep at least 0.6 um to metal (MFil.c), and
# TopMetal tiles of 5 x 10 um keep 3.05 um (TM1Fil.c), counting the margin
# inside each pattern. The fill runs in tiles, all on one global grid.
def fill_cell(name, shapes):
    cell = final.create_cell(name)
    for spec, box in shapes:
        cell.shapes(final.layer(spec[0], FILLER)).insert(box)
    return cell


def fill(region, patterns, step_y=None, origin_y=0.0, tile=250.0):
    """Fill a region with each (cell, width, height) pattern in turn, each
    one taking what the ones before it left. The first pattern sits on the
    die's grid, the later ones align to each leftover piece."""
    count = 0
    for index, (cell, width, height) in enumerate(patterns):
        origin = pya.Point(0, um(origin_y)) if index == 0 else None
        footprint = pya.Box(0, 0, um(width), um(height))
        column_step = pya.Vector(0, um(step_y if step_y else height))
        step = um(tile)
        left = pya.Region()
        for tx in range(die.left, die.right, step):
            for ty in range(die.bottom, die.top, step):
                part = region & pya.Region(pya.Box(tx, ty, tx + step, ty + step))
                if part.is_empty():
                    continue
                remaining = pya.Region()
                top.fill_region(part, cell.cell_index(), footprint, pya.Vector(um(width), 0), column_step,
                                origin, remaining, pya.Vector(), None)
                left += remaining
        for instance in top.each_inst():
            if instance.cell_index == cell.cell_index():
                count += instance.cell_inst.size()
        region = left
    return count


def squares(size, poly_only):
    found = pya.Region()
    step = um(size)
    for column, x in enumerate(range(die.left, die.right, step)):
        for row, y in enumerate(range(die.bottom, die.top, step)):
            if (column % 2 == 1 and row % 2 == 1) == poly_only:
                found.insert(pya.Box(x, y, x + step, y + step))
    return found


nofill = pya.Region(keep_out_box)

front_free = inside_seal - front_end.sized(um(0.7)) - nofill.sized(um(0.1))
both_cell = fill_cell("FILL_ACTIV_GATPOLY", [
    (ACTIV, pya.Box(um(0.8), um(0.8), um(4.2), um(4.2))),
    (GATPOLY, pya.Box(um(0.62), um(1.5), um(4.38), um(3.5)))])
log(f"Activ and GatPoly: {fill(front_free & squares(40.0, False), [(both_cell, 5.0, 5.0)])} tiles")
poly_cell = fill_cell("FILL_GATPOLY", [(GATPOLY, pya.Box(um(0.45), um(0.425), um(4.55), um(2.075)))])
log(f"GatPoly: {fill(front_free & squares(40.0, True), [(poly_cell, 5.0, 2.5)])} tiles")

# Metal1 in the rows is the cells' own and the supply rails, which leave a
# band of 3.34 um between them. Boxes of 2.5 um fit there 0.42 um clear of
# each rail, on a grid that follows the rows, and the cells' Metal1 counts
# by its shapes rather than by the cells' boxes.
row_y, row_height = (float(value) for value in rows.split())
large = [cell.cell_index() for cell in final.each_cell()
         if cell.cell_index() not in (top.cell_index(), seal_cell.cell_index())
         and cell.bbox().height() > um(20.0)]
metal1_shapes = pya.Region()
for datatype in (METALS[0][1], PIN):
    shapes = top.begin_shapes_rec(final.layer(METALS[0][0], datatype))
    shapes.unselect_cells(large)
    metal1_shapes.insert(shapes)
for instance in top.each_inst():
    if instance.cell_index in large:
        metal1_shapes.insert(instance.bbox_per_layer(final.layer(*METALS[0])))
band = row_height - 0.44
cell = fill_cell("FILL_METAL1", [(METALS[0], pya.Box(um(0.5), um(0.42), um(4.5), um(band - 0.42)))])
free = inside_seal - metal1_shapes - nofill.sized(um(0.1))
log(f"Metal1: {fill(free, [(cell, 5.0, band)], row_height, row_y + 0.22)} tiles")

# Metal3 to Metal5 already carry a third of the die in the pads, memories
# and grid, so their squares are smaller (3.5 um) to stay clear of the 60%
# global maximum once the routing is in.
#
# Between routed wires a 5 um footprint seldom fits, so what the squares
# leave takes 1 x 3 um bars along the layer's routing direction, then 1 um
# squares, all 0.42 um clear of each other and of the wires. Without them
# Metal2 and Metal3 stayed under their 25% in the routed core's 800 um
# windows.
#
# The 800 um density windows that hold part of the keep-out lose that part
# to it, and on the r07 layout the one at (400, 400) held Metal2 and Metal3
# at 23.5% and 23.8% against their minimum of 25%. Within keep_out_reach of
# the keep-out, Metal2 and Metal3 therefore take 4.58 um squares, 0.42 um
# apart and clear of the wires, the kit's minimum.
keep_out_reach = 900.0
near_keep_out = pya.Region(keep_out_box.enlarged(um(keep_out_reach), um(keep_out_reach))) & inside_seal
square = {2: 4.0, 3: 3.5, 4: 3.5, 5: 3.5}
vertical = {2: True, 3: False, 4: True, 5: False}
for number, spec in enumerate(METALS[1:], start=2):
    edge = (5.0 - square[number]) / 2
    cell = fill_cell(f"FILL_METAL{number}", [(spec, pya.Box(um(edge), um(edge), um(5.0 - edge), um(5.0 - edge)))])
    long, short = 3.84, 1.84
    bar_size = (short, long) if vertical[number] else (long, short)
    bar = fill_cell(f"FILL_METAL{number}_BAR", [(spec, pya.Box(um(0.42), um(0.42),
                                                             um(bar_size[0] - 0.42), um(bar_size[1] - 0.42)))])
    small = fill_cell(f"FILL_METAL{number}_SMALL", [(spec, pya.Box(um(0.42), um(0.42), um(1.42), um(1.42)))])
    free = inside_seal - metal_blocks[spec].sized(um(0.02)) - nofill.sized(um(0.1))
    patterns = [(cell, 5.0, 5.0), (bar, *bar_size), (small, short, short)]
    if number in (2, 3):
        dense = fill_cell(f"FILL_METAL{number}_DENSE", [(spec, pya.Box(um(0.21), um(0.21), um(4.79), um(4.79)))])
        dense_free = (inside_seal & near_keep_out) - metal_blocks[spec].sized(um(0.21)) - nofill.sized(um(0.1))
        log(f"Metal{number} near the keep-out: {fill(dense_free, [(dense, 5.0, 5.0)])} dense tiles")
        free = free - near_keep_out
        # What the dense squares leave near the keep-out is filled by shape
        # rather than by a fixed pattern. Between routed wires the free room
        # lies in strips a few tracks wide, where bars of 1 x 3 um and 1 um
        # squares on their own pitch left most of it empty (r13: Metal2 at
        # 22.3% in the window at (400, 400)). The free area here is what lies
        # 0.42 um clear of wires, pins, blocks and placed fill (MFil.c, MFil.b),
        # opened to the filler's minimum width of 1 um (MFil.a1), cut on a
        # 5.42 um grid into pieces of at most 5 x 5 um (MFil.a2) 0.42 um apart,
        # and opened again. A piece that still breaks the width, space or
        # notch rule is left out.
        placed = pya.Region(top.begin_shapes_rec(final.layer(spec[0], FILLER)))
        near_free = (inside_seal & near_keep_out) - metal_blocks[spec].sized(um(0.42)) - \
            placed.sized(um(0.42)) - nofill.sized(um(0.1))
        near_free = near_free.sized(-um(0.5)).sized(um(0.5))
        pitch, piece = um(5.42), um(5.0)
        area = near_free.bbox()
        grid = pya.Region()
        for x in range(area.left - area.left % pitch, area.right, pitch):
            for y in range(area.bottom - area.bottom % pitch, area.top, pitch):
                grid.insert(pya.Box(x, y, x + piece, y + piece))
        pieces = (near_free & grid).sized(-um(0.5)).sized(um(0.5))
        broken = pieces.width_check(um(1.0)).polygons() + pieces.space_check(um(0.42)).polygons() + \
            pieces.notch_check(um(0.42)).polygons()
        pieces = pieces - pieces.interacting(broken)
        shapes_cell = final.create_cell(f"FILL_METAL{number}_SHAPES")
        shapes_cell.shapes(final.layer(spec[0], FILLER)).insert(pieces)
        top.insert(pya.CellInstArray(shapes_cell.cell_index(), pya.Trans()))
        log(f"Metal{number} near the keep-out: {pieces.count()} pieces, "
            f"{pieces.area() * final.dbu ** 2:.0f} um2, {broken.count()} pieces left out")
    log(f"Metal{number}: {fill(free, patterns)} tiles")

for number, spec in enumerate(TOP_METALS, start=1):
    cell = fill_cell(f"FILL_TOPMETAL{number}", [(spec, pya.Box(um(1.55), um(1.55), um(6.55), um(11.55)))])
    free = inside_seal - metal_blocks[spec].sized(um(1.5)) - nofill.sized(um(0.1))
    log(f"TopMetal{number}: {fill(free, [(cell, 8.1, 13.1)])} tiles")

# A pattern that found no room would stand as a second top cell.
for cell in list(final.each_cell()):
    if cell.name.startswith("FILL_") and cell.parent_cells() == 0:
        final.delete_cell(cell.cell_index())

# The stream carries no time stamps, so two builds of one layout can be
# compared byte for byte.
save_options = pya.SaveLayoutOptions()
save_options.set_format_from_filename(out)
save_options.gds2_write_timestamps = False
final.write(out, save_options)
log(f"wrote {out}")
