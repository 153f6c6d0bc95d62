"""Insertion delay and hold-buffer area fail on a small database built to miss them."""

import re

from synthetic import build_database, openroad, write_spef

SDC = "create_clock -name core_clk -period 10.0 [get_ports core_clk]\n"

# A clock root buffer, five flops and one hold buffer of about 5% of the area
GOOD = """
module kilim (core_clk, d, q);
  input core_clk;
  input d;
  output [4:0] q;
  wire clock;
  wire held;
  sg13g2_buf_4 u_root (.A(core_clk), .X(clock));
  sg13g2_dlygate4sd3_1 hold1 (.A(d), .X(held));
  sg13g2_sdfrbpq_1 u_flop_0 (.CLK(clock), .D(held), .SCD(1'b0), .SCE(1'b0), .RESET_B(1'b1), .Q(q[0]));
  sg13g2_sdfrbpq_1 u_flop_1 (.CLK(clock), .D(q[0]), .SCD(1'b0), .SCE(1'b0), .RESET_B(1'b1), .Q(q[1]));
  sg13g2_sdfrbpq_1 u_flop_2 (.CLK(clock), .D(q[1]), .SCD(1'b0), .SCE(1'b0), .RESET_B(1'b1), .Q(q[2]));
  sg13g2_sdfrbpq_1 u_flop_3 (.CLK(clock), .D(q[2]), .SCD(1'b0), .SCE(1'b0), .RESET_B(1'b1), .Q(q[3]));
  sg13g2_sdfrbpq_1 u_flop_4 (.CLK(clock), .D(q[3]), .SCD(1'b0), .SCE(1'b0), .RESET_B(1'b1), .Q(q[4]));
%s
endmodule
"""

# Eight delay cells on the clock of the last flop: about 5 ns at the slow corner
LATE_CLOCK = GOOD.replace("u_flop_4 (.CLK(clock)", "u_flop_4 (.CLK(late_7)") % "\n".join(
    ["  wire late_%d;" % i for i in range(8)]
    + ["  sg13g2_dlygate4sd3_1 u_late_%d (.A(%s), .X(late_%d));" % (i, "clock" if i == 0 else "late_%d" % (i - 1), i)
       for i in range(8)])

# Four more hold buffers: 5 of 7 cells' worth of delay cells
MORE_HOLD = GOOD % "\n".join(
    ["  wire extra_%d;" % i for i in range(4)]
    + ["  sg13g2_dlygate4sd3_1 hold%d (.A(d), .X(extra_%d));" % (i + 2, i) for i in range(4)])


def pins_on(netlist, net):
    """Instance pins on one net of a netlist written one instance a line."""
    found = []
    for line in netlist.splitlines():
        words = line.split()
        if len(words) > 2 and words[0].startswith("sg13g2_"):
            found += [f"{words[1]}:{pin}" for pin, name in re.findall(r"\.(\w+)\((\w+)\)", line) if name == net]
    return found


def check(tmp_path, netlist, spef=True, drop=0):
    database = build_database(tmp_path, netlist)
    sdc = tmp_path / "func.sdc"
    sdc.write_text(SDC)
    env = {"CHECK_DB": str(database), "CHECK_SDC": str(sdc), "THREADS": "1"}
    if spef:
        pins = sorted(pins_on(netlist, "clock"), key=lambda pin: pin != "u_root:X")
        env["CHECK_SPEF"] = str(write_spef(tmp_path / "slow.spef", {"clock": pins[:len(pins) - drop]}))
    return openroad("check_final.tcl", env)


def test_good_database_passes(tmp_path):
    code, output = check(tmp_path, GOOD % "")
    assert code == 0, output
    assert "PASS insertion_delay" in output
    assert "PASS hold_buffers" in output


def test_late_clock_fails_insertion_delay(tmp_path):
    code, output = check(tmp_path, LATE_CLOCK)
    assert code != 0
    assert "FAIL insertion_delay" in output, output
    assert "u_flop_4/CLK" in output
    assert "PASS hold_buffers" in output


def test_hold_buffers_over_limit_fail(tmp_path):
    code, output = check(tmp_path, MORE_HOLD)
    assert code != 0
    assert "FAIL hold_buffers" in output, output
    assert "5 cells" in output


def test_missing_parasitics_fail(tmp_path):
    code, output = check(tmp_path, GOOD % "", spef=False)
    assert code != 0
    assert "FAIL parasitics" in output, output


def test_spef_of_another_database_fails(tmp_path):
    code, output = check(tmp_path, GOOD % "", drop=1)
    assert code != 0
    assert "FAIL parasitics" in output, output
    assert "does not match the database" in output


def test_missing_database_fails(tmp_path):
    code, output = openroad("check_final.tcl", {"CHECK_DB": str(tmp_path / "none.odb")})
    assert code != 0
    assert "FAIL inputs" in output, output
