"""The clock slew check applies only where an SDC limits clock-path slew, and then fails on a slow edge."""

from synthetic import build_database, openroad, write_spef

NETLIST = """
module kilim (core_clk, d, q);
  input core_clk;
  input d;
  output q;
  wire clock;
  wire slow_clock;
  sg13g2_buf_1 u_root (.A(core_clk), .X(clock));
  sg13g2_dlygate4sd3_1 u_slow (.A(clock), .X(slow_clock));
  sg13g2_sdfrbpq_1 u_flop (.CLK(slow_clock), .D(d), .SCD(1'b0), .SCE(1'b0), .RESET_B(1'b1), .Q(q));
endmodule
"""

CLOCK = "create_clock -name core_clk -period 10.0 [get_ports core_clk]\n"


def sdc_folder(tmp_path, func_extra="", modes=("func", "shift", "capture")):
    folder = tmp_path / "sdc"
    folder.mkdir()
    for mode in modes:
        (folder / f"kilim_{mode}.sdc").write_text(CLOCK + (func_extra if mode == "func" else ""))
    return folder


def check(tmp_path, folder, nets=None):
    database = build_database(tmp_path, NETLIST)
    env = {"CHECK_DB": str(database), "CHECK_SDC_DIR": str(folder), "THREADS": "1"}
    nets = nets or {"clock": ["u_root:X", "u_slow:A"], "slow_clock": ["u_slow:X", "u_flop:CLK"]}
    for corner in ("slow", "fast"):
        env[f"CHECK_SPEF_{corner.upper()}"] = str(write_spef(tmp_path / f"{corner}.spef", nets))
    return openroad("check_clock_slew.tcl", env)


def test_no_limit_does_not_apply(tmp_path):
    code, output = openroad("check_clock_slew.tcl", {"CHECK_SDC_DIR": str(sdc_folder(tmp_path))})
    assert code == 0, output
    assert "N/A  clock_slew" in output
    assert "does not apply" in output
    assert "PASS" not in output


def test_missing_sdc_fails(tmp_path):
    code, output = openroad("check_clock_slew.tcl", {"CHECK_SDC_DIR": str(sdc_folder(tmp_path, modes=("func",)))})
    assert code != 0
    assert "FAIL clock_slew" in output, output


def test_tight_limit_fails_at_both_corners(tmp_path):
    folder = sdc_folder(tmp_path, "set_max_transition -clock_path 0.02 [get_clocks core_clk]\n")
    code, output = check(tmp_path, folder)
    assert code != 0
    assert "FAIL clock_slew_func_slow" in output, output
    assert "FAIL clock_slew_func_fast" in output, output
    assert "u_slow/X" in output
    assert "N/A  clock_slew_shift" in output


def test_loose_limit_passes(tmp_path):
    folder = sdc_folder(tmp_path, "set_max_transition -clock_path 5.0 [get_clocks core_clk]\n")
    code, output = check(tmp_path, folder)
    assert code == 0, output
    assert "PASS clock_slew_func_slow" in output
    assert "PASS clock_slew_func_fast" in output


def test_unreadable_limit_fails(tmp_path):
    folder = sdc_folder(tmp_path, "set_max_transition -clock_path [get_clocks core_clk]\n")
    code, output = check(tmp_path, folder)
    assert code != 0
    assert "FAIL clock_slew_func_slow" in output, output
    assert "set_max_transition" in output


def test_spef_of_another_database_fails(tmp_path):
    folder = sdc_folder(tmp_path, "set_max_transition -clock_path 5.0 [get_clocks core_clk]\n")
    nets = {"clock": ["u_root:X", "u_slow:A"], "slow_clock": ["u_slow:X", "u_other:CLK"]}
    code, output = check(tmp_path, folder, nets)
    assert code != 0
    assert "does not match the database" in output, output
