#!/usr/bin/env python3
# Pin list of a layout

import argparse
import hashlib
import re
import sys

INTEGER = re.compile(r"-?\d+")
PLACEMENTS = ("PLACED", "FIXED", "COVER")
EDGES = ("north", "south", "west", "east")

# DEF orientations as maps of a point relative to the placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}


def fail(message):
    print(f"pins: FAIL {message}")
    sys.exit(1)


class Pin:
    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.ports = 0
        self.shapes = []
        self.place = None
        self.other = []

    def box(self):
        """The rectangle that the pin covers on the die."""
        layer, (x0, y0, x1, y1) = self.shapes[0]
        _, x, y, orient = self.place
        corners = [ORIENTATIONS[orient](px, py) for px, py in ((x0, y0), (x1, y1))]
        xs = [x + cx for cx, _ in corners]
        ys = [y + cy for _, cy in corners]
        return min(xs), min(ys), max(xs), max(ys)


def numbers(words, count, path):
    if len(words) < count or not all(INTEGER.fullmatch(word) for word in words[:count]):
        fail(f"{path}: cannot read the numbers in {' '.join(words[:count + 2])}")
    return [int(word) for word in words[:count]]


def read_pins(path):
    """Units, die and pins of a DEF, with the whole file's sha256."""
    digest = hashlib.sha256()
    units = None
    die = None
    design = None
    count = None
    statements = []
    section = None
    with open(path, "rb") as handle:
        for raw in handle:
            digest.update(raw)
            words = raw.decode("ascii", "replace").split()
            if section == "PINS":
                if words[:2] == ["END", "PINS"]:
                    section = "done"
                else:
                    statements.extend(words)
                continue
            if section == "done" or not words:
                continue
            if words[0] == "DESIGN" and len(words) >= 2:
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) >= 4 and words[3].isdigit():
                units = int(words[3])
            elif words[0] == "DIEAREA":
                points = [int(word) for word in words if INTEGER.fullmatch(word)]
                if len(points) != 4:
                    fail(f"{path}: the die is not a rectangle ({' '.join(words)})")
                die = points
            elif words[0] == "PINS" and len(words) >= 2 and words[1].isdigit():
                count = int(words[1])
                section = "PINS"
    if units is None or die is None or design is None:
        fail(f"{path} gives no DESIGN, UNITS DISTANCE MICRONS or DIEAREA")
    if section != "done":
        fail(f"{path} has no complete PINS section")

    # split the section into one statement per pin
    pins = {}
    words = []
    for word in statements:
        if word != ";":
            words.append(word)
            continue
        if len(words) < 2 or words[0] != "-":
            fail(f"{path}: cannot read the pin statement {' '.join(words[:6])}")
        pin = Pin(words[1])
        if pin.name in pins:
            fail(f"{path}: {pin.name} is given twice")
        position = 2
        while position < len(words):
            if words[position] != "+" or position + 1 >= len(words):
                fail(f"{path}: cannot read {pin.name} at {' '.join(words[position:position + 4])}")
            keyword = words[position + 1]
            rest = words[position + 2:]
            if keyword in ("NET", "DIRECTION", "USE", "LAYER") and not rest:
                fail(f"{path}: {pin.name} ends at + {keyword}")
            if keyword in ("NET", "DIRECTION"):
                position += 3
            elif keyword == "USE":
                pin.use = rest[0]
                position += 3
            elif keyword == "SPECIAL":
                position += 2
            elif keyword == "PORT":
                pin.ports += 1
                position += 2
            elif keyword == "LAYER":
                layer = rest[0]
                skip = 1
                while skip < len(rest) and rest[skip] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    skip += 2
                if len(rest) < skip + 8 or rest[skip] != "(" or rest[skip + 3:skip + 5] != [")", "("] or rest[skip + 7] != ")":
                    fail(f"{path}: cannot read the shape of {pin.name}")
                x0, y0 = numbers(rest[skip + 1:skip + 3], 2, path)
                x1, y1 = numbers(rest[skip + 5:skip + 7], 2, path)
                pin.shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                position += 2 + skip + 8
            elif keyword in PLACEMENTS:
                if len(rest) < 5 or rest[0] != "(" or rest[3] != ")" or rest[4] not in ORIENTATIONS:
                    fail(f"{path}: cannot read the placement of {pin.name}")
                x, y = numbers(rest[1:3], 2, path)
                if pin.place is not None:
                    pin.other.append("a second placement")
                pin.place = (keyword, x, y, rest[4])
                position += 7
            elif keyword in ("POLYGON", "VIA"):
                pin.other.append(keyword)
                position += 2
                while position < len(words) and words[position] != "+":
                    position += 1
            else:
                fail(f"{path}: {pin.name} has + {keyword}, which this script does not read")
        pins[pin.name] = pin
        words = []
    if words:
        fail(f"{path}: the PINS section ends inside {' '.join(words[:4])}")
    if len(pins) != count:
        fail(f"{path}: the PINS section holds {len(pins)} pins and announces {count}")
    return design, units, die, pins, digest.hexdigest()


def edge_of(box, die):
    x0, y0, x1, y1 = box
    touched = [edge for edge, touches in zip(EDGES, (y1 >= die[3], y0 <= die[1], x0 <= die[0], x1 >= die[2]))
               if touches]
    return touched[0] if len(touched) == 1 else None


def main():
    parser = argparse.ArgumentParser(description="Write the signal pins of a layout as a list.")
    parser.add_argument("def_file", help="DEF of the level")
    parser.add_argument("--source", help="what the DEF is, for the header (its path by default)")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # read the pins
    print(f"pins: reading {arguments.def_file}")
    design, units, die, pins, digest = read_pins(arguments.def_file)
    supplies = sorted(name for name, pin in pins.items() if pin.use in ("POWER", "GROUND"))
    signals = [pin for pin in pins.values() if pin.use not in ("POWER", "GROUND")]
    print(f"pins: {len(signals)} signal ports and {len(supplies)} supply ports in {design}")

    # every signal port has one placed rectangle on one edge
    edges = {edge: [] for edge in EDGES}
    for pin in signals:
        if pin.other or len(pin.shapes) != 1 or pin.ports > 1 or pin.place is None:
            fail(f"{pin.name} has {len(pin.shapes)} rectangles in {pin.ports} ports"
                 f"{', ' + ', '.join(pin.other) if pin.other else ''}"
                 f"{', no placement' if pin.place is None else ''}, which one line cannot give")
        edge = edge_of(pin.box(), die)
        if edge is None:
            fail(f"{pin.name} at {pin.box()} does not sit on exactly one edge of the die {die}")
        edges[edge].append(pin)

    # order each edge from its low end, by the middle of each pin
    lines = []
    for edge in EDGES:
        along = 0 if edge in ("north", "south") else 1

        def key(pin):
            box = pin.box()
            return box[along] + box[along + 2], pin.shapes[0][0], pin.name

        for order, pin in enumerate(sorted(edges[edge], key=key), 1):
            layer, rect = pin.shapes[0]
            _, x, y, orient = pin.place
            lines.append(f"{pin.name} {layer} {' '.join(map(str, rect))} {x} {y} {orient} {edge} {order}")
        print(f"pins: {len(edges[edge])} on the {edge} edge")

    source = arguments.source or arguments.def_file
    header = [
        f"# Pins of {design}",
        f"# Written by scripts/write_pin_list.py from {source}",
        f"# sha256 of the DEF: {digest}",
        "#",
        "# Each line gives one signal port: name, layer, the rectangle relative to the",
        "# placement point (x0 y0 x1 y1), the placement point (x y) and the orientation",
        "# as the DEF places the pin, the die edge that the pin sits on, and its order",
        "# along that edge. The order counts from 1 at the west end of the north and",
        "# south edges and at the south end of the west and east edges, by the middle",
        "# of each pin. Lengths are in DEF units, and the units line gives their",
        "# number per micron.",
        f"# The supply ports are left out ({', '.join(supplies) or 'none'}), because their pins",
        "# are the straps of the power grid.",
        "",
        f"units {units}",
    ]
    with open(arguments.out, "w") as out:
        out.write("\n".join(header + lines) + "\n")
    print(f"pins: wrote {arguments.out}, {len(lines)} ports")


if __name__ == "__main__":
    main()
