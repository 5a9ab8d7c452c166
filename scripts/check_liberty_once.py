#!/usr/bin/env python3
"""Each cell defined once in the Liberty files of each corner.

    check_liberty_once.py [--flow] [SIGNOFF_RUN ...]

--flow reads the layout's lists from flow/settings.tcl, with the project's
views of each corner as the flow adds them. A sign-off run folder gives the
list of every timing session under timing/MODE/CORNER/sta.tcl.
"""
import glob
import os
import re
import subprocess
import sys

CELL = re.compile(r'^\s*cell\s*\(\s*"?([^"\s)]+)"?\s*\)', re.M)
LIBS = re.compile(r'^set ::so::libs \[list (.*)\]$', re.M)
FLOW_LISTS = """
source flow/settings.tcl
foreach {corner name} $view_corner_names {
    set libs $::env([string toupper $corner]_LIB_FILES)
    lappend libs {*}[lsort [glob -nocomplain views/*_${name}.lib]]
    puts "$name\\t[join $libs \\t]"
}
"""

failures = []
cells_of = {}


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def cells(path):
    if path not in cells_of:
        try:
            text = open(path, errors="replace").read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
            cells_of[path] = []
            return []
        cells_of[path] = CELL.findall(text)
        if not cells_of[path]:
            fail(f"{path} defines no cell")
    return cells_of[path]


def check(what, libraries):
    if not libraries:
        fail(f"{what}: no library")
        return
    where = {}
    for library in libraries:
        for cell in cells(library):
            where.setdefault(cell, []).append(os.path.basename(library))
    twice = {cell: files for cell, files in where.items() if len(files) > 1}
    for cell, files in sorted(twice.items()):
        fail(f"{what}: {cell} is defined in {', '.join(files)}")
    if not twice:
        print(f"liberty: {what}: {len(libraries)} libraries, {len(where)} cells, each defined once")


def flow_lists():
    result = subprocess.run(["tclsh"], input=FLOW_LISTS, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"flow/settings.tcl: {result.stderr.strip()}")
        return {}
    lists = {}
    for line in result.stdout.splitlines():
        name, *libraries = line.split("\t")
        lists[name] = libraries
    if not lists:
        fail("flow/settings.tcl gave no library list")
    return lists


def run_lists(run):
    scripts = sorted(glob.glob(os.path.join(run, "timing", "*", "*", "sta.tcl")))
    if not scripts:
        fail(f"{run}: no timing session (timing/MODE/CORNER/sta.tcl)")
    lists = {}
    for script in scripts:
        found = LIBS.search(open(script).read())
        if not found:
            fail(f"{script}: no library list")
            continue
        mode, corner = script.split(os.sep)[-3:-1]
        lists[f"{os.path.basename(os.path.normpath(run))} {mode} {corner}"] = re.findall(r'"([^"]+)"', found.group(1))
    return lists


def main(arguments):
    runs = [argument for argument in arguments if argument != "--flow"]
    if not runs and "--flow" not in arguments:
        sys.exit(__doc__)
    if "--flow" in arguments:
        for corner, libraries in flow_lists().items():
            check(f"flow {corner}", libraries)
    for run in runs:
        for what, libraries in run_lists(run).items():
            check(what, libraries)
    if failures:
        print(f"FAIL: {len(failures)} problems in the Liberty lists")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
