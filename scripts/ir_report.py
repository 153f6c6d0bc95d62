#!/usr/bin/env python3
"""Static IR drop report of each workload from the sign-off command's output."""

import argparse
import csv
import json
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

import numpy

RAILS = ("VDD", "VSS")
POWER_MARGIN = 1.25
# Two cell rows a pixel, so that every pixel over the rows holds a rail node
PIXEL_UM = 7.56
ZOOM = 2


class ReportError(Exception):
    pass


def need(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise ReportError(f"missing or empty: {path}")
    return path


def limit_pct(limits_file):
    limits = tomllib.loads(need(limits_file).read_text())
    try:
        return float(limits["limits"]["ir_drop_pct"])
    except KeyError:
        raise ReportError(f"no [limits] ir_drop_pct in {limits_file}")


def check_section(report, name, folder):
    section = report.get("checks", {}).get(name)
    if not section or not section.get("items"):
        raise ReportError(f"no {name} check in {folder / 'report.json'}")
    return section


def die_area(def_file):
    """Units and die box (um) from the head of the DEF that sign-off read."""
    units = box = None
    with open(need(def_file)) as lines:
        for line in lines:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                box = [int(value) for value in match.groups()]
            if line.startswith(("COMPONENTS", "ROW")):
                break
    if units is None or box is None:
        raise ReportError(f"no UNITS or DIEAREA in the head of {def_file}")
    return units, [value / units for value in box]


def supply_sources(script, units):
    """The feed points that sign-off gave the solver, from its own script."""
    match = re.search(r"^set ::so::sources (.*)$", need(script).read_text(), re.MULTILINE)
    if not match:
        raise ReportError(f"no ::so::sources line in {script}")
    sources = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', match.group(1))
    if not sources:
        raise ReportError(f"no feed point in the ::so::sources line of {script}")
    return [(layer, [int(value) / units for value in box]) for layer, *box in sources]


def supply_volts(script):
    """The core supply, which sign-off also gives the ground rail's script."""
    match = re.search(r'^set ::so::volts "([0-9.eE+-]+)"', need(script).read_text(), re.MULTILINE)
    if not match or float(match.group(1)) <= 0:
        raise ReportError(f"no supply voltage in {script}")
    return float(match.group(1))


def rail_nodes(voltage_file, rail, volts):
    """Every node of the rail with its drop in volts."""
    names, places, drops = [], [], []
    with open(need(voltage_file), newline="") as table:
        rows = csv.reader(table)
        header = next(rows, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise ReportError(f"unexpected header in {voltage_file}: {header}")
        for number, row in enumerate(rows, start=2):
            if len(row) != 6:
                raise ReportError(f"{voltage_file} line {number}: {len(row)} fields")
            voltage = float(row[5])
            names.append((row[0], row[1], row[2]))
            places.append((float(row[3]), float(row[4])))
            drops.append(volts - voltage if rail == "VDD" else voltage)
    if not drops:
        raise ReportError(f"no node in {voltage_file}")
    return names, numpy.array(places), numpy.array(drops)


def edge_of(box, die):
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


# PNG writing, since neither matplotlib nor PIL is installed here

def png_chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


def write_png(path, image, text):
    height, width, _ = image.shape
    rows = numpy.concatenate([numpy.zeros((height, 1), numpy.uint8), image.reshape(height, width * 3)], axis=1)
    data = b"\x89PNG\r\n\x1a\n"
    data += png_chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    for key, value in text.items():
        data += png_chunk(b"tEXt", key.encode("latin-1") + b"\0" + value.encode("latin-1"))
    data += png_chunk(b"IDAT", zlib.compress(rows.tobytes(), 9))
    data += png_chunk(b"IEND", b"")
    path.write_bytes(data)


def colours(values):
    """Blue through green and yellow to red for values from 0 to 1."""
    stops = numpy.array([[40, 40, 160], [30, 150, 200], [60, 180, 80], [240, 220, 40], [220, 40, 30]], float)
    position = numpy.clip(values, 0, 1) * (len(stops) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
    fraction = (position - low)[..., None]
    return (stops[low] * (1 - fraction) + stops[low + 1] * fraction).astype(numpy.uint8)


def drop_map(path, workload, rails, die, scale_mv):
    """Both rails side by side, the worst drop of each pixel, on one
    colour scale from 0 to scale_mv. Feed points are white, the worst node
    is marked with a white cross, and squares without a node are grey."""
    columns = int(numpy.ceil((die[2] - die[0]) / PIXEL_UM))
    lines = int(numpy.ceil((die[3] - die[1]) / PIXEL_UM))
    gap = 12
    bar = 16
    image = numpy.full((lines, len(rails) * (columns + gap) + bar, 3), 255, numpy.uint8)
    for index, rail in enumerate(rails):
        grid = numpy.full((lines, columns), -1.0)
        column = ((rail["places"][:, 0] - die[0]) / PIXEL_UM).astype(int).clip(0, columns - 1)
        line = (lines - 1 - ((rail["places"][:, 1] - die[1]) / PIXEL_UM).astype(int)).clip(0, lines - 1)
        numpy.maximum.at(grid, (line, column), rail["drops"] * 1000)
        panel = colours(grid / scale_mv)
        panel[grid < 0] = (200, 200, 200)
        for layer, box in rail["sources"]:
            x0, x1 = [int((value - die[0]) / PIXEL_UM) for value in (box[0], box[2])]
            y1, y0 = [lines - 1 - int((value - die[1]) / PIXEL_UM) for value in (box[1], box[3])]
            panel[max(y0, 0):y1 + 1, max(x0, 0):x1 + 1] = 255
        x, y = rail["worst_place"]
        worst_column = int((x - die[0]) / PIXEL_UM)
        worst_line = lines - 1 - int((y - die[1]) / PIXEL_UM)
        for offset in range(-5, 6):
            for dx, dy in ((offset, 0), (0, offset)):
                panel[numpy.clip(worst_line + dy, 0, lines - 1), numpy.clip(worst_column + dx, 0, columns - 1)] = 255
        start = index * (columns + gap)
        image[:, start:start + columns] = panel
    scale = numpy.linspace(1, 0, lines)[:, None].repeat(bar, axis=1)
    image[:, -bar:] = colours(scale)
    text = {
        "Title": f"static IR drop, workload {workload}",
        "Description": f"panels {', '.join(rail['name'] for rail in rails)} left to right; die {die[2] - die[0]:.0f} x "
                       f"{die[3] - die[1]:.0f} um at {PIXEL_UM / ZOOM:g} um a pixel; colour bar 0 (bottom) to {scale_mv:.1f} mV (top); "
                       "grey: no node; white: feed points and the worst node",
        "Software": "scripts/ir_report.py",
    }
    write_png(path, image.repeat(ZOOM, axis=0).repeat(ZOOM, axis=1), text)


def workload_report(folder, limit, out):
    folder = Path(folder)
    if not folder.is_dir():
        raise ReportError(f"missing folder: {folder}")
    report = json.loads(need(folder / "report.json").read_text())
    power = check_section(report, "power", folder)
    ir = check_section(report, "ir", folder)
    for sub in ("power", "ir", "layout"):
        if not (folder / sub).is_dir():
            raise ReportError(f"missing folder: {folder / sub}")

    total = next((item["text"] for item in power["items"] if item["name"] == "total"), None)
    match = re.match(r"([0-9.]+) mW on the run (\S+), mode (\S+), corner (\S+)", total or "")
    if not match:
        raise ReportError(f"no total power item in the power check of {folder / 'report.json'}")
    power_mw, run, mode, corner = float(match.group(1)), match.group(2), match.group(3), match.group(4)
    figures = power.get("figures", {})
    pad_mw = figures.get("pad_power_mw", {}).get("value")
    if pad_mw is None:
        raise ReportError(f"no pad_power_mw figure in the power check of {folder / 'report.json'}")

    units, die = die_area(folder / "layout" / "final.def")
    workload = folder.name
    print(f"Workload {workload}: run {run}, mode {mode}, corner {corner}, sign-off verdicts power {power['status']}, ir {ir['status']}")
    print(f"  power {power_mw:.1f} mW, of which {pad_mw:.1f} mW in the pads and {power_mw - pad_mw:.1f} mW in the core")

    rails = []
    for rail in RAILS:
        log = folder / "ir" / f"{rail}.log"
        volts = supply_volts(folder / "ir" / f"{rail}.tcl")
        solved_mw = re.search(r"Total power\s*:\s*([0-9.eE+-]+)\s*W", log.read_text())
        if not solved_mw:
            raise ReportError(f"no total power in {log}")
        names, places, drops = rail_nodes(folder / "ir" / f"{rail}.voltage.csv", rail, volts)
        # Neighbouring nodes often tie, so a logic cell is named before a fill cell.
        ties = numpy.flatnonzero(drops >= drops.max() - 1e-9)
        worst = next((int(node) for node in ties if not names[node][0].startswith("FILLER")), int(ties[0]))
        sources = supply_sources(folder / "ir" / f"{rail}.tcl", units)
        drop_mv = drops[worst] * 1000
        drop_pct = drops[worst] / volts * 100
        limit_mv = volts * limit * 10
        margin_mv = drop_mv * POWER_MARGIN
        instance, terminal, layer = names[worst]
        print(f"  {rail}: worst static drop {drop_mv:.2f} mV ({drop_pct:.3f}% of {volts:g} V) against {limit:g}% "
              f"({limit_mv:.1f} mV), {drop_pct / limit * 100:.0f}% of the limit; at {POWER_MARGIN:g} times the power "
              f"{margin_mv:.2f} mV against {limit * POWER_MARGIN:g}% ({limit_mv * POWER_MARGIN:.1f} mV)")
        print(f"    worst node {instance}/{terminal} on {layer} at ({places[worst][0]:.2f}, {places[worst][1]:.2f}) um; "
              f"mean drop {drops.mean() * 1000:.2f} mV over {len(drops)} nodes; {float(solved_mw.group(1)) * 1000:.1f} mW solved")
        feeds = ", ".join(f"{edge_of(box, die)} ({(box[0] + box[2]) / 2:.0f}, {(box[1] + box[3]) / 2:.0f})"
                          for layer_name, box in sources)
        layers = sorted({layer_name for layer_name, box in sources})
        print(f"    fed at {len(sources)} shapes on {', '.join(layers)}, centres in um: {feeds}")
        rails.append({"name": rail, "places": places, "drops": drops, "worst_place": places[worst], "sources": sources,
                      "limit_mv": limit_mv, "drop_pct": drop_pct})

    # The power check's notes give the window of the run that the activity counts.
    for note in power.get("notes", []) + ir.get("notes", []):
        print(f"  sign-off note: {note}")
    picture = out / f"ir_{workload}.png"
    scale_mv = max(0.5, numpy.ceil(max(rail["drops"].max() for rail in rails) * 2000) / 2)
    drop_map(picture, workload, rails, die, scale_mv)
    print(f"  drop map {picture} (VDD left, VSS right, colour scale 0 to {scale_mv:.1f} mV)")
    return all(rail["drop_pct"] <= limit for rail in rails)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="sign-off output folder of each workload, e.g. build/signoff/kilim")
    parser.add_argument("--out", required=True, help="folder for the drop maps")
    parser.add_argument("--limits", default="signoff/kilim.limits.toml")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        limit = limit_pct(Path(arguments.limits))
        within = [workload_report(folder, limit, out) for folder in arguments.folders]
    except (ReportError, OSError, ValueError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"ir_report: FAIL: {error}")
        return 1
    if not all(within):
        print("ir_report: FAIL: a rail is over the limit")
        return 1
    print(f"ir_report: every rail of {len(within)} workload(s) within {limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
