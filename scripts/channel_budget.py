#!/usr/bin/env python3
"""Vertical tracks across the channel beside a 256x256 mask macro, against the nets that cross it.

channel_budget.py MACRO_LEF TECH_LEF WIDTH_UM [WIDTH_UM ...]
"""
import re
import sys

M5_PAIR = (5.4, 0.12, 0.072)      # pitch, width, spacing of the core grid's M5 pairs
M7_PAIR = (10.8, 0.544, 0.4)
ADJUSTMENT = 0.25                  # the global router's derating of M3, M5 and M7
STAGED = 128                       # staged bits, each to two merge cells in the row
SELECTS = 5                        # column selects and the BIST bit, into the row


def pins(path):
    text = open(path).read()
    found = {}
    for name, body in re.findall(r"PIN (\S+)\n(.*?)END \1", text, re.S):
        if name in ("VDD", "VSS"):
            continue
        box = re.search(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", body)
        found[name] = (float(box.group(2)) + float(box.group(4))) / 2
    return found


def pitches(path):
    text = open(path).read()
    found = {}
    for name, body in re.findall(r"LAYER (M\d)\n(.*?)END \1", text, re.S):
        pitch = re.search(r"PITCH ([\d.]+)", body)
        direction = re.search(r"DIRECTION (\w+)", body)
        if pitch and direction:
            found[name] = (float(pitch.group(1)), direction.group(1))
    return found


def blocked(width, pair, pitch):
    count = width / pair[0]
    return count * ((2 * pair[1] + pair[2]) / pitch + 1)


if len(sys.argv) < 4:
    sys.exit(__doc__)
positions = pins(sys.argv[1])
layers = pitches(sys.argv[2])
reads = sorted(y for name, y in positions.items() if name.startswith("rd_out"))
writes = sorted(y for name, y in positions.items() if name.startswith("wd_in"))
others = sorted(y for name, y in positions.items() if not name.startswith(("rd_out", "wd_in")))
if len(reads) != 256 or len(writes) != 256:
    sys.exit(f"expected 256 rd_out and 256 wd_in pins, found {len(reads)} and {len(writes)}")
row = (reads[-1] + writes[0]) / 2
print(f"pins: {len(reads)} rd_out at {reads[0]:.3f} to {reads[-1]:.3f} um, {len(writes)} wd_in at {writes[0]:.3f} to "
      f"{writes[-1]:.3f} um, {len(others)} more at {others[0]:.3f} to {others[-1]:.3f} um; merge row at {row:.3f} um")
spacing = min(b - a for a, b in zip(reads, reads[1:]))
print(f"escapes: {len(positions)} pins on one edge, one per {spacing:.3f} um, every "
      f"{round(spacing / layers['M4'][0])} M4 tracks")

cuts = [("below the rd_out band", -1.0), ("in the rd_out band", reads[len(reads) // 2]),
        ("above the merge row", writes[0] + 0.5), ("in the wd_in band", writes[len(writes) // 2])]
for width in [float(value) for value in sys.argv[3:]]:
    supply = {}
    for layer in ("M3", "M5", "M7"):
        tracks = width / layers[layer][0]
        if layer == "M5":
            tracks -= blocked(width, M5_PAIR, layers[layer][0])
        if layer == "M7":
            tracks -= blocked(width, M7_PAIR, layers[layer][0])
        supply[layer] = tracks * (1 - ADJUSTMENT)
    total = sum(supply.values())
    print(f"channel {width:.1f} um: vertical tracks after straps and derating: M3 {supply['M3']:.0f}, "
          f"M5 {supply['M5']:.0f}, M7 {supply['M7']:.0f}, {total:.0f} in all")
    for label, y in cuts:
        if y < row:
            # each rd_out net runs from the lane band below the macro up to the merge row
            demand = len(reads) + STAGED + SELECTS + len(others)
        else:
            demand = sum(1 for write in writes if write > y) + len(others)
        print(f"  {label} ({y:.1f} um): {demand} nets, {100.0 * demand / total:.0f}% of the tracks, "
              f"{100.0 * demand / supply['M5']:.0f}% of M5 alone")
