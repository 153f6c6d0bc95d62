#!/usr/bin/env python3
# Pad gap study: short rows of the kit's I/O cells through the kit's own DRC

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ET
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import klayout.db as db

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
IO_GDS = KIT / "libs.ref/sg13g2_io/gds/sg13g2_io.gds"
RUN_DRC = KIT / "libs.tech/klayout/tech/drc/run_drc.py"

PAD_WIDTH = 80.0
FILLERS = [(10, "sg13g2_Filler2000"), (5, "sg13g2_Filler1000"), (2, "sg13g2_Filler400"), (1, "sg13g2_Filler200")]
SUPPLY_PADS = ["sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"]
SUPPLY_GAPS = [0, 1, 2, 5]
IN_PAD = "sg13g2_IOPadIn"
OUT_PAD = "sg13g2_IOPadOut30mA"

# Markers closer than this to a junction are charged to it
JUNCTION_MARGIN = 2.0


def short_name(master):
    return master.replace("sg13g2_IOPad", "")


def row_list():
    rows = []
    for supply in SUPPLY_PADS:
        for gap in SUPPLY_GAPS:
            rows.append(dict(name=f"{short_name(supply)}_gap{gap}", kind="supply", pad=short_name(supply),
                             gap=gap, masters=[IN_PAD, supply, OUT_PAD]))
    for left, right in [(IN_PAD, OUT_PAD), (OUT_PAD, OUT_PAD), (IN_PAD, IN_PAD)]:
        rows.append(dict(name=f"{short_name(left)}_{short_name(right)}_gap0", kind="signal",
                         pad=f"{short_name(left)}-{short_name(right)}", gap=0, masters=[left, right]))

    # Control row: a Metal1 sliver 5 um below the junction must come back as a
    # marker, else the deck is not looking at the row at all.
    rows.append(dict(name="control_m1_sliver", kind="control", pad="control", gap=0,
                     masters=[IN_PAD, IN_PAD], sliver=True))
    return rows


def filler_cells(gap):
    cells = []
    left = gap
    for width, name in FILLERS:
        while left >= width:
            cells.append((width, name))
            left -= width
    if left:
        raise ValueError(f"gap {gap} um cannot be filled")
    return cells


# South-edge orientation: R0, bond side at y = 0, as in the die's IO_SOUTH row
def build_row(layout, row):
    top = layout.create_cell(row["name"])
    junctions = []
    x = 0.0
    for index, master in enumerate(row["masters"]):
        cell = layout.cell(master)
        if cell is None:
            raise KeyError(f"{master} is not in {IO_GDS}")
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(db.DTrans.R0, x, 0.0)))
        x += PAD_WIDTH
        if index + 1 < len(row["masters"]):
            start = x
            for width, name in filler_cells(row["gap"]):
                top.insert(db.DCellInstArray(layout.cell(name).cell_index(), db.DTrans(db.DTrans.R0, x, 0.0)))
                x += width
            junctions.append((start, x))
    if row.get("sliver"):
        metal1 = layout.layer(8, 0)
        centre = junctions[0][0]
        top.shapes(metal1).insert(db.DBox(centre - 0.05, -5.05, centre + 0.05, -4.95))
    row["junctions"] = junctions
    return top


def write_row(layout, top, path):
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.select_cell(top.cell_index())
    layout.write(str(path), options)


def run_deck(gds, topcell, run_dir, threads):
    run_dir.mkdir(parents=True, exist_ok=True)
    command = [sys.executable, str(RUN_DRC), f"--path={gds}", f"--topcell={topcell}", f"--run_dir={run_dir}",
               "--mp=1", f"--density_thr={threads}", "--no_density"]
    start = time.time()
    with open(run_dir / "run_drc.out", "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    elapsed = time.time() - start
    log = (run_dir / "run_drc.out").read_text(errors="replace")

    # run_drc.py exits 1 for violations too, so a failed run is told by a
    # traceback or a missing merged report instead.
    if "Traceback" in log or "CalledProcessError" in log:
        raise RuntimeError(f"{topcell}: deck run failed, see {run_dir}/run_drc.out")
    report = run_dir / f"{gds.stem}_{topcell}_full.lyrdb"
    if not report.is_file():
        raise RuntimeError(f"{topcell}: no merged report {report} (exit {result.returncode})")
    if "sg13g2_maximal" not in log:
        raise RuntimeError(f"{topcell}: the extra rules did not run")
    return report, elapsed


NUMBER_PAIR = re.compile(r"(-?\d+(?:\.\d+)?),(-?\d+(?:\.\d+)?)")


def parse_report(report):
    try:
        root = ET.parse(report).getroot()
    except ET.ParseError as error:
        raise RuntimeError(f"{report}: {error}")
    items = root.find("items")
    if items is None:
        raise RuntimeError(f"{report}: no items section")
    markers = []
    for item in items.findall("item"):
        category = item.findtext("category")
        if category is None:
            raise RuntimeError(f"{report}: item without a category")
        rule = category.strip().strip("'")
        cell = (item.findtext("cell") or "").strip()
        xs = []
        for value in item.iter("value"):
            for x, _ in NUMBER_PAIR.findall(value.text or ""):
                xs.append(float(x))
        if not xs:
            raise RuntimeError(f"{report}: {rule} marker without coordinates")
        markers.append((rule, cell, min(xs), max(xs)))
    return markers


def rule_descriptions(report):
    root = ET.parse(report).getroot()
    descriptions = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            descriptions[name.strip().strip("'")] = (category.findtext("description") or "").strip()
    return descriptions


def count(markers):
    counts = {}
    for rule, *_ in markers:
        counts[rule] = counts.get(rule, 0) + 1
    return counts


def format_counts(counts):
    return " ".join(f"{rule}={number}" for rule, number in sorted(counts.items())) or "clean"


def main():
    parser = argparse.ArgumentParser(description="DRC of short pad rows at several filler gaps")
    parser.add_argument("--out", default="/var/cache/kilim/pads/rows", help="run directory")
    parser.add_argument("--threads", type=int, default=4, help="threads in all")
    parser.add_argument("--jobs", type=int, default=4, help="rows checked at once")
    parser.add_argument("--only", help="regular expression on row names")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    layout = db.Layout()
    layout.read(str(IO_GDS))

    rows = row_list()
    if args.only:
        rows = [row for row in rows if row["kind"] == "control" or re.search(args.only, row["name"])]
    for row in rows:
        top = build_row(layout, row)
        row["gds"] = out / f"{row['name']}.gds"
        write_row(layout, top, row["gds"])

    # Rows run side by side, each deck on its own share of the threads
    threads = max(1, args.threads // args.jobs)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = {row["name"]: pool.submit(run_deck, row["gds"], row["name"], out / row["name"], threads)
                for row in rows}

    descriptions = {}
    failures = 0
    for row in rows:
        try:
            report, elapsed = runs[row["name"]].result()
            markers = parse_report(report)
            descriptions.update(rule_descriptions(report))
        except RuntimeError as error:
            print(f"ERROR {error}")
            failures += 1
            continue

        # In deep mode a marker inside one kit cell is reported in that cell,
        # and only what the placement makes lands in the row's top cell.
        in_row = [marker for marker in markers if marker[1] == row["name"]]
        at_junction = [marker for marker in in_row
                       if any(marker[2] <= end + JUNCTION_MARGIN and marker[3] >= start - JUNCTION_MARGIN
                              for start, end in row["junctions"])]
        row["kit_cells"] = count([marker for marker in markers if marker[1] != row["name"]])
        row["row"] = count(in_row)
        row["junction"] = count(at_junction)
        row["all"] = count(markers)
        print(f"{row['name']:22s} gap {row['gap']} um {elapsed:5.0f} s  "
              f"junction: {format_counts(row['junction'])}  row: {format_counts(row['row'])}  "
              f"kit cells: {format_counts(row['kit_cells'])}", flush=True)

    if failures:
        print(f"FAIL: {failures} deck run(s) failed or could not be read")
        return 1

    used = sorted({rule for row in rows for rule in row["all"]})
    for rule in used:
        print(f"rule {rule}: {descriptions.get(rule, '(no description in report)')}")

    controls = [row for row in rows if row["kind"] == "control"]
    for row in controls:
        if not row["junction"]:
            print(f"FAIL: control row {row['name']} came back clean, so the deck did not check the rows")
            return 1

    verdicts = []
    for kind in ("supply", "signal"):
        for pad in sorted({row["pad"] for row in rows if row["kind"] == kind}):
            tested = sorted((row for row in rows if row["pad"] == pad), key=lambda row: row["gap"])
            clean = [row["gap"] for row in tested if not row["row"]]
            # A gap is legal only if every wider gap tried is clean as well
            legal = [gap for gap in clean if all(not row["row"] for row in tested if row["gap"] >= gap)]
            verdicts.append(f"{pad} {legal[0]} um" if legal else f"{pad} none of {[row['gap'] for row in tested]} um")
            inside = {format_counts(row["kit_cells"]) for row in tested}
            if len(inside) > 1:
                print(f"FAIL: markers inside the kit cells of {pad} change with the gap: {sorted(inside)}")
                return 1
    kit_rules = sorted({rule for row in rows for rule in row["kit_cells"]})
    print("VERDICT smallest gap without a marker from the placement: " + ", ".join(verdicts))
    print("VERDICT markers inside the kit's cells, equal at every gap: " + (" ".join(kit_rules) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
