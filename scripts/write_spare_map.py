#!/usr/bin/env python3
# Spare cell map of a layout

import argparse
import os
import re
import sys

# share the DEF reader and chain tracer, and leave no bytecode beside them
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import write_scandef as scandef  # noqa: E402

SPARE_NAME = re.compile(r"spare_(c\d+)_(?:tie(lo|hi)|([a-z0-9]+)_\d+)$")
PLACEMENTS = ("PLACED", "FIXED", "COVER")


def fail(message):
    print(f"spares: FAIL {message}")
    sys.exit(1)


class SpareLayout(scandef.Layout):
    """A layout that also keeps the units and the places of the spare cells."""

    def __init__(self, path):
        self.units = None
        self.places = {}
        super().__init__(path)
        if self.units is None:
            fail(f"{path} gives no UNITS DISTANCE MICRONS")

    def read(self, path):
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) >= 4 and words[3].isdigit():
                    self.units = int(words[3])
                    break
                if words[:1] == ["COMPONENTS"]:
                    break
        super().read(path)

    def store(self, section, words, path, number):
        super().store(section, words, path, number)
        if section != "COMPONENTS" or not words[0].startswith("spare_"):
            return
        for index in range(2, len(words) - 5):
            if words[index] == "+" and words[index + 1] in PLACEMENTS:
                opening, x, y, closing, orient = words[index + 2:index + 7]
                if opening != "(" or closing != ")" or not all(re.fullmatch(r"-?\d+", value) for value in (x, y)):
                    break
                self.places[words[0]] = (int(x), int(y), orient)
                return
        fail(f"{path}:{number}: cannot read the place of {words[0]}")


def read_reference(path):
    """Names and cells of the spares that the place stage wrote."""
    names = []
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 5 or not re.fullmatch(r"-?\d+", words[2]) or not re.fullmatch(r"-?\d+", words[3]):
                fail(f"{path}:{number}: cannot read {line.strip()[:80]}")
            names.append(words[0])
    if not names:
        fail(f"{path} lists no spares")
    return names


def tie_level(cell):
    """Output pin and constant level of a tie cell, or None for any other cell."""
    inputs = [pin for pin, direction in cell.direction.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.direction.items() if direction == "output"]
    if inputs or len(outputs) != 1 or cell.function.get(outputs[0]) not in ("0", "1"):
        return None
    return outputs[0], int(cell.function[outputs[0]])


def header(layout, reference):
    return [
        f"# Spare cells of {layout.design}, written by scripts/write_spare_map.py from {layout.path}",
        "#",
        "# A line \"cell\" gives each spare cell, and a line \"tie\" each tie net of a cluster.",
        "# Columns are separated by spaces, and a column that does not apply holds \"-\".",
        "#",
        "#   cell instance master kind cluster x y orientation clock chain position",
        "#   tie net tie_cell level loads",
        "#",
        "# x and y are the cell's origin in um, and the orientation is DEF's (N, S, FN, FS).",
        "# A flip-flop gives the clock port that shifts it, its chain as named in the ScanDEF",
        "# file and its position in that chain, counted from scan_in with the first flop as 1.",
        "# A partition's chain inside a chain of the top counts as its number of flops.",
        "# The level of a tie net is 0 or 1, and its loads are instance/pin, separated by",
        "# commas. Every input of a spare is on a tie net of its own cluster, except a",
        "# flip-flop's CLK, SE and SI, and every output is open except a flip-flop's QN,",
        "# which drives the next scan input of its chain.",
        f"# Every spare that {reference} lists is present.",
        "",
    ]


def main():
    parser = argparse.ArgumentParser(description="Write the spare cells of a final layout as a map.")
    parser.add_argument("def_file", help="final DEF of the level")
    parser.add_argument("--placed", required=True, help="spares that the place stage wrote")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of the cells and macros")
    parser.add_argument("--block", action="append", default=[], help="final DEF of a hardened partition")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # read the layouts and the reference list
    print(f"spares: reading {arguments.def_file}")
    layout = SpareLayout(arguments.def_file)
    block_layouts = []
    for path in arguments.block:
        print(f"spares: reading {path}")
        block_layouts.append(scandef.Layout(path))
    reference = read_reference(arguments.placed)
    print(f"spares: {len(layout.places)} spares in the layout, {len(reference)} in {arguments.placed}")

    # every listed spare is still there
    missing = [name for name in reference if name not in layout.places]
    if missing:
        fail(f"{len(missing)} spares of {arguments.placed} are not in {arguments.def_file}: {', '.join(missing[:5])}")

    # trace the chains for the flops' positions
    cells, blocks, chains = scandef.trace_levels(layout, block_layouts, arguments.liberty)
    position = {}
    for chain in chains:
        count = 0
        for component, _, _, bits, inner, _ in chain.elements:
            if inner is None:
                count += 1
                position[component] = (chain.partition, chain.name, count)
            else:
                count += bits

    # describe each spare, cluster by cluster in the layout's order
    names = {}
    for index, name in enumerate(layout.places):
        found = SPARE_NAME.match(name)
        if not found:
            fail(f"cannot read the spare's name {name}")
        names[name] = (found.group(1), index)
    cell_lines = []
    tie_lines = []
    clusters = set()
    flops = 0
    for name in sorted(names, key=names.get):
        cluster, level, kind = SPARE_NAME.match(name).groups()
        clusters.add(cluster)
        master = layout.master[name]
        cell = cells.get(master) or fail(f"no Liberty gives the pins of {master} ({name})")
        x, y, orient = layout.places[name]
        place = f"{x / layout.units:.3f} {y / layout.units:.3f} {orient}"
        if level:
            tie = tie_level(cell) or fail(f"{name} is a {master}, which is no tie cell")
            pin, value = tie
            net = layout.pin_net.get((name, pin)) or fail(f"the output {pin} of {name} is open")
            loads = [f"{component or 'PIN'}/{load_pin}" for component, load_pin in layout.net_pins[net]
                     if (component, load_pin) != (name, pin)]
            if not loads:
                fail(f"tie net {net} of {name} has no loads")
            tie_lines.append(f"tie {net} {name} {value} {','.join(loads)}")
            cell_lines.append(f"cell {name} {master} tie{level} {cluster} {place} - - -")
        elif cell.kind == "flop":
            if name not in position:
                fail(f"spare flop {name} is on no chain")
            clock, chain, index = position[name]
            cell_lines.append(f"cell {name} {master} {kind} {cluster} {place} {clock} {chain} {index}")
            flops += 1
        else:
            cell_lines.append(f"cell {name} {master} {kind} {cluster} {place} - - -")

    with open(arguments.out, "w") as out:
        out.write("\n".join(header(layout, arguments.placed) + cell_lines + [""] + tie_lines) + "\n")
    print(f"spares: wrote {arguments.out}, {len(cell_lines)} spares in {len(clusters)} clusters, "
          f"{flops} flops on chains, {len(tie_lines)} tie nets")


if __name__ == "__main__":
    main()
