#!/usr/bin/env python3
"""The hand-off GDS read back by KLayout: top cell, size against the LEF, cells and layers."""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

LYP = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")

# Every layer that a routed, filled chip with its seal ring must carry
REQUIRED = ["Activ.drawing", "GatPoly.drawing", "Cont.drawing",
            "Metal1.drawing", "Via1.drawing", "Metal2.drawing", "Via2.drawing", "Metal3.drawing",
            "Via3.drawing", "Metal4.drawing", "Via4.drawing", "Metal5.drawing", "TopVia1.drawing",
            "TopMetal1.drawing", "TopVia2.drawing", "TopMetal2.drawing", "Passiv.drawing",
            "Metal1.filler", "Metal5.filler", "TopMetal2.filler", "EdgeSeal.drawing"]


def kit_layers(path):
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name") or ""
        source = re.match(r"^\s*(\d+)/(\d+)", properties.findtext("source") or "")
        if "." in name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name
    return names


def lef_size(path, macro):
    text = open(path).read()
    match = re.search(rf"MACRO\s+{re.escape(macro)}\b.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.DOTALL)
    if not match:
        raise ValueError(f"no SIZE of macro {macro} in {path}")
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--lef", required=True, help="abstract LEF of the chip, for its size")
    parser.add_argument("--top", default="kilim")
    arguments = parser.parse_args()
    failures = 0

    def result(item, passed, text):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'} gds {item:<12} {text}")
        failures += not passed

    try:
        names = kit_layers(LYP)
        width, height = lef_size(arguments.lef, arguments.top)
        layout = db.Layout()
        layout.read(arguments.gds)
    except (OSError, RuntimeError, ValueError, ElementTree.ParseError) as error:
        print(f"FAIL gds read         {error}")
        print("READBACK FAIL gds")
        return 1

    tops = [cell.name for cell in layout.top_cells()]
    result("top_cell", tops == [arguments.top], f"top cells {tops}")
    top = layout.cell(arguments.top)
    if top is None:
        print("READBACK FAIL gds")
        return 1

    # The die in the LEF and the GDS share the origin; the seal ring lies on
    # the die's edge, so the GDS box equals it.
    box = top.dbbox()
    size_matches = abs(box.width() - width) < 0.01 and abs(box.height() - height) < 0.01
    result("size", size_matches,
           f"{box.width():.2f} x {box.height():.2f} um from ({box.left:.2f}, {box.bottom:.2f}), LEF {width:.2f} x {height:.2f} um")

    used = top.called_cells()
    empty = [layout.cell(index).name for index in used if layout.cell(index).is_empty()]
    instances = top.child_instances()
    result("cells", len(used) > 0 and instances > 0,
           f"{len(used) + 1} cells, {instances} instances in the top cell, {len(empty)} empty cells")

    present = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if any(not layout.cell(cell).shapes(index).is_empty() for cell in list(used) + [top.cell_index()]):
            present[names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")] = info
    missing = [name for name in REQUIRED if name not in present]
    unknown = sorted(name for name in present if "/" in name)
    result("layers", not missing,
           f"{len(present)} layers with shapes{', missing: ' + ' '.join(missing) if missing else ''}"
           f"{', not in the kit: ' + ' '.join(unknown) if unknown else ''}")

    print(f"READBACK {'FAIL' if failures else 'PASS'} gds")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
