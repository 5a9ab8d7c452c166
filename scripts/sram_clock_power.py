#!/usr/bin/env python3
"""Clock-pin access power of the two-port line buffer SRAMs in a sign-off run.

The power analysis weighs each 'when' condition of a Liberty internal_power
group by the product of its pins' duties, as if the pins were independent. The
wrapper ties MEN to WEN on the write port and MEN to REN on the read port, so
an access with duty d is weighed d * d. This script takes the pins as tied,
gives each macro's clock-pin power both ways, and prints the difference per
instance that power.macro_mw must add. With --check it fails when a
configuration's figure differs from it by more than 1%.
"""

import argparse
import math
import re
import sys
import tomllib
from pathlib import Path

MACRO = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Pins of each port as the wrapper drives them: the port's one enable, or 0
TIES = {
    "A": {"A_MEN": "enable", "A_WEN": "enable", "A_REN": 0},
    "B": {"B_MEN": "enable", "B_WEN": 0, "B_REN": "enable"},
}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def clock_pin_groups(library):
    """(pin, when, energy in pJ) of each internal_power group on A_CLK and B_CLK."""
    text = library.read_text()
    start = text.find(f"cell({MACRO})")
    if start < 0:
        start = text.find(f"cell ({MACRO})")
    if start < 0:
        fail(f"{library} has no cell {MACRO}")
    groups = []
    for pin in ("A_CLK", "B_CLK"):
        match = re.search(r"pin\s*\(\s*%s\s*\)\s*\{" % pin, text[start:])
        if not match:
            fail(f"{library} has no pin {pin}")
        body_start = start + match.end()
        body_end = re.search(r"\n\s*pin\s*\(", text[body_start:])
        body = text[body_start:body_start + body_end.start()] if body_end else text[body_start:]
        for power in re.finditer(r"internal_power\s*\(\s*\)\s*\{(.*?)\n\s*\}\s*\n\s*(?=internal_power|\}|related|timing)",
                                 body, re.S):
            block = power.group(1)
            when = re.search(r'when\s*:\s*"([^"]*)"', block)
            rise = re.search(r"rise_power\s*\(\s*\"?scalar\"?\s*\)\s*\{\s*values\s*\(\s*\"?([-0-9.eE]+)", block)
            fall = re.search(r"fall_power\s*\(\s*\"?scalar\"?\s*\)\s*\{\s*values\s*\(\s*\"?([-0-9.eE]+)", block)
            if not (when and rise and fall):
                fail(f"{library}: an internal_power group of {pin} was not understood")
            groups.append((pin, when.group(1), (float(rise.group(1)) + float(fall.group(1))) / 2))
    if len(groups) < 8:
        fail(f"{library}: only {len(groups)} internal_power groups on the clock pins")
    return groups


def literals(when):
    terms = []
    for literal in when.split("&"):
        literal = literal.strip()
        if not re.fullmatch(r"!?\s*[AB]_(MEN|WEN|REN)", literal):
            fail(f"condition '{when}' is not a product of enable pins")
        terms.append((literal.replace(" ", "").lstrip("!"), literal.startswith("!")))
    return terms


def independent(when, duty):
    probability = 1.0
    for pin, inverted in literals(when):
        probability *= 1 - duty[pin] if inverted else duty[pin]
    return probability


def tied(when, port, enable_duty):
    """Probability of the condition with the port's pins tied as the wrapper ties them."""
    for enable in (1, 0):
        values = {pin: (enable if tie == "enable" else tie) for pin, tie in TIES[port].items()}
        if all((values[pin] == 0) if inverted else (values[pin] == 1) for pin, inverted in literals(when)):
            yield enable_duty if enable else 1 - enable_duty


def activity(run):
    path = run / "activity" / "activity.tcl"
    if not path.is_file():
        fail(f"no activity file {path}")
    table = {}
    pattern = re.compile(r'^set "::so::activity\((\S+)\.([\w\\\[\]]+)\)" \{(\S+) (\S+)\}$')
    for line in path.read_text().splitlines():
        if "u_line_buffer" not in line or "u_macro" not in line:
            continue
        match = pattern.match(line)
        if not match:
            fail(f"activity line not understood: {line}")
        instance, pin, density, high = match.groups()
        table.setdefault(instance, {})[pin] = (float(density), float(high))
    return table


def libraries(run):
    for library in sorted((run / "power").glob("macro*.lib")):
        if MACRO in library.read_text():
            return library
    fail(f"no power view of {MACRO} in {run / 'power'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", type=Path, help="a sign-off run's folder")
    parser.add_argument("--check", type=Path, help="configuration whose power.macro_mw must agree")
    options = parser.parse_args()

    groups = clock_pin_groups(libraries(options.run))
    table = activity(options.run)
    instances = sorted(name for name in table if name.endswith(".u_macro"))
    if len(instances) != 4:
        fail(f"{len(instances)} line buffer macros in the activity, not 4")

    additions = []
    print(f"{'instance':40s} {'edges/us':>9s} {'write':>7s} {'read':>7s} {'indep mW':>9s} {'tied mW':>9s} {'add mW':>8s}")
    for instance in instances:
        pins = table[instance]
        for pin in ("A_CLK", "B_CLK", "A_MEN", "A_WEN", "A_REN", "B_MEN", "B_WEN", "B_REN"):
            if pin not in pins:
                fail(f"{instance} has no activity on {pin}")
        duty = {pin: high for pin, (density, high) in pins.items()}
        # the tie holds only if the tied pins read the same duty
        if not (math.isclose(duty["A_MEN"], duty["A_WEN"], abs_tol=1e-6) and duty["A_REN"] == 0
                and math.isclose(duty["B_MEN"], duty["B_REN"], abs_tol=1e-6) and duty["B_WEN"] == 0):
            fail(f"{instance}: the enable pins' duties do not follow the wrapper's ties")
        power_indep = power_tied = 0.0
        for pin, when, energy in groups:
            port = pin[0]
            density = pins[pin][0]
            power_indep += energy * 1e-12 * density * independent(when, duty)
            power_tied += energy * 1e-12 * density * sum(tied(when, port, duty[f"{port}_MEN"]))
        additions.append(power_tied - power_indep)
        print(f"{instance:40s} {pins['A_CLK'][0] / 2e6:9.2f} {duty['A_MEN']:7.4f} {duty['B_MEN']:7.4f} "
              f"{power_indep * 1e3:9.4f} {power_tied * 1e3:9.4f} {(power_tied - power_indep) * 1e3:8.4f}")

    addition_mw = sum(additions) / len(additions) * 1e3
    print(f"power.macro_mw.{MACRO} = {addition_mw:.4f}")

    if options.check:
        config = tomllib.loads(options.check.read_text())
        given = config.get("power", {}).get("macro_mw", {}).get(MACRO)
        if given is None:
            fail(f"{options.check} gives no power.macro_mw for {MACRO}")
        if not math.isclose(given, addition_mw, rel_tol=0.01):
            fail(f"{options.check} adds {given} mW to each {MACRO}, the run's activity gives {addition_mw:.4f}")
        print(f"sram clock power: {options.check} agrees within 1%")


if __name__ == "__main__":
    main()
