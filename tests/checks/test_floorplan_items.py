"""Pin sides and starting utilization, judged by the floorplan check, fail on broken copies of the placed database.

These need the flow's placed database (build/kilim/6_dpl.odb, or KILIM_PLACED_DB), and fail without it.
"""

import os
import re

import pytest

from synthetic import ROOT, run

PLACED = os.environ.get("KILIM_PLACED_DB", str(ROOT / "build" / "kilim" / "6_dpl.odb"))


def copy(tmp_path, edit):
    assert os.path.exists(PLACED), f"the placed database {PLACED} is missing: run make place first"
    script = tmp_path / "edit.tcl"
    script.write_text(f"read_db {{{PLACED}}}\nset block [ord::get_db_block]\n{edit}\nwrite_db {tmp_path}/copy.odb\n")
    code, output = run(["openroad", "-no_init", "-exit", script])
    assert code == 0, output
    return tmp_path / "copy.odb"


def floorplan(database):
    return run(["openroad", "-no_init", "-exit", ROOT / "scripts" / "check_floorplan.tcl"],
               env={"CHECK_DB": str(database), "CHECK_PENDING": "/dev/null", "THREADS": "1"})


@pytest.fixture(scope="module")
def original():
    assert os.path.exists(PLACED), f"the placed database {PLACED} is missing: run make place first"
    return floorplan(PLACED)[1]


def test_placed_database_passes_both_items(original):
    assert re.search(r"^PASS +pin_sides ", original, re.M), original
    assert re.search(r"^PASS +utilization ", original, re.M), original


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
"""


def test_pads_on_wrong_sides_fail(tmp_path):
    code, output = floorplan(copy(tmp_path, SWAP))
    assert code != 0
    assert re.search(r"^FAIL +pin_sides +west: .*out_ready", output, re.M), output


# the synthesized area three times as large, so the core would start far above 50%
def test_crowded_start_fails_utilization(tmp_path):
    edit = ("set area [odb::dbDoubleProperty_find $block synth_cell_area]\n"
            "$area setValue [expr {3 * [$area getValue]}]")
    code, output = floorplan(copy(tmp_path, edit))
    assert code != 0
    assert re.search(r"^FAIL +utilization +start \d", output, re.M), output
