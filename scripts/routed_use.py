#!/usr/bin/env python3
"""The detailed router's measured use of the routing layers in the lane band's centre crossing.

usage: routed_use.py ROUTED_DEF [BAND]   BAND = x0,x1,y0,y1 in um (default 115,191,4.32,52.8)

At each cut line across the band (every 19 um from x0 to x1), for M2, M4 and M6: the routed signal wires that
cross it, against the layer's tracks in the band less those under supply straps that cross it. Then, for every
layer from M2 to M7, the same in windows of 1.14 um along cut lines 1.14 um apart across the region (upright cut
lines for the horizontal layers, level ones for the vertical layers). The global router's layer adjustment leaves
it (1 - adjustment) of the tracks; a use above that on a routed layout without violations shows what the detailed
router could fill. Fails on a DEF with no routed wire or no tracks on one of these layers.
"""
import re
import sys

HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")
LAYERS = HORIZONTAL + VERTICAL
WINDOW_UM = 1.14
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    band = [float(v) for v in (sys.argv[2] if len(sys.argv) == 3 else "115,191,4.32,52.8").split(",")]
    scale = None
    tracks = {layer: [] for layer in LAYERS}
    wires = {layer: [] for layer in LAYERS}
    straps = {layer: [] for layer in LAYERS}
    pitch = {}
    section = None
    layer = None
    last = None
    width = 0
    with open(sys.argv[1]) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "TRACKS" and words[-2] in LAYERS and (words[1] == "Y") == (words[-2] in HORIZONTAL):
                start, count, step = int(words[2]), int(words[4]), int(words[6])
                tracks[words[-2]].extend(start + i * step for i in range(count))
            elif words[0] in ("SPECIALNETS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("SPECIALNETS", "NETS"):
                section = None
            if section is None:
                continue
            if words[0] == "-":
                layer = None
                last = None
                continue
            # a routing statement: [+ ROUTED|+ FIXED|NEW] LAYER [width] [+ SHAPE x] ( x y ) ( x y ) ...
            match = re.search(r"(?:ROUTED|FIXED|COVER|NEW)\s+(M\d+)\s*(\d+)?", line)
            if match:
                layer = match.group(1)
                width = int(match.group(2)) if match.group(2) else 0
                last = None
            if layer not in LAYERS or "(" not in line:
                continue
            for x, y in POINT.findall(line[match.end():] if match else line):
                if last is None:
                    last = (int(x), int(y))
                    continue
                px, py = last
                nx = px if x == "*" else int(x)
                ny = py if y == "*" else int(y)
                segment = None
                if layer in HORIZONTAL and ny == py and nx != px:
                    segment = (min(px, nx), max(px, nx), py)
                elif layer in VERTICAL and nx == px and ny != py:
                    segment = (min(py, ny), max(py, ny), px)
                if segment:
                    if section == "NETS":
                        wires[layer].append(segment)
                    else:
                        straps[layer].append(segment + (width,))
                last = (nx, ny)
    if scale is None:
        sys.exit("Error: no UNITS in the DEF")
    for layer in LAYERS:
        if not tracks[layer]:
            sys.exit(f"Error: no tracks on {layer}")
        ordered = sorted(set(tracks[layer]))
        pitch[layer] = min(b - a for a, b in zip(ordered, ordered[1:]))
    x0, x1, y0, y1 = (v * scale for v in band)
    worst = {}
    for layer in LAYERS:
        if not wires[layer]:
            sys.exit(f"Error: no routed wire on {layer}")
    for layer in HORIZONTAL:
        if not wires[layer]:
            sys.exit(f"Error: no routed wire on {layer}")
        band_tracks = [t for t in tracks[layer] if y0 <= t < y1]
        for step in range(5):
            cut = x0 + step * (x1 - x0) / 4
            blocked = set()
            for left, right, y, strap_width in straps[layer]:
                if left < cut < right:
                    for t in band_tracks:
                        if abs(t - y) < strap_width / 2 + pitch[layer] / 2:
                            blocked.add(t)
            free = len(band_tracks) - len(blocked)
            crossing = len({(y, left) for left, right, y in wires[layer] if left < cut < right and y0 <= y < y1})
            use = 100.0 * crossing / free
            worst[layer] = max(worst.get(layer, 0.0), use)
            print(f"routed {layer} at x {cut / scale:.0f} um: {crossing} wires on {free} free tracks ({use:.0f}%)")
    for layer in HORIZONTAL:
        print(f"routed {layer}: at most {worst[layer]:.0f}% of the free tracks across the band")

    # local use: windows of WINDOW_UM across cut lines WINDOW_UM apart, as the global router's cells see it
    window = WINDOW_UM * scale
    for layer in LAYERS:
        # along: the coordinate along the layer's wires; across: the one in which its tracks follow each other
        if layer in HORIZONTAL:
            along0, along1, across0, across1 = x0, x1, y0, y1
        else:
            along0, along1, across0, across1 = y0, y1, x0, x1
        layer_tracks = [t for t in tracks[layer] if across0 <= t < across1]
        uses = []
        cut = along0 + window / 2
        while cut < along1:
            blocked = set()
            for low, high, at, strap_width in straps[layer]:
                if low < cut < high:
                    for t in layer_tracks:
                        if abs(t - at) < strap_width / 2 + pitch[layer] / 2:
                            blocked.add(t)
            crossing = {}
            for low, high, at in wires[layer]:
                if low < cut < high and across0 <= at < across1:
                    crossing.setdefault(int((at - across0) // window), set()).add(at)
            row = 0
            while across0 + row * window < across1:
                low, high = across0 + row * window, min(across1, across0 + (row + 1) * window)
                free = sum(1 for t in layer_tracks if low <= t < high and t not in blocked)
                if free:
                    uses.append(100.0 * len(crossing.get(row, ())) / free)
                row += 1
            cut += window
        uses.sort()
        over = sum(1 for use in uses if use > 75.0)
        print(f"routed {layer} locally: {len(uses)} windows of {WINDOW_UM} um, use at most {uses[-1]:.0f}%, "
              f"99th percentile {uses[int(0.99 * (len(uses) - 1))]:.0f}%, {over} windows above 75%")

if __name__ == "__main__":
    main()
