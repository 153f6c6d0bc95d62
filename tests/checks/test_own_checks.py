"""The driver fails every check whose inputs are missing, and keeps the pending list true."""

import re

from synthetic import ROOT, run

STEPS = ["reset_sim", "final", "scan_targets", "shift_groups", "scan_shift", "gds", "margins", "floorplan", "routing_layers", "pinout"]


def driver(tmp_path, pending):
    build = tmp_path / "build"
    build.mkdir()
    return run(["bash", ROOT / "scripts" / "own_checks.sh"],
               env={"BUILD": str(build), "CHECK_PENDING": str(pending), "THREADS": "1"})


def test_missing_views_fail_every_step(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("")
    code, output = driver(tmp_path, pending)
    assert code != 0
    for step in STEPS:
        assert re.search(rf"^FAIL {step}$", output, re.M), output
    assert re.search(r"^N/A clock_slew$", output, re.M)
    assert "OWN CHECKS FAIL: 0 passed, 10 failed, 0 expected" in output


def test_pending_steps_are_expected_and_must_fail(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("".join(f"own_{step}   not built yet\n" for step in STEPS) + "own_clock_slew   listed\n")
    code, output = driver(tmp_path, pending)
    assert code != 0
    assert len(re.findall(r"^EXPECTED \w+$", output, re.M)) == 10, output
    assert "own_clock_slew stands in" in output
    assert "OWN CHECKS FAIL: 0 passed, 1 failed, 10 expected" in output
