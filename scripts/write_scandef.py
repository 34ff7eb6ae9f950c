#!/usr/bin/env python3
# Scan chains of a layout in ScanDEF

import argparse
import gzip
import re
import sys

SCAN_IN_PORT = "scan_in"
SCAN_OUT_PORT = "scan_out"
SCAN_DATA_PIN = "SI"
SCAN_ENABLE_PIN = "SE"


def fail(message):
    print(f"scandef: FAIL {message}")
    sys.exit(1)


# Boolean functions of Liberty

def evaluate(expression, values):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value = both() or value
        return value

    def both():
        value = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value = exclusive() and value
        return value

    def exclusive():
        value = unary()
        while peek() == "^":
            take()
            value = unary() != value
        return value

    def unary():
        if peek() == "!":
            take()
            return not unary()
        token = take()
        if token == "(":
            value = either()
            if take() != ")":
                raise ValueError(expression)
        elif token in ("0", "1"):
            value = token == "1"
        elif token in values:
            value = bool(values[token])
        else:
            raise ValueError(f"{token} in {expression}")
        while peek() == "'":
            take()
            value = not value
        return value

    try:
        value = either()
    except IndexError:
        raise ValueError(expression) from None
    if position != len(tokens):
        raise ValueError(expression)
    return value


# cells from Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.bus_direction = {}
        self.state = None
        self.next_state = None
        self.clocked_on = None
        self.gate_clock = None
        self.gate_output = None
        self.kind = None

    def pin_direction(self, pin):
        if pin in self.direction:
            return self.direction[pin]
        return self.bus_direction.get(re.sub(r"\[\d+\]$", "", pin))

    def classify(self):
        inputs = sorted(pin for pin, direction in self.direction.items() if direction == "input")
        outputs = sorted(pin for pin, direction in self.direction.items() if direction == "output")

        # scan flops, and how the scan input reaches each output
        if self.state and SCAN_DATA_PIN in inputs and SCAN_ENABLE_PIN in inputs:
            self.clock_pin, self.clock_falling = clock_pin(self.clocked_on, self.name)
            others = [pin for pin in inputs if pin not in (SCAN_DATA_PIN, SCAN_ENABLE_PIN, self.clock_pin)]
            self.scan_outputs = {}
            for output in outputs:
                variables = set(re.findall(r"[A-Za-z_]\w*", self.function.get(output, "")))
                if not variables & set(self.state):
                    continue
                seen = set()
                for combination in range(1 << len(others)):
                    values = {pin: (combination >> bit) & 1 for bit, pin in enumerate(others)}
                    values[SCAN_ENABLE_PIN] = 1
                    shifted = []
                    for scan_value in (0, 1):
                        values[SCAN_DATA_PIN] = scan_value
                        try:
                            state = evaluate(self.next_state or "", values)
                            shifted.append(evaluate(self.function[output],
                                                    {self.state[0]: state, self.state[1]: not state}))
                        except ValueError as error:
                            fail(f"cannot evaluate the shift of {self.name}: {error}")
                    seen.add(tuple(shifted))
                if seen == {(False, True)}:
                    self.scan_outputs[output] = 0
                elif seen == {(True, False)}:
                    self.scan_outputs[output] = 1
                else:
                    fail(f"{self.name}/{output} does not follow {SCAN_DATA_PIN} in shift")
            if not self.scan_outputs:
                fail(f"{self.name} has no output that shifts")
            self.kind = "flop"

        # buffers and inverters
        elif len(inputs) == 1 and len(outputs) == 1 and outputs[0] in self.function:
            self.input, self.output = inputs[0], outputs[0]
            try:
                values = [evaluate(self.function[self.output], {self.input: value}) for value in (0, 1)]
            except ValueError:
                return
            if values == [False, True]:
                self.kind = "buffer"
            elif values == [True, False]:
                self.kind = "inverter"

        elif self.gate_clock and self.gate_output:
            self.kind = "clock gate"


def clock_pin(clocked_on, cell):
    found = re.fullmatch(r"\(?\s*(!?)\s*(\w+)\s*('?)\s*\)?", clocked_on or "")
    if not found:
        fail(f"cannot read the clock of {cell}: {clocked_on}")
    return found.group(2), bool(found.group(1)) != bool(found.group(3))


LIBERTY_TOKEN = re.compile(r"""
    (?P<open>(?P<group>\w+)\s*\((?P<arguments>[^)]*)\)\s*\{)
  | (?P<close>\})
  | (?P<attribute>(?P<key>\w+)\s*:\s*(?P<value>"[^"]*"|[^;{}\n]*?)\s*;)
  | (?P<complex>\w+\s*\([^)]*\)\s*;)
""", re.X)


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
        stack = []
        cell = None
        for match in LIBERTY_TOKEN.finditer(text):
            if match.group("open"):
                group = match.group("group")
                names = [name.strip().strip('"') for name in match.group("arguments").split(",")]
                stack.append((group, names))
                if group == "cell":
                    cell = Cell(names[0]) if names[0] in wanted else None
                    if cell:
                        cells[cell.name] = cell
                elif group == "ff" and cell:
                    cell.state = (names + [""])[:2]
            elif match.group("close"):
                if not stack:
                    fail(f"unbalanced braces in {path}")
                if stack.pop()[0] == "cell":
                    cell = None
            elif match.group("attribute") and cell:
                key = match.group("key")
                value = match.group("value").strip('"')
                group, names = stack[-1]
                if group == "pin":
                    pin = names[0]
                    if key == "direction":
                        cell.direction[pin] = value
                    elif key == "function":
                        cell.function[pin] = value
                    elif key == "clock_gate_clock_pin" and value == "true":
                        cell.gate_clock = pin
                    elif key == "clock_gate_out_pin" and value == "true":
                        cell.gate_output = pin
                elif group == "bus" and key == "direction":
                    cell.bus_direction[names[0]] = value
                elif group == "ff" and key == "next_state":
                    cell.next_state = value
                elif group == "ff" and key == "clocked_on":
                    cell.clocked_on = value
        if stack:
            fail(f"{path} ends inside {stack[-1][0]}")
    for cell in cells.values():
        cell.classify()
    return cells


# layout from DEF

class Layout:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.header = {}
        self.master = {}
        self.port_direction = {}
        self.net_pins = {}
        self.pin_net = {}
        self.read(path)

    def read(self, path):
        section = None
        statement = None
        in_head = True
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN"):
                        self.header.setdefault(words[0], words[1])
                    elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                        section = words[0]
                    continue
                if statement is None and words[0] == "END":
                    if words[1:2] != [section]:
                        fail(f"{path}:{number}: {section} ends with {line.strip()}")
                    section = None
                    continue

                # skip the routing of a net, which follows its connections
                if statement is not None and not in_head:
                    if words[-1] == ";":
                        self.store(section, statement, path, number)
                        statement = None
                    continue

                for word in words:
                    if statement is None:
                        if word != "-":
                            fail(f"{path}:{number}: cannot read {line.strip()[:80]}")
                        statement = []
                        in_head = True
                    elif word == ";":
                        self.store(section, statement, path, number)
                        statement = None
                    elif section == "NETS" and word == "+":
                        in_head = False
                    elif in_head:
                        statement.append(word)
        if section or statement is not None:
            fail(f"{path} ends inside {section}")
        self.design = self.header.get("DESIGN")
        if not self.design or not self.net_pins:
            fail(f"{path} holds no design with nets")

    def store(self, section, words, path, number):
        if section == "COMPONENTS":
            self.master[words[0]] = words[1]
        elif section == "PINS":
            for index in range(1, len(words) - 1):
                if words[index - 1] == "+" and words[index] == "DIRECTION":
                    self.port_direction[words[0]] = words[index + 1]
        else:
            net = words[0]
            pins = []
            index = 1
            while index < len(words):
                if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                    fail(f"{path}:{number}: cannot read the connections of net {net}")
                component = None if words[index + 1] == "PIN" else words[index + 1]
                pins.append((component, words[index + 2]))
                self.pin_net[(component, words[index + 2])] = net
                index += 4
            self.net_pins[net] = pins

    def scan_ports(self, base, direction):
        ports = {}
        for port, port_direction in self.port_direction.items():
            found = re.fullmatch(re.escape(base) + r"\[(\d+)\]", port)
            if found and port_direction == direction:
                ports[int(found.group(1))] = port
        return ports


# chain tracing

class Chain:
    def __init__(self, index, start):
        self.index = index
        self.name = f"chain{index}"
        self.start = start
        self.stop = None
        self.elements = []
        self.flops = 0
        self.flop_stages = 0
        self.inverters = 0
        self.clocks = set()


class Tracer:
    def __init__(self, layout, cells, blocks):
        self.layout = layout
        self.cells = cells
        self.blocks = blocks
        self.clock_cache = {}

    def cell(self, component):
        master = self.layout.master.get(component)
        if master is None:
            fail(f"{self.layout.path}: net pin of {component}, which is no component")
        cell = self.cells.get(master)
        if cell is None:
            fail(f"no Liberty gives the pins of {master} ({component})")
        return cell

    def forward(self, net):
        """Scan elements and scan_out ports that a net reaches through buffers and inverters."""
        layout = self.layout
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inverters = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for component, pin in layout.net_pins.get(net, ()):
                if component is None:
                    if pin.startswith(SCAN_OUT_PORT + "[") and layout.port_direction.get(pin) == "OUTPUT":
                        found.append(("port", None, pin, inverters))
                    continue
                master = layout.master.get(component)
                if master in self.blocks:
                    if pin in self.blocks[master].by_start:
                        found.append(("block", component, pin, inverters))
                    continue
                cell = self.cell(component)
                if cell.pin_direction(pin) != "input":
                    continue
                if cell.kind == "flop" and pin == SCAN_DATA_PIN:
                    found.append(("flop", component, pin, inverters))
                elif cell.kind in ("buffer", "inverter") and pin == cell.input:
                    stack.append((layout.pin_net.get((component, cell.output)),
                                  inverters + (cell.kind == "inverter")))
        return found

    def driver(self, net):
        drivers = []
        for component, pin in self.layout.net_pins.get(net, ()):
            if component is None:
                if self.layout.port_direction.get(pin) == "INPUT":
                    drivers.append((None, pin))
            elif self.layout.master.get(component) in self.blocks:
                block = self.blocks[self.layout.master[component]]
                if block.layout.port_direction.get(pin) == "OUTPUT":
                    drivers.append((component, pin))
            elif self.cell(component).pin_direction(pin) == "output":
                drivers.append((component, pin))
        if len(drivers) != 1:
            fail(f"net {net} has {len(drivers)} drivers")
        return drivers[0]

    def clock(self, net):
        """Port and edge behind a clock net, through buffers, inverters and clock gates."""
        if net in self.clock_cache:
            return self.clock_cache[net]
        start = net
        falling = False
        for _ in range(1000):
            component, pin = self.driver(net)
            if component is None:
                self.clock_cache[start] = (pin, falling)
                return pin, falling
            cell = self.cell(component)
            if cell.kind in ("buffer", "inverter"):
                falling ^= cell.kind == "inverter"
                net = self.layout.pin_net.get((component, cell.input))
            elif cell.kind == "clock gate" and pin == cell.gate_output:
                net = self.layout.pin_net.get((component, cell.gate_clock))
            else:
                fail(f"the clock behind net {start} stops at {component}/{pin} ({cell.name})")
            if net is None:
                fail(f"the clock behind net {start} stops at an open pin of {component}")
        fail(f"the clock behind net {start} runs in a loop")

    def trace(self):
        layout = self.layout
        starts = layout.scan_ports(SCAN_IN_PORT, "INPUT")
        stops = layout.scan_ports(SCAN_OUT_PORT, "OUTPUT")
        if not starts or sorted(starts) != sorted(stops):
            fail(f"{layout.design} has {SCAN_IN_PORT} bits {sorted(starts)} and {SCAN_OUT_PORT} bits {sorted(stops)}")
        print(f"scandef: tracing {len(starts)} chains of {layout.design}")

        # every connected master needs its pins
        connected = {component for pins in layout.net_pins.values() for component, _ in pins if component}
        missing = sorted({layout.master.get(component) or component for component in connected}
                         - set(self.cells) - set(self.blocks))
        if missing:
            fail(f"no Liberty or partition layout gives the pins of {', '.join(missing[:5])}")

        chains = []
        owner = {}
        for index in sorted(starts):
            chain = Chain(index, starts[index])
            outputs = [(None, layout.pin_net.get((None, chain.start)))]
            while chain.stop is None:

                # find the one output that leads on
                leads = [(pin, found) for pin, net in outputs for found in [self.forward(net)] if found]
                if len(leads) != 1 or len(leads[0][1]) != 1:
                    reached = [f"{kind} {component or ''} {pin}".replace("  ", " ")
                               for _, found in leads for kind, component, pin, _ in found]
                    fail(f"{chain.name} after {chain.flops} flops reaches {', '.join(reached) or 'nothing'}")
                out_pin, [(kind, component, pin, inverters)] = leads[0]
                if chain.elements:
                    chain.elements[-1][2] = out_pin
                chain.inverters += inverters

                if kind == "port":
                    if pin != stops[index]:
                        fail(f"{chain.name} from {chain.start} ends on {pin}")
                    chain.stop = pin
                    chain.stop_inverters = inverters
                    continue

                key = (component, pin)
                if key in owner:
                    fail(f"{chain.name} runs into {component} {pin}, which {owner[key]} already holds")
                owner[key] = chain.name

                # a scan flop of this level
                if kind == "flop":
                    cell = self.cell(component)
                    chain.elements.append([component, pin, None, None, None, inverters])
                    chain.flops += 1
                    clock_net = layout.pin_net.get((component, cell.clock_pin))
                    port, falling = self.clock(clock_net)
                    chain.clocks.add((port, falling ^ cell.clock_falling))
                    outputs = [(output, layout.pin_net.get((component, output))) for output in cell.scan_outputs]
                    continue

                # a chain of a partition
                block = self.blocks[layout.master[component]]
                inner = block.by_start[pin]
                chain.elements.append([component, pin, inner.stop, inner.flops, inner, inverters])
                chain.flops += inner.flops
                chain.flop_stages += inner.flop_stages
                chain.inverters += inner.inverters
                for inner_port, inner_falling in inner.clocks:
                    port, falling = self.clock(layout.pin_net.get((component, inner_port)))
                    chain.clocks.add((port, falling ^ inner_falling))
                outputs = [(inner.stop, layout.pin_net.get((component, inner.stop)))]

            # count the stages that invert, from the output that each flop drives
            for element in chain.elements:
                if element[4] is None:
                    chain.flop_stages += self.cell(element[0]).scan_outputs[element[2]]
            if len(chain.clocks) != 1:
                fail(f"{chain.name} mixes clocks: {sorted(chain.clocks)}")
            chain.stages = chain.flop_stages + chain.inverters
            chain.clock = next(iter(chain.clocks))
            port, falling = chain.clock
            chain.partition = port + ("_falling" if falling else "")
            print(f"scandef: {chain.name} on {chain.partition}, {chain.flops} flops, {chain.stages} inverting stages, "
                  f"{'inverting' if chain.stages % 2 else 'not inverting'}, {chain.start} to {chain.stop}")
            chains.append(chain)

        # every scan flop and every partition chain once
        for component, master in layout.master.items():
            if master in self.blocks:
                for start in self.blocks[master].by_start:
                    if (component, start) not in owner:
                        fail(f"the chain of {component} from {start} is on no chain")
            elif master in self.cells and self.cells[master].kind == "flop":
                if (component, SCAN_DATA_PIN) not in owner:
                    fail(f"scan flop {component} is on no chain")
        return chains


class Block:
    def __init__(self, layout, chains):
        self.layout = layout
        self.by_start = {chain.start: chain for chain in chains}


# ScanDEF

def note(chain):
    verdict = "inverting" if chain.stages % 2 else "not inverting"
    flops = "flop" if chain.flops == 1 else "flops"
    return (f"# {chain.name} on {chain.partition}: {chain.flops} {flops}, {chain.stages} inverting stages "
            f"({chain.flop_stages} in flops, {chain.inverters} in inverters), {verdict}")


def inverters_ahead(count):
    if not count:
        return None
    return f"{count} inverter{'s' if count > 1 else ''} ahead"


def remark(line, remarks):
    remarks = [text for text in remarks if text]
    return f"{line}  # {', '.join(remarks)}" if remarks else line


def write_scandef(path, layout, chains, blocks_used):
    lines = [
        f"# Scan chains of {layout.design}, written by scripts/write_scandef.py from {layout.path}",
        "#",
        "# Each chain is one ORDERED list in shift order, from its START port to its STOP port.",
        "# The note above each chain counts the inverting stages between the two ports, every",
        "# flop whose output is the inverse of its scan input and every inverter. When the",
        "# count is odd, scan_out gives the inverse of the bit that scan_in took. A comment",
        "# after an element or the STOP port gives the inverters just ahead of it.",
    ]
    if blocks_used:
        lines += [
            "# An element with BITS is a partition's own chain, entered at the IN pin and left at",
            "# the OUT pin. The partition's ScanDEF gives the order of its flops, and its stages are",
            "# counted in the note.",
        ]
    for statement in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS"):
        if statement not in layout.header:
            fail(f"{layout.path} has no {statement} statement")
    lines += [
        "",
        f"VERSION {layout.header['VERSION']} ;",
        f"DIVIDERCHAR {layout.header['DIVIDERCHAR']} ;",
        f"BUSBITCHARS {layout.header['BUSBITCHARS']} ;",
        f"DESIGN {layout.design} ;",
        "",
        f"SCANCHAINS {len(chains)} ;",
    ]
    for chain in chains:
        lines += [
            "",
            note(chain),
            f"- {chain.name}",
            f"  + PARTITION {chain.partition}",
            f"  + START PIN {chain.start}",
            "  + ORDERED",
        ]
        position = 0
        for component, in_pin, out_pin, bits, inner, inverters in chain.elements:
            remarks = [inverters_ahead(inverters)]
            if inner is None:
                line = f"    {component} ( IN {in_pin} ) ( OUT {out_pin} )"
                position += 1
            else:
                line = f"    {component} ( IN {in_pin} ) ( OUT {out_pin} ) ( BITS {bits} )"
                remarks.append(f"{inner.design} {inner.name}, flops {position + 1} to {position + bits}")
                position += bits
            lines.append(remark(line, remarks))
        lines.append(remark(f"  + STOP PIN {chain.stop} ;", [inverters_ahead(chain.stop_inverters)]))
    lines += ["", "END SCANCHAINS", "", "END DESIGN", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def trace_levels(layout, block_layouts, liberty):
    """Cells, partitions and chains of a layout and of the partitions in it."""

    # read the cells that the layouts use
    wanted = set(layout.master.values())
    for block_layout in block_layouts:
        wanted |= set(block_layout.master.values())
    print(f"scandef: reading {len(liberty)} Liberty files for {len(wanted)} masters")
    cells = read_liberty(liberty, wanted)
    kinds = {}
    for cell in cells.values():
        kinds[cell.kind] = kinds.get(cell.kind, 0) + 1
    print(f"scandef: {kinds.get('flop', 0)} scan flop, {kinds.get('buffer', 0)} buffer, "
          f"{kinds.get('inverter', 0)} inverter and {kinds.get('clock gate', 0)} clock gate masters")

    # trace each partition, then this level
    blocks = {}
    for block_layout in block_layouts:
        chains = Tracer(block_layout, cells, {}).trace()
        for chain in chains:
            chain.design = block_layout.design
        blocks[block_layout.design] = Block(block_layout, chains)
    chains = Tracer(layout, cells, blocks).trace()
    return cells, blocks, chains


def main():
    parser = argparse.ArgumentParser(description="Write the scan chains of a final layout as ScanDEF.")
    parser.add_argument("def_file", help="final DEF of the level")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of the cells and macros")
    parser.add_argument("--block", action="append", default=[], help="final DEF of a hardened partition")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # read the layouts
    print(f"scandef: reading {arguments.def_file}")
    layout = Layout(arguments.def_file)
    block_layouts = []
    for path in arguments.block:
        print(f"scandef: reading {path}")
        block_layouts.append(Layout(path))

    cells, blocks, chains = trace_levels(layout, block_layouts, arguments.liberty)
    used = any(master in blocks for master in layout.master.values())

    write_scandef(arguments.out, layout, chains, used)
    total = sum(chain.flops for chain in chains)
    print(f"scandef: wrote {arguments.out}, {len(chains)} chains of {total} flops in all")


if __name__ == "__main__":
    main()
