#!/usr/bin/env python3
"""Monitor keep-out on a routed DEF: no cell within 25 um of the monitor, and no wire
over it but its own supplies and the pin ends of its own nets in the top 2 um.

    scripts/check_monitor_zone.py LAYOUT.def MONITOR.lef [CELL.lef ...]
"""
import re
import sys

KEEPOUT_UM = 25.0
PIN_STRIP_UM = 2.0
OWN_SUPPLIES = {"AVDD", "AVSS"}


def macro_sizes(lef_files):
    sizes = {}
    for name in lef_files:
        macro = None
        with open(name) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main(argv):
    if len(argv) < 3:
        print("FAIL: usage: check_monitor_zone.py LAYOUT.def MONITOR.lef [CELL.lef ...]")
        return 1
    with open(argv[1]) as handle:
        text = handle.read()
    sizes = macro_sizes(argv[2:])
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = lambda name: re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M).group(1)

    cells = []
    monitor = None
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section("COMPONENTS"), re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if not place or master not in sizes:
            continue
        x, y = int(place.group(1)) / units, int(place.group(2)) / units
        width, height = sizes[master]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        if name == "u_monitor":
            monitor = box
        else:
            cells.append((name, box))
    if monitor is None:
        print("FAIL: no u_monitor in the DEF")
        return 1

    failures = []
    zone = (monitor[0] - KEEPOUT_UM, monitor[1] - KEEPOUT_UM, monitor[2] + KEEPOUT_UM, monitor[3] + KEEPOUT_UM)
    intruders = [name for name, box in cells if overlaps(zone, box)]
    for name in intruders[:5]:
        failures.append("cell %s lies in the monitor's keep-out" % name)
    if len(intruders) > 5:
        failures.append("%d more cells lie in the monitor's keep-out" % (len(intruders) - 5))

    # Wires: every segment of every net, by its centre line
    pin_strip = (monitor[0], monitor[3] - PIN_STRIP_UM, monitor[2], monitor[3])
    crossings = {}
    segments = 0
    for kind in ("SPECIALNETS", "NETS"):
        if not re.search(r"^%s \d+ ;" % kind, text, re.M):
            continue
        for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section(kind), re.S | re.M):
            net, body = match.groups()
            if net in OWN_SUPPLIES:
                continue
            own = re.search(r"\(\s*u_monitor\s+\S+\s*\)", body) is not None
            for path in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|\bNEW\b", body)[1:]:
                points = []
                last = [None, None]
                for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", path):
                    last = [last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units]
                    points.append(tuple(last))
                rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", path)
                boxes = []
                if rect:
                    x0, y0, x1, y1 = (int(value) / units for value in rect.groups())
                    boxes.append((x0 + points[0][0], y0 + points[0][1], x1 + points[0][0], y1 + points[0][1]) if points else (x0, y0, x1, y1))
                else:
                    for a, b in zip(points, points[1:] or points):
                        boxes.append((min(a[0], b[0]) - 0.1, min(a[1], b[1]) - 0.1, max(a[0], b[0]) + 0.1, max(a[1], b[1]) + 0.1))
                for box in boxes:
                    segments += 1
                    if not overlaps(box, monitor):
                        continue
                    inner = (box[0], box[1], box[2], min(box[3], pin_strip[1]))
                    if own and (inner[3] <= inner[1] or not overlaps(inner, monitor)):
                        continue
                    crossings[net] = crossings.get(net, 0) + 1
    for net in sorted(crossings)[:5]:
        failures.append("net %s passes over the monitor (%d segments)" % (net, crossings[net]))
    if len(crossings) > 5:
        failures.append("%d more nets pass over the monitor" % (len(crossings) - 5))

    print("monitor at (%.2f %.2f) to (%.2f %.2f), %d cells and %d wire segments looked at"
          % (monitor + (len(cells), segments)))
    for failure in failures:
        print("FAIL: " + failure)
    if segments == 0:
        print("FAIL: the DEF holds no wiring")
        return 1
    print("monitor zone check: %s" % ("passed" if not failures else "%d failures" % len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
