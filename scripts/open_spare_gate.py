#!/usr/bin/env python3
# Spare clock gate fault copy of a netlist

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import CLOCK_GATE, Netlist, parse_cell_models, parse_netlist  # noqa: E402

SPARE_GATE = re.compile(r"spare_(c\d+)_gate$")


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one spare clock gate opened by its enable on the high tie.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    modules = parse_netlist(arguments.netlist)
    if arguments.top not in modules:
        raise SystemExit(f"capture-fault: {arguments.netlist} holds no module {arguments.top}")
    netlist = Netlist(modules[arguments.top], parse_cell_models(arguments.cells), {})

    # find the first spare gate whose enable is on its cluster's low tie
    chosen = None
    for master, name, _ in netlist.module.instances:
        found = SPARE_GATE.fullmatch(name)
        if not found or not CLOCK_GATE.match(master):
            continue
        cluster = found.group(1)
        low = netlist.net(name, "ENA")
        high = netlist.net(f"spare_{cluster}_tiehi", "H")
        driver = netlist.driver.get(low)
        if driver and driver[0] == f"spare_{cluster}_tielo" and high:
            chosen = (name, low, high)
            break
    if chosen is None:
        raise SystemExit(f"capture-fault: {arguments.top} has no spare clock gate with its enable on a low tie")
    gate, low, high = chosen

    # move its enable to the high tie in a copy
    text = open(arguments.netlist).read()
    start = re.search(r"\s\\?" + re.escape(gate) + r"\s+\(", text)
    if not start:
        raise SystemExit(f"capture-fault: {gate} not found in {arguments.netlist}")
    end = text.index(";", start.end())
    statement, count = re.subn(r"\.ENA\(\s*" + re.escape(low) + r"\s*\)", f".ENA({high})", text[start.start():end])
    if count != 1:
        raise SystemExit(f"capture-fault: {gate} has {count} ENA connections to {low}")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as out:
        out.write(text[:start.start()] + statement + text[end:])
    print(f"capture-fault: ENA of {gate} moved from {low} to {high} in {arguments.out}")


if __name__ == "__main__":
    main()
