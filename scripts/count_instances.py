#!/usr/bin/env python3
# Placed instances by kind

import argparse
import collections
import fnmatch
import re
import sys

KINDS = ["logic", "spare", "repair", "clock", "sram", "partition", "tap", "filler"]

# names that the flow's own scripts give to the cells they add
FLOW_NAMES = {"channel_edge_": "repair", "scan_out_buffer_": "repair", "sram_clock_buffer_": "clock",
              "spare_": "spare"}

# output pins of the kit's cells and SRAMs
DRIVER_PIN = re.compile(r"^(Y|Q|QN|CON|SN|GCLK|H|L|rd_out.*)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
ANONYMOUS = re.compile(r"^_\d+_$")

# names that hold repair gives to the cells it adds
HOLD_NAME = re.compile(r"^hold\d+$")


class DefError(Exception):
    pass


def section(text, name, path):
    """Statements of one DEF section, and the count that its header declares."""
    header = re.search(rf"^\s*{name}\s+(\d+)\s*;", text, flags=re.M)
    end = re.search(rf"^\s*END\s+{name}\b", text, flags=re.M)
    if not header or not end or end.start() < header.end():
        raise DefError(f"{path} has no complete {name} section")
    body = text[header.end():end.start()]
    statements = [statement.strip() for statement in body.split(";") if statement.strip()]
    return statements, int(header.group(1))


def read_def(path, with_nets):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise DefError(f"{path} can't be read ({error})")
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, flags=re.M)
    if not design:
        raise DefError(f"{path} names no DESIGN")
    if not re.search(r"^\s*END\s+DESIGN\s*$", text[-200:], flags=re.M):
        raise DefError(f"{path} does not end with END DESIGN, so it may be cut short")

    # read the components
    statements, declared = section(text, "COMPONENTS", path)
    components = {}
    for statement in statements:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise DefError(f"{path}: can't read the component '{statement[:80]}'")
        source = words[words.index("SOURCE") + 1] if "SOURCE" in words else "NETLIST"
        status = next((word for word in words if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), "UNPLACED")
        components[words[1]] = (words[2], source, status)
    if len(components) != declared:
        raise DefError(f"{path} declares {declared} components and lists {len(components)}")

    # read the sinks of every driver, and the pins they load
    sinks = collections.defaultdict(list)
    load_pins = collections.defaultdict(list)
    if with_nets:
        statements, declared = section(text, "NETS", path)
        if len(statements) != declared:
            raise DefError(f"{path} declares {declared} nets and lists {len(statements)}")
        for statement in statements:
            connections = CONNECTION.findall(statement.split(" + ")[0])
            drivers = [name for name, pin in connections if name != "PIN" and DRIVER_PIN.match(pin)]
            loads = [name for name, pin in connections if name == "PIN" or not DRIVER_PIN.match(pin)]
            for driver in drivers:
                sinks[driver].extend(loads)
                load_pins[driver].extend((name, pin) for name, pin in connections
                                         if name == "PIN" or not DRIVER_PIN.match(pin))
    return design.group(1), components, sinks, load_pins


def kind_of(name, master, source, arguments, designs):
    if fnmatch.fnmatch(master, arguments.sram):
        return "sram"
    if master in designs or arguments.cell_suffix not in master:
        return "partition"
    if master.startswith(("FILLER", "DECAP")):
        return "filler"
    if master.startswith("TAPCELL"):
        return "tap"
    for prefix, kind in FLOW_NAMES.items():
        if name.startswith(prefix):
            return kind
    if source == "TIMING":
        return "clock" if name.startswith("clkbuf") else "repair"
    return "logic"


def module_of(name, kind):
    """First level of the hierarchical name, or None for a cell without one."""
    name = name.replace("\\", "")
    if kind in ("repair", "clock") or ANONYMOUS.match(name):
        return None
    if kind == "partition":
        return name
    return name.split(".")[0] if "." in name else "(own registers)"


def modules_reached(start, sinks, named, memo):
    """Modules of the named cells and ports that a cell drives through unnamed ones."""
    stack = [(start, False)]
    while stack:
        name, expanded = stack.pop()
        if name in memo and not expanded:
            continue
        if not expanded:
            memo[name] = frozenset()
            stack.append((name, True))
            stack.extend((sink, False) for sink in sinks.get(name, []) if sink != "PIN" and sink not in named)
            continue
        reached = set()
        for sink in sinks.get(name, []):
            if sink == "PIN":
                reached.add("(outputs)")
            elif sink in named:
                reached.add(named[sink])
            else:
                reached |= memo.get(sink, frozenset())
        memo[name] = frozenset(reached)
    return memo[start]


def print_modules(components, kinds, sinks):
    named = {}
    for name in components:
        module = module_of(name, kinds[name])
        if module is not None:
            named[name] = module
    table = collections.defaultdict(collections.Counter)
    memo = {}
    for name, (master, _, _) in components.items():
        kind = kinds[name]
        if kind not in ("logic", "repair", "clock"):
            continue
        module = named.get(name)
        if module is None:
            reached = modules_reached(name, sinks, named, memo)
            module = next(iter(reached)) if len(reached) == 1 else ("(several)" if reached else "(none)")
        table[module][kind] += 1
        if master.startswith(("DFF", "SDF")):
            table[module]["flops"] += 1
    print(f"  {'module':<24} {'logic':>7} {'flops':>7} {'repair':>7} {'clock':>7}")
    for module in sorted(table, key=lambda module: -sum(table[module][kind] for kind in ("logic", "repair", "clock"))):
        counts = table[module]
        print(f"  {module:<24} {counts['logic']:>7} {counts['flops']:>7} {counts['repair']:>7} {counts['clock']:>7}")


def register_group(name):
    """A register's name without its bit indices and synthesis suffix."""
    name = name.replace("\\", "").split("$")[0]
    return re.sub(r"\[\d+\]", "[]", name)


def print_hold(components, kinds, load_pins):
    """Hold cells by the pin that their chain ends on, and the registers they pad most."""
    ends = collections.Counter()
    groups = collections.Counter()
    for name in components:
        if kinds[name] != "repair" or not HOLD_NAME.match(name):
            continue
        reached = set()
        stack = [name]
        seen = set()
        while stack:
            cell = stack.pop()
            if cell in seen:
                continue
            seen.add(cell)
            for load, pin in load_pins.get(cell, []):
                if load in components and HOLD_NAME.match(load):
                    stack.append(load)
                elif load == "PIN":
                    reached.add("port")
                elif kinds.get(load) in ("sram", "partition"):
                    reached.add(kinds[load])
                elif pin in ("D", "SI", "SE") and components[load][0].startswith("SDF"):
                    reached.add(f"flop {pin}")
                    if pin == "D":
                        groups[register_group(load)] += 1
                else:
                    reached.add("logic")
        ends[", ".join(sorted(reached)) or "nothing"] += 1
    print("  hold cells by the pins they end on")
    for end, count in ends.most_common():
        print(f"    {end:<30} {count:>7}")
    print("  registers whose data pins they pad most")
    for group, count in groups.most_common(10):
        print(f"    {group:<44} {count:>7}")


def print_totals(title, counts):
    cells = counts["logic"] + counts["spare"] + counts["repair"] + counts["clock"]
    print(f"count: {title}")
    for kind in KINDS:
        print(f"  {kind:<10} {counts[kind]:>8}")
        if kind == "repair":
            print(f"    of which hold buffers and delay cells {counts['hold']:>8}")
    print(f"  cells (logic, spare, repair, clock) {cells:>8}")
    print(f"  cells and taps                      {cells + counts['tap']:>8}")
    print(f"  with SRAMs and partitions           {cells + counts['tap'] + counts['sram'] + counts['partition']:>8}")
    print(f"  every component, fillers included   {sum(counts[kind] for kind in KINDS):>8}")


def main():
    parser = argparse.ArgumentParser(description="Count the placed instances of DEF files by kind.")
    parser.add_argument("defs", nargs="+", help="DEF files, the top first; a partition's own DEF expands its instances")
    parser.add_argument("--modules", action="store_true", help="also count the cells of each module")
    parser.add_argument("--hold", action="store_true", help="also sort the hold cells by the pins they pad")
    parser.add_argument("--sram", default="fakeram_*", help="pattern of the SRAM masters")
    parser.add_argument("--cell-suffix", default="_ASAP7_75t_", help="part of every standard cell's name")
    arguments = parser.parse_args()

    # read every DEF
    levels = {}
    try:
        for path in arguments.defs:
            print(f"count: reading {path}")
            design, components, sinks, load_pins = read_def(path, arguments.modules or arguments.hold)
            levels[design] = (path, components, sinks, load_pins)
    except DefError as error:
        print(f"count: FAIL, {error}")
        return 1

    # count each level on its own
    totals = {}
    for design, (path, components, sinks, load_pins) in levels.items():
        kinds = {name: kind_of(name, master, source, arguments, levels)
                 for name, (master, source, _) in components.items()}
        unplaced = [name for name, (_, _, status) in components.items() if status == "UNPLACED"]
        if unplaced:
            print(f"count: FAIL, {len(unplaced)} components of {design} are unplaced, such as {unplaced[0]}")
            return 1
        totals[design] = collections.Counter(kinds.values())
        totals[design]["hold"] = sum(1 for name in components if kinds[name] == "repair" and HOLD_NAME.match(name))
        print_totals(f"{design} ({path})", totals[design])
        if arguments.modules:
            print_modules(components, kinds, sinks)
        if arguments.hold:
            print_hold(components, kinds, load_pins)

    # expand the partitions whose own DEF was given
    top = next(iter(levels))
    whole = collections.Counter(totals[top])
    expanded = []
    for name, (master, _, _) in levels[top][1].items():
        if master in totals and master != top:
            whole["partition"] -= 1
            whole.update(totals[master])
            expanded.append(name)
    if expanded:
        print_totals(f"{top} with {len(expanded)} partitions expanded ({', '.join(sorted(expanded))})", whole)
    return 0


if __name__ == "__main__":
    sys.exit(main())
