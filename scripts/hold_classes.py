#!/usr/bin/env python3
"""Hold cells of a census table (make census) by the recovery plan's classes.

usage: hold_classes.py HOLD_CENSUS_TSV

Classes: the receive pins (paths from rx_ pins into S0), the paths out of S0 (S0's registers as start points),
register and SRAM inputs (every other path that starts at a register), and the rest (scan input ports, paths
to the transmit and scan output ports). A cell that several endpoints share counts once, in the first class in
that order. Fails on a table that is missing, empty or not a census table.
"""
import sys

CLASSES = ["receive pins", "paths out of S0", "register and SRAM inputs", "the rest"]


def classify(row):
    if row["class"] == "receive port":
        return "receive pins"
    if row["start_unit"] == "u_stage0":
        return "paths out of S0"
    if row["start_unit"] != "port" and row["end_unit"] != "port":
        return "register and SRAM inputs"
    return "the rest"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: hold_classes.py HOLD_CENSUS_TSV")
    with open(sys.argv[1]) as handle:
        lines = handle.read().splitlines()
    if len(lines) < 2:
        sys.exit(f"Error: {sys.argv[1]} holds no endpoint")
    header = lines[0].split("\t")
    for column in ("endpoint", "class", "start_unit", "end_unit", "cell_names", "slack_ps", "before_ps"):
        if column not in header:
            sys.exit(f"Error: {sys.argv[1]} has no column {column}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            sys.exit(f"Error: line {number} of {sys.argv[1]} has {len(fields)} fields, not {len(header)}")
        rows.append(dict(zip(header, fields)))
    rows.sort(key=lambda row: CLASSES.index(classify(row)))
    seen = set()
    cells = {name: 0 for name in CLASSES}
    ends = {name: 0 for name in CLASSES}
    for row in rows:
        kind = classify(row)
        ends[kind] += 1
        for cell in row["cell_names"].split(","):
            if cell and cell not in seen:
                seen.add(cell)
                cells[kind] += 1
    for kind in CLASSES:
        print(f"hold class {kind}: {cells[kind]} cells on {ends[kind]} endpoints")
    print(f"hold class total: {len(seen)} cells on {len(rows)} endpoints")


if __name__ == "__main__":
    main()
