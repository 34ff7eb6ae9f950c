#!/usr/bin/env python3
"""Wire length by layer of the bus's crossing wires in a routed top DEF"""

import argparse
import collections
import re
import sys


def fail(message):
    print(f"bus-layers: FAIL, {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--rst", help="write the table as reStructuredText to this file")
args = parser.parse_args()

# read the nets, each with its pins and routed segments
print(f"bus-layers: reading {args.def_file}")
try:
    lines = open(args.def_file)
except OSError as error:
    fail(str(error))
units = None
nets = {}
section = None
name = None
layer = None
for line in lines:
    words = line.split()
    if not words:
        continue
    if words[0] == "UNITS":
        units = int(words[3])
    elif words[0] == "NETS":
        section = "nets"
    elif words[0] == "END" and len(words) > 1 and words[1] == "NETS":
        break
    elif section == "nets":
        if words[0] == "-":
            name = words[1]
            nets[name] = {"pins": [], "length": collections.Counter()}
            in_pins = True
            line = line.split(None, 2)[2] if len(words) > 2 else ""
        if name is None:
            continue
        head, plus, tail = line.partition("+")
        if in_pins:
            nets[name]["pins"] += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            if plus:
                in_pins = False
        for found in re.finditer(r"(?:ROUTED|NEW)\s+(M\d+)\s*([^N+;]*)", plus + tail if plus else ("" if in_pins else line)):
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", found.group(2))
            x = y = None
            for px, py in points:
                nx = x if px == "*" else int(px)
                ny = y if py == "*" else int(py)
                if x is not None:
                    nets[name]["length"][found.group(1)] += abs(nx - x) + abs(ny - y)
                x, y = nx, ny
        if line.rstrip().endswith(";"):
            name = None
if units is None:
    fail("no UNITS line")
if not nets:
    fail("no NETS section")

# the crossing wires join a port buffer and a crossing buffer
sides = {"pt_in": collections.Counter(), "pt_out": collections.Counter()}
counts = collections.Counter()
for net in nets.values():
    instances = [pin[0] for pin in net["pins"]]
    edge = [inst for inst in instances if inst.startswith("channel_edge_")]
    port = [inst for inst in instances if re.match(r"(input|output)\d+$", inst)]
    if not edge or not port:
        continue
    side = "pt_in" if port[0].startswith("input") else "pt_out"
    if not net["length"]:
        fail(f"crossing wire of {edge[0]} has no routed segment")
    sides[side].update(net["length"])
    counts[side] += 1
for side in sides:
    if counts[side] != 576:
        fail(f"{counts[side]} {side} crossing wires found, not 576")

# report length by layer
layers = sorted({layer for counter in sides.values() for layer in counter}, key=lambda text: int(text[1:]))
rows = []
for side, counter in sides.items():
    total = sum(counter.values())
    cells = [f"{counter[layer] / units:,.0f} ({100.0 * counter[layer] / total:.1f}%)" for layer in layers]
    rows.append([side, str(counts[side]), f"{total / units:,.0f}"] + cells)
    print(f"bus-layers: {side} {counts[side]} wires, {total / units:.0f} um, " +
          ", ".join(f"{layer} {counter[layer] / units:.0f} um" for layer in layers))
if args.rst:
    with open(args.rst, "w") as out:
        out.write(".. list-table::\n   :header-rows: 1\n\n")
        for row in [["Side", "Wires", "Length (um)"] + [f"{layer} (um)" for layer in layers]] + rows:
            out.write(f"   * - {row[0]}\n")
            for cell in row[1:]:
                out.write(f"     - {cell}\n")
    print(f"bus-layers: wrote {args.rst}")
print("bus-layers: PASS")
