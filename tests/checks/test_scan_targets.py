"""Group shares and chain counts pass the small scan netlist and fail its broken copies."""

import re
from pathlib import Path

from synthetic import ROOT, python

GOOD = ROOT / "tests" / "cases" / "scan_small.v"


def escaped(name):
    return "\\" + name + " " if re.search(r"[.\[\]$]", name) else name


def connect(text, instance, pin, net):
    """Move one pin of one instance to another net."""
    start = text.index(" " + escaped(instance) + "(")
    end = text.index(");", start)
    changed, count = re.subn(r"\." + pin + r"\([^)]*\)", lambda match: f".{pin}({escaped(net)})", text[start:end])
    assert count == 1, f"{instance} has no pin {pin}"
    return text[:start] + changed + text[end:]


def check(tmp_path, text):
    path = Path(tmp_path) / "kilim.v"
    path.write_text(text)
    return python("check_scan_targets.py", path)


def test_good_netlist_passes():
    code, output = python("check_scan_targets.py", GOOD)
    assert code == 0, output
    assert len(re.findall(r"^PASS group_\d_share +8 of 32 ", output, re.M)) == 4
    assert re.search(r"^PASS chain_lengths +4 to 4 ", output, re.M)


def test_crowded_group_fails(tmp_path):
    text = GOOD.read_text()
    for bit in range(4):
        text = connect(text, f"u_compressor.pos[{bit}]$_DFF_PN0_", "CLK", "group_clk[1]")
    code, output = check(tmp_path, text)
    assert code != 0
    assert re.search(r"^FAIL group_1_share +12 of 32 .* 37\.5%", output, re.M), output
    assert re.search(r"^PASS group_2_share +4 of 32", output, re.M)


def test_short_chain_fails(tmp_path):
    # chain 7 skips one flop, which then takes its scan input from a tie
    text = connect(GOOD.read_text(), "u_out_link.skid_word[3]$_DFFE_PP_", "SCD", "u_out_link.skid_word[1]")
    text = connect(text, "u_out_link.skid_word[2]$_DFFE_PP_", "SCD", "u_out_link.pad_word_low[7]")
    code, output = check(tmp_path, text)
    assert code != 0
    assert re.search(r"^FAIL chain_lengths +3 to 4 ", output, re.M), output


def test_broken_chain_fails(tmp_path):
    text = connect(GOOD.read_text(), "u_compressor.head[2]$_DFF_P_", "SCD", "u_out_link.pad_word_low[4]")
    code, output = check(tmp_path, text)
    assert code != 0
    assert re.search(r"^FAIL chain_count", output, re.M), output


def test_missing_netlist_fails(tmp_path):
    code, output = python("check_scan_targets.py", tmp_path / "none.v")
    assert code != 0
    assert output.startswith("FAIL"), output
