#!/usr/bin/env python3
"""Global-route overflow markers by place, from the router's congestion reports.

usage: overflow_places.py REPORT... [--band x0,x1,y1]   (default 115,191,52.8 um)

Each marker is a gcell edge whose demand is over its capacity, with its direction and excess. Places: the lane
band's centre crossing (x0 < x < x1, y < y1), the rest of the lane band (y < y1), and the bank rows above it.
A report that is missing or holds an unparsed marker fails; an empty report is no overflow.
"""
import re
import sys


def main():
    arguments = sys.argv[1:]
    band = (115.0, 191.0, 52.8)
    if "--band" in arguments:
        at = arguments.index("--band")
        band = tuple(float(v) for v in arguments[at + 1].split(","))
        del arguments[at:at + 2]
    if not arguments:
        sys.exit(__doc__)
    west, east, top = band
    status = 0
    for report in arguments:
        places = {}
        direction = None
        excess = None
        markers = 0
        with open(report) as handle:
            for line in handle:
                match = re.match(r"violation type: (\w+)", line)
                if match:
                    direction = match.group(1)
                    excess = None
                    continue
                match = re.search(r"congestion:(\d+)", line)
                if match:
                    excess = int(match.group(1))
                    continue
                match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
                if match:
                    if direction is None or excess is None:
                        print(f"Error: {report}: a marker without direction or excess")
                        status = 1
                        continue
                    x = (float(match.group(1)) + float(match.group(3))) / 2
                    y = (float(match.group(2)) + float(match.group(4))) / 2
                    if y < top:
                        place = "centre crossing" if west < x < east else "rest of the lane band"
                    else:
                        place = "bank rows"
                    count, total = places.get((place, direction), (0, 0))
                    places[(place, direction)] = (count + 1, total + excess)
                    markers += 1
        name = report.split("/")[-1]
        if not markers:
            print(f"overflow {name}: none")
        for (place, direction), (count, total) in sorted(places.items()):
            print(f"overflow {name}: {place}, {direction.lower()}: {total} tracks over on {count} gcell edges")
    sys.exit(status)


if __name__ == "__main__":
    main()
