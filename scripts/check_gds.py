#!/usr/bin/env python3
"""Keep-out square by shape and by net, and TopMetal2 spacing (TM2.bR), on the final GDS and database."""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError:
    db = None

LYP = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")

FRONT_END = ["Activ", "GatPoly", "Cont"]
METALS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1"]
STRAPS = ["TopMetal1", "TopMetal2"]
STRAP_WIDTH = 10.0
SUPPLIES = ["VDD", "VSS"]
ALLOWED_INSIDE = ["TopMetal1.drawing", "TopVia2.drawing", "TopMetal2.drawing",
                  "prBoundary.boundary", "EdgeSeal.boundary"]
FILLED = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# TM2.bR in the kit's DRC deck (rule_decks/beol/5_25_topmetal2.drc), a
# recommended rule: "Min. space of TopMetal2 lines if, at least one line is
# wider than 5.0 um and the parallel run is more than 50.0 um is 5.00 um",
# not checked within IND regions. The deck takes the wide lines as
# TopMetal2 without IND, opened by half the width (sized -2.5 um, then
# +2.5 um), and measures TopMetal2 against them with a projection of more
# than 50 um. The same steps are repeated here, with one change: the
# deck's separation is shielded, so an edge that also lies in the wide
# layer hides the pair, and two wide lines 4 um apart pass it. The rule
# text covers them, so this check measures without shielding.
TM2_SPACE = 5.0
TM2_WIDTH = 5.0
TM2_RUN = 50.0


class GdsError(Exception):
    pass


def kit_layers(path):
    """(layer, datatype) of every NAME.PURPOSE in the kit's layer properties."""
    if not os.path.exists(path):
        raise GdsError(f"the kit's layer properties {path} are missing")
    layers = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name") or ""
        source = re.match(r"^\s*(\d+)/(\d+)", properties.findtext("source") or "")
        if "." in name and source:
            layers[name] = (int(source.group(1)), int(source.group(2)))
    return layers


# The square, every instance and every wire shape or via of the database
# that overlaps it, in database units
DATABASE_VIEW = r"""
read_db {%s}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set property [odb::dbStringProperty_find $block keep_out]
if {$property eq "NULL"} {
  puts "KEEP_OUT none"
  exit
}
puts "KEEP_OUT [$property getValue]"
puts "DBU $dbu"
lassign [lmap value [$property getValue] {expr {round($value * $dbu)}}] kx0 ky0 kx1 ky1
proc overlaps {x0 y0 x1 y1} {
  expr {$x0 < $::kx1 && $x1 > $::kx0 && $y0 < $::ky1 && $y1 > $::ky0}
}
proc via_layers {via} {
  list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}
proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach inst [$block getInsts] {
  if {[overlaps {*}[corners [$inst getBBox]]]} {
    puts "INST [$inst getName] [[$inst getMaster] getName] [[$inst getMaster] getType]"
  }
}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set item [odb::dbWirePathShape]
foreach net [$block getNets] {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend shapes [list via {*}[via_layers $via] {*}[corners $box]]
      } else {
        set layer [[$box getTechLayer] getName]
        lappend shapes [list wire $layer $layer {*}[corners $box]]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $item]} {
        set shape [$item cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lappend shapes [list via {*}[via_layers $via] {*}[corners $shape]]
        } else {
          set layer [[$shape getTechLayer] getName]
          lappend shapes [list wire $layer $layer {*}[corners $shape]]
        }
      }
    }
  }
  foreach shape $shapes {
    if {[overlaps {*}[lrange $shape 3 end]]} {
      puts "SHAPE [$net getName] [$net getSigType] [join $shape { }]"
    }
  }
}
puts "END"
"""


def database_view(odb):
    """Keep-out square, instances and net shapes over it, read with openroad."""
    if not os.path.exists(odb):
        raise GdsError(f"database {odb} is missing")
    try:
        run = subprocess.run(["openroad", "-no_init", "-exit"], input=DATABASE_VIEW % odb,
                             capture_output=True, text=True)
    except OSError as error:
        raise GdsError(f"openroad cannot run: {error}")
    view = {"instances": [], "shapes": []}
    for line in run.stdout.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "KEEP_OUT":
            view["keep_out"] = " ".join(words[1:])
        elif words[0] == "DBU":
            view["dbu"] = int(words[1])
        elif words[0] == "INST":
            view["instances"].append((words[1], words[2], words[3]))
        elif words[0] == "SHAPE":
            net, kind, bottom, top = words[1], words[3], words[4], words[5]
            view["shapes"].append((net, words[2], kind, bottom, top, tuple(int(value) for value in words[6:10])))
        elif words[0] == "END":
            view["complete"] = True
    if view.get("keep_out", "none") == "none":
        raise GdsError(f"no keep_out property in {odb}")
    if not view.get("complete") or "dbu" not in view:
        raise GdsError(f"openroad did not read {odb} to its end: {(run.stderr or run.stdout)[-300:]}")
    return view


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="final GDS, filled, with its seal ring")
    parser.add_argument("--odb", help="final database, whose block property keep_out gives the square")
    parser.add_argument("--lyp", default=LYP, help="the kit's KLayout layer properties")
    parser.add_argument("--top", default="kilim", help="top cell (default kilim)")
    args = parser.parse_args()

    failures = []

    def result(item, good, text):
        print(f"{'PASS' if good else 'FAIL'} {item:<22} {text}")
        if not good:
            failures.append(item)

    try:
        if db is None:
            raise GdsError("the klayout Python module is not installed")
        layers = kit_layers(args.lyp)
        needed = ([f"{name}.drawing" for name in FRONT_END + METALS + STRAPS + ["TopVia2", "IND"]]
                  + [f"{name}.nofill" for name in FILLED] + ALLOWED_INSIDE + ["EdgeSeal.drawing"])
        absent = [name for name in needed if name not in layers]
        if absent:
            raise GdsError(f"{args.lyp} has no layer {', '.join(absent)}")
        if args.odb is None:
            raise GdsError("no database (--odb) gives the keep-out square and its nets")
        view = database_view(args.odb)
        text = view["keep_out"]
        try:
            x0, y0, x1, y1 = (float(value) for value in text.split())
        except ValueError:
            raise GdsError(f"cannot read the keep-out square '{text}'")
        if not (x1 > x0 and y1 > y0):
            raise GdsError(f"the keep-out square '{text}' is empty")
        if not os.path.exists(args.gds):
            raise GdsError(f"GDS {args.gds} is missing")
        layout = db.Layout()
        try:
            layout.read(args.gds)
        except RuntimeError as error:
            raise GdsError(f"cannot read {args.gds}: {error}")
        tops = {cell.name: cell for cell in layout.top_cells()}
        if args.top not in tops:
            raise GdsError(f"no top cell {args.top} in {args.gds} (top cells: {', '.join(sorted(tops))})")
    except GdsError as error:
        result("gds", False, str(error))
        return 1

    top = tops[args.top]
    dbu = layout.dbu

    def um(value):
        return int(round(value / dbu))

    def index(name):
        layer, datatype = layers[name]
        return layout.find_layer(layer, datatype)

    square = db.Box(um(x0), um(y0), um(x1), um(y1))
    inside = db.Region(square)
    where = f"({x0:.2f} {y0:.2f}) to ({x1:.2f} {y1:.2f})"
    die = top.bbox()
    if not die.contains(square.p1) or not die.contains(square.p2):
        result("keep_out_square", False, f"{where} is not inside the die {die.to_dtype(dbu)}")
        return 1

    # A layer that the GDS does not hold has no shapes.
    def shapes(name, box=None):
        found = index(name)
        if found is None:
            return db.Region()
        if box is None:
            return db.Region(top.begin_shapes_rec(found))
        return db.Region(top.begin_shapes_rec_touching(found, box))

    def shapes_inside(name):
        return (shapes(name, square) & inside).merged()

    def area(region):
        return region.area() * dbu * dbu

    def first(region):
        box = region.bbox().to_dtype(dbu)
        return f"({box.left:.2f} {box.bottom:.2f})"

    # Cells, fill cells and macros, judged by their outline, since wells and
    # implants reach past it into a neighbour's space by design
    outline = index("prBoundary.boundary")
    seal = index("EdgeSeal.drawing")
    cells = []
    for instance in top.each_overlapping_inst(square):
        cell = layout.cell(instance.cell_index)
        if cell.name.startswith(("VIA", "FILL_")) or (seal is not None and not cell.bbox(seal).empty()):
            continue
        box = instance.bbox_per_layer(outline) if outline is not None else db.Box()
        if box.empty():
            box = instance.bbox()
        if (box & square).area() > 0:
            cells.append(cell.name)
    kinds = {"fill cells": [name for name in cells if re.match(r"^sg13g2_(fill|decap)", name)],
             "macros": [name for name in cells if name.startswith("RM_")]}
    kinds["cells"] = [name for name in cells if name not in kinds["fill cells"] + kinds["macros"]]
    devices = db.Region()
    for name in FRONT_END:
        devices += shapes_inside(f"{name}.drawing")
    result("keep_out_cells", not cells and devices.is_empty(),
           ", ".join(f"{len(names)} {kind}" for kind, names in kinds.items()) + " with their outline inside"
           + (f" ({', '.join(sorted(set(cells))[:4])})" if cells else "")
           + f", {area(devices):.2f} um2 of Activ, GatPoly and Cont inside")

    # Metal1 to Metal5 and the vias up to TopVia1, whatever the net
    metal = []
    first_metal = ""
    for name in METALS:
        found = shapes_inside(f"{name}.drawing")
        if f"{name}.pin" in layers:
            found = (found + shapes_inside(f"{name}.pin")).merged()
        if not found.is_empty():
            metal.append(f"{name} {area(found):.2f} um2")
            first_metal = first_metal or f", first at {first(found)}"
    result("keep_out_metal", not metal,
           ("shapes inside: " + ", ".join(metal) + first_metal) if metal
           else "no shape on Metal1 to Metal5 or their vias")

    # Fill on any layer
    fill = []
    for name in sorted(layers):
        if name.endswith(".filler"):
            found = shapes_inside(name)
            if not found.is_empty():
                fill.append(f"{name.split('.')[0]} {found.count()} shapes")
    result("keep_out_fill", not fill, ("fill inside: " + ", ".join(fill)) if fill else "no fill shape on any layer")

    # TopMetal1 and TopMetal2 only as straps: a rectangle no wider than the
    # grid's widest line that runs on past the square's edge. A strap may
    # start inside, at the first strap of its net on the layer below.
    pieces = 0
    others = []
    for name in STRAPS:
        for polygon in shapes_inside(f"{name}.drawing").each():
            pieces += 1
            box = polygon.bbox()
            leaves = box.left == square.left or box.right == square.right or \
                box.bottom == square.bottom or box.top == square.top
            if not polygon.is_box() or not leaves or min(box.width(), box.height()) > um(STRAP_WIDTH):
                others.append(f"{name} at {box.to_dtype(dbu)}")
    result("keep_out_straps", not others,
           f"{pieces} TopMetal1 and TopMetal2 pieces inside, {len(others)} of them not straps"
           + (f" ({others[0]})" if others else ""))

    # By net in the database: VDD and VSS on TopMetal1 and TopMetal2 only,
    # with TopVia2 between them, and no instance of any kind
    database_dbu = view["dbu"]
    supply = {name: [] for name in STRAPS + ["TopVia2"]}
    supply_shapes = 0
    others = []
    for net, kind_of_net, kind, bottom, top_layer, corners in view["shapes"]:
        if net in SUPPLIES and kind_of_net in ("POWER", "GROUND") and {bottom, top_layer} <= set(STRAPS):
            supply_shapes += 1
            for name in [bottom] if kind == "wire" else supply:
                supply[name].append(corners)
        else:
            layer = bottom if kind == "wire" else f"{bottom}-{top_layer} via"
            others.append(f"{net} {layer} at ({corners[0] / database_dbu:.2f} {corners[1] / database_dbu:.2f})")
    result("keep_out_nets", not others,
           f"{supply_shapes} VDD and VSS shapes on TopMetal1 and TopMetal2 over the"
           f" square, {len(others)} others" + (f" ({'; '.join(others[:3])})" if others else ""))
    instances = [f"{name} ({master}, {kind})" for name, master, kind in view["instances"]]
    result("keep_out_instances", not instances,
           f"{len(instances)} instances of the database overlap the square" +
           (f" ({'; '.join(instances[:3])})" if instances else ""))

    # Every GDS layer but the straps, their via, the no-fill markers and the
    # outlines, fill included. An outline inside belongs to the die or the
    # seal ring, or else to a cell, which keep_out_cells finds.
    allowed = {layers[name] for name in ALLOWED_INSIDE} | \
        {pair for name, pair in layers.items() if name.endswith(".nofill")}
    names = {pair: name for name, pair in layers.items()}
    stray = []
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if (info.layer, info.datatype) in allowed:
            continue
        found = (db.Region(top.begin_shapes_rec_touching(layer_index, square)) & inside).merged()
        if not found.is_empty():
            name = names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")
            stray.append(f"{name} {found.count()} shapes at {first(found)}")
    result("keep_out_layers", not stray,
           ("shapes inside: " + ", ".join(stray[:6])) if stray
           else "no shape inside but TopMetal1, TopVia2, TopMetal2 and no-fill")

    # The GDS top metal inside the square is the database's supply wiring
    uncovered = []
    for name in STRAPS + ["TopVia2"]:
        wiring = db.Region()
        for corners in supply[name]:
            wiring.insert(db.Box(*(um(value / database_dbu) for value in corners)))
        extra = shapes_inside(f"{name}.drawing") - wiring
        if not extra.is_empty():
            uncovered.append(f"{name} {area(extra):.2f} um2 at {first(extra)}")
    result("keep_out_top_metal", not uncovered,
           ("not VDD or VSS wiring of the database: " + ", ".join(uncovered)) if uncovered
           else "TopMetal1, TopVia2 and TopMetal2 inside lie on VDD and VSS wiring of the database")

    # No-fill layers over the whole square
    uncovered = []
    for name in FILLED:
        if not (inside - shapes(f"{name}.nofill", square)).is_empty():
            uncovered.append(name)
    result("keep_out_nofill", not uncovered,
           (f"no-fill misses part of the square on {', '.join(uncovered)}" if uncovered
            else f"no-fill covers the square on {', '.join(FILLED)}") + f", square {where}")

    # TopMetal2 spacing over the whole die
    tm2 = shapes("TopMetal2.drawing").merged()
    wide = (tm2 - shapes("IND.drawing")).sized(-um(TM2_WIDTH / 2)).sized(um(TM2_WIDTH / 2))
    violations = tm2.separation_check(wide, um(TM2_SPACE), False, db.Metrics.Euclidian, None,
                                      um(TM2_RUN + 0.001), None, False)
    sample = ""
    if violations.count():
        pair = next(iter(violations.each()))
        box = pair.bbox().to_dtype(dbu)
        sample = f", first at ({box.left:.2f} {box.bottom:.2f}) to ({box.right:.2f} {box.top:.2f})"
    result("tm2_spacing", violations.count() == 0,
           f"{violations.count()} TM2.bR edge pairs under {TM2_SPACE:.1f} um over runs above {TM2_RUN:.0f} um,"
           f" {tm2.count()} TopMetal2 shapes, {wide.count()} parts of them wider than {TM2_WIDTH:.1f} um{sample}")

    print(f"{'FAIL' if failures else 'PASS'} GDS checks: {len(failures)} failing items, {os.path.basename(args.gds)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
