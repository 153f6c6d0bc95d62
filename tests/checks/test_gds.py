"""Keep-out and TM2.bR checks on a small GDS and database: a clean pair passes, and each fault fails its item."""

import re
import sys

import klayout.db as db
import pytest

from synthetic import SCRIPTS, build_routed_database, python

sys.path.insert(0, str(SCRIPTS))
from check_gds import FILLED, LYP, kit_layers  # noqa: E402

LAYERS = kit_layers(LYP)
SQUARE = (100.0, 100.0, 400.0, 400.0)
KEEP_OUT = " ".join(str(value) for value in SQUARE)


def box(x0, y0, x1, y1):
    return db.Box(int(x0 * 1000), int(y0 * 1000), int(x1 * 1000), int(y1 * 1000))


def at(x, y):
    return db.Trans(int(x * 1000), int(y * 1000))


def write(tmp_path, faults=()):
    """A 1 mm die with the square's no-fill, two straps across it, a cell, a wire and fill outside."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("kilim")

    def shape(cell, name, *corners):
        cell.shapes(layout.layer(*LAYERS[name])).insert(box(*corners))

    shape(top, "prBoundary.boundary", 0, 0, 1000, 1000)
    for name in FILLED:
        if not (name == "Metal4" and "no Metal4 no-fill" in faults):
            shape(top, f"{name}.nofill", *SQUARE)
    shape(top, "TopMetal1.drawing", 200, 0, 204, 1000)
    shape(top, "TopMetal2.drawing", 0, 250, 1000, 255)
    shape(top, "TopMetal2.drawing", 50, 900, 950, 910)
    shape(top, "Metal2.drawing", 500, 600, 600, 600.2)

    inverter = layout.create_cell("sg13g2_inv_1")
    shape(inverter, "prBoundary.boundary", 0, 0, 1.44, 3.78)
    shape(inverter, "Activ.drawing", 0, -0.15, 1.44, 3.93)
    inverter.shapes(layout.layer(31, 0)).insert(box(-0.24, 1.75, 1.68, 4.17))
    top.insert(db.CellInstArray(inverter.cell_index(), at(500, 500)))
    # a neighbour beside the square's east edge, its well clear of it
    top.insert(db.CellInstArray(inverter.cell_index(), at(400.30, 200)))

    fill = layout.create_cell("FILL_METAL2")
    fill.shapes(layout.layer(LAYERS["Metal2.filler"][0], LAYERS["Metal2.filler"][1])).insert(box(0.5, 0.5, 4.5, 4.5))
    top.insert(db.CellInstArray(fill.cell_index(), at(700, 700)))

    if "neighbour well inside" in faults:
        top.insert(db.CellInstArray(inverter.cell_index(), at(400.06, 300)))
    if "Metal2 fill inside" in faults:
        shape(top, "Metal2.filler", 300, 300, 302, 302)
    if "metal inside" in faults:
        shape(top, "Metal3.drawing", 150, 150, 160, 150.5)
    if "cell inside" in faults:
        top.insert(db.CellInstArray(inverter.cell_index(), at(150, 150)))
    if "fill inside" in faults:
        top.insert(db.CellInstArray(fill.cell_index(), at(300, 300)))
    if "top metal fill inside" in faults:
        shape(top, "TopMetal1.filler", 300, 300, 305, 310)
    if "top metal island" in faults:
        shape(top, "TopMetal1.drawing", 150, 150, 170, 170)
    if "close wide lines" in faults:
        shape(top, "TopMetal2.drawing", 500, 700, 600, 710)
        shape(top, "TopMetal2.drawing", 500, 714, 600, 724)
    if "wide and narrow lines" in faults:
        shape(top, "TopMetal2.drawing", 500, 700, 600, 710)
        shape(top, "TopMetal2.drawing", 500, 714, 600, 718)
    if "apart wide lines" in faults:
        shape(top, "TopMetal2.drawing", 500, 700, 600, 710)
        shape(top, "TopMetal2.drawing", 500, 715, 600, 725)
    if "close narrow lines" in faults:
        shape(top, "TopMetal2.drawing", 500, 700, 600, 705)
        shape(top, "TopMetal2.drawing", 500, 708, 600, 713)
    if "close short lines" in faults:
        shape(top, "TopMetal2.drawing", 500, 700, 540, 710)
        shape(top, "TopMetal2.drawing", 500, 714, 540, 724)
    if "close lines in an inductor" in faults:
        shape(top, "TopMetal2.drawing", 500, 700, 600, 710)
        shape(top, "TopMetal2.drawing", 500, 714, 600, 724)
        shape(top, "IND.drawing", 490, 690, 610, 730)
    path = tmp_path / "kilim.gds"
    layout.write(str(path))
    return path


# The database's side of the same die: the square, the two straps as VDD
# and VSS, a routed signal and a cell outside
DATABASE = f"""
odb::dbStringProperty_create $block keep_out {{{KEEP_OUT}}}
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire [$tech findLayer TopMetal1] 200000 0 204000 1000000 STRIPE
set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $swire [$tech findLayer TopMetal2] 0 250000 1000000 255000 STRIPE
odb::dbSBox_create $swire [$tech findLayer TopMetal2] 50000 900000 950000 910000 STRIPE
set wire [odb::dbWire_create [$block findNet a_core]]
$encoder begin $wire
$encoder newPath [$tech findLayer Metal2] ROUTED
$encoder addPoint 500000 600000
$encoder addPoint 600000 600000
$encoder end
"""

DATABASE_FAULTS = {
    "signal on TopMetal1 inside": """
set wire [odb::dbWire_create [$block findNet y]]
$encoder begin $wire
$encoder newPath [$tech findLayer TopMetal1] ROUTED
$encoder addPoint 202000 300000
$encoder addPoint 202000 350000
$encoder end
""",
    "VDD on Metal5 inside": """
odb::dbSBox_create [lindex [[$block findNet VDD] getSWires] 0] [$tech findLayer Metal5] 300000 0 302000 1000000 STRIPE
""",
    "cell inside": """
set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_fill_1] fill_inside]
$inst setLocation 390000 390000
$inst setPlacementStatus PLACED
""",
}


@pytest.fixture(scope="module")
def database(tmp_path_factory):
    return build_routed_database(tmp_path_factory.mktemp("database"), 1000, DATABASE)


def check(tmp_path, database, *faults):
    return python("check_gds.py", write(tmp_path, faults), "--odb", database)


def check_database(tmp_path, fault):
    folder = tmp_path / "database"
    folder.mkdir()
    faulty = build_routed_database(folder, 1000, DATABASE + DATABASE_FAULTS[fault])
    return python("check_gds.py", write(tmp_path, ()), "--odb", faulty)


def items(output, status):
    return set(re.findall(rf"^{status} (\w+)", output, re.M))


ALL = {"keep_out_cells", "keep_out_metal", "keep_out_fill", "keep_out_straps", "keep_out_nets", "keep_out_instances",
       "keep_out_layers", "keep_out_top_metal", "keep_out_nofill", "tm2_spacing"}


def test_clean_layout_passes(tmp_path, database):
    code, output = check(tmp_path, database)
    assert code == 0, output
    assert items(output, "PASS") == ALL | {"GDS"}, output
    assert "2 TopMetal1 and TopMetal2 pieces inside" in output


def test_metal_inside_fails(tmp_path, database):
    code, output = check(tmp_path, database, "metal inside")
    assert code != 0
    assert items(output, "FAIL") == {"keep_out_metal", "keep_out_layers", "GDS"}, output
    assert "Metal3 5.00 um2" in output


def test_cell_inside_fails(tmp_path, database):
    code, output = check(tmp_path, database, "cell inside")
    assert code != 0
    assert items(output, "FAIL") == {"keep_out_cells", "keep_out_layers", "GDS"}, output
    assert "1 cells with their outline inside (sg13g2_inv_1)" in output


def test_fill_inside_fails(tmp_path, database):
    code, output = check(tmp_path, database, "fill inside")
    assert code != 0
    assert items(output, "FAIL") == {"keep_out_fill", "keep_out_layers", "GDS"}, output


def test_top_metal_fill_inside_fails(tmp_path, database):
    code, output = check(tmp_path, database, "top metal fill inside")
    assert code != 0
    assert "fill inside: TopMetal1 1 shapes" in output, output


def test_top_metal_island_fails(tmp_path, database):
    code, output = check(tmp_path, database, "top metal island")
    assert code != 0
    assert items(output, "FAIL") == {"keep_out_straps", "keep_out_top_metal", "GDS"}, output


def test_missing_no_fill_fails(tmp_path, database):
    code, output = check(tmp_path, database, "no Metal4 no-fill")
    assert code != 0
    assert items(output, "FAIL") == {"keep_out_nofill", "GDS"}, output
    assert "on Metal4" in output


def test_close_wide_lines_fail_tm2(tmp_path, database):
    code, output = check(tmp_path, database, "close wide lines")
    assert code != 0
    assert items(output, "FAIL") == {"tm2_spacing", "GDS"}, output


def test_wide_line_beside_a_strap_fails_tm2(tmp_path, database):
    code, output = check(tmp_path, database, "wide and narrow lines")
    assert code != 0
    assert items(output, "FAIL") == {"tm2_spacing", "GDS"}, output


def test_wide_lines_5_um_apart_pass(tmp_path, database):
    code, output = check(tmp_path, database, "apart wide lines")
    assert code == 0, output


def test_close_lines_of_5_um_pass(tmp_path, database):
    code, output = check(tmp_path, database, "close narrow lines")
    assert code == 0, output


def test_close_lines_over_40_um_pass(tmp_path, database):
    code, output = check(tmp_path, database, "close short lines")
    assert code == 0, output


def test_close_lines_in_an_inductor_pass(tmp_path, database):
    code, output = check(tmp_path, database, "close lines in an inductor")
    assert code == 0, output


def test_metal2_fill_inside_fails(tmp_path, database):
    code, output = check(tmp_path, database, "Metal2 fill inside")
    assert code != 0
    assert items(output, "FAIL") == {"keep_out_fill", "keep_out_layers", "GDS"}, output
    assert "shapes inside: Metal2.filler 1 shapes" in output, output


# The neighbour's outline stays outside, but its well does not.
def test_neighbour_well_inside_fails(tmp_path, database):
    code, output = check(tmp_path, database, "neighbour well inside")
    assert code != 0
    assert items(output, "FAIL") == {"keep_out_layers", "GDS"}, output
    assert "NWell.drawing 1 shapes" in output, output


def test_signal_on_top_metal_inside_fails(tmp_path):
    code, output = check_database(tmp_path, "signal on TopMetal1 inside")
    assert code != 0
    assert items(output, "FAIL") == {"keep_out_nets", "GDS"}, output
    assert "1 others (y TopMetal1 at" in output, output


def test_supply_on_metal5_inside_fails(tmp_path):
    code, output = check_database(tmp_path, "VDD on Metal5 inside")
    assert code != 0
    assert items(output, "FAIL") == {"keep_out_nets", "GDS"}, output


def test_database_cell_inside_fails(tmp_path):
    code, output = check_database(tmp_path, "cell inside")
    assert code != 0
    assert items(output, "FAIL") == {"keep_out_instances", "GDS"}, output
    assert "(fill_inside (sg13g2_fill_1, CORE_SPACER))" in output, output


def test_missing_database_fails(tmp_path):
    code, output = python("check_gds.py", write(tmp_path))
    assert code != 0
    assert "FAIL gds" in output, output


def test_database_without_keep_out_fails(tmp_path):
    folder = tmp_path / "database"
    folder.mkdir()
    plain = build_routed_database(folder, 1000, "")
    code, output = python("check_gds.py", write(tmp_path), "--odb", plain)
    assert code != 0
    assert "no keep_out property" in output, output


def test_missing_gds_fails(tmp_path, database):
    code, output = python("check_gds.py", tmp_path / "none.gds", "--odb", database)
    assert code != 0
    assert "FAIL gds" in output, output
