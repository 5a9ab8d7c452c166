#!/usr/bin/env python3
"""Supply feed points of the static drop analysis, read from a placed DEF.

A core supply pad whose connection to the core ring is a set of straps of its
net (TopMetal1 or TopMetal2 stripes at least 10 um wide that run from the ring
into the pad) feeds the end of each strap inside the pad, 2 um short of it, so
that the drop analysis carries the straps. A pad that the ring reaches directly
feeds the ring line of its net at the pad's centre along its side. Each analog
pad feeds its own landing on TopMetal1. With --write the [power]
sources of the sign-off configuration are rewritten; with --check they must
equal the layout's, or the script fails.
"""

import re
import sys

PAD_WIDTH = 80.0
PAD_HEIGHT = 180.0
STRAP_MIN_WIDTH = 10.0
STRAP_END_INSET = 2.0
CORE_PADS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS"}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not (units and die and components and special):
        fail(f"{path} lacks units, die area, components or special nets")
    dbu = float(units.group(1))
    die_box = [int(value) / dbu for value in die.groups()]

    pads = []
    for match in re.finditer(r"- (\S+) (sg13g2_IOPad\w+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", components.group(1)):
        name, cell, x, y, orient = match.groups()
        pads.append((name, cell, int(x) / dbu, int(y) / dbu))

    nets = {}
    for block in re.split(r"\n\s*- ", special.group(1)):
        name = block.split()[0] if block.split() else ""
        nets[name] = block
    return dbu, die_box, pads, nets


def ring_lines(block, dbu):
    horizontal = []
    vertical = []
    for match in re.finditer(r"(TopMetal[12]) (\d+) \+ SHAPE RING \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", block):
        layer, width, x0, y0, x1, y1 = match.groups()
        if int(width) == 0:
            continue
        if y1 == "*" or y1 == y0:
            horizontal.append((layer, int(y0) / dbu))
        elif x1 == "*" or x1 == x0:
            vertical.append((layer, int(x0) / dbu))
    if not horizontal or not vertical:
        fail("no core ring found")
    return horizontal, vertical


def straps(block, dbu):
    """Stripes on TopMetal1 and TopMetal2 at least STRAP_MIN_WIDTH wide, as
    (layer, x0, y0, x1, y1) with x0 <= x1 and y0 <= y1"""
    result = []
    for match in re.finditer(r"(TopMetal[12]) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", block):
        layer, width, x0, y0, x1, y1 = match.groups()
        if int(width) / dbu < STRAP_MIN_WIDTH:
            continue
        x0, y0 = int(x0) / dbu, int(y0) / dbu
        x1 = x0 if x1 == "*" else int(x1) / dbu
        y1 = y0 if y1 == "*" else int(y1) / dbu
        result.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return result


def pad_strap_ends(block, dbu, side, x, y):
    """Feed points at the pad-side ends of the net's straps into one pad, whose
    cell's origin is x, y on the given side"""
    points = []
    for layer, x0, y0, x1, y1 in straps(block, dbu):
        if side in ("north", "south") and x0 == x1 and x <= x0 <= x + PAD_WIDTH:
            if side == "north" and y < y1 <= y + PAD_HEIGHT and y0 < y:
                points.append([layer, round(x0, 2), round(y1 - STRAP_END_INSET, 2)])
            elif side == "south" and y <= y0 < y + PAD_HEIGHT and y1 > y + PAD_HEIGHT:
                points.append([layer, round(x0, 2), round(y0 + STRAP_END_INSET, 2)])
        elif side in ("east", "west") and y0 == y1 and y <= y0 <= y + PAD_WIDTH:
            if side == "east" and x < x1 <= x + PAD_HEIGHT and x0 < x:
                points.append([layer, round(x1 - STRAP_END_INSET, 2), round(y0, 2)])
            elif side == "west" and x <= x0 < x + PAD_HEIGHT and x1 > x + PAD_HEIGHT:
                points.append([layer, round(x0 + STRAP_END_INSET, 2), round(y0, 2)])
    return sorted(points, key=lambda point: (point[1], point[2]))


def sources(path):
    dbu, (die_x0, die_y0, die_x1, die_y1), pads, nets = read_def(path)
    result = {"VDD": [], "VSS": [], "AVDD": [], "AVSS": []}

    for net in ("VDD", "VSS"):
        if net not in nets:
            fail(f"no special net {net}")
        horizontal, vertical = ring_lines(nets[net], dbu)
        north = max(horizontal, key=lambda line: line[1])
        south = min(horizontal, key=lambda line: line[1])
        east = max(vertical, key=lambda line: line[1])
        west = min(vertical, key=lambda line: line[1])
        for name, cell, x, y in sorted(pads):
            if CORE_PADS.get(cell) != net:
                continue
            distances = {"west": x - die_x0, "east": die_x1 - x, "south": y - die_y0, "north": die_y1 - y}
            side = min(distances, key=distances.get)
            ends = pad_strap_ends(nets[net], dbu, side, x, y)
            if ends:
                result[net].extend(ends)
            elif side in ("north", "south"):
                layer, ring_y = north if side == "north" else south
                result[net].append([layer, round(x + PAD_WIDTH / 2, 2), ring_y])
            else:
                layer, ring_x = east if side == "east" else west
                result[net].append([layer, ring_x, round(y + PAD_WIDTH / 2, 2)])

    # Analog landings: TopMetal1 stripes of the analog nets that start at the pad row
    for net in ("AVDD", "AVSS"):
        if net not in nets:
            fail(f"no special net {net}")
        landings = []
        boxes = []
        for match in re.finditer(r"TopMetal1 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", nets[net]):
            width, x0, y0, x1, y1 = (int(value) / dbu for value in match.groups())
            if y0 == y1:
                boxes.append((min(x0, x1), y0 - width / 2, max(x0, x1), y0 + width / 2))
            elif x0 == x1:
                boxes.append((x0 - width / 2, min(y0, y1), x0 + width / 2, max(y0, y1)))
        floor = min(box[1] for box in boxes) if boxes else 0.0
        for box_x0, box_y0, box_x1, box_y1 in boxes:
            if box_x1 - box_x0 >= 20.0 and abs(box_y0 - floor) < 0.01:
                landings.append(["TopMetal1", round((box_x0 + box_x1) / 2, 2), round(box_y0 + 6.0, 2)])
        landings = [list(point) for point in sorted(set(tuple(point) for point in landings))]
        if len(landings) != 2:
            fail(f"{net} has {len(landings)} pad landings, not 2")
        result[net] = sorted(landings)

    for net in ("VDD", "VSS"):
        pads_of_net = sum(1 for pad in pads if CORE_PADS.get(pad[1]) == net)
        if pads_of_net != 6:
            fail(f"{net} has {pads_of_net} supply pads, not 6")
    return result


def toml_lines(result):
    lines = []
    for net in ("VDD", "VSS", "AVDD", "AVSS"):
        points = ", ".join(f'["{layer}", {x:g}, {y:g}]' for layer, x, y in result[net])
        lines.append(f"sources.{net} = [{points}]")
    return lines


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("--write", "--check"):
        fail("usage: power_sources.py --write|--check DEF TOML")
    mode, def_path, toml_path = sys.argv[1:]
    wanted = toml_lines(sources(def_path))
    text = open(toml_path).read()
    present = re.findall(r"^sources\.\w+ = .*$", text, re.M)
    if len(present) != 4:
        fail(f"{toml_path} has {len(present)} sources lines, not 4")
    if mode == "--check":
        if present != wanted:
            for line in wanted:
                if line not in present:
                    print(f"layout: {line}")
            fail(f"the supply feed points of {toml_path} differ from the layout's")
        print("power sources: the configuration follows the layout")
        return
    for old, new in zip(present, wanted):
        text = text.replace(old, new)
    open(toml_path, "w").write(text)
    print("\n".join(wanted))


if __name__ == "__main__":
    main()
