#!/usr/bin/env python3
"""Guard band of the final layout against sign-off's figures and the pin loads."""

import argparse
import json
import re
import sys

SETUP_MARGIN = 0.10
HOLD_MARGIN = 0.03
LOAD_SHARE = 0.90
MODES = ("func", "shift", "capture")


def slack_figures(path):
    with open(path) as file:
        figures = json.load(file)["figures"]
    found = {}
    for name, value in figures.items():
        match = re.fullmatch(r"(setup|hold)_slack_(\w+?)_(slow|typ|fast)_\w+_ns", name)
        if match:
            found[match.groups()] = value
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", action="append", default=[], help="sign-off report.json of a run")
    parser.add_argument("--loads", action="append", default=[], help="pin loads of one corner")
    args = parser.parse_args()
    failures = 0
    if not args.report or not args.loads:
        print("FAIL margins: a sign-off report and the pin loads of each corner are needed")
        return 1

    for path in args.report:
        try:
            figures = slack_figures(path)
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL margins: cannot read {path}: {error}")
            failures += 1
            continue
        for check, corner, margin in (("setup", "slow", SETUP_MARGIN), ("hold", "fast", HOLD_MARGIN)):
            for mode in MODES:
                value = figures.get((check, mode, corner))
                if value is None:
                    print(f"FAIL {check} {mode} {corner}: no figure in {path}")
                    failures += 1
                elif value < margin:
                    print(f"FAIL {check} {mode} {corner}: {value:+.3f} ns, under the {margin:.2f} ns band ({path})")
                    failures += 1
                else:
                    print(f"     {check} {mode} {corner}: {value:+.3f} ns ({path})")

    for path in args.loads:
        try:
            with open(path) as file:
                lines = [line.rstrip("\n").split("\t") for line in file if line.strip()]
        except OSError as error:
            print(f"FAIL loads: cannot read {path}: {error}")
            failures += 1
            continue
        if not lines or lines[-1][0] != "listed" or int(lines[-1][1]) == 0:
            print(f"FAIL loads: {path} has no closing count or lists no pin")
            failures += 1
            continue
        worst = {}
        for fields in lines[:-1]:
            if len(fields) != 6:
                print(f"FAIL loads: unparsed line in {path}: {fields}")
                failures += 1
                continue
            kind, side, share, value, limit, pin = fields
            if side != "core":
                continue
            share = float(share)
            if share > worst.get(kind, (0.0, ""))[0]:
                worst[kind] = (share, pin)
            if share > LOAD_SHARE:
                print(f"FAIL {kind} {pin}: {value} of {limit}, {100 * share:.1f}% of the limit ({path})")
                failures += 1
        for kind in ("slew", "capacitance"):
            share, pin = worst.get(kind, (0.0, "none over 80%"))
            print(f"     worst {kind}: {100 * share:.1f}% of the limit at {pin} ({path}, {lines[-1][1]} pins listed)")

    print(("PASS" if failures == 0 else "FAIL") + f" margins: {failures} misses")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
