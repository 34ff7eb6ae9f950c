#!/usr/bin/env python3
# Scan capture test data

import argparse
import os
import random
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import parse_netlist, read_chains, strip_comments  # noqa: E402

CLOCK_GATE = re.compile(r"^ICG")
INPUT_BITS = 2048


def read_cell_kinds(paths):
    """Sequential cells and their internal nets, from the simulation models."""
    kinds = {}
    for path in paths:
        text = strip_comments(open(path).read())
        text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", " ", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, flags=re.S):
            name, ports, body = match.groups()
            pins = {pin.strip() for pin in ports.split(",")}
            if CLOCK_GATE.match(name):
                if "SE" not in pins:
                    raise SystemExit(f"capture: clock gate {name} has no SE pin")
                kinds[name] = ("gate", None)
            elif re.search(r"\baltos_latch", body):
                kinds[name] = ("latch", None)
            elif re.search(r"\baltos_dff", body):
                if not re.search(r"\bint_fwire_d\b", body) or "CLK" not in pins or "QN" not in pins:
                    kinds[name] = ("unsupported", "a flop without int_fwire_d, CLK or QN")
                    continue
                holds = [net for net in ("int_fwire_s", "int_fwire_r") if re.search(rf"\b{net}\b", body)]
                kinds[name] = ("scan flop" if {"SE", "SI"} <= pins else "flop", holds)
            elif re.search(r"\breg\s*\[(\d+):0\]\s*mem\s*\[0:(\d+)\]", body):
                found = re.search(r"\breg\s*\[(\d+):0\]\s*mem\s*\[0:(\d+)\]", body)
                kinds[name] = ("sram", (int(found.group(1)) + 1, int(found.group(2)) + 1))
    return kinds


def walk(module, modules, kinds, prefix, found):
    """Every sequential instance under a module, with its path."""
    for master, name, _ in module.instances:
        path = prefix + name
        if master in modules:
            walk(modules[master], modules, kinds, path + "/", found)
        elif master in kinds:
            kind, detail = kinds[master]
            if kind == "latch":
                raise SystemExit(f"capture: {path} is a latch ({master}), whose state the test does not carry")
            if kind == "unsupported":
                raise SystemExit(f"capture: {path} is {detail} ({master}), whose state the test cannot set")
            found.setdefault(kind, []).append((path, master, detail))


def reference(path):
    return "dut." + ".".join(f"\\{part} " for part in path.split("/"))


def main():
    parser = argparse.ArgumentParser(description="Write the flop list, patterns and state access of the scan capture test.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block")
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--chains", required=True, help="chain file of the scan chain tracer")
    parser.add_argument("--order", required=True, help="flop order file of the scan chain tracer")
    parser.add_argument("--patterns", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="folder for capture_data.svh, capture_access.svh and capture_set.svh")
    arguments = parser.parse_args()
    if arguments.patterns < 4:
        raise SystemExit("capture: give at least 4 patterns (zeros, ones and two random)")

    # read the netlists and models
    kinds = read_cell_kinds(arguments.cells)
    modules = {}
    for path in arguments.block:
        modules.update(parse_netlist(path))
    modules.update(parse_netlist(arguments.netlist))
    if arguments.top not in modules:
        raise SystemExit(f"capture: {arguments.netlist} holds no module {arguments.top}")
    found = {}
    walk(modules[arguments.top], modules, kinds, "", found)
    scan_flops = {path: master for path, master, _ in found.get("scan flop", [])}
    other_flops = found.get("flop", [])
    srams = found.get("sram", [])
    gates = found.get("gate", [])

    # check the order against the netlist
    chains = read_chains(arguments.chains)
    order = []
    for line in open(arguments.order):
        chain, position, inversion, path = line.split()
        order.append((int(chain), int(position), int(inversion), path))
    order.sort()
    listed = [path for _, _, _, path in order]
    if len(set(listed)) != len(listed):
        raise SystemExit("capture: a flop stands twice in the order file")
    if set(listed) != set(scan_flops):
        missing = sorted(set(scan_flops) - set(listed))[:3]
        extra = sorted(set(listed) - set(scan_flops))[:3]
        raise SystemExit(f"capture: the order file and the netlist differ, such as {missing} and {extra}")
    count = len(chains)
    if sorted(chains) != list(range(count)):
        raise SystemExit("capture: the chain file does not number its chains from 0")
    lengths = [chains[chain][0] for chain in range(count)]
    first = []
    index = 0
    for chain in range(count):
        positions = [position for entry_chain, position, _, _ in order if entry_chain == chain]
        if positions != list(range(lengths[chain])):
            raise SystemExit(f"capture: chain {chain} has {len(positions)} flops in the order file, {lengths[chain]} in the chain file")
        first.append(index)
        index += lengths[chain]
    longest = max(lengths)
    print(f"capture: {arguments.top} has {len(order)} scan flops on {count} chains, {len(other_flops)} other flops, "
          f"{len(srams)} SRAMs and {len(gates)} clock gates")

    # draw the patterns
    # Each pattern gives the scan_in bit of every chain position, and the
    # functional inputs that stand during the capture.
    generator = random.Random(arguments.seed)
    names = ["zeros", "ones"] + [f"random {n}" for n in range(1, arguments.patterns - 1)]
    bits = []
    inputs = []
    for pattern in range(arguments.patterns):
        if pattern == 0:
            bits.append([0] * count)
        elif pattern == 1:
            bits.append([(1 << lengths[chain]) - 1 for chain in range(count)])
        else:
            bits.append([generator.getrandbits(lengths[chain]) for chain in range(count)])
        inputs.append(generator.getrandbits(INPUT_BITS))

    os.makedirs(arguments.out, exist_ok=True)
    flops = [(path, scan_flops[path], kinds[scan_flops[path]][1]) for path in listed] + other_flops
    sram_bits = max([detail[0] for _, _, detail in srams], default=1)
    sram_rows = max([detail[1] for _, _, detail in srams], default=1)
    inverted = sum(inversion << number for number, (_, _, inversion, _) in enumerate(order))

    # write the sizes, order and patterns
    with open(os.path.join(arguments.out, "capture_data.svh"), "w") as out:
        out.write(f"// Capture test data of {arguments.top}, written by scripts/capture_bench.py\n\n")
        out.write(f"localparam int CHAINS = {count};\n")
        out.write(f"localparam int FLOPS = {len(flops)};\n")
        out.write(f"localparam int SCAN_FLOPS = {len(order)};\n")
        out.write(f"localparam int SRAMS = {len(srams)};\n")
        out.write(f"localparam int SRAM_BITS = {sram_bits};\n")
        out.write(f"localparam int SRAM_ROWS = {sram_rows};\n")
        out.write(f"localparam int GATES = {len(gates)};\n")
        out.write(f"localparam int LONGEST = {longest};\n")
        out.write(f"localparam int PATTERNS = {arguments.patterns};\n")
        out.write(f"localparam int INPUT_BITS = {INPUT_BITS};\n")
        out.write(f"localparam int SEED = {arguments.seed};\n\n")
        out.write(f"int chain_length [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};\n")
        out.write(f"int chain_inverted [CHAINS] = '{{{', '.join(str(chains[chain][1]) for chain in range(count))}}};\n")
        out.write(f"int chain_first [CHAINS] = '{{{', '.join(str(index) for index in first)}}};\n")
        out.write(f"bit [SCAN_FLOPS-1:0] flop_inverted = {len(order)}'h{inverted:x};\n")
        out.write(f"string pattern_name [PATTERNS] = '{{{', '.join(chr(34) + name + chr(34) for name in names)}}};\n")
        out.write("bit [LONGEST-1:0] pattern_bits [PATTERNS][CHAINS] = '{\n")
        out.write(",\n".join("  '{" + ", ".join(f"{longest}'h{value:x}" for value in pattern) + "}" for pattern in bits))
        out.write("\n};\n")
        out.write("bit [INPUT_BITS-1:0] pattern_inputs [PATTERNS] = '{\n")
        out.write(",\n".join(f"  {INPUT_BITS}'h{value:x}" for value in inputs))
        out.write("\n};\n")

    # write the state access of both runs
    with open(os.path.join(arguments.out, "capture_access.svh"), "w") as out:
        out.write(f"// Capture test state access of {arguments.top}, written by scripts/capture_bench.py\n\n")
        out.write("function automatic string flop_path(int index);\n  case (index)\n")
        for number, (path, _, _) in enumerate(flops):
            out.write(f"    {number}: return \"{path}\";\n")
        out.write("    default: return \"?\";\n  endcase\nendfunction\n\n")

        out.write("task automatic sample_flops();\n")
        for number, (path, _, _) in enumerate(flops):
            out.write(f"  flop_state[{number}] = ~{reference(path)}.QN;\n")
        out.write("endtask\n\n")

        out.write("task automatic write_srams(int file);\n")
        for path, _, _ in srams:
            out.write(f"  $fdisplay(file, \"%b\", {reference(path)}.rd_out);\n")
            out.write(f"  for (int row = 0; row < {sram_rows}; row++) $fdisplay(file, \"%b\", {reference(path)}.mem[row]);\n")
        out.write("endtask\n")

    # write the state setting of the second run
    # It stands in a file of its own, which the first run leaves out.
    with open(os.path.join(arguments.out, "capture_set.svh"), "w") as out:
        out.write(f"// Capture test state setting of {arguments.top}, written by scripts/capture_bench.py\n\n")
        out.write("task automatic force_flops();\n")
        for number, (path, _, holds) in enumerate(flops):
            out.write(f"  force {reference(path)}.int_fwire_d = ~load_state[{number}];\n")
            out.write(f"  force {reference(path)}.CLK = load_clock;\n")
            for net in holds:
                out.write(f"  force {reference(path)}.{net} = 1'b0;\n")
        out.write("endtask\n\n")

        out.write("task automatic release_flops();\n")
        for path, _, holds in flops:
            for net in ["int_fwire_d", "CLK"] + holds:
                out.write(f"  release {reference(path)}.{net};\n")
        out.write("endtask\n\n")

        out.write("task automatic force_scan_enables();\n")
        for path in listed:
            out.write(f"  force {reference(path)}.SE = 1'b0;\n")
        for path, _, _ in gates:
            out.write(f"  force {reference(path)}.SE = 1'b0;\n")
        out.write("endtask\n\n")

        out.write("task automatic read_srams(int file);\n  logic [SRAM_BITS-1:0] value;\n")
        for path, _, (width, rows) in srams:
            out.write(f"  if ($fscanf(file, \"%b\\n\", value) != 1) $fatal(1, \"capture: no output register of {path}\");\n")
            out.write(f"  {reference(path)}.rd_out = value[{width - 1}:0];\n")
            out.write(f"  for (int row = 0; row < {rows}; row++) begin\n")
            out.write(f"    if ($fscanf(file, \"%b\\n\", value) != 1) $fatal(1, \"capture: no row %0d of {path}\", row);\n")
            out.write(f"    {reference(path)}.mem[row] = value[{width - 1}:0];\n")
            out.write("  end\n")
        out.write("endtask\n")
    print(f"capture: wrote {arguments.patterns} patterns (seed {arguments.seed}) and the state access and setting to {arguments.out}")


if __name__ == "__main__":
    main()
