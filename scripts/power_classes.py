#!/usr/bin/env python3
"""Virus power of the sign-off's instance table by class, for one layout or two side by side.

power_classes.py NAME=INSTANCES_TSV:NETLIST [NAME=INSTANCES_TSV:NETLIST]
"""
import re
import sys

INSERTED = re.compile(r"^(rebuffer|split|wire|max_cap|max_length|load_slew|repeater|fanout)")
ORDER = ["macros", "registers", "clock tree and gates", "merge cells", "port buffers", "hold cells",
         "repeaters and repair", "spare cells", "logic"]


def merge_cells(netlist):
    """cells whose output drives a wd_in pin of a 256x256 macro"""
    text = open(netlist).read()
    nets = set()
    for body in re.findall(r"fakeram7_256x256\s+\S+\s*\((.*?)\);", text, re.S):
        pins = re.search(r"\.wd_in\(\{(.*?)\}\)", body, re.S)
        if pins:
            nets.update(name.strip() for name in pins.group(1).split(","))
    cells = set()
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M):
        for pin, net in re.findall(r"\.(Y|QN|Q)\(([^()]+)\)", body):
            if net.strip() in nets:
                cells.add(name.lstrip("\\"))
    return cells, len(nets)


def classify(name, cell, merges):
    if cell.startswith("fakeram"):
        return "macros"
    if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
        return None
    if name.startswith("spare"):
        return "spare cells"
    if name.startswith(("clkbuf", "clkload", "cts_")) or cell.startswith("ICG"):
        return "clock tree and gates"
    if cell.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
        return "registers"
    if name in merges:
        return "merge cells"
    if name.startswith(("input", "output")):
        return "port buffers"
    if name.startswith("hold"):
        return "hold cells"
    if INSERTED.match(name):
        return "repeaters and repair"
    return "logic"


runs = []
for argument in sys.argv[1:]:
    name, _, paths = argument.partition("=")
    table, _, netlist = paths.partition(":")
    if not netlist:
        sys.exit(__doc__)
    merges, wd_nets = merge_cells(netlist)
    sums = {}
    macros = {}
    rows = 0
    for line in open(table):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "instance":
            continue
        if len(fields) != 6:
            sys.exit(f"{table}: unparsed line {line!r}")
        instance, cell, total = fields[0], fields[1], float(fields[5])
        rows += 1
        kind = classify(instance.lstrip("\\"), cell, merges)
        if kind is None:
            continue
        sums[kind] = sums.get(kind, 0.0) + total
        if kind == "macros":
            macros[cell] = macros.get(cell, 0.0) + total
    if rows == 0:
        sys.exit(f"{table}: no instance")
    runs.append((name, sums, macros, len(merges), wd_nets))
if not runs:
    sys.exit(__doc__)

print("class".ljust(24) + "".join(f"{name:>14}" for name, *_ in runs) + ("      change" if len(runs) == 2 else ""))
for kind in ORDER + ["standard cells", "total"]:
    values = []
    for _, sums, *_ in runs:
        if kind == "standard cells":
            values.append(sum(value for key, value in sums.items() if key != "macros") * 1000)
        elif kind == "total":
            values.append(sum(sums.values()) * 1000)
        else:
            values.append(sums.get(kind, 0.0) * 1000)
    line = kind.ljust(24) + "".join(f"{value:11.3f} mW" for value in values)
    if len(values) == 2:
        line += f"  {values[1] - values[0]:+7.3f} mW" + (f" {100 * (values[1] - values[0]) / values[0]:+6.2f}%" if values[0] else "")
    print(line)
for name, sums, macros, merges, wd_nets in runs:
    print(f"{name}: " + ", ".join(f"{cell} {value * 1000:.2f} mW" for cell, value in sorted(macros.items()))
          + f"; {merges} merge cells on {wd_nets} wd_in nets")
