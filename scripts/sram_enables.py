#!/usr/bin/env python3
# SRAM pins of two workload runs compared

import argparse
import re
import sys
from pathlib import Path

WINDOW_START = re.compile(r"^activity: dump from ([\d.]+) ns for (\d+) clocks")
WINDOW_END = re.compile(r"^activity: dump ends at ([\d.]+) ns")
RUN_FAILED = re.compile(r"^(ERROR|BENCH FAIL|%Error)")
SHOWN = 10


def say(text):
    print(f"sram-enables: {text}", flush=True)


def fail(text):
    say(f"FAIL, {text}")
    sys.exit(1)


# find the measuring window in a run's log, in ps
def read_window(log):
    start = end = clocks = None
    failures = []
    for line in Path(log).read_text().splitlines():
        if match := WINDOW_START.match(line):
            start = round(float(match.group(1)) * 1000)
            clocks = int(match.group(2))
        elif match := WINDOW_END.match(line):
            end = round(float(match.group(1)) * 1000)
        elif RUN_FAILED.match(line):
            failures.append(line)
    if failures:
        fail(f"{log} reports a failure: {failures[0]}")
    if start is None or end is None:
        fail(f"{log} does not reach the end of the measuring window")
    return start, end, clocks


# read one SRAM's trace: a list of (clock, time, ce, ce_in, we, address, data)
def read_trace(path):
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("sram "):
        fail(f"{path} has no header")
    if len(lines) < 2 or not lines[-1].startswith("end "):
        fail(f"{path} is cut short, with no end line")
    edges = []
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split()
        if len(fields) not in (4, 5) or len(fields[2]) != 3:
            fail(f"{path}:{number}: cannot read '{line}'")
        ce, ce_in, we = (int(bit) for bit in fields[2])
        data = fields[4] if len(fields) == 5 else None
        edges.append((int(fields[0]), int(fields[1]), ce, ce_in, we, fields[3], data))
    if int(lines[-1].split()[1]) != len(edges):
        fail(f"{path} counts {lines[-1].split()[1]} clocks but holds {len(edges)}")
    return edges


def describe(edge):
    clock, time, ce, ce_in, we, address, data = edge
    text = f"ce {ce} ce_in {ce_in} we {we} addr {address}"
    return text + (f" wdata {data}" if data is not None else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", nargs=2, metavar=("TRACES", "LOG"), required=True)
    parser.add_argument("--candidate", nargs=2, metavar=("TRACES", "LOG"), required=True)
    parser.add_argument("--srams", type=int, required=True)
    args = parser.parse_args()

    # both runs must close the same window
    reference_window = read_window(args.reference[1])
    candidate_window = read_window(args.candidate[1])
    if reference_window != candidate_window:
        fail(f"the windows differ: {reference_window} in the reference, {candidate_window} in the candidate")
    start, end, window_clocks = reference_window
    say(f"window of {window_clocks} clocks, edges from {start / 1000:.3f} ns (excluded) to {end / 1000:.3f} ns")

    # pair the traces by SRAM
    reference_files = {path.name: path for path in Path(args.reference[0]).glob("*.trace")}
    candidate_files = {path.name: path for path in Path(args.candidate[0]).glob("*.trace")}
    if set(reference_files) != set(candidate_files):
        missing = sorted(set(reference_files) ^ set(candidate_files))
        fail(f"the runs traced different SRAMs: {', '.join(missing)}")
    if len(reference_files) != args.srams:
        fail(f"{len(reference_files)} SRAMs traced, {args.srams} expected")

    # compare clock by clock
    totals = {"clocks": 0, "window": 0, "ce": 0, "ce_in": 0, "writes": 0,
              "window_ce_in": 0, "window_writes": 0}
    differences = 0
    shown = 0
    for name in sorted(reference_files):
        sram = name.removesuffix(".trace")
        reference = read_trace(reference_files[name])
        candidate = read_trace(candidate_files[name])
        for edges, side in ((reference, "reference"), (candidate, "candidate")):
            if not edges or edges[-1][1] != end:
                fail(f"the {side} trace of {sram} does not end at the window's last edge")
            inside = sum(1 for edge in edges if start < edge[1] <= end)
            if inside != window_clocks:
                fail(f"the {side} trace of {sram} holds {inside} clocks of the window, not {window_clocks}")

        own = 0
        if len(reference) != len(candidate):
            own += 1
            say(f"{sram}: {len(reference)} clocks in the reference, {len(candidate)} in the candidate")
        for left, right in zip(reference, candidate):
            if left != right:
                own += 1
                if shown < SHOWN:
                    shown += 1
                    say(f"{sram} clock {left[0]} at {left[1] / 1000:.3f} ns: "
                        f"reference {describe(left)}, candidate {describe(right)}")
        differences += own

        # count enables and writes of the reference
        window = [edge for edge in reference if start < edge[1] <= end]
        counts = {
            "clocks": len(reference),
            "window": len(window),
            "ce": sum(edge[2] for edge in reference),
            "ce_in": sum(edge[3] for edge in reference),
            "writes": sum(edge[3] & edge[4] for edge in reference),
            "window_ce_in": sum(edge[3] for edge in window),
            "window_writes": sum(edge[3] & edge[4] for edge in window),
        }
        for key, value in counts.items():
            totals[key] += value
        verdict = "equal" if own == 0 else f"{own} clocks differ"
        say(f"{sram}: {counts['clocks']} clocks, ce_in {counts['ce_in']} ({counts['window_ce_in']} in the window), "
            f"writes {counts['writes']} ({counts['window_writes']} in the window), {verdict}")

    say(f"{len(reference_files)} SRAMs, {totals['clocks']} SRAM clocks compared ({totals['window']} in the window), "
        f"wrapper ce {totals['ce']}, macro ce_in {totals['ce_in']} ({totals['window_ce_in']} in the window), "
        f"writes {totals['writes']} ({totals['window_writes']} in the window)")
    if differences:
        fail(f"{differences} SRAM clocks differ")
    say("PASS, every SRAM's ce, ce_in, we, address and write data at each write match clock by clock")


if __name__ == "__main__":
    main()
