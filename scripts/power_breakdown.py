#!/usr/bin/env python3
# Power of one level by group, unit and cell role

import argparse
import collections
import gzip
import json
import math
import pathlib
import re
import sys
import tomllib

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# units of each level, in the order of the tables
UNITS = {
    "mullite_hle": ["bus", "request and fanout", "outer hash", "inner hashes", "descriptor", "mover",
                    "result and response", "counters", "AHB", "clear", "other"],
    "hle_bank": ["compare", "write data", "stash", "select", "other"],
}

# unit of a named instance, by the start of its name
UNIT_NAMES = {
    "mullite_hle": [
        (r"u_passthru\.", "bus"),
        (r"channel_edge_\d+$", "bus"),
        (r"u_request\.", "request and fanout"),
        (r"u_outer\.", "outer hash"),
        (r"u_inner_hash\.", "inner hashes"),
        (r"u_descriptor\.", "descriptor"),
        (r"u_mover\.", "mover"),
        (r"u_(result|response)\.", "result and response"),
        (r"u_counters\.", "counters"),
        (r"u_ahb(_bridge)?\.", "AHB"),
        (r"u_clear\.", "clear"),
        (r"u_reset_sync\.", "other"),
        (r"spare_", "other"),
    ],
    "hle_bank": [
        (r"(cmd|read|compare)_", "compare"),
        (r"u_(cmd|read|compare|compare_victim)_icg\.", "compare"),
        (r"write_", "write data"),
        (r"u_write_icg\.", "write data"),
        (r"u_stash\.", "stash"),
        (r"u_select\.", "select"),
        (r"(swap|clear)_", "other"),
        (r"u_swap_icg\.", "other"),
        (r"spare_", "other"),
    ],
}

# units besides the level's own
CLOCK_UNIT = "clock tree"
MACRO_UNITS = ("SRAMs", "partitions")
UNATTRIBUTED = "unattributed"

# roles whose cells take their unit through the nets
NET_ROLES = ("hold cells", "repair buffers", "port buffers", "tie cells")

ROLES = ["logic", "registers", "repair buffers", "port buffers", "bus crossing buffers", "hold cells",
         "clock tree cells", "spares", "tie cells", "fill and tap", "SRAMs", "partitions"]

# roles that the cell's name gives, before its group does
ROLE_NAMES = [
    (r"(FILLER|TAP_TAPCELL_ROW|PHY_EDGE_ROW|DECAP)", "fill and tap"),
    (r"spare_", "spares"),
    (r"(clkbuf_|clkload|sram_clock_buffer_)", "clock tree cells"),
    (r"hold\d+$", "hold cells"),
    (r"(rebuffer|split|load_slew|max_length|fanout|wire|remap)\d+$", "repair buffers"),
    (r"(input|output)\d+$", "port buffers"),
    (r"scan_out_buffer_\d+$", "port buffers"),
    (r"channel_edge_\d+$", "bus crossing buffers"),
]
SYNTHESIS_NAME = re.compile(r"_\d+_$")
PHYSICAL_MASTER = re.compile(r"(FILLER|TAPCELL|DECAP)")
TIE_MASTER = re.compile(r"TIE(HI|LO)")
CLOCK_GATE_MASTER = re.compile(r"ICG")

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class InputError(Exception):
    pass


def note(message):
    print(f"power: {message}", flush=True)


def open_text(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def read_report(path):
    with open_text(path) as stream:
        report = json.load(stream)
    figures = report.get("figures", {})
    names = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
             "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    missing = [name for name in names if name not in figures]
    if missing:
        raise InputError(f"{path} gives no {', '.join(missing)}")
    return report.get("top") or report.get("name"), {name: float(figures[name]) for name in names}


def read_instances(path):
    """Rows of the sign-off's instance power table, in mW."""
    rows = {}
    with open_text(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise InputError(f"{path}:1: header is {header}, not {HEADER}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise InputError(f"{path}:{number}: {len(fields)} fields, not {len(HEADER)}: '{line.strip()[:80]}'")
            name, cell = fields[0], fields[1]
            try:
                internal, switching, leakage, total = (float(field) * 1e3 for field in fields[2:])
            except ValueError:
                raise InputError(f"{path}:{number}: a power is not a number: '{line.strip()[:80]}'")
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise InputError(f"{path}:{number}: a power is not finite: '{line.strip()[:80]}'")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise InputError(f"{path}:{number}: parts of {name} add up to "
                                 f"{internal + switching + leakage:.6g} mW, not its total {total:.6g} mW")
            if name in rows:
                raise InputError(f"{path}:{number}: {name} is listed twice")
            rows[name] = (cell, internal, switching, leakage)
    if not rows:
        raise InputError(f"{path} lists no instance")
    return rows


def read_groups(path):
    """Registers and clock network cells as the sign-off's power run lists them."""
    groups = {"sequential": set(), "clock": set()}
    finished = False
    with open_text(path) as stream:
        for number, line in enumerate(stream, start=1):
            line = line.rstrip("\n")
            if line.startswith("GROUP "):
                words = line.split(" ", 2)
                if len(words) != 3 or words[1] not in groups:
                    raise InputError(f"{path}:{number}: can't read '{line[:80]}'")
                groups[words[1]].add(words[2])
            elif line == "SCRIPT FINISHED":
                finished = True
            elif not (line.startswith("CLOCK ") or line.startswith("[WARNING ") or line.startswith("[INFO ")
                      or not line.strip()):
                raise InputError(f"{path}:{number}: can't read '{line[:80]}'")
    if not finished:
        raise InputError(f"{path} does not end with SCRIPT FINISHED, so its groups may be cut short")
    return groups


def liberty_paths(folder):
    """Liberty files that the sign-off's power run read."""
    path = folder / "power" / "power.tcl"
    with open_text(path) as stream:
        for line in stream:
            if line.startswith("set ::so::libs "):
                return [pathlib.Path(name) for name in re.findall(r'"([^"]+)"', line)]
    raise InputError(f"{path} sets no list of Liberty files")


def read_directions(paths):
    """Direction of every signal pin of every cell, by the pin's name without bit index."""
    directions = {}
    cell_line = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
    pin_line = re.compile(r'^\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)')
    direction_line = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?\s*;')
    for path in paths:
        note(f"reading pin directions from {path}")
        cell = pin = None
        with open_text(path) as stream:
            for line in stream:
                found = cell_line.match(line)
                if found:
                    cell = found.group(1)
                    directions.setdefault(cell, {})
                    pin = None
                    continue
                found = pin_line.match(line)
                if found:
                    pin = found.group(2).split("[")[0]
                    continue
                found = direction_line.match(line)
                if found and cell and pin:
                    directions[cell][pin] = found.group(1)
    return directions


def section(text, name, path):
    header = re.search(rf"^\s*{name}\s+(\d+)\s*;", text, flags=re.M)
    end = re.search(rf"^\s*END\s+{name}\b", text, flags=re.M)
    if not header or not end or end.start() < header.end():
        raise InputError(f"{path} has no complete {name} section")
    body = text[header.end():end.start()]
    statements = [statement.strip() for statement in body.split(";") if statement.strip()]
    if len(statements) != int(header.group(1)):
        raise InputError(f"{path} declares {header.group(1)} {name} and lists {len(statements)}")
    return statements


def read_def(path):
    """Components and the connections of every net of a DEF."""
    with open_text(path) as stream:
        text = stream.read()
    if not re.search(r"^\s*END\s+DESIGN\s*$", text[-200:], flags=re.M):
        raise InputError(f"{path} does not end with END DESIGN, so it may be cut short")

    # read the components
    components = {}
    for statement in section(text, "COMPONENTS", path):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or (len(words) > 3 and words[3] != "+"):
            raise InputError(f"{path}: can't read the component '{statement[:80]}'")
        components[words[1].replace("\\", "")] = words[2]

    # read the nets, the pins of each up to its first option
    nets = []
    for statement in section(text, "NETS", path):
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        words = head.split(None, 2)
        if len(words) < 2 or words[0] != "-":
            raise InputError(f"{path}: can't read the net '{statement[:80]}'")
        rest = words[2] if len(words) > 2 else ""
        if CONNECTION.sub("", rest).strip():
            raise InputError(f"{path}: can't read the pins of net {words[1]}: '{rest[:80]}'")
        nets.append((words[1].replace("\\", ""),
                     [(name.replace("\\", ""), pin.replace("\\", "")) for name, pin in CONNECTION.findall(rest)]))
    return components, nets


def read_fixed_power(limits_path):
    """Power that the sign-off adds to each SRAM master, in mW."""
    with open_text(limits_path) as stream:
        limits = tomllib.loads(stream.read())
    fixed = limits.get("power", {}).get("macro_mw", {})
    return {master: float(value) for master, value in fixed.items()}


def connect(nets, components, directions, rows):
    """Drivers and loads of every instance, and the ports on each instance's nets."""
    drivers = collections.defaultdict(set)
    loads = collections.defaultdict(set)
    ports = collections.defaultdict(set)
    for net, pins in nets:
        sources = []
        sinks = []
        net_ports = [pin for name, pin in pins if name == "PIN"]
        for name, pin in pins:
            if name == "PIN":
                continue
            if name not in components:
                raise InputError(f"net {net} connects {name}, which is no component")
            master = components[name]
            direction = directions.get(master, {}).get(pin.split("[")[0])
            if direction is None:
                raise InputError(f"no Liberty direction for pin {pin} of {master} ({name}, net {net})")
            if direction in ("output", "inout"):
                sources.append(name)
            if direction in ("input", "inout"):
                sinks.append(name)
            ports[name].update(net_ports)
        for source in sources:
            loads[source].update(sink for sink in sinks if sink != source)
        for sink in sinks:
            drivers[sink].update(source for source in sources if source != sink)
    return drivers, loads, ports


def classify(rows, groups, macros, level, ports):
    """Group, role and unit (by name, where the name gives one) of every instance."""
    unit_rules = [(re.compile(pattern), unit) for pattern, unit in UNIT_NAMES[level]]
    role_rules = [(re.compile(pattern), role) for pattern, role in ROLE_NAMES]
    group_of = {}
    role_of = {}
    unit_of = {}
    unknown = []
    for name, (cell, *_) in rows.items():

        # group as the sign-off forms it
        if cell in macros:
            group = "macro"
        elif name in groups["clock"]:
            group = "clock"
        elif name in groups["sequential"]:
            group = "sequential"
        else:
            group = "combinational"
        group_of[name] = group

        # role by name, then by group and master
        role = next((role for pattern, role in role_rules if pattern.match(name)), None)
        if role == "fill and tap" and not PHYSICAL_MASTER.match(cell):
            raise InputError(f"{name} is named as a fill or tap cell but is a {cell}")
        if role is None:
            if group == "macro":
                role = macros[cell]
            elif group == "clock" or CLOCK_GATE_MASTER.match(cell):
                role = "clock tree cells"
            elif group == "sequential":
                role = "registers"
            elif TIE_MASTER.match(cell):
                role = "tie cells"
            elif SYNTHESIS_NAME.match(name) or any(pattern.match(name) for pattern, _ in unit_rules):
                role = "logic"
            elif PHYSICAL_MASTER.match(cell):
                role = "fill and tap"
            else:
                unknown.append(f"{name} ({cell})")
                continue
        role_of[name] = role

        # unit by name, where it has one
        if role == "fill and tap":
            unit = None
        elif group == "macro":
            unit = role
        elif group == "clock" or role == "clock tree cells":
            unit = CLOCK_UNIT
        elif role == "port buffers" and any(port.startswith("pt_") for port in ports.get(name, ())):
            unit = "bus"
        else:
            unit = next((unit for pattern, unit in unit_rules if pattern.match(name)), None)
        if unit is None and role != "fill and tap" and not (SYNTHESIS_NAME.match(name) or role in NET_ROLES):
            unknown.append(f"{name} ({cell}, {role})")
            continue
        unit_of[name] = unit
    if unknown:
        raise InputError(f"{len(unknown)} instances fit no rule, such as {', '.join(unknown[:5])}")
    return group_of, role_of, unit_of


def attribute(unit_of, drivers, loads, role_of):
    """Give each cell without a unit that of the named cells it drives, else that of its drivers."""
    open_cells = [name for name, unit in unit_of.items() if unit is None and role_of[name] != "fill and tap"]
    through = set(open_cells)

    # The clock tree, SRAMs and partitions lead to no unit: the logic that
    # drives a gate's enable or an SRAM's inputs belongs to its drivers.
    def vote(neighbours):
        votes = collections.Counter(unit_of[other] for other in neighbours
                                    if unit_of.get(other) and unit_of[other] not in (CLOCK_UNIT, *MACRO_UNITS))
        if not votes:
            return None
        return max(sorted(votes), key=lambda unit: votes[unit])

    def step(neighbours):
        nonlocal open_cells
        found = {name: vote(neighbours.get(name, ())) for name in open_cells}
        found = {name: unit for name, unit in found.items() if unit}
        unit_of.update(found)
        open_cells = [name for name in open_cells if name not in found]
        return bool(found)

    rounds = 0
    while open_cells:
        rounds += 1

        # follow the loads as far as they lead, then step back to the drivers once
        progress = False
        while step(loads):
            progress = True
        if step(drivers):
            progress = True
        if not progress:
            break
    for name in open_cells:
        unit_of[name] = UNATTRIBUTED
    return through, rounds


def add(table, key, row):
    entry = table.setdefault(key, [0, 0.0, 0.0, 0.0])
    entry[0] += 1
    for index, value in enumerate(row, start=1):
        entry[index] += value


def format_mw(value):
    return f"{value:.3f}"


def print_table(title, header, lines):
    print()
    print(title)
    widths = [max(len(str(line[index])) for line in [header] + lines) for index in range(len(header))]
    for line in [header] + lines:
        print("  " + "  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                               for index, (cell, width) in enumerate(zip(line, widths))))


def rst_table(title, header, lines):
    text = [title, "~" * len(title), "", ".. list-table::", "   :header-rows: 1", ""]
    for line in [header] + lines:
        text.append(f"   * - {line[0]}")
        text.extend(f"     - {cell}" for cell in line[1:])
    text.append("")
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description="Power of one level from its sign-off run, by group, unit and role.")
    parser.add_argument("signoff", type=pathlib.Path, help="the level's sign-off output folder")
    parser.add_argument("def_file", type=pathlib.Path, help="the level's final DEF")
    parser.add_argument("--limits", type=pathlib.Path, help="limits file with the SRAMs' power (default signoff/LEVEL.limits.toml)")
    parser.add_argument("--partition-report", action="append", default=[], metavar="MASTER=REPORT",
                        help="sign-off report of a hardened partition (default the sibling folder MASTER/report.json)")
    parser.add_argument("--tolerance-mw", type=float, default=0.01)
    parser.add_argument("--top", type=int, default=15, help="consumers to list")
    parser.add_argument("--rst", type=pathlib.Path, help="write the tables here as reStructuredText")
    arguments = parser.parse_args()

    try:
        # read the sign-off's figures, its instance table and its groups
        note(f"reading {arguments.signoff / 'report.json'}")
        level, figures = read_report(arguments.signoff / "report.json")
        if level not in UNITS:
            raise InputError(f"no unit rules for the level {level}")
        note(f"reading {arguments.signoff / 'power' / 'instances.tsv'}")
        rows = read_instances(arguments.signoff / "power" / "instances.tsv")
        note(f"{len(rows)} instances of {level}")
        groups = read_groups(arguments.signoff / "power" / "clocks.log")
        note(f"{len(groups['sequential'])} registers and {len(groups['clock'])} clock network cells in the sign-off's groups")
        missing = (groups["sequential"] | groups["clock"]) - rows.keys()
        if missing:
            raise InputError(f"{len(missing)} grouped instances are not in the table, such as {sorted(missing)[0]}")

        # read the SRAMs' power and the pin directions
        limits = arguments.limits or pathlib.Path("signoff") / f"{level}.limits.toml"
        note(f"reading {limits}")
        fixed = read_fixed_power(limits)
        directions = read_directions(liberty_paths(arguments.signoff))
        masters = {cell for cell, *_ in rows.values()}
        partition_reports = {}
        for entry in arguments.partition_report:
            master, separator, path = entry.partition("=")
            if not separator:
                raise InputError(f"--partition-report {entry} is not MASTER=REPORT")
            partition_reports[master] = path
        # count each SRAM with the limits' power and each partition with its own run's total
        macros = {}
        for master in sorted(masters):
            if master in fixed:
                macros[master] = "SRAMs"
            elif "_ASAP7_" not in master:
                path = pathlib.Path(partition_reports.get(master, arguments.signoff.parent / master / "report.json"))
                note(f"reading the partition {master}'s power from {path}")
                _, partition_figures = read_report(path)
                fixed[master] = partition_figures["power_mw"]
                macros[master] = "partitions"

        # read the layout and check that it is the table's
        note(f"reading {arguments.def_file}")
        components, nets = read_def(arguments.def_file)
        if components.keys() != rows.keys():
            only_def = sorted(components.keys() - rows.keys())
            only_table = sorted(rows.keys() - components.keys())
            raise InputError(f"the DEF and the table differ: {len(only_def)} instances only in the DEF "
                             f"{only_def[:3]}, {len(only_table)} only in the table {only_table[:3]}")
        differing = [name for name in rows if rows[name][0] != components[name]]
        if differing:
            raise InputError(f"{len(differing)} instances have another master in the DEF, such as {differing[0]}")
        drivers, loads, ports = connect(nets, components, directions, rows)
        note(f"{len(nets)} nets")

        # sort every instance
        group_of, role_of, unit_of = classify(rows, groups, macros, level, ports)
        through, rounds = attribute(unit_of, drivers, loads, role_of)
        note(f"{len(through)} cells without a unit of their own attributed through the nets in {rounds} rounds")
    except (InputError, OSError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"power: FAIL, {error}")
        return 1

    # add the power that the macros carry beyond their rows
    macro_counts = collections.Counter(rows[name][0] for name in rows if group_of[name] == "macro")
    fixed_of = {kind: sum(count * fixed[master] for master, count in macro_counts.items() if macros[master] == kind)
                for kind in MACRO_UNITS}

    def parts(name):
        _, internal, switching, leakage = rows[name]
        return internal, switching, leakage

    def line(label, entry, extra=()):
        count, internal, switching, leakage = entry
        return [label, count, format_mw(internal), format_mw(switching), format_mw(leakage), *extra]

    cell_total = sum(sum(parts(name)) for name in rows)
    level_total = cell_total + sum(fixed_of.values())
    own_total = sum(sum(parts(name)) for name in rows if group_of[name] != "macro")
    output = [f"Power of {level}", "-" * len(f"Power of {level}"), ""]
    failed = []

    # groups against the sign-off's figures
    by_group = {}
    for name in rows:
        key = macros[rows[name][0]] if group_of[name] == "macro" else group_of[name]
        if role_of[name] == "fill and tap":
            key = "fill and tap"
        add(by_group, key, parts(name))
    header = ["Group", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Added (mW)", "Total (mW)",
              "Sign-off (mW)", "Difference (mW)"]
    lines = []
    for key, label, figure in [("clock", "clock network", "clock_power_mw"),
                               ("sequential", "registers", "sequential_power_mw"),
                               ("combinational", "combinational cells", "combinational_power_mw"),
                               ("SRAMs", "SRAMs", None), ("partitions", "partitions", None),
                               ("fill and tap", "fill and tap cells", None)]:
        entry = by_group.get(key, [0, 0.0, 0.0, 0.0])
        added = fixed_of.get(key, 0.0)
        total = sum(entry[1:]) + added
        if key == "fill and tap":
            # These fall in the sign-off's combinational group, with no power.
            if total:
                failed.append(f"fill and tap cells carry {total:.6f} mW")
        if figure is None:
            if entry[0] or added:
                lines.append(line(label, entry, [format_mw(added), format_mw(total), "", ""]))
            continue
        difference = total - figures[figure]
        lines.append(line(label, entry, [format_mw(added), format_mw(total), format_mw(figures[figure]),
                                         f"{difference:+.4f}"]))
        if abs(difference) > arguments.tolerance_mw:
            failed.append(f"{label} {total:.4f} mW against the sign-off's {figures[figure]:.4f} mW")
    macro_total = sum(sum(by_group.get(kind, [0, 0, 0, 0])[1:]) + fixed_of[kind] for kind in MACRO_UNITS)
    lines.append(["macros (SRAMs and partitions)", "", "", "", "", "", format_mw(macro_total),
                  format_mw(figures["macro_power_mw"]), f"{macro_total - figures['macro_power_mw']:+.4f}"])
    if abs(macro_total - figures["macro_power_mw"]) > arguments.tolerance_mw:
        failed.append(f"macros {macro_total:.4f} mW against the sign-off's {figures['macro_power_mw']:.4f} mW")
    sums = [sum(parts(name)[index] for name in rows) for index in range(3)]
    lines.append(["total", sum(entry[0] for key, entry in by_group.items() if key != "fill and tap"),
                  *(format_mw(value) for value in sums), format_mw(sum(fixed_of.values())),
                  format_mw(level_total), format_mw(figures["power_mw"]),
                  f"{level_total - figures['power_mw']:+.4f}"])
    for value, figure in zip(sums, ["internal_power_mw", "switching_power_mw", "leakage_power_mw"]):
        if abs(value - figures[figure]) > arguments.tolerance_mw:
            failed.append(f"{figure} {value:.4f} against {figures[figure]:.4f}")
    print_table(f"{level}: power by group", header, lines)
    output.append(rst_table("By group", header, lines))
    total_difference = level_total - figures["power_mw"]
    if abs(total_difference) > arguments.tolerance_mw:
        failed.append(f"total {level_total:.4f} mW against the sign-off's {figures['power_mw']:.4f} mW")
    note(f"total {level_total:.4f} mW, sign-off {figures['power_mw']:.4f} mW, difference {total_difference:+.5f} mW "
         f"(tolerance {arguments.tolerance_mw} mW)")

    # units, with the part that came through the nets
    by_unit = {}
    via_nets = collections.Counter()
    for name in rows:
        if role_of[name] == "fill and tap":
            continue
        add(by_unit, unit_of[name], parts(name))
        if name in through:
            via_nets[unit_of[name]] += sum(parts(name))
    header = ["Unit", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Added (mW)", "Total (mW)",
              "Share of standard cells (%)", "Through nets (mW)"]
    lines = []
    order = UNITS[level] + [CLOCK_UNIT, UNATTRIBUTED, *MACRO_UNITS]
    stray = set(by_unit) - set(order)
    if stray:
        failed.append(f"units outside the table: {sorted(stray)}")
    for unit in order:
        if unit not in by_unit:
            continue
        entry = by_unit[unit]
        added = fixed_of.get(unit, 0.0)
        own = sum(entry[1:])
        share = "" if unit in MACRO_UNITS else f"{100 * own / own_total:.1f}"
        lines.append(line(unit, entry, [format_mw(added), format_mw(own + added), share,
                                        format_mw(via_nets[unit]) if via_nets[unit] else ""]))
    lines.append(["total", sum(entry[0] for entry in by_unit.values()), *(format_mw(value) for value in sums),
                  format_mw(sum(fixed_of.values())), format_mw(level_total), "", format_mw(sum(via_nets.values()))])
    print_table(f"{level}: power by unit", header, lines)
    output.append(rst_table("By unit", header, lines))
    left = by_unit.get(UNATTRIBUTED, [0, 0.0, 0.0, 0.0])
    note(f"unattributed: {left[0]} cells, {sum(left[1:]):.4f} mW ({100 * sum(left[1:]) / own_total:.2f}% of the standard cells' power)")

    # roles
    by_role = {}
    for name in rows:
        add(by_role, role_of[name], parts(name))
    header = ["Role", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Added (mW)", "Total (mW)",
              "Mean per cell (uW)"]
    lines = []
    for role in ROLES:
        if role not in by_role:
            continue
        entry = by_role[role]
        added = fixed_of.get(role, 0.0)
        total = sum(entry[1:]) + added
        lines.append(line(role, entry, [format_mw(added), format_mw(total), f"{1000 * total / entry[0]:.2f}"]))
    lines.append(["total", len(rows), *(format_mw(value) for value in sums), format_mw(sum(fixed_of.values())),
                  format_mw(level_total), ""])
    print_table(f"{level}: power by cell role", header, lines)
    output.append(rst_table("By cell role", header, lines))
    clock_named = {name for name in rows if role_of[name] == "clock tree cells"}
    if clock_named != groups["clock"]:
        note(f"clock tree cells outside the clock group: {sorted(clock_named - groups['clock'])[:5]} "
             f"({len(clock_named - groups['clock'])}); clock group cells with another role: "
             f"{sorted(groups['clock'] - clock_named)[:5]} ({len(groups['clock'] - clock_named)})")

    # largest consumers among the level's own cells
    by_kind = {}
    for name in rows:
        if group_of[name] != "macro" and role_of[name] != "fill and tap":
            add(by_kind, (rows[name][0], role_of[name], unit_of[name]), parts(name))
    header = ["Cell", "Role", "Unit", "Count", "Internal (mW)", "Switching (mW)", "Total (mW)", "Mean per cell (uW)"]
    lines = []
    for (cell, role, unit), (count, internal, switching, leakage) in sorted(
            by_kind.items(), key=lambda item: -sum(item[1][1:]))[:arguments.top]:
        total = internal + switching + leakage
        lines.append([cell, role, unit, count, format_mw(internal), format_mw(switching), format_mw(total),
                      f"{1000 * total / count:.2f}"])
    print_table(f"{level}: the {arguments.top} largest consumers among the level's own cells", header, lines)
    output.append(rst_table(f"The {arguments.top} largest consumers", header, lines))

    # masters of the clock tree and of the hold cells
    by_master = {}
    for name in rows:
        if role_of[name] in ("clock tree cells", "hold cells"):
            add(by_master, (role_of[name], rows[name][0]), parts(name))
    header = ["Role", "Cell", "Count", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)"]
    lines = [[role, cell, entry[0], *(format_mw(value) for value in entry[1:]), format_mw(sum(entry[1:]))]
             for (role, cell), entry in sorted(by_master.items(), key=lambda item: (item[0][0], -sum(item[1][1:])))]
    print_table(f"{level}: clock tree and hold cells by master", header, lines)
    output.append(rst_table("Clock tree and hold cells by master", header, lines))

    if arguments.rst:
        arguments.rst.parent.mkdir(parents=True, exist_ok=True)
        arguments.rst.write_text("\n".join(output))
        note(f"wrote {arguments.rst}")
    if failed:
        for message in failed:
            print(f"power: FAIL, {message}")
        return 1
    print(f"power: PASS {level}: {level_total:.3f} mW, the sign-off's {figures['power_mw']:.3f} mW within "
          f"{arguments.tolerance_mw} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
