#!/usr/bin/env python3
# Stash mark ECO picture

import argparse
import math
import re
import sys
from pathlib import Path

from PIL import Image, ImageDraw, ImageFont

# Import the DEF and LEF readers without a byte-code folder, which would
# leave untracked files in scripts/.
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from spare_picture import read_def, read_sizes  # noqa: E402

# used spares by group, matched on the start of the gate list's function text
GROUPS = [
    ("mark registers and their logic", (210, 30, 30),
     r"stash_mark\[|engine_reset_for_mark_|partition_\d_occupancy_"),
    ("read path", (20, 90, 210), r"read_bit_|read_register_"),
    ("address decode", (140, 30, 170),
     r"address_|read_word_|not_word_|not_a_mark_word|not_the_mark_words|mark_word_read|no_mark_word_read"
     r"|table_read|mark_\d_read"),
    ("repeaters", (245, 130, 0), r"repeater_of_"),
]
FREE_SPARE = (175, 175, 175)

LAYER_COLOURS = {
    "M1": (130, 130, 130),
    "M2": (0, 150, 136),
    "M3": (110, 175, 60),
    "M4": (200, 160, 0),
    "M5": (120, 85, 70),
    "M6": (230, 40, 110),
    "M7": (0, 185, 210),
}
VIA_COLOUR = (70, 70, 70)
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def fail(message):
    print(f"eco-picture: FAIL, {message}")
    sys.exit(1)


def read_tech(paths):
    layers, vias = set(), set()
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        layers.update(re.findall(r"^LAYER\s+(\S+)\s+TYPE\s+ROUTING\s*;", text, flags=re.M))
        vias.update(re.findall(r"^VIA\s+(\S+)", text, flags=re.M))
    return layers, vias


def read_used(path):
    used = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) < 3:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
            used[fields[0]] = (fields[1], fields[2])
    return used


def group_of(function):
    for index, (_, _, pattern) in enumerate(GROUPS):
        if re.match(pattern, function):
            return index
    return None


def parse_wiring(tokens, layers, vias):
    """Wire segments, via places and patches of one wiring statement, in DEF units."""
    segments, dots, patches = [], [], []
    layer, last = None, None
    expect_layer = True
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if expect_layer:
            if token not in layers:
                raise ValueError(f"no routing layer {token}")
            layer, last, expect_layer = token, None, False
            index += 1
        elif token == "NEW":
            expect_layer = True
            index += 1
        elif token == "TAPER":
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK", "SHAPE"):
            index += 2
        elif token == "(" or token == "VIRTUAL":
            start = index + 1 if token == "VIRTUAL" else index
            close = tokens.index(")", start)
            values = tokens[start + 1:close]
            if len(values) not in (2, 3) or (last is None and "*" in values[:2]):
                raise ValueError(f"bad point ( {' '.join(values)} )")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if token == "(" and last is not None and (x, y) != last:
                segments.append((layer, last, (x, y)))
            last = (x, y)
            index = close + 1
        elif token == "RECT":
            values = [int(value) for value in tokens[index + 2:index + 6]]
            if last is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise ValueError("bad RECT")
            patches.append((layer, last, values))
            index += 7
        elif token in vias:
            if last is None:
                raise ValueError(f"via {token} without a point")
            dots.append(last)
            index += 1
            if index < len(tokens) and tokens[index] in ORIENTS:
                index += 1
        else:
            raise ValueError(f"unexpected {token}")
    return segments, dots, patches


def read_routes(path, names, layers, vias):
    """Pin count and wiring of each named net of the DEF's NETS section."""
    with open(path) as stream:
        text = stream.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = re.search(r"^VIAS\s.*?^END VIAS", text, flags=re.M | re.S)
    if section:
        vias = vias | set(re.findall(r"^\s*-\s+(\S+)", section.group(0), flags=re.M))
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"{path} has no NETS section")
    wanted = {name.replace("[", "\\[").replace("]", "\\]"): name for name in names}
    wanted.update({name: name for name in names})
    routes = {}
    for statement in text[start:end].split(";")[1:]:
        head = statement.split(None, 2)
        if len(head) < 2 or head[0] != "-" or head[1] not in wanted:
            continue
        name = wanted[head[1]]
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()[2:]
        plus = tokens.index("+") if "+" in tokens else len(tokens)
        pins = tokens[:plus].count("(")
        segments, dots, patches = [], [], []
        attributes = " ".join(tokens[plus:]).split("+")[1:]
        for attribute in attributes:
            words = attribute.split()
            if words and words[0] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                try:
                    wiring = parse_wiring(words[1:], layers, vias)
                except ValueError as error:
                    fail(f"net {name}: unparsed wiring, {error}")
                segments += wiring[0]
                dots += wiring[1]
                patches += wiring[2]
        routes[name] = (pins, segments, dots, patches)
    return units, routes


def main():
    parser = argparse.ArgumentParser(description="Draw the top's hub with the ECO's spares and rerouted wires.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF and LEF files with the cells' and macros' sizes")
    parser.add_argument("--used", required=True, help="the used spares: instance cell function pin=net ...")
    parser.add_argument("--nets", required=True, help="the rerouted nets, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--region", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="drawn region in um, by default the spares' extent with --pad round it")
    parser.add_argument("--pad", type=float, default=12.0, help="margin round the spares, in um")
    parser.add_argument("--height", type=int, default=900, help="height of the drawn region in pixels")
    parser.add_argument("--min-cell", type=float, default=5.0, help="least drawn cell height in pixels")
    arguments = parser.parse_args()

    # read the kit, the layout and the ECO's lists
    sizes = read_sizes(arguments.lef)
    layers, vias = read_tech(arguments.lef)
    if not layers:
        fail("no routing layer in the LEF files, the technology LEF is missing")
    print(f"eco-picture: reading {arguments.def_file}")
    die, components = read_def(arguments.def_file)
    used = read_used(arguments.used)
    with open(arguments.nets) as stream:
        names = [line.strip() for line in stream if line.strip()]
    if not used or not names:
        fail(f"no used spare in {arguments.used} or no net in {arguments.nets}")
    units, routes = read_routes(arguments.def_file, names, layers, vias)
    print(f"eco-picture: {len(components)} components, {len(used)} used spares, {len(routes)} of {len(names)} nets found")

    # sort the spares and the outlines
    spares, outlines, missing = [], [], set()
    for name, master, x, y, orient in components:
        is_spare = name.startswith("spare_")
        is_outline = master == "hle_bank" or master.startswith("fakeram")
        if not is_spare and not is_outline:
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, tall = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        if is_spare:
            spares.append((name, master, x, y, width, tall))
        else:
            outlines.append((name, master, x, y, width, tall))
    if missing:
        fail(f"no size for {sorted(missing)[:5]}")
    if not spares:
        fail("no spare cells in the layout")

    # check the used spares against the layout and group them
    placed = {name: master for name, master, *_ in spares}
    groups = {}
    for instance, (cell, function) in used.items():
        if instance not in placed:
            fail(f"used spare {instance} is not in the layout")
        if placed[instance] != cell:
            fail(f"used spare {instance} is {placed[instance]} in the layout, {cell} in {arguments.used}")
        group = group_of(function)
        if group is None:
            fail(f"no group for {instance}, function {function}")
        groups[instance] = group

    # check that every rerouted net is in the layout and wired
    unknown = [name for name in names if name not in routes]
    if unknown:
        fail(f"{len(unknown)} rerouted nets are not in the layout, first {unknown[:3]}")
    unwired = [name for name, (pins, segments, dots, _) in routes.items() if pins > 1 and not segments and not dots]
    if unwired:
        fail(f"{len(unwired)} rerouted nets with two or more pins have no wire, first {unwired[:3]}")
    single = sorted(name for name, (pins, _, _, _) in routes.items() if pins < 2)
    if single:
        print(f"eco-picture: {len(single)} nets keep only their driver and have no wire: {' '.join(single)}")

    # take the region from the spares unless given
    if arguments.region:
        x0, y0, x1, y1 = arguments.region
    else:
        x0 = max(die[0], min(x for _, _, x, _, _, _ in spares) - arguments.pad)
        y0 = max(die[1], min(y for _, _, _, y, _, _ in spares) - arguments.pad)
        x1 = min(die[2], max(x + width for _, _, x, _, width, _ in spares) + arguments.pad)
        y1 = min(die[3], max(y + tall for _, _, _, y, _, tall in spares) + arguments.pad)
    if x1 <= x0 or y1 <= y0:
        fail(f"empty region {x0} {y0} {x1} {y1}")
    print(f"eco-picture: region x {x0:.1f} to {x1:.1f} um, y {y0:.1f} to {y1:.1f} um")
    scale = arguments.height / (y1 - y0)
    map_width = math.ceil((x1 - x0) * scale)
    map_height = arguments.height
    area = Image.new("RGB", (map_width, map_height), "white")
    draw = ImageDraw.Draw(area)

    def point(x, y):
        return (x - x0) * scale, (y1 - y) * scale

    def box(x, y, width, tall, least=0.0):
        left, bottom = point(x, y)
        right, top = point(x + width, y + tall)
        if bottom - top < least:
            middle = (top + bottom) / 2
            top, bottom = middle - least / 2, middle + least / 2
        return [left, top, max(right, left + 1), bottom]

    # draw the partitions and the SRAM macros in outline
    for name, master, x, y, width, tall in sorted(outlines, key=lambda item: item[1] != "hle_bank"):
        if master == "hle_bank":
            draw.rectangle(box(x, y, width, tall), outline=(40, 40, 40), fill=(238, 238, 238), width=2)
        else:
            draw.rectangle(box(x, y, width, tall), outline=(90, 90, 90), fill=(225, 225, 240))
    draw.rectangle(box(die[0], die[1], die[2] - die[0], die[3] - die[1]), outline="black")

    # draw the rerouted nets' wires and vias
    layer_counts = {}
    via_count = 0
    inside = 0
    for name in names:
        _, segments, dots, patches = routes[name]
        for layer, start, end in segments:
            if layer not in LAYER_COLOURS:
                fail(f"net {name} has wire on {layer}, which has no colour")
            first = point(start[0] / units, start[1] / units)
            second = point(end[0] / units, end[1] / units)
            draw.line([first, second], fill=LAYER_COLOURS[layer], width=1)
            layer_counts[layer] = layer_counts.get(layer, 0) + 1
            if any(0 <= px <= map_width and 0 <= py <= map_height for px, py in (first, second)):
                inside += 1
        for layer, (x, y), (left, bottom, right, top) in patches:
            draw.rectangle(box((x + left) / units, (y + bottom) / units, (right - left) / units, (top - bottom) / units),
                           fill=LAYER_COLOURS.get(layer, VIA_COLOUR))
        for x, y in dots:
            px, py = point(x / units, y / units)
            draw.rectangle([px - 1, py - 1, px, py], fill=VIA_COLOUR)
            via_count += 1
    segment_count = sum(layer_counts.values())
    print(f"eco-picture: {segment_count} wire segments ({inside} in the region) and {via_count} vias")

    # draw the spares, free ones first so that the used ones lie on top
    group_counts = [0] * len(GROUPS)
    free_count = 0
    for name, master, x, y, width, tall in sorted(spares, key=lambda item: item[0] in groups):
        if name in groups:
            colour = GROUPS[groups[name]][1]
            group_counts[groups[name]] += 1
        else:
            colour = FREE_SPARE
            free_count += 1
        draw.rectangle(box(x, y, width, tall, arguments.min_cell), fill=colour)

    # label the clusters
    small = ImageFont.load_default(size=10)
    clusters = {}
    for name, _, x, y, width, tall in spares:
        clusters.setdefault(name.split("_")[1], []).append((x, y, width, tall))
    # label the clusters
    # Each label sits on a white patch above its cluster, because the wires
    # along the rows would hide it otherwise.
    for cluster, cells in sorted(clusters.items()):
        px, py = point(min(x for x, _, _, _ in cells), max(y + tall for _, y, _, tall in cells))
        corner = (px, py - 16)
        draw.rectangle(draw.textbbox(corner, cluster, font=small), fill="white")
        draw.text(corner, cluster, fill=(60, 60, 60), font=small)

    # lay out the title, the map and the legend
    font = ImageFont.load_default(size=13)
    margin = 20
    legend_width = 330
    width = margin + map_width + margin + legend_width + margin
    words = arguments.title.split()
    lines = []
    while words:
        line = words.pop(0)
        while words and font.getlength(f"{line} {words[0]}") <= width - 2 * margin:
            line = f"{line} {words.pop(0)}"
        lines.append(line)
    title_height = 18 * len(lines) + 12
    image = Image.new("RGB", (width, title_height + map_height + 2 * margin), "white")
    canvas = ImageDraw.Draw(image)
    for number, line in enumerate(lines):
        canvas.text((margin, margin + 18 * number), line, fill="black", font=font)
    top = margin + title_height
    image.paste(area, (margin, top))
    canvas.rectangle([margin - 1, top - 1, margin + map_width, top + map_height], outline="black")

    # draw the legend
    left = margin + map_width + margin
    row = top

    def entry(text, swatch):
        nonlocal row
        swatch(left, row + 3)
        canvas.text((left + 28, row), text, fill="black", font=font)
        row += 20

    def heading(text):
        nonlocal row
        row += 6
        canvas.text((left, row), text, fill="black", font=font)
        row += 22

    heading("used spares")
    for (label, colour, _), count in zip(GROUPS, group_counts):
        entry(f"{label} ({count})", lambda x, y, colour=colour: canvas.rectangle([x, y + 2, x + 20, y + 9], fill=colour))
    entry(f"free spares and tie cells ({free_count})",
          lambda x, y: canvas.rectangle([x, y + 2, x + 20, y + 9], fill=FREE_SPARE))
    heading(f"wires of the {len(names)} rerouted nets")
    for layer in sorted(layer_counts, key=lambda name: int(name[1:])):
        entry(f"{layer} ({layer_counts[layer]} segments)",
              lambda x, y, layer=layer: canvas.line([x, y + 6, x + 20, y + 6], fill=LAYER_COLOURS[layer], width=2))
    entry(f"via ({via_count})", lambda x, y: canvas.rectangle([x + 9, y + 5, x + 10, y + 6], fill=VIA_COLOUR))
    heading("outlines")
    entry("SRAM macro", lambda x, y: canvas.rectangle([x, y, x + 20, y + 11], outline=(90, 90, 90), fill=(225, 225, 240)))
    entry("partition (hle_bank)",
          lambda x, y: canvas.rectangle([x, y, x + 20, y + 11], outline=(40, 40, 40), fill=(238, 238, 238), width=2))
    row += 12
    bar = 10 * scale
    canvas.line([left, row + 6, left + bar, row + 6], fill="black", width=2)
    canvas.text((left + bar + 8, row), "10 um", fill="black", font=font)
    row += 26
    for line in (f"x {x0:.1f} to {x1:.1f} um, y {y0:.1f} to {y1:.1f} um",
                 f"cells drawn at least {arguments.min_cell:g} px tall"):
        canvas.text((left, row), line, fill=(80, 80, 80), font=small)
        row += 15

    image.quantize(64).save(arguments.out, optimize=True)
    size = Path(arguments.out).stat().st_size
    summary = ", ".join(f"{count} {label}" for (label, _, _), count in zip(GROUPS, group_counts))
    print(f"eco-picture: used spares: {summary}; {free_count} free")
    print(f"eco-picture: wrote {arguments.out}, {image.width} x {image.height} px, {size} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
