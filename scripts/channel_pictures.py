#!/usr/bin/env python3
"""Cut a whole-die picture to the channel of each 256x256 mask macro, and set the cuts side by side.

channel_pictures.py DEF DIE_PICTURE OUT [CHANNEL_UM]
"""
import re
import subprocess
import sys

MACRO_WIDTH = 33.25
MARGIN = 4.0                      # um of the picture kept beside the channel and into the macro

if len(sys.argv) not in (4, 5):
    sys.exit(__doc__)
definition, picture, out = sys.argv[1:4]
channel = float(sys.argv[4]) if len(sys.argv) == 5 else 20.0
text = open(definition).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
die_width = (int(die.group(3)) - int(die.group(1))) / units
macros = re.findall(r"- (\S*g_macro\\?\[(\d)\\?\]\S*) fakeram7_256x256 \+ (?:FIXED|FIRM|PLACED) \( (\d+) (\d+) \) (\w+)", text)
if len(macros) != 4:
    sys.exit(f"expected four fakeram7_256x256 macros in {definition}, found {len(macros)}")
size = subprocess.run(["identify", "-format", "%w %h", picture], capture_output=True, text=True, check=True).stdout.split()
pixels_per_um = int(size[0]) / die_width
cuts = []
for name, index, x, y, orientation in sorted(macros, key=lambda macro: int(macro[1])):
    left = int(x) / units
    if orientation == "N":
        west, east = left - channel - MARGIN, left + MARGIN + 8.0
    else:
        west, east = left + MACRO_WIDTH - MARGIN - 8.0, left + MACRO_WIDTH + channel + MARGIN
    cut = f"{out}.{index}.png"
    subprocess.run(["convert", picture, "-crop", f"{round((east - west) * pixels_per_um)}x{size[1]}+{round(west * pixels_per_um)}+0",
                    "+repage", cut], check=True)
    cuts.append(cut)
    print(f"channel {index}: {orientation}, picture from x {west:.1f} to {east:.1f} um")
subprocess.run(["convert", *cuts, "-bordercolor", "gray40", "-border", "4", "+append", "-resize", "50%", "-colors", "64", out], check=True)
subprocess.run(["rm", "-f", *cuts], check=True)
print(f"wrote {out}")
