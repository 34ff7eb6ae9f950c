#!/usr/bin/env python3
# Scan enable fault copy of a netlist

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import CLOCK_GATE, Netlist, parse_cell_models, parse_netlist  # noqa: E402

TIE = re.compile(r"^TIE")


def ungated(netlist, flop):
    """True when the flop's clock comes from a port through buffers and inverters alone."""
    net = netlist.net(flop, "CLK")
    for _ in range(200):
        if net in netlist.input_ports:
            return True
        if net not in netlist.driver:
            return False
        name, _ = netlist.driver[net]
        master = netlist.master(name)
        if CLOCK_GATE.match(master):
            return False
        net = netlist.net(name, "A")
        if net is None:
            return False
    return False


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with the SE pin of one scan flop tied to 1.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block")
    parser.add_argument("--order", required=True, help="flop order file of the scan chain tracer")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    blocks = {}
    for path in arguments.block:
        blocks.update(parse_netlist(path))
    modules = parse_netlist(arguments.netlist)
    netlist = Netlist(modules[arguments.top], parse_cell_models(arguments.cells), blocks)
    module = netlist.module
    netlist.input_ports = {port if bit is None else f"{port}[{bit}]"
                           for port in module.ports if module.direction.get(port) == "input"
                           for bit in module.width[port]}

    # choose the first flop of this level's own, in chain order, that no
    # clock gate can hold and whose D is not tied off
    # A flop behind a closed gate takes no capture edge, so a stuck SE pin
    # there shows in no pattern.
    chosen = None
    for line in sorted(open(arguments.order), key=lambda line: [int(field) for field in line.split()[:2]]):
        chain, position, _, path = line.split()
        if "/" in path:
            continue
        driver = netlist.driver.get(netlist.net(path, "D"))
        if driver and TIE.match(netlist.master(driver[0])):
            continue
        if ungated(netlist, path):
            chosen = (int(chain), int(position), path)
            break
    if chosen is None:
        raise SystemExit(f"capture-fault: {arguments.top} has no ungated flop of its own")
    chain, position, flop = chosen

    # tie its SE pin in a copy
    text = open(arguments.netlist).read()
    start = re.search(r"\s\\" + re.escape(flop) + r"\s+\(", text)
    if not start:
        raise SystemExit(f"capture-fault: {flop} not found in {arguments.netlist}")
    end = text.index(";", start.end())
    statement, count = re.subn(r"\.SE\([^)]*\)", ".SE(1'b1)", text[start.start():end])
    if count != 1:
        raise SystemExit(f"capture-fault: {flop} has {count} SE connections")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as out:
        out.write(text[:start.start()] + statement + text[end:])
    print(f"capture-fault: SE of {flop} (chain {chain}, position {position}) tied to 1'b1 in {arguments.out}")


if __name__ == "__main__":
    main()
