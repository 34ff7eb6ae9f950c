#!/usr/bin/env python3
# Workload activity of one level

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\"])+')
FLOP_CELL = re.compile(r'^(DFF|SDF)')
REGISTER_SUFFIX = re.compile(r'\$_[A-Z0-9_]+_$')
DECLARATION = re.compile(r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;')
INSTANCE = re.compile(r'^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\(\s*$')
CONNECTION = re.compile(r'^\s*\.(\w+)\(')
MODULE = re.compile(r'^\s*module\s+(\w+)')
OUTPUT_PORT = re.compile(r'\boutput\b[^,;()]*?([A-Za-z_]\w*)\s*(?:\[[^\]]*\]\s*)*[,;]?\s*$')


def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)


def say(text):
    print(f"workload_activity: {text}", flush=True)


# read high time and toggle count of every net below one scope
# Sub-scopes that match an excluded pattern keep their own nets (the block's
# ports) but none of the scopes below them.
def read_saif(path, scope, excluded):
    with open(path) as handle:
        tokens = TOKEN.findall(handle.read())
    header = {}
    nets = {}
    stack = []
    path_names = []
    index = 0
    count = len(tokens)
    target = scope.split('.')
    while index < count:
        token = tokens[index]
        if token == '(':
            keyword = tokens[index + 1]
            if keyword == 'INSTANCE':
                name = tokens[index + 2]
                if name.startswith('"'):
                    name = tokens[index + 3]
                    index += 1
                path_names.append(unescape(name))
                stack.append('INSTANCE')
                index += 3
                continue
            if keyword in ('TIMESCALE', 'DURATION'):
                values = []
                index += 2
                while tokens[index] != ')':
                    values.append(tokens[index])
                    index += 1
                header[keyword] = ''.join(values)
                index += 1
                continue
            if keyword in ('NET', 'PORT'):
                inside = path_names[:len(target)] == target
                relative = path_names[len(target):]
                keep = inside and not any(re.fullmatch(pattern, part)
                                          for part in relative[:-1] for pattern in excluded)
                index += 2
                while tokens[index] == '(':
                    name = unescape(tokens[index + 1])
                    index += 2
                    fields = {}
                    while tokens[index] == '(':
                        fields[tokens[index + 1]] = int(tokens[index + 2])
                        index += 4
                    index += 1
                    if keep:
                        key = '/'.join(relative + [name])
                        nets[key] = (fields.get('T1', 0), fields.get('TC', 0))
                index += 1
                continue
            stack.append(keyword)
            index += 2
            continue
        if token == ')':
            if stack and stack.pop() == 'INSTANCE':
                path_names.pop()
        index += 1
    return header, nets


def time_in_ns(text):
    match = re.fullmatch(r'([0-9.]+)\s*(fs|ps|ns|us)', text)
    if not match:
        sys.exit(f"workload_activity: unknown time scale {text}")
    return float(match.group(1)) * {'fs': 1e-6, 'ps': 1e-3, 'ns': 1.0, 'us': 1e3}[match.group(2)]


# ports, flops and RTL-kept cells of the synthesized netlist
def read_netlist(path, kept_modules):
    ports = []
    flops = []
    kept = []
    current = None
    with open(path) as handle:
        for line in handle:
            declared = DECLARATION.match(line)
            if declared and current is None:
                direction, high, low, name = declared.groups()
                if high is None:
                    ports.append((direction, name))
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports.append((direction, f"{name}[{bit}]"))
                continue
            instance = INSTANCE.match(line)
            if instance and instance.group(1) not in ('module', 'input', 'output', 'wire'):
                current = [instance.group(1), instance.group(2).lstrip('\\'), set()]
                continue
            if current is not None:
                connection = CONNECTION.match(line)
                if connection:
                    current[2].add(connection.group(1))
                if line.strip().startswith(');'):
                    master, name, pins = current
                    if FLOP_CELL.match(master):
                        flops.append((name, 'QN' if 'QN' in pins else 'Q'))
                    elif master in kept_modules:
                        kept.append((name, master))
                    current = None
    return ports, flops, kept


# output ports of the modules that the netlist keeps as cells
def read_kept_outputs(files):
    outputs = defaultdict(list)
    for path in files:
        module = None
        with open(path) as handle:
            for line in handle:
                line = line.split('//')[0]
                started = MODULE.match(line)
                if started:
                    module = started.group(1)
                    continue
                if module and re.match(r'^\s*endmodule', line):
                    module = None
                    continue
                found = OUTPUT_PORT.search(line) if module else None
                if found:
                    outputs[module].append(found.group(1))
    return outputs


# instance names as the database holds them, with escaped brackets
def tcl_name(name):
    return re.sub(r'([\[\]])', r'\\\1', name)


def collapse(names):
    return Counter(re.sub(r'\[\d+\]', '[N]', name) for name in names)


def main():
    parser = argparse.ArgumentParser(description="Write set_power_activity commands for one level from a SAIF dump")
    parser.add_argument('--saif', required=True)
    parser.add_argument('--log', required=True, help="log of the run, with the dump's start")
    parser.add_argument('--scope', required=True, help="instance of the level in the SAIF, such as hle_tb.dut")
    parser.add_argument('--exclude', action='append', default=[], help="sub-scopes left out (glob)")
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--design', required=True, help="design description with the clock ports")
    parser.add_argument('--sources', required=True, help="file list of the simulation")
    parser.add_argument('--min-share', type=float, default=95.0, help="percent of flops and ports that must match")
    parser.add_argument('--out', required=True)
    parser.add_argument('--unmatched', help="list of every unmatched name, OUT.unmatched by default")
    args = parser.parse_args()

    # window of the dump
    start_ns = None
    with open(args.log) as handle:
        for line in handle:
            match = re.match(r'activity: dump from ([0-9.]+) ns for (\d+) clocks', line)
            if match:
                start_ns = float(match.group(1))
                clocks_in_window = int(match.group(2))
    if start_ns is None:
        sys.exit(f"workload_activity: no dump start in {args.log}")
    excluded = [pattern.replace('*', r'.*').replace('?', '.') for pattern in args.exclude]
    header, nets = read_saif(args.saif, args.scope, excluded)
    unit_ns = time_in_ns(header.get('TIMESCALE', '1ps'))
    end_ns = float(header['DURATION']) * unit_ns
    window_ns = end_ns - start_ns
    if window_ns <= 0:
        sys.exit(f"workload_activity: the dump ends at {end_ns:.3f} ns, before its start at {start_ns:.3f} ns")
    say(f"{len(nets)} nets below {args.scope} in {args.saif}, window {start_ns:.3f} to {end_ns:.3f} ns")
    if not nets:
        sys.exit(f"workload_activity: FAIL no nets below {args.scope}")

    # high times longer than the window mean that the dump began before it
    longest = max(high for high, toggles in nets.values()) * unit_ns
    if longest > window_ns * 1.0001:
        sys.exit(f"workload_activity: FAIL a net is high for {longest:.3f} ns in a window of {window_ns:.3f} ns")

    # Activity is counted per clock of the window, so it holds at whatever
    # period the constraints give the clock.
    def activity(key, inverted=False):
        high, toggles = nets[key]
        duty = min(1.0, high * unit_ns / window_ns)
        if inverted:
            duty = 1.0 - duty
        return float(f"{toggles / clocks_in_window:.6g}"), float(f"{duty:.6g}")

    with open(args.design) as handle:
        clock_list = [clock['port'] for clock in json.load(handle)['clocks']]
    clocks = set(clock_list)

    # the level's clock must toggle twice in every clock of the window
    if clock_list[0] not in nets:
        sys.exit(f"workload_activity: FAIL no clock {clock_list[0]} below {args.scope}")
    clock_rate = nets[clock_list[0]][1] / clocks_in_window
    if abs(clock_rate - 2.0) > 0.01:
        sys.exit(f"workload_activity: FAIL {clock_list[0]} toggles {clock_rate:.4f} times a clock of the window")
    with open(args.sources) as handle:
        sources = handle.read().split()
    kept_outputs = read_kept_outputs(sources)
    ports, flops, kept = read_netlist(args.netlist, set(kept_outputs))

    # number vectors as the dump does
    # The dump numbers the bits of every vector from 0, also where its low bit
    # is above zero (such as [23:8]). A vector whose netlist bits run from lo
    # to lo+w-1 while the dump holds 0 to w-1 is shifted down by lo. One that
    # reaches past the dump's bits without such a run is left unmatched,
    # because its bits cannot be paired with certainty.
    dumped = defaultdict(set)
    for key in nets:
        match = re.fullmatch(r'(.*)\[(\d+)\]', key)
        if match:
            dumped[match.group(1)].add(int(match.group(2)))
    inputs = [name for direction, name in ports if direction == 'input' and re.sub(r'\[\d+\]$', '', name) not in clocks]
    flop_keys = [(REGISTER_SUFFIX.sub('', name).replace('.', '/'), name, pin) for name, pin in flops]
    declared = defaultdict(set)
    for key in inputs + [key for key, name, pin in flop_keys]:
        match = re.fullmatch(r'(.*)\[(\d+)\]', key)
        if match:
            declared[match.group(1)].add(int(match.group(2)))
    offsets = {}
    for base, bits in declared.items():
        if base not in dumped or max(bits) <= max(dumped[base]):
            continue
        low = min(bits)
        if bits == set(range(low, low + len(bits))) and dumped[base] == set(range(len(bits))):
            offsets[base] = low
        else:
            offsets[base] = None
    shifted = sorted(base for base, low in offsets.items() if low is not None)
    if shifted:
        say(f"{len(shifted)} vectors with a low bit above zero renumbered: {' '.join(shifted)}")
    for base in sorted(base for base, low in offsets.items() if low is None):
        say(f"vector {base} left unmatched: its netlist bits {min(declared[base])} to {max(declared[base])} "
            f"do not pair with the dump's 0 to {max(dumped[base])}")

    def dump_key(key):
        match = re.fullmatch(r'(.*)\[(\d+)\]', key)
        if match and match.group(1) in offsets:
            low = offsets[match.group(1)]
            return None if low is None else f"{match.group(1)}[{int(match.group(2)) - low}]"
        return key

    # match ports, flops and kept cells
    settings = defaultdict(list)
    unmatched = []
    matched_inputs = 0
    for name in inputs:
        if dump_key(name) in nets:
            settings[('input_ports', activity(dump_key(name)))].append(name)
            matched_inputs += 1
        else:
            unmatched.append(f"port {name}")

    # Synthesis keeps every register at its RTL polarity, so an inverted
    # output (QN) carries the complement of the register's duty.
    matched_flops = 0
    for key, name, pin in flop_keys:
        key = dump_key(key)
        if key in nets:
            settings[('pins', activity(key, pin == 'QN'))].append(f"{tcl_name(name)}/{pin}")
            matched_flops += 1
        else:
            unmatched.append(f"flop {name}")

    buses = defaultdict(list)
    for key in nets:
        buses[re.sub(r'\[\d+\]$', '', key)].append(key)
    kept_pins = 0
    matched_kept = 0
    for name, master in kept:
        scope = name.replace('.', '/')
        for port in kept_outputs[master]:
            bits = buses.get(f"{scope}/{port}", [])
            if not bits:
                unmatched.append(f"cell output {name}/{port}")
                kept_pins += 1
            for key in bits:
                settings[('pins', activity(key))].append(f"{tcl_name(name)}/{key[len(scope) + 1:]}")
                kept_pins += 1
                matched_kept += 1

    flop_share = 100.0 * matched_flops / len(flops) if flops else 0.0
    input_share = 100.0 * matched_inputs / len(inputs) if inputs else 100.0
    say(f"flops {matched_flops} of {len(flops)} matched ({flop_share:.1f}%)")
    say(f"input ports {matched_inputs} of {len(inputs)} matched ({input_share:.1f}%), clocks {' '.join(sorted(clocks))} left to their definitions")
    say(f"outputs of kept cells (macros, partitions, clock gates) {matched_kept} of {kept_pins} matched")

    # list the unmatched, folded by bit
    unmatched_file = args.unmatched or args.out + '.unmatched'
    with open(unmatched_file, 'w') as handle:
        handle.write(''.join(f"{name}\n" for name in unmatched))
    for name, number in collapse(unmatched).most_common(20):
        say(f"unmatched {number:6d} {name}")
    if len(collapse(unmatched)) > 20:
        say(f"further unmatched names in {unmatched_file}")

    if flop_share < args.min_share or input_share < args.min_share:
        sys.exit(f"workload_activity: FAIL matched share of flops {flop_share:.1f}% or input ports {input_share:.1f}% "
                 f"is below {args.min_share:.1f}%")

    # write one command for each distinct activity
    with open(args.out, 'w') as handle:
        handle.write(f"# Workload activity of {args.scope}, {clocks_in_window} clocks from {start_ns:.3f} ns\n")
        handle.write(f"# flops {matched_flops}/{len(flops)}, input ports {matched_inputs}/{len(inputs)}, "
                     f"kept cell outputs {matched_kept}/{kept_pins}\n")
        for kind in ('input_ports', 'pins'):
            handle.write(f"\n# {'input ports' if kind == 'input_ports' else 'flop and kept cell outputs'}\n")
            getter = 'get_ports' if kind == 'input_ports' else 'get_pins'
            for (group, (rate, duty)), names in sorted(settings.items()):
                if group != kind:
                    continue
                objects = ' '.join(names)
                handle.write(f"set_power_activity -{kind} [{getter} {{{objects}}}] "
                             f"-activity {rate:.6g} -duty {duty:.6g} -clock {clock_list[0]}\n")
    say(f"wrote {args.out} with {len(settings)} commands")


if __name__ == '__main__':
    main()
