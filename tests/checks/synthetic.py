"""Small synthetic inputs for the sign-off check tests."""

import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPTS = ROOT / "scripts"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"


def run(command, env=None, cwd=ROOT):
    """Exit status and output of a command, with extra environment entries."""
    full = dict(os.environ)
    full.update(env or {})
    result = subprocess.run([str(part) for part in command], capture_output=True, text=True, env=full, cwd=cwd)
    return result.returncode, result.stdout + result.stderr


def python(script, *args, env=None):
    return run([sys.executable, SCRIPTS / script, *args], env=env)


def openroad(script, env):
    return run(["openroad", "-no_init", "-exit", SCRIPTS / script], env=env)


def build_database(folder, netlist):
    """A placed database of a small netlist of kit cells, in one row."""
    folder = Path(folder)
    (folder / "design.v").write_text(netlist)
    (folder / "make.tcl").write_text(f"""
read_lef {PLATFORM}/lef/sg13g2_tech.lef
read_lef {PLATFORM}/lef/sg13g2_stdcell.lef
read_liberty {PLATFORM}/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog {folder}/design.v
link_design kilim
initialize_floorplan -die_area {{0 0 120 60}} -core_area {{9.6 9.66 110.4 50.46}} -site CoreSite
set x 9600
foreach inst [[ord::get_db_block] getInsts] {{
  $inst setLocation $x 9660
  $inst setPlacementStatus PLACED
  set x [expr {{$x + [[$inst getMaster] getWidth] + 960}}]
}}
write_db {folder}/design.odb
""")
    code, output = run(["openroad", "-no_init", "-exit", folder / "make.tcl"])
    assert code == 0 and (folder / "design.odb").exists(), output
    return folder / "design.odb"


def write_spef(path, nets):
    """SPEF with 1 fF and 1 ohm to each load on each net: {net: [driver pin, load pins...]}."""
    lines = ['*SPEF "IEEE 1481-1998"', '*DESIGN "kilim"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""',
             '*VERSION ""', '*DESIGN_FLOW "NAME_SCOPE LOCAL"', "*DIVIDER /", "*DELIMITER :",
             "*BUS_DELIMITER [ ]", "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    for net, pins in nets.items():
        lines += [f"*D_NET {net} 0.001", "*CONN", f"*I {pins[0]} O"]
        lines += [f"*I {pin} I" for pin in pins[1:]]
        lines += ["*CAP", f"1 {pins[0]} 0.001", "*RES"]
        lines += [f"{index} {pins[0]} {pin} 1.0" for index, pin in enumerate(pins[1:], 1)]
        lines += ["*END", ""]
    Path(path).write_text("\n".join(lines))
    return path


PAD_DESIGN = """module kilim (a, y);
  input a;
  output y;
  wire a_core;
  sg13g2_IOPadIn u_pad_a (.pad(a), .p2c(a_core));
  sg13g2_inv_1 u_inv (.A(a_core), .Y(y));
endmodule
"""


def build_routed_database(folder, die, body):
    """A database of a die of this edge (um) with one input pad at the south
    edge, 300 um from the east corner, its bond pad and port pin, an inverter
    at (500, 500), the four supply nets and whatever the Tcl body adds."""
    folder = Path(folder)
    (folder / "design.v").write_text(PAD_DESIGN)
    (folder / "make.tcl").write_text(f"""
foreach lef {{sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70}} {{
  read_lef {PLATFORM}/lef/$lef.lef
}}
read_verilog {folder}/design.v
link_design kilim
initialize_floorplan -die_area {{0 0 {die} {die}}} -core_area {{250 250 {die - 50} {die - 50}}} -site CoreSite
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set encoder [odb::dbWireEncoder]
foreach {{name type}} {{VDD POWER VSS GROUND IOVDD POWER IOVSS GROUND}} {{
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
}}
set pad [$block findInst u_pad_a]
$pad setLocation {(die - 300) * 1000} 0
$pad setPlacementStatus FIRM
set bond [odb::dbInst_create $block [[ord::get_db] findMaster bondpad_70x70] IO_BOND_u_pad_a]
$bond setLocation {(die - 295) * 1000} 180000
$bond setPlacementStatus FIRM
[$bond findITerm pad] connect [$block findNet a]
set port_pin [odb::dbBPin_create [$block findBTerm a]]
odb::dbBox_create $port_pin [$tech findLayer TopMetal2] {(die - 295) * 1000} 180000 {(die - 225) * 1000} 250000
$port_pin setPlacementStatus FIRM
set inv [$block findInst u_inv]
$inv setLocation 500000 500000
$inv setPlacementStatus PLACED
{body}
write_db {folder}/design.odb
""")
    code, output = run(["openroad", "-no_init", "-exit", folder / "make.tcl"])
    assert code == 0 and (folder / "design.odb").exists(), output
    return folder / "design.odb"
