#!/usr/bin/env python3
"""Checks the chain list, writes the scan shift bench's tables, runs the bench and judges it."""

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys

CHAIN_COUNT = 8
SHOWN_NAMES = 5

FLOP_PATTERN = re.compile(r"^\s*sg13g2_(s?)df\w+\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
RESULT_PATTERN = re.compile(r"^chain (\d+): .*: (PASS|FAIL)$")
PLACE_PATTERN = re.compile(r"^chain (\d+) position (\d+): ")


class CheckError(Exception):
    pass


def read_chains(path):
    if not os.path.isfile(path):
        raise CheckError(f"no chain file {path}")
    chains = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 5 or fields[3] not in ("rise", "fall"):
                raise CheckError(f"{path}:{number}: expected 'chain position instance rise|fall source'")
            chain, position = int(fields[0]), int(fields[1])
            flops = chains.setdefault(chain, [])
            if position != len(flops):
                raise CheckError(f"{path}:{number}: chain {chain} position {position} follows {len(flops) - 1}")
            flops.append({"name": fields[2], "edge": fields[3], "source": fields[4]})
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise CheckError(f"{path}: chains {sorted(chains)}, expected 0 to {CHAIN_COUNT - 1}")
    return [chains[k] for k in range(CHAIN_COUNT)]


def read_flops(path):
    if not os.path.isfile(path):
        raise CheckError(f"no netlist {path}")
    scan = set()
    plain = set()
    with open(path) as lines:
        for line in lines:
            match = FLOP_PATTERN.match(line)
            if match:
                (scan if match.group(1) else plain).add(match.group(2).lstrip("\\"))
    return scan, plain


def capture_lags(flops):
    """Whole shift cycles from a bit's arrival at the scan input to its capture in each flop.

    Time runs in half periods from the rising edge that opens the bit's cycle,
    so rising edges fall on even counts and falling edges on odd ones. Each
    flop takes the bit on the first edge of its own kind after the flop before
    it did, and the tester sees it before the next rising edge.
    """
    lags = []
    time = 0
    for flop in flops:
        if flop["edge"] == "rise":
            time = time // 2 * 2 + 2
        else:
            time = time + 1 if time % 2 == 0 else time + 2
        lags.append(time // 2)
    return lags


def describe(flops, lags):
    falling = sum(flop["edge"] == "fall" for flop in flops)
    changes = sum(a["source"] != b["source"] for a, b in zip(flops, flops[1:]))
    shared = [p for p in range(1, len(lags)) if lags[p] == lags[p - 1]]
    return {
        "length": len(flops),
        "falling": falling,
        "clock_changes": changes,
        "latency": lags[-1],
        "shared_bits": shared,
    }


def escaped(name):
    return "\\" + name + " "


def prepare(arguments):
    chains = read_chains(arguments.chains)
    netlist_flops, plain_flops = read_flops(arguments.netlist)
    chained = [flop["name"] for flops in chains for flop in flops]

    # Chain list against the netlist
    if plain_flops:
        raise CheckError(f"{len(plain_flops)} flops of the netlist have no scan input, first {sorted(plain_flops)[:SHOWN_NAMES]}")
    missing = [name for name in chained if name not in netlist_flops]
    if missing:
        raise CheckError(f"{len(missing)} chain entries are no scan flop of the netlist, first {missing[:SHOWN_NAMES]}")
    repeated = len(chained) - len(set(chained))
    if repeated:
        raise CheckError(f"{repeated} flops appear twice in the chain list")
    unchained = sorted(netlist_flops - set(chained))
    if unchained:
        raise CheckError(f"{len(unchained)} scan flops are in no chain, first {unchained[:SHOWN_NAMES]}")

    lags = [capture_lags(flops) for flops in chains]
    summary = [describe(flops, chain_lags) for flops, chain_lags in zip(chains, lags)]
    starts = [sum(len(flops) for flops in chains[:k]) for k in range(CHAIN_COUNT)]

    flop_lags = [lag for chain_lags in lags for lag in chain_lags]
    tables = {
        "chain_start": starts,
        "chain_length": [s["length"] for s in summary],
        "chain_falling": [s["falling"] for s in summary],
        "chain_latency": [s["latency"] for s in summary],
    }

    # Tables are variables filled at time 0, since some simulators take no
    # unpacked array parameters
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "scan_chains.svh"), "w") as out:
        out.write(f"// Written by scripts/scan_shift_check.py from {arguments.chains} and {arguments.netlist}\n\n")
        out.write(f"localparam int CHAIN_COUNT = {CHAIN_COUNT};\n")
        out.write(f"localparam int FLOP_COUNT = {len(chained)};\n")
        out.write(f"localparam int MAX_LENGTH = {max(s['length'] for s in summary)};\n")
        out.write(f"localparam int MAX_LATENCY = {max(s['latency'] for s in summary)};\n\n")
        for name in tables:
            out.write(f"int {name} [CHAIN_COUNT];\n")
        out.write("int flop_lag [FLOP_COUNT];\n")
        out.write("wire [FLOP_COUNT-1:0] flop_q;\n\n")
        out.write("initial begin\n")
        for name, values in tables.items():
            for k, value in enumerate(values):
                out.write(f"    {name}[{k}] = {value};\n")
        for index, lag in enumerate(flop_lags):
            out.write(f"    flop_lag[{index}] = {lag};\n")
        out.write("end\n\n")
        for index, name in enumerate(chained):
            out.write(f"assign flop_q[{index}] = dut.{escaped(name)}.Q;\n")

    for k, s in enumerate(summary):
        print(f"chain {k}: {s['length']} flops, {s['falling']} on the falling edge, "
              f"{s['clock_changes']} clock changes, expected latency {s['latency']} cycles")
        if s["shared_bits"]:
            print(f"chain {k}: note: {len(s['shared_bits'])} falling flops follow a rising one and hold "
                  f"the same bit, first at position {s['shared_bits'][0]}")
    return chains


def simulate(arguments):
    files = os.path.join(arguments.out, "files.f")
    with open(arguments.models) as models, open(files, "w") as out:
        out.write(models.read())
        out.write(f"+incdir+{arguments.out}\n{arguments.netlist}\n{arguments.bench}\n")
    command = shlex.split(arguments.simulate.format(files=files))
    log = os.path.join(arguments.out, "simulation.log")

    # The simulator runs in its own process group, so that a time-out also
    # ends the simulation processes it starts
    with open(log, "w") as out:
        try:
            process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            raise CheckError(f"the simulator did not start: {error}")
        try:
            status = process.wait(timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"the simulation ran over {arguments.timeout} s, see {log}")
    return status, log


def judge(status, log, chains):
    results = {}
    places = {}
    finished = False
    with open(log, errors="replace") as lines:
        for line in lines:
            line = line.rstrip()
            result = RESULT_PATTERN.match(line)
            place = PLACE_PATTERN.match(line)
            if result:
                results[int(result.group(1))] = (result.group(2), line)
            elif place:
                places.setdefault(int(place.group(1)), []).append((int(place.group(2)), line))
            elif line == "SCAN DONE":
                finished = True

    # A bench that stopped early proves nothing, whatever it printed before
    if not finished:
        raise CheckError(f"the simulation ended with exit {status} before judging the chains, see {log}")

    passed = 0
    for k in range(CHAIN_COUNT):
        verdict, line = results.get(k, ("FAIL", f"chain {k}: no result: FAIL"))
        print(line)
        for position, detail in places.get(k, [])[:SHOWN_NAMES]:
            print(f"  {detail} ({chains[k][position]['name']})")
        passed += verdict == "PASS"
    if status != 0 and passed == CHAIN_COUNT:
        print(f"the simulation ended with exit {status}, see {log}")
        passed = 0
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--models", required=True, help="file list of the cell, pad, SRAM and monitor models")
    parser.add_argument("--simulate", required=True, help="simulator command, with {files} for the file list")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    passed = 0
    try:
        chains = prepare(arguments)
        status, log = simulate(arguments)
        passed = judge(status, log, chains)
    except (CheckError, OSError, ValueError) as error:
        print(f"scan shift check: {error}")
    print(f"{passed} passed, {CHAIN_COUNT - passed} failed")
    return 0 if passed == CHAIN_COUNT else 1


if __name__ == "__main__":
    sys.exit(main())
