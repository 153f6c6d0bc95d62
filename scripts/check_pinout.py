#!/usr/bin/env python3
"""The generated pad table against the Pinout and Ports sections of the interface document."""

import argparse
import os
import re
import sys

from pinout_table import EDGES, PinoutError, read_table

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# The kit has one pad cell for each supply.
SUPPLY_CELLS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss",
                "IOVDD": "sg13g2_IOPadIOVdd", "IOVSS": "sg13g2_IOPadIOVss"}


def section(lines, title, path):
    """Lines of the section with this title, up to the next title of any level."""
    def is_title(index):
        return (index + 1 < len(lines) and lines[index].strip() != ""
                and re.fullmatch(r"([=\-~^])\1+", lines[index + 1].strip() or "x")
                and len(lines[index + 1].strip()) >= len(lines[index].strip()))
    for index, line in enumerate(lines):
        if line.strip() == title and is_title(index):
            end = index + 2
            while end < len(lines) and not is_title(end):
                end += 1
            return lines[index + 2:end]
    raise PinoutError(f"{path} has no section {title}")


def simple_table(lines, title):
    """Header and rows of the first simple table in the lines. A row whose
    first column is blank continues the last column of the row above."""
    borders = [index for index, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+ *", line.rstrip())]
    if len(borders) < 3:
        raise PinoutError(f"section {title} has no complete table")
    spans = [match.span() for match in re.finditer(r"=+", lines[borders[0]])]

    def cells(line):
        values = []
        for number, (start, end) in enumerate(spans):
            end = len(line) if number == len(spans) - 1 else spans[number + 1][0]
            values.append(line[start:end].strip())
        outside = line[:spans[0][0]].strip()
        if outside:
            raise PinoutError(f"section {title}: cannot read '{line}'")
        return values

    header = cells(lines[borders[0] + 1])
    rows = []
    for line in lines[borders[1] + 1:borders[2]]:
        if not line.strip():
            continue
        values = cells(line)
        if values[0] == "":
            if not rows:
                raise PinoutError(f"section {title}: continuation line before any row")
            rows[-1][-1] = f"{rows[-1][-1]} {values[-1]}".strip()
        else:
            rows.append(values)
    return header, rows


def expand(item, title):
    """in_data[0..7] as its eight bits, a plain name as itself."""
    match = re.fullmatch(r"(\w+)\[(\d+)\.\.(\d+)\]", item)
    if match:
        base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
        step = 1 if last >= first else -1
        return [f"{base}[{index}]" for index in range(first, last + step, step)]
    if not re.fullmatch(r"\w+(\[\d+\])?", item):
        raise PinoutError(f"section {title}: cannot read pad '{item}'")
    return [item]


def document_pinout(path):
    """Expected rows {edge: [(signal, direction, cell)]} and faults of the document itself."""
    if not os.path.exists(path):
        raise PinoutError(f"interface document {path} is missing")
    with open(path) as handle:
        lines = handle.read().splitlines()

    ports_lines = section(lines, "Ports", path)
    text = " ".join(ports_lines)
    cells = re.search(r"inputs use ``(\w+)`` and outputs ``(\w+)``", re.sub(r"\s+", " ", text))
    if not cells:
        raise PinoutError("section Ports does not name the input and output pad cells")
    signal_cells = {"in": cells.group(1), "out": cells.group(2)}
    header, rows = simple_table(ports_lines, "Ports")
    if header[:3] != ["port", "dir", "width"]:
        raise PinoutError(f"section Ports: table columns {header[:3]}, not port, dir, width")
    directions = {}
    for row in rows:
        port, direction, width = row[:3]
        if direction not in signal_cells or not width.isdigit():
            raise PinoutError(f"section Ports: cannot read the row of {port}")
        bits = [port] if width == "1" else [f"{port}[{index}]" for index in range(int(width))]
        for bit in bits:
            directions[bit] = direction

    header, rows = simple_table(section(lines, "Pinout", path), "Pinout")
    if header != ["edge", "pads"]:
        raise PinoutError(f"section Pinout: table columns {header}, not edge, pads")
    expected = {}
    faults = []
    for edge, pads in rows:
        if edge not in EDGES or edge in expected:
            raise PinoutError(f"section Pinout: edge '{edge}' unknown or listed twice")
        expected[edge] = []
        for item in pads.split(","):
            for signal in expand(item.strip(), "Pinout"):
                if signal in SUPPLY_CELLS:
                    expected[edge].append((signal, "supply", SUPPLY_CELLS[signal]))
                elif signal in directions:
                    expected[edge].append((signal, directions[signal], signal_cells[directions[signal]]))
                else:
                    faults.append(f"{signal} on the {edge} edge is no port of section Ports")
    missing = [edge for edge in EDGES if edge not in expected]
    if missing:
        raise PinoutError(f"section Pinout gives no pads for {', '.join(missing)}")
    placed = [signal for pads in expected.values() for signal, _, _ in pads]
    for bit in directions:
        if placed.count(bit) != 1:
            faults.append(f"port {bit} has {placed.count(bit)} pads")
    return expected, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="pad table that pinout_table.py wrote")
    parser.add_argument("--document", default=os.path.join(ROOT, "doc", "interface.rst"),
                        help="interface document (default doc/interface.rst)")
    args = parser.parse_args()

    failures = []

    def result(item, good, text, details=()):
        print(f"{'PASS' if good else 'FAIL'} {item:<16} {text}")
        for detail in list(details)[:12]:
            print(f"     {detail}")
        if not good:
            failures.append(item)

    try:
        rows = read_table(args.table)
        expected, document_faults = document_pinout(args.document)
    except PinoutError as error:
        result("pinout", False, str(error))
        return 1

    total = sum(len(pads) for pads in expected.values())
    result("pinout_document", not document_faults,
           f"{total} pads in section Pinout, every port bit of section Ports on exactly one pad"
           if not document_faults else f"{len(document_faults)} faults in the document", document_faults)

    strange = [row for row in rows if row["edge"] not in EDGES]
    result("pinout_edges", not strange, f"{len(rows)} pads in the table, {len(strange)} on no known edge",
           [f"{row['edge']} {row['order']} {row['signal']}" for row in strange])

    for edge in EDGES:
        table = sorted((row for row in rows if row["edge"] == edge), key=lambda row: row["order"])
        differences = []
        orders = [row["order"] for row in table]
        if orders != list(range(1, len(table) + 1)):
            differences.append(f"orders {orders} are not 1 to {len(table)}")
        for order in range(1, max(len(table), len(expected[edge])) + 1):
            have = table[order - 1] if order <= len(table) else None
            want = expected[edge][order - 1] if order <= len(expected[edge]) else None
            have_text = " ".join((have["signal"], have["direction"], have["cell"])) if have else "no pad"
            want_text = " ".join(want) if want else "no pad"
            if have_text != want_text:
                differences.append(f"{edge} {order}: table {have_text}, document {want_text}")
        result(f"pinout_{edge}", not differences,
               f"{len(table)} pads, {len(differences)} differences from the document"
               + ("" if differences else ", edge, order, signal, direction and cell agree"), differences)

    print(f"{'FAIL' if failures else 'PASS'} pinout: {len(failures)} failing items, {os.path.basename(args.table)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
