"""The guard band fails on a slack under its band, a pin load over 90% and a missing figure."""

import json

from synthetic import python

MODES = ("func", "shift", "capture")
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


def report(folder, name, setup=0.2, hold=0.05, drop=None):
    figures = {}
    for mode in MODES:
        for corner, full in CORNERS.items():
            figures[f"setup_slack_{mode}_{full}_ns"] = setup
            figures[f"hold_slack_{mode}_{full}_ns"] = hold
    figures.pop(drop, None)
    path = folder / f"{name}.json"
    path.write_text(json.dumps({"figures": figures}))
    return path


def loads(folder, name, share=0.85, listed=1200, closed=True):
    lines = [f"capacitance\tcore\t{share:.4f}\t{300 * share:.1f}\t300\tu_core.flop/Q",
             "slew\tboard\t1.2000\t3.0\t2.5\tu_pad_out_data_0/pad",
             "slew\tcore\t0.8100\t2.03\t2.51\tu_core.gate/Y"]
    if closed:
        lines.append(f"listed\t{listed}")
    path = folder / f"{name}.tsv"
    path.write_text("\n".join(lines) + "\n")
    return path


def check(reports, load_files):
    args = []
    for path in reports:
        args += ["--report", path]
    for path in load_files:
        args += ["--loads", path]
    return python("check_margins.py", *args)


def test_good_inputs_pass(tmp_path):
    code, output = check([report(tmp_path, "a"), report(tmp_path, "b")], [loads(tmp_path, "slow"), loads(tmp_path, "fast")])
    assert code == 0, output
    assert "PASS margins" in output


def test_setup_under_band_fails(tmp_path):
    code, output = check([report(tmp_path, "a", setup=0.028)], [loads(tmp_path, "slow")])
    assert code != 0
    assert "FAIL setup func slow" in output


def test_hold_under_band_fails(tmp_path):
    code, output = check([report(tmp_path, "a", hold=0.028)], [loads(tmp_path, "slow")])
    assert code != 0
    assert "FAIL hold capture fast" in output


def test_load_over_ninety_percent_fails(tmp_path):
    code, output = check([report(tmp_path, "a")], [loads(tmp_path, "slow", share=0.9043)])
    assert code != 0
    assert "FAIL capacitance u_core.flop/Q" in output


def test_missing_figure_fails(tmp_path):
    code, output = check([report(tmp_path, "a", drop="setup_slack_shift_slow_1p08V_125C_ns")], [loads(tmp_path, "slow")])
    assert code != 0
    assert "FAIL setup shift slow: no figure" in output


def test_unclosed_loads_fail(tmp_path):
    code, output = check([report(tmp_path, "a")], [loads(tmp_path, "slow", closed=False)])
    assert code != 0
    assert "no closing count" in output


def test_missing_report_fails(tmp_path):
    code, output = check([tmp_path / "none.json"], [loads(tmp_path, "slow")])
    assert code != 0
    assert "cannot read" in output
