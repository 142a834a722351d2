#!/usr/bin/env python3
"""Global-route overflow markers by place, from the router's congestion reports.

usage: overflow_places.py REPORT... [--band x0,x1,y1] [--west x1] [--log GLOBAL_ROUTE_LOG]

Each marker is a gcell edge whose demand is over its capacity, with its direction and excess. Places: the lane
band's centre crossing (x0 < x < x1, y < y1; default 115,191,52.8 um), the rest of the lane band (y < y1), and the
bank rows above it. With --west, for a die whose lane band runs along the west edge: the port strip (x < 10 um),
the rest of the lane band (x < x1) and the bank rows east of it.
A report that holds an unparsed marker fails, and an empty report is no overflow. A missing report fails, unless
the router's log (--log) shows the route that names it with no report written, which the router does when no
edge is over capacity.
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
    west_edge = None
    if "--west" in arguments:
        at = arguments.index("--west")
        west_edge = float(arguments[at + 1])
        del arguments[at:at + 2]
    log = None
    if "--log" in arguments:
        at = arguments.index("--log")
        log = open(arguments[at + 1]).read()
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
        name = report.split("/")[-1]
        if log is not None and f"-congestion_report_file {report}" in log and f"wrote {report} " not in log:
            try:
                open(report).close()
            except FileNotFoundError:
                print(f"overflow {name}: none (the route ran and wrote no report)")
                continue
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
                    if west_edge is not None:
                        place = "port strip" if x < 10.0 else "rest of the lane band" if x < west_edge else "bank rows"
                    elif y < top:
                        place = "centre crossing" if west < x < east else "rest of the lane band"
                    else:
                        place = "bank rows"
                    count, total = places.get((place, direction), (0, 0))
                    places[(place, direction)] = (count + 1, total + excess)
                    markers += 1
        if not markers:
            print(f"overflow {name}: none")
        for (place, direction), (count, total) in sorted(places.items()):
            print(f"overflow {name}: {place}, {direction.lower()}: {total} tracks over on {count} gcell edges")
    sys.exit(status)


if __name__ == "__main__":
    main()
