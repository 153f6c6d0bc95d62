"""The routing-layer check passes a small routed database and fails each wire, via or pin of a core net above Metal5."""

import re

from synthetic import build_routed_database, openroad

# pad cell 300 um from the east corner (300..380 x 0..180), bond pad and port above it
DIE = 600
CLEAN = """
set wire [odb::dbWire_create [$block findNet a_core]]
$encoder begin $wire
$encoder newPath [$tech findLayer Metal2] ROUTED
$encoder addPoint 340000 170000
$encoder addPoint 500000 170000
$encoder end
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire [$tech findLayer TopMetal1] 400000 0 410000 600000 STRIPE
set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $swire [$tech findLayer TopMetal2] 0 400000 600000 410000 STRIPE
"""

FAULTS = {
    "signal wire on TopMetal1": """
set wire [odb::dbWire_create [$block findNet y]]
$encoder begin $wire
$encoder newPath [$tech findLayer TopMetal1] ROUTED
$encoder addPoint 501000 450000
$encoder addPoint 501000 300000
$encoder end
""",
    "via to TopMetal1": """
foreach via [$tech getVias] {
  if {[[$via getBottomLayer] getName] eq "Metal5" && [[$via getTopLayer] getName] eq "TopMetal1"} {
    set top_via $via
  }
}
set wire [odb::dbWire_create [$block findNet y]]
$encoder begin $wire
$encoder newPath [$tech findLayer Metal5] ROUTED
$encoder addPoint 501000 450000
$encoder addTechVia $top_via
$encoder end
""",
    "clock special wire on TopMetal2": """
set net [$block findNet y]
$net setSigType CLOCK
$net setSpecial
set swire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $swire [$tech findLayer TopMetal2] 450000 300000 460000 500000 STRIPE
""",
    "port pin off its bond pad": """
set pin [odb::dbBPin_create [$block findBTerm y]]
odb::dbBox_create $pin [$tech findLayer TopMetal2] 0 500000 10000 510000
$pin setPlacementStatus FIRM
""",
    "core side of the pad on TopMetal1": """
set swire [odb::dbSWire_create [$block findNet a_core] ROUTED]
odb::dbSBox_create $swire [$tech findLayer TopMetal1] 320000 100000 330000 170000 STRIPE
""",
    "port net inside its bond pad": """
set swire [odb::dbSWire_create [$block findNet a] ROUTED]
odb::dbSBox_create $swire [$tech findLayer TopMetal2] 310000 190000 370000 240000 STRIPE
""",
    "supply on TopMetal2": """
set swire [odb::dbSWire_create [$block findNet IOVDD] ROUTED]
odb::dbSBox_create $swire [$tech findLayer TopMetal2] 0 100000 600000 110000 STRIPE
""",
}


def check(tmp_path, fault=None):
    database = build_routed_database(tmp_path, DIE, CLEAN + (FAULTS[fault] if fault else ""))
    return openroad("check_routing_layers.tcl", {"CHECK_DB": str(database)})


def items(output, status):
    return set(re.findall(rf"^{status} +(\w+)", output, re.M))


def test_clean_database_passes(tmp_path):
    code, output = check(tmp_path)
    assert code == 0, output
    assert items(output, "FAIL") == set(), output
    assert "1 port pins on their bond pads left out" in output, output
    assert re.search(r"^ +TopMetal2 +0 +0 +0 +1 +1$", output, re.M), output


def test_signal_wire_on_top_metal_fails(tmp_path):
    code, output = check(tmp_path, "signal wire on TopMetal1")
    assert code != 0
    assert items(output, "FAIL") == {"signal_wires", "routing_layers"}, output
    assert "first y TopMetal1 at (500." in output, output


def test_via_to_top_metal_fails(tmp_path):
    code, output = check(tmp_path, "via to TopMetal1")
    assert code != 0
    assert "signal_vias" in items(output, "FAIL"), output
    assert re.search(r"^ +TopVia1 +0 +1 ", output, re.M), output


def test_clock_special_wire_fails(tmp_path):
    code, output = check(tmp_path, "clock special wire on TopMetal2")
    assert code != 0
    assert items(output, "FAIL") == {"signal_wires", "routing_layers"}, output


def test_port_pin_off_its_bond_pad_fails(tmp_path):
    code, output = check(tmp_path, "port pin off its bond pad")
    assert code != 0
    assert items(output, "FAIL") == {"signal_pins", "routing_layers"}, output
    assert "port y TopMetal2" in output, output


def test_core_side_of_a_pad_fails(tmp_path):
    code, output = check(tmp_path, "core side of the pad on TopMetal1")
    assert code != 0
    assert items(output, "FAIL") == {"signal_wires", "routing_layers"}, output


def test_port_net_inside_its_bond_pad_passes(tmp_path):
    code, output = check(tmp_path, "port net inside its bond pad")
    assert code == 0, output
    assert re.search(r"^ +TopMetal2 +0 +0 +0 +1 +2$", output, re.M), output


def test_supply_on_top_metal_passes(tmp_path):
    code, output = check(tmp_path, "supply on TopMetal2")
    assert code == 0, output


def test_missing_database_fails(tmp_path):
    code, output = openroad("check_routing_layers.tcl", {"CHECK_DB": str(tmp_path / "none.odb")})
    assert code != 0
    assert "FAIL routing_layers" in output, output
