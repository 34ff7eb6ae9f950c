#!/usr/bin/env python3
# Scan chain tracer

import argparse
import re
import sys

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def split_top_level(text):
    parts = []
    depth = 0
    current = []
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def bits_of_range(range_text):
    if not range_text:
        return [None]
    high, low = (int(value) for value in range_text.strip("[] ").split(":"))
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def parse_declarations(module, body):
    for match in re.finditer(r"\b(input|output|inout)\s+(?:wire\s+|reg\s+)?(\[[^\]]*\])?\s*([^;]+);", body):
        kind, range_text, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            if not name:
                continue
            module.direction[name] = kind
            module.width[name] = bits_of_range(range_text)


def parse_cell_models(paths):
    """Pin directions of leaf cells, from their simulation models."""
    cells = {}
    for path in paths:
        text = strip_comments(open(path).read())
        text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", " ", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, flags=re.S):
            module = Module(match.group(1))
            parse_declarations(module, match.group(3))
            cells[module.name] = module
    return cells


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return re.sub(r"\s+", "", text)


def parse_netlist(path):
    """Every module of a flat netlist as written by the router."""
    text = strip_comments(open(path).read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, flags=re.S):
        module = Module(match.group(1))
        module.ports = [net_name(port) for port in match.group(2).split(",")]
        body = match.group(3)
        parse_declarations(module, body)
        statement = re.compile(r"(\\\S+\s|[A-Za-z_][\w$]*)\s*(\\\S+\s|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\)\s*;", re.S)
        for item in body.split(";"):
            item = item.strip()
            if not item or re.match(r"^(input|output|inout|wire|reg|supply0|supply1)\b", item):
                continue
            if item.startswith("assign"):
                left, right = item[len("assign"):].split("=", 1)
                name = f"assign {len(module.instances)}"
                module.instances.append(("assign", name, {"Y": [net_name(left)], "A": [net_name(right)]}))
                continue
            found = statement.match(item + ";")
            if not found:
                raise SystemExit(f"scan: cannot read this statement of {module.name}: {item[:120]}")
            master, name, connections = found.groups()
            pins = {}
            for connection in split_top_level(connections):
                pin = re.match(r"\s*\.(\w+)\s*\((.*)\)\s*$", connection, flags=re.S)
                if not pin:
                    raise SystemExit(f"scan: cannot read pin {connection.strip()} of {name.strip()}")
                value = pin.group(2).strip()
                if value.startswith("{"):
                    pins[pin.group(1)] = [net_name(part) for part in split_top_level(value[1:-1])]
                elif value:
                    pins[pin.group(1)] = [net_name(value)]
            module.instances.append((master.strip().lstrip("\\"), net_name(name), pins))
        modules[module.name] = module
    return modules


def port_bits(module, port):
    return [port if bit is None else f"{port}[{bit}]" for bit in module.width[port]]


class Netlist:
    def __init__(self, module, cells, blocks):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.loads = {}
        self.driver = {}
        self.pins = {}
        for master, name, pins in module.instances:
            if master == "assign":
                definition = None
            else:
                definition = cells.get(master) or blocks.get(master)
                if definition is None:
                    raise SystemExit(f"scan: no model gives the pins of {master} ({name})")
            self.pins[name] = (master, {})
            for pin, nets in pins.items():
                if definition is None:
                    direction = "output" if pin == "Y" else "input"
                    bits = [None]
                else:
                    if pin not in definition.direction:
                        raise SystemExit(f"scan: {master} has no pin {pin} ({name})")
                    direction = definition.direction[pin]
                    bits = definition.width[pin]
                if len(nets) != len(bits):
                    raise SystemExit(f"scan: {name}/{pin} has {len(nets)} nets for {len(bits)} bits")
                for bit, net in zip(bits, nets):
                    pin_bit = pin if bit is None else f"{pin}[{bit}]"
                    self.pins[name][1][pin_bit] = net
                    if direction == "output":
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
        self.flops = sorted(name for name, (master, _) in self.pins.items() if SCAN_FLOP.match(master))

    def master(self, name):
        return self.pins[name][0]

    def net(self, name, pin):
        return self.pins[name][1].get(pin)

    def ends(self, net, block_chains):
        """Chain ends reachable from a net through buffers and inverters."""
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            net, inversions = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.output_ports and net.startswith("scan_out["):
                found.append(("port", net, None, inversions))
            for name, pin in self.loads.get(net, []):
                master = self.master(name)
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, None, inversions))
                elif master in block_chains and pin.startswith("scan_in["):
                    found.append(("block", name, int(pin[8:-1]), inversions))
                elif master == "assign" or (BUFFER.match(master) and pin == "A"):
                    queue.append((self.net(name, "Y"), inversions))
                elif INVERTER.match(master) and pin == "A":
                    queue.append((self.net(name, "Y"), inversions + 1))
        return found

    def clock_root(self, net):
        """Port behind a clock pin, through buffers, inverters and clock gates."""
        for _ in range(200):
            if net in self.input_ports:
                return net
            if net not in self.driver:
                return None
            name, pin = self.driver[net]
            master = self.master(name)
            if BUFFER.match(master) or INVERTER.match(master) or master == "assign":
                net = self.net(name, "A")
            elif CLOCK_GATE.match(master) and pin == "GCLK":
                net = self.net(name, "CLK")
            else:
                return None
        return None


def trace(netlist, block_chains, block_orders=None, quiet=False):
    module = netlist.module
    report = (lambda text: None) if quiet else print
    netlist.input_ports = {bit for port in module.ports if module.direction.get(port) == "input" for bit in port_bits(module, port)}
    netlist.output_ports = {bit for port in module.ports if module.direction.get(port) == "output" for bit in port_bits(module, port)}
    count = len(port_bits(module, "scan_in"))
    if len(port_bits(module, "scan_out")) != count:
        raise SystemExit("scan: scan_in and scan_out differ in width")
    report(f"scan: {module.name} has {len(netlist.flops)} scan flops and {count} chains")

    chains = []
    order = []
    faults = []
    owner = {}
    for chain in range(count):
        net = f"scan_in[{chain}]"
        length = 0
        inversions = 0
        clocks = set()
        blocks = []
        closed = False
        while True:
            ends = netlist.ends(net, block_chains)
            if len(ends) != 1:
                where = "nothing" if not ends else ", ".join(f"{kind} {name}" for kind, name, _, _ in ends)
                faults.append(f"chain {chain} after {length} flops: {net} reaches {where}")
                break
            kind, name, index, hops = ends[0]
            inversions += hops
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    faults.append(f"chain {chain} ends on {name}")
                else:
                    closed = True
                break
            if kind == "block":
                block_length, block_inversions, block_clock = block_chains[netlist.master(name)][index]
                if block_orders is not None:
                    for position, inversion, path in block_orders[netlist.master(name)][index]:
                        order.append((chain, length + position, (inversions + inversion) % 2, f"{name}/{path}"))
                length += block_length
                inversions += block_inversions
                clocks.add(netlist.clock_root(netlist.net(name, block_clock)))
                blocks.append(f"{name}/scan_in[{index}]")
                net = netlist.net(name, f"scan_out[{index}]")
                continue
            if name in owner:
                faults.append(f"chain {chain} runs into {name}, which is already on chain {owner[name]}")
                break
            owner[name] = chain
            order.append((chain, length, inversions % 2, name))
            length += 1
            inversions += 1
            clocks.add(netlist.clock_root(netlist.net(name, "CLK")))
            net = netlist.net(name, "QN")
        if closed and (len(clocks) != 1 or None in clocks):
            faults.append(f"chain {chain} mixes clocks or has a clock pin that reaches no port: {sorted(str(clock) for clock in clocks)}")
        clock = next(iter(clocks)) if len(clocks) == 1 else "mixed"
        through = f" through {', '.join(blocks)}" if blocks else ""
        state = "closes" if closed else "is open"
        report(f"scan: chain {chain:2d} on {clock}, {length} flops, {'inverting' if inversions % 2 else 'not inverting'}{through}, {state}")
        chains.append((chain, length, inversions % 2, clock))

    stray = [flop for flop in netlist.flops if flop not in owner]
    if stray:
        faults.append(f"{len(stray)} scan flops are on no chain, such as {', '.join(stray[:5])}")
    return chains, order, faults


def block_order(module, cells, chains):
    """Flops of each chain of a hardened block, in shift order."""
    netlist = Netlist(module, cells, {})
    traced, order, faults = trace(netlist, {}, quiet=True)
    if faults:
        raise SystemExit(f"scan: the chains of block {module.name} do not trace: {faults[0]}")
    by_chain = {}
    for chain, position, inversion, path in order:
        by_chain.setdefault(chain, []).append((position, inversion, path))
    for chain, length, inversions, clock in traced:
        if chains.get(chain, (None, None))[:2] != (length, inversions):
            raise SystemExit(f"scan: chain {chain} of block {module.name} traces as {length} flops, "
                             f"its chain file gives {chains.get(chain)}")
    return by_chain


def read_chains(path):
    chains = {}
    for line in open(path):
        if line.strip():
            chain, length, inversions, clock = line.split()
            chains[int(chain)] = (int(length), int(inversions), clock)
    return chains


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="simulation models that give the cells' pins")
    parser.add_argument("--block", action="append", default=[], metavar="NETLIST=CHAINS",
                        help="a hardened block's netlist and its traced chains")
    parser.add_argument("--out", required=True, help="chain, length, inversion and clock of each chain")
    parser.add_argument("--order", metavar="FILE",
                        help="chain, position from scan_in, inversion from scan_in to the SI pin, and "
                             "instance path of every flop, with / after a block's instance name")
    arguments = parser.parse_args()

    cells = parse_cell_models(arguments.cells)
    block_modules = {}
    block_chains = {}
    for pair in arguments.block:
        path, chains_path = pair.split("=")
        for name, module in parse_netlist(path).items():
            block_modules[name] = module
            block_chains[name] = read_chains(chains_path)

    modules = parse_netlist(arguments.netlist)
    if arguments.top not in modules:
        raise SystemExit(f"scan: {arguments.netlist} holds no module {arguments.top}")
    netlist = Netlist(modules[arguments.top], cells, block_modules)
    block_orders = None
    if arguments.order:
        block_orders = {name: block_order(module, cells, block_chains[name]) for name, module in block_modules.items()}
    chains, order, faults = trace(netlist, block_chains, block_orders)

    with open(arguments.out, "w") as out:
        for chain, length, inversions, clock in chains:
            out.write(f"{chain} {length} {inversions} {clock}\n")
    if arguments.order:
        with open(arguments.order, "w") as out:
            for chain, position, inversion, path in order:
                out.write(f"{chain} {position} {inversion} {path}\n")
    for fault in faults:
        print(f"scan: FAIL {fault}")
    if faults:
        sys.exit(1)
    print(f"scan: every chain of {arguments.top} closes and holds every scan flop once")


if __name__ == "__main__":
    main()
