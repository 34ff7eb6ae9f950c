#!/usr/bin/env python3
# Partition copies for the probe-field proof

import argparse
import re
import sys

PORT = re.compile(r"^\s*input\s+logic\s*(\[[^\]]*\])?\s*(lk_\w+)\s*,?\s*$")


def fail(message):
    print(f"probe-fields: {message}", file=sys.stderr)
    sys.exit(1)


def split_ports(text):
    header = re.search(r"^module\s+hle_bank\b.*?^\);\n", text, re.M | re.S)
    if not header:
        fail("no port list of module hle_bank")
    return text[:header.end()], text[header.end():]


def gate(text):
    ports, body = split_ports(text)

    # find the probe fields among the inputs
    fields = []
    for line in ports.splitlines():
        match = PORT.match(line)
        if match:
            fields.append((match.group(2), match.group(1) or ""))
    names = [name for name, _ in fields]
    if "lk_valid" not in names:
        fail("no input lk_valid")

    # Stop on an lk_ port in another form, which would stay ungated.
    unread = sorted(set(re.findall(r"\blk_\w+", ports)) - set(names))
    if unread:
        fail(f"cannot read the declaration of {', '.join(unread)}")

    fields = [(name, width) for name, width in fields if name != "lk_valid"]
    if not fields:
        fail("no lk_ inputs besides lk_valid")

    # send every read of a field through its gated copy
    for name, _ in fields:
        body, reads = re.subn(rf"\b{name}\b", f"gated_{name}", body)
        plural = "" if reads == 1 else "s"
        print(f"probe-fields: {reads} read{plural} of {name} now through gated_{name}")

    # gate the fields at the pins
    block = ["", "  // probe fields gated at the pins"]
    for name, width in fields:
        declaration = f"logic {width} " if width else "logic "
        block.append(f"  {declaration}gated_{name};")
    block.append("")
    for name, _ in fields:
        block.append(f"  assign gated_{name} = lk_valid ? {name} : '0;")
    return ports + "\n".join(block) + "\n" + body


def fault(text):
    # Let a mover command take lk_update, as if the assignment had been moved
    # out of the if (lk_valid) branch.
    original = "cmd_update <= 1'b1;"
    if text.count(original) != 1:
        fail(f"'{original}' is not in the source exactly once")
    print("probe-fields: fault, cmd_update takes lk_update also without lk_valid")
    return text.replace(original, "cmd_update <= lk_update;")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["gate", "fault"])
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    result = gate(text) if args.action == "gate" else fault(text)
    with open(args.output, "w") as handle:
        handle.write(result)
    print(f"probe-fields: wrote {args.output}")


if __name__ == "__main__":
    main()
