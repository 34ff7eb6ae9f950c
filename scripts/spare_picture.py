#!/usr/bin/env python3
# Spare cluster picture

import argparse
import re
import sys

from PIL import Image, ImageDraw, ImageFont


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, flags=re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = []
    for statement in body.split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, flags=re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components.append((name, master, int(x) / units, int(y) / units, orient))
    return die, components


def main():
    parser = argparse.ArgumentParser(description="Draw a level's cells with its spare clusters marked.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the cells' and macros' sizes")
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--radius", type=float, default=20.0, help="circle drawn round each cluster, in um")
    parser.add_argument("--width", type=int, default=1600)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    die, components = read_def(arguments.def_file)
    scale = arguments.width / (die[2] - die[0])
    margin = 40
    height = int((die[3] - die[1]) * scale)
    image = Image.new("RGB", (arguments.width + 2 * margin, height + 2 * margin + 30), "white")
    draw = ImageDraw.Draw(image)

    def box(x, y, width, tall):
        x0 = margin + (x - die[0]) * scale
        y1 = margin + 30 + height - (y - die[1]) * scale
        return [x0, y1 - tall * scale, x0 + width * scale, y1]

    # draw the macros, the cells and the spares
    clusters = {}
    missing = set()
    for name, master, x, y, orient in components:
        if master not in sizes:
            missing.add(master)
            continue
        width, tall = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        if name.startswith("spare_"):
            clusters.setdefault(name.split("_")[1], []).append((x, y, width, tall))
        elif master.startswith(("FILLER", "TAPCELL")):
            continue
        elif tall > 1.0:
            draw.rectangle(box(x, y, width, tall), outline=(90, 90, 90), fill=(225, 225, 235))
        else:
            draw.rectangle(box(x, y, width, tall), fill=(150, 150, 150))
    if missing:
        print(f"spare-picture: FAIL, no size for {sorted(missing)[:5]}")
        return 1
    if not clusters:
        print("spare-picture: FAIL, no spare cells in the layout")
        return 1

    font = ImageFont.load_default()
    for cluster, cells in sorted(clusters.items()):
        x0 = min(x for x, _, _, _ in cells)
        y0 = min(y for _, y, _, _ in cells)
        x1 = max(x + width for x, _, width, _ in cells)
        y1 = max(y + tall for _, y, _, tall in cells)
        centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
        ring = box(centre_x - arguments.radius, centre_y - arguments.radius, 2 * arguments.radius, 2 * arguments.radius)
        draw.ellipse(ring, outline=(230, 120, 0))
        for x, y, width, tall in cells:
            draw.rectangle(box(x, y, width, tall), fill=(220, 0, 0))
        left, _, _, bottom = box(x1, y0, 0, 0)
        draw.text((left + 3, bottom - 12), cluster, fill=(180, 0, 0), font=font)
    draw.rectangle(box(die[0], die[1], die[2] - die[0], die[3] - die[1]), outline="black")
    draw.text((margin, 10), arguments.title, fill="black", font=font)
    image.quantize(64).save(arguments.out, optimize=True)
    count = sum(len(cells) for cells in clusters.values())
    print(f"spare-picture: {count} spare cells in {len(clusters)} clusters, wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
