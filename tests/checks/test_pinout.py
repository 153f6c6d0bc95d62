"""The pad table generator and the pinout check: a table that matches the interface document passes, and a
doctored table, a doctored copy of the document or a database with two pads swapped fails.

The last two tests need the flow's placed database (build/kilim/6_dpl.odb, or KILIM_PLACED_DB), and fail without it.
"""

import os
import re
import sys

from synthetic import ROOT, SCRIPTS, build_routed_database, python, run

sys.path.insert(0, str(SCRIPTS))
from check_pinout import document_pinout  # noqa: E402
from pinout_table import EDGES, read_table, write_table  # noqa: E402

DOCUMENT = ROOT / "doc" / "interface.rst"
PLACED = os.environ.get("KILIM_PLACED_DB", str(ROOT / "build" / "kilim" / "6_dpl.odb"))


def table_of_document(path):
    expected, _ = document_pinout(DOCUMENT)
    rows = []
    for edge in EDGES:
        for order, (signal, direction, cell) in enumerate(expected[edge], 1):
            rows.append({"edge": edge, "order": order, "signal": signal, "direction": direction, "cell": cell,
                         "bond_x_um": 0.0, "bond_y_um": 0.0})
    write_table(path, rows, "the interface document")
    return rows


def check(table, document=DOCUMENT):
    return python("check_pinout.py", table, "--document", document)


def items(output, status):
    return set(re.findall(rf"^{status} (\w+)", output, re.M))


def test_matching_table_passes(tmp_path):
    rows = table_of_document(tmp_path / "pinout.txt")
    assert len(rows) == 64
    code, output = check(tmp_path / "pinout.txt")
    assert code == 0, output
    assert items(output, "PASS") == {"pinout_document", "pinout_edges", "pinout_west", "pinout_east",
                                     "pinout_north", "pinout_south", "pinout"}, output


def doctored_table(tmp_path, edit):
    rows = table_of_document(tmp_path / "pinout.txt")
    edit(rows)
    write_table(tmp_path / "doctored.txt", rows, "a doctored copy")
    return check(tmp_path / "doctored.txt")


def row(rows, signal):
    return next(item for item in rows if item["signal"] == signal)


def test_swapped_pads_fail(tmp_path):
    def swap(rows):
        clock, supply = row(rows, "in_clk"), row(rows, "VDD")
        clock["signal"], supply["signal"] = "VDD", "in_clk"
    code, output = doctored_table(tmp_path, swap)
    assert code != 0
    assert items(output, "FAIL") == {"pinout_west", "pinout"}, output
    assert "west 11: table VDD in sg13g2_IOPadIn, document in_clk in sg13g2_IOPadIn" in output, output


def test_wrong_direction_fails(tmp_path):
    def turn(rows):
        row(rows, "out_ready")["direction"] = "out"
    code, output = doctored_table(tmp_path, turn)
    assert code != 0
    assert items(output, "FAIL") == {"pinout_east", "pinout"}, output


def test_wrong_cell_fails(tmp_path):
    def recell(rows):
        row(rows, "rst_n")["cell"] = "sg13g2_IOPadOut30mA"
    code, output = doctored_table(tmp_path, recell)
    assert code != 0
    assert items(output, "FAIL") == {"pinout_north", "pinout"}, output


def test_missing_pad_fails(tmp_path):
    def drop(rows):
        rows.remove(rows[-1])
    code, output = doctored_table(tmp_path, drop)
    assert code != 0
    assert "south 8: table no pad, document IOVSS supply sg13g2_IOPadIOVss" in output, output


def test_unreadable_table_fails(tmp_path):
    table_of_document(tmp_path / "pinout.txt")
    text = (tmp_path / "pinout.txt").read_text().replace("sg13g2_IOPadVdd", "sg13g2_IOPadVdd extra", 1)
    (tmp_path / "broken.txt").write_text(text)
    code, output = check(tmp_path / "broken.txt")
    assert code != 0
    assert "FAIL pinout" in output and "8 columns" in output, output


def doctored_document(tmp_path, old, new):
    text = DOCUMENT.read_text()
    assert old in text
    (tmp_path / "interface.rst").write_text(text.replace(old, new, 1))
    table_of_document(tmp_path / "pinout.txt")
    return check(tmp_path / "pinout.txt", tmp_path / "interface.rst")


def test_doctored_document_order_fails(tmp_path):
    code, output = doctored_document(tmp_path, "in_valid, VSS, in_clk, VDD", "in_valid, VSS, VDD, in_clk")
    assert code != 0
    assert items(output, "FAIL") == {"pinout_west", "pinout"}, output


def test_doctored_document_direction_fails(tmp_path):
    code, output = doctored_document(tmp_path, "ring_dout       out ", "ring_dout       in  ")
    assert code != 0
    assert "pinout_north" in items(output, "FAIL"), output


def test_document_port_without_pad_fails(tmp_path):
    code, output = doctored_document(tmp_path, "test_mode,\n", "\n")
    assert code != 0
    assert "port test_mode has 0 pads" in output, output


def test_document_without_pinout_fails(tmp_path):
    code, output = doctored_document(tmp_path, "Pinout\n======", "Pads\n====")
    assert code != 0
    assert "has no section Pinout" in output, output


def test_generator_reads_a_pad_and_its_bond_pad(tmp_path):
    database = build_routed_database(tmp_path, 600, "")
    code, output = python("pinout_table.py", database, "-o", tmp_path / "pinout.txt")
    assert code == 0, output
    text = (tmp_path / "pinout.txt").read_text()
    assert text.startswith("# kilim pinout, generated by scripts/pinout_table.py from design.odb"), text
    assert read_table(tmp_path / "pinout.txt") == [
        {"edge": "south", "order": 1, "signal": "a", "direction": "in", "cell": "sg13g2_IOPadIn",
         "bond_x_um": 340.0, "bond_y_um": 215.0}]


def test_pad_without_bond_pad_fails(tmp_path):
    database = build_routed_database(tmp_path, 600, "$bond setPlacementStatus PLACED\n$bond setLocation 0 400000")
    code, output = python("pinout_table.py", database, "-o", tmp_path / "pinout.txt")
    assert code != 0
    assert "FAIL pinout_table u_pad_a touches 0 bond pads" in output, output


# in_ready and out_ready change places, west for east
SWAP = """
set west [$block findInst u_pad_in_ready]
set east [$block findInst u_pad_out_ready]
set west_place [list [$west getOrient] {*}[$west getLocation]]
set east_place [list [$east getOrient] {*}[$east getLocation]]
foreach inst [list $west $east] place [list $east_place $west_place] {
  $inst setPlacementStatus PLACED
  $inst setOrient [lindex $place 0]
  $inst setLocation [lindex $place 1] [lindex $place 2]
}
set west_bond [$block findInst IO_BOND_u_pad_in_ready]
set east_bond [$block findInst IO_BOND_u_pad_out_ready]
set west_bond_place [$west_bond getLocation]
set east_bond_place [$east_bond getLocation]
foreach inst [list $west_bond $east_bond] place [list $east_bond_place $west_bond_place] {
  $inst setPlacementStatus PLACED
  $inst setLocation {*}$place
}
"""


def test_placed_database_passes(tmp_path):
    assert os.path.exists(PLACED), f"the placed database {PLACED} is missing: run make place first"
    code, output = python("pinout_table.py", PLACED, "-o", tmp_path / "pinout.txt")
    assert code == 0, output
    code, output = check(tmp_path / "pinout.txt")
    assert code == 0, output


def test_swapped_pads_in_a_database_fail(tmp_path):
    assert os.path.exists(PLACED), f"the placed database {PLACED} is missing: run make place first"
    script = tmp_path / "edit.tcl"
    script.write_text(f"read_db {{{PLACED}}}\nset block [ord::get_db_block]\n{SWAP}\nwrite_db {tmp_path}/copy.odb\n")
    code, output = run(["openroad", "-no_init", "-exit", script])
    assert code == 0, output
    code, output = python("pinout_table.py", tmp_path / "copy.odb", "-o", tmp_path / "pinout.txt")
    assert code == 0, output
    code, output = check(tmp_path / "pinout.txt")
    assert code != 0
    assert items(output, "FAIL") == {"pinout_west", "pinout_east", "pinout"}, output
    assert "west 13: table out_ready in sg13g2_IOPadIn, document in_ready out sg13g2_IOPadOut30mA" in output, output
