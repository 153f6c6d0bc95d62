"""The reset simulation passes a small chip whose control outputs are all reset, and fails each broken copy."""

import re

from synthetic import python

INPUTS = ["core_clk", "rst_n", "test_mode", "scan_en", "in_clk", "in_valid", "out_ready", "ring_clk", "ring_din",
          "ring_latch"]
REGISTERED = ["in_ready", "out_valid", "ring_dout", "status_busy", "status_error", "status_tile_in",
              "status_tile_out"]


def chip(broken=""):
    """A kilim with the chip's ports: each control output from a toggling flop reset by rst_n."""
    ports = INPUTS + ["in_data"] + REGISTERED + ["out_clk", "out_data"]
    lines = [f"module kilim ({', '.join(ports)});"]
    lines += [f"  input {name};" for name in INPUTS] + ["  input [15:0] in_data;"]
    lines += [f"  output {name};" for name in REGISTERED + ["out_clk"]] + ["  output [15:0] out_data;"]
    lines += [f"  wire {name}_pad;" for name in INPUTS] + ["  wire zero;", "  wire clock_out;"]
    lines += [f"  sg13g2_IOPadIn u_pad_{name} (.pad({name}), .p2c({name}_pad));" for name in INPUTS]
    lines += [f"  bondpad_70x70 IO_BOND_u_pad_{name} (.pad({name}));" for name in INPUTS]
    lines.append("  sg13g2_tielo u_zero (.L_LO(zero));")
    for name in REGISTERED:
        reset = "rst_n_pad"
        data = f"{name}_next"
        if broken == f"no_reset {name}":
            reset, data = "one", f"{name}_core"
            lines.append("  wire one;\n  sg13g2_tiehi u_one (.L_HI(one));")
        lines.append(f"  wire {name}_core;\n  wire {name}_next;")
        lines.append(f"  sg13g2_inv_1 u_{name}_toggle (.A({name}_core), .Y({name}_next));")
        lines.append(f"  sg13g2_dfrbpq_1 u_{name}_reg (.CLK(core_clk_pad), .D({data}), .RESET_B({reset}),"
                     f" .Q({name}_core));")
        driver = "floating" if broken == f"undriven {name}" else f"{name}_core"
        if broken == "constant outputs":
            driver = "zero"
        lines.append(f"  sg13g2_IOPadOut30mA u_pad_{name} (.c2p({driver}), .pad({name}));")
    lines.append("  sg13g2_buf_1 u_out_clk (.A(core_clk_pad), .X(clock_out));")
    clock = "zero" if broken == "constant outputs" else "clock_out"
    lines.append(f"  sg13g2_IOPadOut30mA u_pad_out_clk (.c2p({clock}), .pad(out_clk));")
    lines += [f"  sg13g2_IOPadOut30mA u_pad_out_data_{bit} (.c2p(zero), .pad(out_data[{bit}]));" for bit in range(16)]
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def simulate(tmp_path, text, *extra):
    netlist = tmp_path / "kilim.v"
    netlist.write_text(text)
    return python("check_reset_sim.py", netlist, "--workdir", tmp_path / "sim", "--cycles", "40", *extra)


def test_reset_chip_passes(tmp_path):
    code, output = simulate(tmp_path, chip())
    assert code == 0, output
    assert re.search(r"^PASS start_unknown", output, re.M)
    assert len(re.findall(r"^PASS (in_ready|out_valid|ring_dout|status_\w+|out_clk) ", output, re.M)) == 8
    assert "PASS reset simulation" in output


def test_flop_without_reset_fails(tmp_path):
    code, output = simulate(tmp_path, chip("no_reset status_busy"))
    assert code != 0
    assert re.search(r"^FAIL status_busy .* 0 of 160 samples", output, re.M), output
    assert re.search(r"^PASS status_error", output, re.M)


def test_undriven_output_fails(tmp_path):
    code, output = simulate(tmp_path, chip("undriven ring_dout"))
    assert code != 0
    assert re.search(r"^FAIL ring_dout ", output, re.M), output


def test_known_start_fails(tmp_path):
    code, output = simulate(tmp_path, chip("constant outputs"))
    assert code != 0
    assert re.search(r"^FAIL start_unknown", output, re.M), output


def test_missing_control_output_fails(tmp_path):
    text = chip().replace("status_tile_out, ", "", 1).replace("  output status_tile_out;\n", "")
    text = text.replace(".pad(status_tile_out)", ".pad(floating_pad)")
    code, output = simulate(tmp_path, text)
    assert code != 0
    assert "lacks the control outputs status_tile_out" in output, output


def test_macro_without_model_fails(tmp_path):
    text = chip().replace("endmodule", "  RM_IHPSG13_2P_512x16_c2_bm_bist u_memory (.A_CLK(core_clk_pad));\nendmodule")
    config = tmp_path / "empty.toml"
    config.write_text("")
    code, output = simulate(tmp_path, text, "--config", config)
    assert code != 0
    assert "no [[macro]] model" in output, output


def test_missing_netlist_fails(tmp_path):
    code, output = python("check_reset_sim.py", tmp_path / "none.v", "--workdir", tmp_path / "sim")
    assert code != 0
    assert "FAIL reset_sim" in output, output
