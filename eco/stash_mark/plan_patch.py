#!/usr/bin/env python3
"""Gate list of the stash mark patch, placed on the start's free spares."""

import argparse
import collections
import math
import sys

# pins of the spare kinds, output last
PINS = {
    "dff": ["D", "QN"],
    "inv": ["A", "Y"],
    "inv4": ["A", "Y"],
    "buf": ["A", "Y"],
    "nand2": ["A", "B", "Y"],
    "nor2": ["A", "B", "Y"],
    "ao21": ["A1", "A2", "B", "Y"],
    "oa21": ["A1", "A2", "B", "Y"],
    "ao22": ["A1", "A2", "B1", "B2", "Y"],
}

# mark bits built from three NAND2 in place of an AO22, where AO22 run short
NAND_BITS = {(1, 2), (1, 3), (2, 2), (2, 3), (3, 2), (3, 3)}

# longest wire from a driver to a load before a repeater is added (um)
REPEAT_UM = 40.0


class Gate:
    def __init__(self, name, kind, function, **pins):
        self.name = name
        self.kind = kind
        self.function = function
        self.pins = pins
        self.spare = None


def patch_gates():
    """The patch's logic, in the spare kinds, with signals by name.

    A signal that starts with @ is a net of the start: an anchor, or the
    assigned spare's own tie (@hi, @lo).
    """
    gates = []

    def add(name, kind, function, **pins):
        gates.append(Gate(name, kind, function, **pins))

    for part in range(4):
        add(f"rst_mark{part}", "buf", f"engine reset for mark {part}", A="@rst", Y=f"rst_mark{part}")
        for bit in range(4):
            mark = f"stash_mark[{part}][{bit}]"
            add(f"mark{part}_{bit}", "dff", mark, D=f"d{part}_{bit}", QN=f"nm{part}_{bit}")
            add(f"m{part}_{bit}", "inv", f"{mark} true", A=f"nm{part}_{bit}", Y=f"m{part}_{bit}")

        # occupancy not above the mark, from bit 0 up
        add(f"ng{part}_0", "ao21", f"partition {part} occupancy <= mark, bit 0",
            A1="@hi", A2=f"@nocc{part}.0", B=f"m{part}_0", Y=f"ng{part}_0")
        for bit in range(1, 4):
            add(f"t{part}_{bit}", "oa21", f"partition {part} occupancy <= mark, bit {bit} carry",
                A1=f"@nocc{part}.{bit}", A2=f"m{part}_{bit}", B=f"ng{part}_{bit - 1}", Y=f"t{part}_{bit}")
            add(f"ng{part}_{bit}", "ao21", f"partition {part} occupancy <= mark, bits 0 to {bit}",
                A1=f"@nocc{part}.{bit}", A2=f"m{part}_{bit}", B=f"t{part}_{bit}", Y=f"ng{part}_{bit}")
        add(f"gt{part}", "inv", f"partition {part} occupancy above mark", A=f"ng{part}_3", Y=f"gt{part}")

        # next mark bit: keep, load the occupancy, or clear
        for bit in range(4):
            mark = f"stash_mark[{part}][{bit}]"
            if (part, bit) in NAND_BITS:
                add(f"keep{part}_{bit}", "nand2", f"{mark} keep term",
                    A=f"ng{part}_3", B=f"nm{part}_{bit}", Y=f"keep{part}_{bit}")
                add(f"load{part}_{bit}", "nand2", f"{mark} load term",
                    A=f"gt{part}", B=f"@nocc{part}.{bit}", Y=f"load{part}_{bit}")
                add(f"x{part}_{bit}", "nand2", f"{mark} next, inverted",
                    A=f"keep{part}_{bit}", B=f"load{part}_{bit}", Y=f"x{part}_{bit}")
            else:
                add(f"x{part}_{bit}", "ao22", f"{mark} next, inverted",
                    A1=f"ng{part}_3", A2=f"nm{part}_{bit}", B1=f"gt{part}", B2=f"@nocc{part}.{bit}",
                    Y=f"x{part}_{bit}")
            add(f"d{part}_{bit}", "nor2", f"{mark} next with clear",
                A=f"rst_mark{part}", B=f"x{part}_{bit}", Y=f"d{part}_{bit}")

    # read select: word 20 + partition, not a table read
    add("addr42", "nor2", "read word bits 4 and 2 set", A="@naddr4", B="@naddr2", Y="addr42")
    add("nword", "nand2", "not a mark word", A="addr42", B="@naddr3", Y="nword")
    add("table", "inv", "table read", A="@ntable", Y="table")
    add("base", "nor2", "mark word read", A="nword", B="table", Y="base")
    add("nbase", "inv", "no mark word read", A="base", Y="nbase")
    add("addr0", "inv", "read word bit 0", A="@naddr0", Y="addr0")
    add("addr1", "inv", "read word bit 1", A="@naddr1", Y="addr1")
    add("naddr0", "inv", "read word bit 0 inverted", A="addr0", Y="naddr0")
    add("naddr1", "inv", "read word bit 1 inverted", A="addr1", Y="naddr1")
    pair_pins = {0: ("naddr1", "naddr0"), 1: ("naddr1", "addr0"), 2: ("addr1", "naddr0"), 3: ("addr1", "addr0")}
    for part in range(4):
        first, second = pair_pins[part]
        add(f"npair{part}", "nand2", f"not word {20 + part}", A=first, B=second, Y=f"npair{part}")
        add(f"sel{part}", "nor2", f"mark {part} read", A="nbase", B=f"npair{part}", Y=f"sel{part}")

    # read data bits 0 to 3 joined into the read register's D
    for bit in range(4):
        add(f"r01_{bit}", "ao22", f"read bit {bit}, marks 0 and 1",
            A1="sel0", A2=f"m0_{bit}", B1="sel1", B2=f"m1_{bit}", Y=f"r01_{bit}")
        add(f"r23_{bit}", "ao22", f"read bit {bit}, marks 2 and 3",
            A1="sel2", A2=f"m2_{bit}", B1="sel3", B2=f"m3_{bit}", Y=f"r23_{bit}")
        add(f"r{bit}", "oa21", f"read bit {bit}, any mark",
            A1=f"r01_{bit}", A2=f"r23_{bit}", B="@hi", Y=f"r{bit}")
        add(f"rdata{bit}", "oa21", f"read register D bit {bit}",
            A1=f"@rdata_old{bit}", A2=f"r{bit}", B="@hi", Y=f"rdata{bit}")

    # the decode sees address bit 4 as 0 at 0x0150 to 0x015F
    add("h1514", "nor2", "address bits 15 and 14 clear", A="@haddr15", B="@haddr14", Y="h1514")
    add("h1312", "nor2", "address bits 13 and 12 clear", A="@haddr13", B="@haddr12", Y="h1312")
    add("h1110", "nor2", "address bits 11 and 10 clear", A="@haddr11", B="@haddr10", Y="h1110")
    add("h97", "nor2", "address bits 9 and 7 clear", A="@haddr9", B="@haddr7", Y="h97")
    add("n86", "nand2", "address bits 8 and 6 not both set", A="@haddr8", B="@haddr6", Y="n86")
    add("nhigh", "nand2", "address bits 15 to 12 not clear", A="h1514", B="h1312", Y="nhigh")
    add("nmid", "nand2", "address bits 11, 10, 9 and 7 not clear", A="h1110", B="h97", Y="nmid")
    add("clear", "nor2", "address bits 15 to 7 but 8 clear", A="nhigh", B="nmid", Y="clear")
    add("set86", "nor2", "address bits 8 and 6 set, 5 clear", A="@haddr5", B="n86", Y="set86")
    add("nmarks", "nand2", "not the mark words' bits 15 to 5", A="clear", B="set86", Y="nmarks")
    add("decode4", "ao21", "address bit 4 as the decode sees it",
        A1="@haddr4", A2="nmarks", B="@lo", Y="decode4")
    return gates


SINKS = {"rdata0": "rdata0", "rdata1": "rdata1", "rdata2": "rdata2", "rdata3": "rdata3", "decode4": "decode4"}


def read_start(path):
    anchors, sinks, resets, spares = {}, [], [], []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "anchor":
                anchors[words[1]] = (words[2], float(words[3]), float(words[4]))
            elif words[0] == "sink":
                sinks.append((words[1], words[2], words[3], float(words[4]), float(words[5])))
            elif words[0] == "reset":
                resets.append((words[1], int(words[2]), int(words[3]), words[4], float(words[5]), float(words[6])))
            elif words[0] == "spare":
                pins = dict(pin.split("=", 1) for pin in words[7:])
                spares.append({"name": words[1], "cell": words[2], "cluster": words[3], "kind": words[4],
                               "x": float(words[5]), "y": float(words[6]), "pins": pins})
            else:
                sys.exit(f"plan_patch: cannot read: {line.strip()}")
    return anchors, sinks, resets, spares


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("anchors")
    parser.add_argument("--patch", required=True, help="gate list with spares, written")
    parser.add_argument("--used", required=True, help="used spares with their changed pins, written")
    parser.add_argument("--nets", required=True, help="nets that the patch changes, written")
    parser.add_argument("--verilog", required=True, help="the patch as a netlist, written")
    parser.add_argument("--exclude", help="spares whose pins the router cannot reach, one a line")
    args = parser.parse_args()

    anchors, sinks, resets, spares = read_start(args.anchors)
    gates = patch_gates()
    by_name = {gate.name: gate for gate in gates}
    print(f"plan_patch: {len(gates)} gates, {len(spares)} spares in the start")

    # spares that the router found shut in by the held wires
    excluded = set()
    if args.exclude:
        with open(args.exclude) as file:
            excluded = {line.split()[0] for line in file if line.strip() and not line.startswith("#")}
        print(f"plan_patch: {len(excluded)} spares left out, because the router cannot reach a pin")

    # check that every spare is still tied, so that none was used before
    free = collections.defaultdict(list)
    for spare in spares:
        if spare["name"] in excluded:
            continue
        ties = {f"spare_c{spare['cluster']}_lo", f"spare_c{spare['cluster']}_hi"}
        inputs = [net for pin, net in spare["pins"].items() if pin in ("A", "B", "A1", "A2", "B1", "B2", "D")]
        if any(net not in ties for net in inputs):
            sys.exit(f"plan_patch: {spare['name']} is not tied in the start")
        free[spare["kind"]].append(spare)

    # the reset net for the marks: of rst's polarity, nearest the occupancy registers
    centre = tuple(sum(anchors[f"nocc{p}.{b}"][i] for p in range(4) for b in range(4)) / 16 for i in (1, 2))
    candidates = [reset for reset in resets if reset[1] == 1]
    if not candidates:
        sys.exit("plan_patch: no net of the reset tree carries rst")
    reset = min(candidates, key=lambda r: distance((r[4], r[5]), centre))
    anchors["rst"] = (reset[0], reset[4], reset[5])
    print(f"plan_patch: the marks' reset comes from {reset[0]} ({reset[3]}, {reset[2]} loads) at {reset[4]:.1f} {reset[5]:.1f}")

    # drivers and loads of every signal
    sink_of = collections.defaultdict(list)
    for name, inst, pin, x, y in sinks:
        sink_of[name].append((inst, pin, x, y))
    for name in SINKS:
        if name not in sink_of:
            sys.exit(f"plan_patch: the start has no sink {name}")
    driver = {}
    loads = collections.defaultdict(list)
    for gate in gates:
        output = PINS[gate.kind][-1]
        for pin, signal in gate.pins.items():
            if pin == output:
                if signal in driver:
                    sys.exit(f"plan_patch: {signal} has two drivers")
                driver[signal] = gate
            else:
                loads[signal].append((gate, pin))
        if set(gate.pins) != set(PINS[gate.kind]):
            sys.exit(f"plan_patch: {gate.name} has pins {sorted(gate.pins)}")
    for signal, users in loads.items():
        if signal.startswith("@"):
            if signal[1:] not in anchors and signal not in ("@hi", "@lo"):
                sys.exit(f"plan_patch: no anchor {signal}")
        elif signal not in driver:
            sys.exit(f"plan_patch: {signal} has no driver")
    for signal in driver:
        if signal not in loads and signal not in SINKS:
            sys.exit(f"plan_patch: {signal} drives nothing")

    # place every gate where its pins pull it, then take the nearest free spare
    position = {}
    fixed = {}
    for name, (net, x, y) in anchors.items():
        fixed["@" + name] = (x, y)
    sink_place = {name: (sum(s[2] for s in sink_of[name]) / len(sink_of[name]),
                         sum(s[3] for s in sink_of[name]) / len(sink_of[name])) for name in SINKS}

    def terminals(gate):
        points = []
        for pin, signal in gate.pins.items():
            if signal in ("@hi", "@lo"):
                continue
            if signal.startswith("@"):
                points.append(fixed[signal])
                continue
            if driver[signal] is not gate and driver[signal].name in position:
                points.append(position[driver[signal].name])
            for user, _ in loads.get(signal, []):
                if user is not gate and user.name in position:
                    points.append(position[user.name])
            if signal in SINKS:
                points.append(sink_place[signal])
        return points

    for round_ in range(30):
        for gate in gates:
            points = terminals(gate)
            if points:
                position[gate.name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    taken = set()
    order = sorted(gates, key=lambda g: (len(free[g.kind]), g.name))
    for gate in order:
        kinds = [gate.kind] + (["inv4"] if gate.kind == "inv" else [])
        options = [s for kind in kinds for s in free[kind] if s["name"] not in taken]
        if not options:
            sys.exit(f"plan_patch: no free spare of kind {gate.kind} for {gate.name}")
        best = min(options, key=lambda s: distance((s["x"], s["y"]), position[gate.name]))
        gate.spare = best
        taken.add(best["name"])

    # improve by swaps within a kind, or moves to a free spare, on wire length
    def place(gate):
        return (gate.spare["x"], gate.spare["y"])

    def signal_points(signal):
        points = []
        if signal.startswith("@"):
            points.append(fixed[signal])
        else:
            points.append(place(driver[signal]))
        for user, _ in loads.get(signal, []):
            points.append(place(user))
        if signal in SINKS:
            points.append(sink_place[signal])
        return points

    def length(signal):
        if signal in ("@hi", "@lo"):
            return 0.0
        points = signal_points(signal)
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    def gate_cost(gate):
        return sum(length(signal) for signal in gate.pins.values())

    # anneal the assignment on wire length, counting wire beyond 30 um of a
    # net three times, because a long wire from an x1 gate costs a repeater
    # The copied address and the counter value feed the counters' read path,
    # which has the least slack of the nets that the patch loads, so their
    # one new load is kept beside their driver.
    def weighted(signal):
        wire = length(signal)
        cost = wire + 2.0 * max(0.0, wire - 30.0)
        if signal.startswith(("@naddr", "@ntable", "@rdata_old")) or signal in SINKS:
            cost *= 8.0
        return cost

    # Every sum below runs over the signals in sorted order: a float sum
    # taken in a set's order, which follows the interpreter's string hash
    # seed, differs in its last bits from run to run, and the annealing then
    # takes other moves. The plan must follow from its inputs alone.
    users_of = {gate.name: sorted(set(gate.pins.values())) for gate in gates}
    every_signal = sorted(set(driver) | set(loads))
    holder = {gate.spare["name"]: gate for gate in gates}
    random = __import__("random").Random(1)
    candidates = {}
    for gate in gates:
        kinds = [gate.kind] + (["inv4"] if gate.kind == "inv" else [])
        candidates[gate.name] = [s for kind in kinds for s in free[kind]]
    total = sum(weighted(s) for s in every_signal)
    temperature = 20.0
    steps = 400000
    for step in range(steps):
        gate = gates[random.randrange(len(gates))]
        spare = random.choice(candidates[gate.name])
        if spare is gate.spare:
            continue
        other = holder.get(spare["name"])
        if other is not None and other.kind != gate.kind:
            continue
        touched = sorted(set(users_of[gate.name]) | set(users_of[other.name] if other else ()))
        before = sum(weighted(s) for s in touched)
        mine = gate.spare
        gate.spare = spare
        if other:
            other.spare = mine
        after = sum(weighted(s) for s in touched)
        delta = after - before
        if delta <= 0 or random.random() < math.exp(-delta / temperature):
            holder[spare["name"]] = gate
            if other:
                holder[mine["name"]] = other
            else:
                del holder[mine["name"]]
            total += delta
        else:
            gate.spare = mine
            if other:
                other.spare = spare
        temperature = max(0.05, 20.0 * (1.0 - step / steps))
        if step % 100000 == 99999:
            print(f"plan_patch: step {step + 1}, weighted length {total:.0f} um")
    taken = set(holder)

    # repeaters on long nets: a spare buffer between the driver and its far
    # loads takes them, chosen so that the longer of its two wires is least,
    # and a wire still too long gets another
    repeaters = 0
    pending = list(every_signal)
    while pending:
        signal = pending.pop(0)
        if signal in ("@hi", "@lo"):
            continue
        start = fixed[signal] if signal.startswith("@") else place(driver[signal])
        far = [(user, pin) for user, pin in loads.get(signal, []) if distance(place(user), start) > REPEAT_UM]
        if signal in SINKS and distance(sink_place[signal], start) > REPEAT_UM:
            print(f"plan_patch: {signal} runs {distance(sink_place[signal], start):.0f} um to its register")
        if not far:
            continue
        options = [s for s in free["buf"] if s["name"] not in taken]
        if not options:
            sys.exit(f"plan_patch: no free buffer for {signal}")

        def worst(spare):
            here = (spare["x"], spare["y"])
            return max([distance(start, here)] + [distance(here, place(u)) for u, _ in far])

        # where no buffer serves, an inverter pair in one cluster does
        longest = max(distance(place(u), start) for u, _ in far)
        best = min(options, key=worst)
        name = f"rep{repeaters}_{signal.lstrip('@').replace('.', '_')}"
        if worst(best) < longest:
            taken.add(best["name"])
            repeater = Gate(name, "buf", f"repeater of {signal.lstrip('@')}", A=signal, Y=name)
            repeater.spare = best
            gates.append(repeater)
        else:
            inverters = [s for kind in ("inv4", "inv") for s in free[kind] if s["name"] not in taken]
            pairs = []
            for first in inverters:
                mates = [s for s in inverters if s is not first and s["cluster"] == first["cluster"]]
                if mates:
                    pairs.append((first, mates[0]))
            if not pairs or min(worst(first) for first, _ in pairs) >= longest:
                print(f"plan_patch: no free buffer or inverter pair shortens {signal}")
                continue
            first, second = min(pairs, key=lambda pair: worst(pair[0]))
            taken.update((first["name"], second["name"]))
            inner = Gate(name + "_n", "inv", f"repeater of {signal.lstrip('@')}, first inverter", A=signal, Y=name + "_n")
            inner.spare = first
            repeater = Gate(name, "inv", f"repeater of {signal.lstrip('@')}, second inverter", A=name + "_n", Y=name)
            repeater.spare = second
            gates.extend([inner, repeater])
            driver[name + "_n"] = inner
            loads[name + "_n"].append((repeater, "A"))
            best = first
        driver[name] = repeater
        for user, pin in far:
            user.pins[pin] = name
            loads[signal].remove((user, pin))
            loads[name].append((user, pin))
        loads[signal].append((repeater if repeater.kind == "buf" else inner, "A"))
        repeaters += 1
        pending.append(name)
        print(f"plan_patch: {signal} has {len(far)} loads beyond {REPEAT_UM:.0f} um,"
              f" repeated by {best['name']} at {best['x']:.1f} {best['y']:.1f}, longest wire now {worst(best):.0f} um")

    # nets: an anchor keeps its net, a flip-flop's QN keeps its chain net,
    # a tie is the spare's own cluster tie, and every other signal gets a new net
    def net_of(signal, gate):
        if signal == "@hi":
            return f"spare_c{gate.spare['cluster']}_hi"
        if signal == "@lo":
            return f"spare_c{gate.spare['cluster']}_lo"
        if signal.startswith("@"):
            return anchors[signal[1:]][0]
        source = driver[signal]
        if source.kind == "dff":
            return source.spare["pins"]["QN"]
        return f"eco_stash_{signal}"

    changed = set()
    used_lines = []
    patch_lines = []
    for gate in gates:
        spare = gate.spare
        pins = []
        for pin in PINS[gate.kind]:
            net = net_of(gate.pins[pin], gate)
            if spare["pins"].get(pin) != net:
                changed.add(net)
                if spare["pins"].get(pin, "-") != "-":
                    changed.add(spare["pins"][pin])
            pins.append(f"{pin}={net}")
        patch_lines.append(f"{gate.name} {gate.kind} {spare['name']} {spare['cell']} "
                           f"{spare['x']:.3f} {spare['y']:.3f} {' '.join(pins)}")
        used_lines.append(f"{spare['name']} {spare['cell']} {gate.function.replace(' ', '_')} {' '.join(pins)}")
    sink_lines = []
    for name in SINKS:
        net = net_of(name, None)
        for inst, pin, x, y in sink_of[name]:
            sink_lines.append(f"sink {inst} {pin} {net}")
            changed.add(net)
    for name in ("rdata_old0", "rdata_old1", "rdata_old2", "rdata_old3", "haddr4"):
        changed.add(anchors[name][0])

    with open(args.patch, "w") as file:
        file.write("# stash mark patch, written by eco/stash_mark/plan_patch.py\n")
        file.write("# gate kind spare cell x y pin=net ...\n")
        file.write("\n".join(patch_lines) + "\n")
        file.write("# instance pin net: register and decode pins that move to the patch\n")
        file.write("\n".join(sink_lines) + "\n")
    with open(args.used, "w") as file:
        file.write("# spares that the stash mark ECO uses, written by eco/stash_mark/plan_patch.py\n")
        file.write("# instance cell function pin=net ...\n")
        file.write("\n".join(used_lines) + "\n")
    with open(args.nets, "w") as file:
        file.write("\n".join(sorted(changed)) + "\n")

    # the patch as a netlist, for reading
    with open(args.verilog, "w") as file:
        file.write("// Stash mark patch on the spares, written by eco/stash_mark/plan_patch.py\n\n")
        for gate in gates:
            pins = ", ".join(f".{pin}({net_of(gate.pins[pin], gate)})" for pin in PINS[gate.kind])
            file.write(f"// {gate.function}\n{gate.spare['cell']} {gate.spare['name']} ({pins});\n")

    counts = collections.Counter(gate.spare["kind"] for gate in gates)
    print("plan_patch: spares used by kind: " + ", ".join(f"{kind} {counts[kind]} of {len(free[kind])}"
                                                         for kind in sorted(counts)))
    clusters = sorted({gate.spare["cluster"] for gate in gates})
    print(f"plan_patch: {len(gates)} spares from {len(clusters)} clusters, {repeaters} repeaters,"
          f" {len(changed)} nets changed")
    longest = sorted(((length(s), s) for s in sorted(set(driver) | set(loads)) if s not in ("@hi", "@lo")), reverse=True)[:5]
    print("plan_patch: longest nets " + ", ".join(f"{s} {l:.0f} um" for l, s in longest))


if __name__ == "__main__":
    main()
