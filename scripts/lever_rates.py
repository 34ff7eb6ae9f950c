#!/usr/bin/env python3
"""Lever rates

Reads the workload runs' SAIF files and writes the toggle rates that the
lever estimates need, as a Tcl file for scripts/power_levers.tcl.
"""

import argparse
import re
import sys


def say(text):
    print(f"rates: {text}", flush=True)


def fail(text):
    print(f"rates: FAIL, {text}", flush=True)
    sys.exit(1)


# read every net of a SAIF file under its full name
def read_saif(path):
    nets = {}
    scope = []
    in_net = False
    token = re.compile(r'\(INSTANCE\s+(\S+)|\(NET\b|^\s*\((\S+)\s+(\(T0.*)$|^\s*\)\s*$')
    try:
        handle = open(path)
    except OSError as error:
        fail(f"{path}: {error}")
    with handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith('(INSTANCE'):
                scope.append(stripped.split()[1])
                in_net = False
                continue
            if stripped == '(NET':
                in_net = True
                continue
            if stripped == ')':
                if in_net:
                    in_net = False
                elif scope:
                    scope.pop()
                continue
            if in_net and stripped.startswith('('):
                match = re.match(r'\((\S+)\s+(.*)\)$', stripped)
                if not match:
                    fail(f"{path}: unparsed line {stripped[:80]}")
                name = match.group(1).replace('\\', '')
                fields = dict((key, int(value)) for key, value in re.findall(r'\((T\w)\s+(\d+)\)', match.group(2)))
                nets['.'.join(scope + [name])] = (fields.get('T1', 0), fields.get('TC', 0))
    if not nets:
        fail(f"{path} holds no nets")
    return nets


# the number of clocks in the dump's window, from the run's log
def window_clocks(log):
    with open(log) as handle:
        for line in handle:
            match = re.match(r'activity: dump from ([0-9.]+) ns for (\d+) clocks', line)
            if match:
                return int(match.group(2))
    fail(f"{log} names no dump window")


# toggles per clock of every bit of a bus, in bit order
def bus(nets, name, width, clocks):
    rates = []
    for bit in range(width):
        key = f"{name}[{bit}]"
        if key not in nets:
            fail(f"{key} is not in the run")
        rates.append(nets[key][1] / clocks)
    return rates


def mean(values):
    return sum(values) / len(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--run', nargs=3, action='append', metavar=('NAME', 'SAIF', 'LOG'), required=True)
    parser.add_argument('--bank', default='hle_tb.dut.u_bank0')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    runs = {}
    for name, saif, log in args.run:
        clocks = window_clocks(log)
        nets = read_saif(saif)
        say(f"{name}: {len(nets)} nets, {clocks} clocks, from {saif}")
        runs[name] = (nets, clocks)
    for needed in ('base', 'write', 'held', 'idle'):
        if needed not in runs:
            fail(f"no run named {needed}")

    bank = args.bank
    srams = ['u_table0_slot0', 'u_table0_slot1', 'u_table1_slot0', 'u_table1_slot1']
    lines = []

    # write data of the partition's SRAMs
    for name in ('base', 'write', 'held'):
        nets, clocks = runs[name]
        rates = bus(nets, f"{bank}.sram_wdata", 128, clocks)
        lines.append(f"set rates(wdata,{name}) {{{' '.join(f'{rate:.6g}' for rate in rates)}}}")
        say(f"{name}: write data toggle {mean(rates):.5f} times a clock on average, key {mean(rates[24:]):.5f}, value {mean(rates[:24]):.5f}")

    # write_row, its clock gate and its inputs in the write run
    nets, clocks = runs['write']
    load = nets.get(f"{bank}.write_load")
    gclk = nets.get(f"{bank}.write_gclk")
    if load is None or gclk is None:
        fail("write_load or write_gclk is not in the write run")
    lines.append(f"set rates(write_load) {{{load[1] / clocks:.6g}}}")
    lines.append(f"set rates(write_gclk) {{{gclk[1] / clocks:.6g}}}")
    row = bus(nets, f"{bank}.write_row", 128, clocks)
    lines.append(f"set rates(write_row) {{{' '.join(f'{rate:.6g}' for rate in row)}}}")
    mover = bus(nets, f"{bank}.mv_value", 24, clocks) + bus(nets, f"{bank}.mv_key", 104, clocks)
    lines.append(f"set rates(mover_row) {{{' '.join(f'{rate:.6g}' for rate in mover)}}}")
    say(f"write: write_load toggles {load[1] / clocks:.5f} times a clock, its gated clock {gclk[1] / clocks:.5f}, "
        f"write_row {mean(row):.5f}, mv_key and mv_value {mean(mover):.5f}")

    # read data of the partition's SRAMs, with the model's idle output and held
    for name in ('base', 'write', 'held'):
        nets, clocks = runs[name]
        every = []
        for index, sram in enumerate(srams):
            rates = bus(nets, f"{bank}.{sram}.u_ram.rd_out", 128, clocks)
            lines.append(f"set rates(rdata,{name},{index}) {{{' '.join(f'{rate:.6g}' for rate in rates)}}}")
            every += rates
        say(f"{name}: read data toggle {mean(every):.5f} times a clock on average")
    # gated clocks of the idle registers in the idle run
    # Each gate's enable is exactly the condition under which its register
    # can change, so its gated clock gives the register's clock rate.
    nets, clocks = runs['idle']
    gates = {
        'clear': 'u_clear_icg',
        'valid': 'u_stash.u_valid_icg',
        'match': 'u_stash.u_match_icg',
        'read': 'u_read_icg',
    }
    for group, gate in gates.items():
        clock = nets.get(f"{bank}.{gate}.clk")
        enable = nets.get(f"{bank}.{gate}.en")
        gated = nets.get(f"{bank}.{gate}.gclk")
        if clock is None or enable is None or gated is None:
            fail(f"{gate} is not in the idle run")
        lines.append(f"set rates(idle_gclk,{group}) {{{gated[1] / clocks:.6g}}}")
        lines.append(f"set rates(idle_enable,{group}) {{{enable[1] / clocks:.6g}}}")
        say(f"idle: {gate} clock {clock[1] / clocks:.4f}, enable {enable[1] / clocks:.5f}, "
            f"gated clock {gated[1] / clocks:.5f} toggles a clock")

    # the same conditions in release 2.1's run
    nets, clocks = runs['base']
    toggles = {name: nets[f"{bank}.{name}"][1] for name in
               ('rst', 'clear_active', 'result', 'read_gclk', 'u_stash.probe', 'u_stash.write',
                'u_stash.invalidate', 'u_stash.clear_map') if f"{bank}.{name}" in nets}
    if len(toggles) != 8:
        fail("a condition of the idle registers is not in the base run")
    match_q = sum(nets[f"{bank}.u_stash.match_q[{bit}]"][1] for bit in range(15))
    say("base: toggles in the window, " + ', '.join(f"{name} {count}" for name, count in toggles.items())
        + f", match_q {match_q}")

    # write data of the top's SRAMs against a lookup's key
    nets, clocks = runs['base']
    top_srams = sorted(set(key.rsplit('.', 1)[0] for key in nets
                           if key.endswith('.u_ram.wd_in[0]') and '.u_bank' not in key))
    if len(top_srams) != 5:
        fail(f"{len(top_srams)} SRAMs at the top, not 5")
    outer_key = bus(nets, 'hle_tb.dut.u_request.req_outer_key', 32, clocks)
    for sram in top_srams:
        rates = bus(nets, f"{sram}.wd_in", 64, clocks)
        writes = nets[f"{sram}.we_in"][1]
        say(f"base: {sram} write data toggle {mean(rates):.6f} times a clock on average, "
            f"{max(rates):.6f} at most, we_in toggles {writes} times")
    say(f"base: the lookup's outer key toggles {mean(outer_key):.5f} times a clock on average")
    lines.append("")

    with open(args.out, 'w') as handle:
        handle.write("# Toggle rates per clock from the workload runs, written by scripts/lever_rates.py\n")
        handle.write('\n'.join(lines))
    say(f"wrote {args.out}")


if __name__ == '__main__':
    main()
