#!/usr/bin/env python3
"""Monitor supplies after a sign-off run: the static drop on AVDD and on AVSS against
24 mV, and the current of each strap and cut array against the technology LEF's
DCCURRENTDENSITY, with the narrowest strap and the smallest array of each layer.

    scripts/check_analog_supply.py SIGNOFF_RUN/ir TECH.lef LAYOUT.def
"""
import csv
import re
import sys
from pathlib import Path

NETS = ("AVDD", "AVSS")
DROP_LIMIT_MV = 24.0


def current_limits(lef):
    """mA per um of width for each metal, mA per cut for each cut layer."""
    limits, kinds, layer = {}, {}, None
    for line in Path(lef).read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif layer and words[:1] == ["TYPE"]:
            kinds[layer] = words[1].rstrip(";")
        elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
            limits[layer] = float(words[2])
    return limits, kinds


def net_geometry(def_file, net):
    """The narrowest wire of the net on each layer, and its smallest cut array on each cut layer."""
    text = Path(def_file).read_text()
    arrays = {}
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M).group(1), re.S | re.M):
        layers = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", body)
        rowcol = re.search(r"\+\s+ROWCOL\s+(\d+)\s+(\d+)", body)
        if layers and rowcol:
            arrays[name] = (layers.group(2), int(rowcol.group(1)) * int(rowcol.group(2)))
            continue
        rects = [layer for layer in re.findall(r"RECT\s+(\S+)", body) if "Via" in layer]
        if rects:
            arrays[name] = (rects[0], rects.count(rects[0]))
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
    body = re.search(r"^\s*-\s+%s\b(.*?);\s*$" % re.escape(net), special, re.S | re.M)
    if body is None:
        return None, None
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    widths, cuts = {}, {}
    for layer, width in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)", body.group(1)):
        if int(width) > 0:
            widths[layer] = min(widths.get(layer, 1e9), int(width) / units)
    for layer, x0, y0, x1, y1 in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+\d+\s+\+\s+SHAPE\s+\S+\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)", body.group(1)):
        side = min(abs(int(x1) - int(x0)), abs(int(y1) - int(y0))) / units
        if side > 0:
            widths[layer] = min(widths.get(layer, 1e9), side)
    for via in re.findall(r"\)\s+(\S+)\s*(?=\n|NEW|\+|$)", body.group(1)):
        if via in arrays:
            layer, count = arrays[via]
            cuts[layer] = min(cuts.get(layer, 10**9), count)
    return widths, cuts


def main(argv):
    if len(argv) != 4:
        print("FAIL: usage: check_analog_supply.py SIGNOFF_RUN/ir TECH.lef LAYOUT.def")
        return 1
    folder, lef, def_file = Path(argv[1]), argv[2], argv[3]
    limits, kinds = current_limits(lef)
    failures = []
    for net in NETS:
        voltage_file, current_file = folder / f"{net}.voltage.csv", folder / f"{net}.current.csv"
        if not voltage_file.exists() or not current_file.exists():
            failures.append(f"{net}: no {voltage_file.name} or {current_file.name} in {folder}")
            continue
        with open(voltage_file) as stream:
            volts = [float(row["Voltage"]) for row in csv.DictReader(stream)]
        if not volts:
            failures.append(f"{net}: the voltage file is empty")
            continue
        drop_mv = 1e3 * (max(volts) - min(volts))
        print(f"{net}: static drop {drop_mv:.2f} mV over {len(volts)} pins, limit {DROP_LIMIT_MV:g} mV")
        if drop_mv > DROP_LIMIT_MV:
            failures.append(f"{net}: static drop {drop_mv:.2f} mV is over {DROP_LIMIT_MV:g} mV")

        widths, cuts = net_geometry(def_file, net)
        if widths is None:
            failures.append(f"{net}: no special wiring in the DEF")
            continue
        worst = {}
        with open(current_file) as stream:
            for row in csv.reader(stream):
                try:
                    amps = abs(float(row[6]))
                except (IndexError, ValueError):
                    continue
                lower, upper = row[0], row[3]
                if lower == upper:
                    layer, share = lower, widths.get(lower)
                else:
                    layer = next((cut for cut in cuts if cut_between(cut, lower, upper)), None)
                    share = cuts.get(layer)
                if layer is None or share is None or layer not in limits:
                    continue
                density = 1e3 * amps / share
                if density > worst.get(layer, (0.0,))[0]:
                    worst[layer] = (density, row[1], row[2])
        if not worst:
            failures.append(f"{net}: no segment of the current file could be matched to a strap or cut array")
        for layer, (density, x, y) in sorted(worst.items()):
            unit = "mA a cut" if kinds.get(layer) == "CUT" else "mA/um"
            print(f"{net}: {layer} {density:.3f} {unit} at ({float(x):g}, {float(y):g}), limit {limits[layer]:g}")
            if density > limits[layer]:
                failures.append(f"{net}: {layer} carries {density:.3f} {unit}, over {limits[layer]:g}")
    for failure in failures:
        print("FAIL: " + failure)
    print("analog supply check: " + ("passed" if not failures else f"{len(failures)} failures"))
    return 1 if failures else 0


ORDER = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]


def cut_between(cut, lower, upper):
    """Whether a cut layer lies between the two metals of a segment."""
    if cut not in ORDER or lower not in ORDER or upper not in ORDER:
        return False
    low, high = sorted((ORDER.index(lower), ORDER.index(upper)))
    return low < ORDER.index(cut) < high


if __name__ == "__main__":
    sys.exit(main(sys.argv))
