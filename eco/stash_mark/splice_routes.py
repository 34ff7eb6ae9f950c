#!/usr/bin/env python3
"""Put the routed wiring of the changed nets into the connected layout's DEF."""

import argparse
import sys


def net_entries(path):
    """Each entry of the NETS section by net name, and the lines around it."""
    with open(path) as file:
        lines = file.readlines()
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    entries = {}
    order = []
    current = None
    for i in range(start + 1, end):
        line = lines[i]
        if line.lstrip().startswith("- "):
            current = line.split()[1]
            entries[current] = [line]
            order.append(current)
        elif current is not None:
            entries[current].append(line)
    return lines[:start + 1], order, entries, lines[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("connected", help="DEF of the connected layout, without the changed nets' wires")
    parser.add_argument("scratch", help="DEF of the scratch session that routed the changed nets")
    parser.add_argument("--nets", required=True, help="the changed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as file:
        changed = [line.strip() for line in file if line.strip()]
    head, order, entries, tail = net_entries(args.connected)
    _, _, routed, _ = net_entries(args.scratch)

    # each changed net takes the scratch session's entry, which must have the
    # same pins as the connected layout's
    def pins(entry):
        text = " ".join(entry)
        text = text.split("+", 1)[0]
        return sorted(text.replace("(", " ( ").replace(")", " ) ").split()[2:])

    spliced = 0
    for name in changed:
        key = name.replace("[", "\\[").replace("]", "\\]") if name not in entries else name
        if key not in entries:
            sys.exit(f"splice_routes: {name} is not in {args.connected}")
        if key not in routed:
            sys.exit(f"splice_routes: {name} is not in {args.scratch}")
        if pins(entries[key]) != pins(routed[key]):
            sys.exit(f"splice_routes: {name} has other pins in {args.scratch}")
        entries[key] = routed[key]
        spliced += 1

    with open(args.out, "w") as file:
        file.writelines(head)
        for name in order:
            file.writelines(entries[name])
        file.writelines(tail)
    print(f"splice_routes: {spliced} nets take their new wiring, wrote {args.out}")


if __name__ == "__main__":
    main()
